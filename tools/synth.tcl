# Synthesis of one level, driven by the flow's variables: gatesyn tools/synth.tcl OUT_DIR
set out [lindex $argv 0]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros' views last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# sources
set options [list -top $::env(DESIGN_NAME)]
foreach dir [expr {[info exists ::env(VERILOG_INCLUDE_DIRS)] ? $::env(VERILOG_INCLUDE_DIRS) : ""}] {
  lappend options -include $dir
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(VERILOG_FILES)

# Registers stay as written, constant and equal ones too, so that scan, the register-level
# checks and the equivalence proof see every register of the RTL under its own name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist $out/synth.v
