# Appended to a hand-off SDC: a budget whose reference register is not in the netlist
set_input_delay -clock clk -reference_pin [get_pins {u_no_such_register/CLK}] -max 1.0 [get_ports clk]
