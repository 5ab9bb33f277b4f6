# The hand-off constraints of one mode read against the hand-off netlist

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Every message from here on counts against the SDC.
puts "handoff_read_sdc: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "handoff_read_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
