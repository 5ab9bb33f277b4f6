* Four rail nodes 1 um apart, 1 Ohm a segment, fed at both ends at different voltages; a
* cell's pin node joins the middle two through 1 mOhm each and draws nothing.
* Resistive network
R0 Node_Metal1_0_0 Node_Metal1_1000_0 R=1.000000e+00
R1 Node_Metal1_1000_0 Node_Metal1_2000_0 R=1.000000e+00
R2 Node_Metal1_2000_0 Node_Metal1_3000_0 R=1.000000e+00
R3 ITermNode_Metal1_1500_0 Node_Metal1_1000_0 R=1.000000e-03
R4 ITermNode_Metal1_1500_0 Node_Metal1_2000_0 R=1.000000e-03

* Sinks
* Sink for cell_a/VDD

* Sources
V0 Node_Metal1_0_0 0 DC 1.200000
V1 Node_Metal1_3000_0 0 DC 1.190000

* Footer
.OP
.END
