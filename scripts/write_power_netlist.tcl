# Structural netlist of a saved stage with the supply connections of every instance

read_db $::env(DB)
write_verilog -include_pwr_gnd $::env(NETLIST)
puts "instances [llength [[ord::get_db_block] getInsts]]"
