# Abstract of a level: a timing view of one corner, and the LEF

# The SDC is read without port drivers, since the clock port's driver would enter every arc.
set ::env(RFC_NO_PORT_DRIVERS) 1
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUT)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed level is timed on its extracted wires and built tree. The SPEF is read again after
# the SDC, whose loads it would otherwise miss.
set spef $::env(OUT)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# The model's arcs then start at the clock port, without a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN_NAME).lef
}

# Clock latency from each clock port to the registers and SRAMs, for the top's tree to match.
# Each pin's arrival is taken midway between its early and late value, which undoes the
# SDC's symmetric derates.
set latency [open $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNER)_latency.txt w]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![llength $times]} continue
  set times [lsort -real $times]
  set name [get_name $clock]
  puts $latency [format "%s_latency_min_ns %.4f" $name [lindex $times 0]]
  puts $latency [format "%s_latency_median_ns %.4f" $name [lindex $times [expr {[llength $times] / 2}]]]
  puts $latency [format "%s_latency_max_ns %.4f" $name [lindex $times end]]
}
close $latency
