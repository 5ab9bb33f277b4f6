* Three rail nodes fed at one end; a cell's pin node over the last two draws 2 mA.
* Resistive network
R0 Node_Metal1_0_0 Node_Metal1_1000_0 R=1.000000e+00
R1 Node_Metal1_1000_0 Node_Metal1_2000_0 R=1.000000e+00
R2 ITermNode_Metal1_1500_0 Node_Metal1_1000_0 R=1.000000e-03
R3 ITermNode_Metal1_1500_0 Node_Metal1_2000_0 R=1.000000e-03

* Sinks
* Sink for cell_a/VDD
I0 ITermNode_Metal1_1500_0 0 DC 2.000e-03

* Sources
V0 Node_Metal1_0_0 0 DC 1.200000

