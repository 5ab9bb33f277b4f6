# Stage report at one corner, functional mode: timing, size, clock tree and wires
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUT)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC's port budgets are taken on the built tree, so parasitics come first and are read
# again after it.
proc parasitics {} {
  switch $::env(PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      if {![file exists $::env(OUT)/$::env(STAGE).spef]} {
        source [file join $::env(PROJECT_DIR) flow common cut_resistance.tcl]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(OUT)/$::env(STAGE).spef
      }
      read_spef $::env(OUT)/$::env(STAGE).spef
    }
  }
}
parasitics
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0
set macro_area 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# signal wire length of the routed nets
set wire_length 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set wire_length [expr {$wire_length + [$wire getLength]}]
}

set corner $::env(CORNER)
set summary [open $::env(OUT)/$::env(STAGE)_$corner.txt w]
puts $summary [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max]]
puts $summary [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min]]
puts $summary [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min]]
puts $summary "cells $cells"
puts $summary "clock_cells $clock_cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "wire_length_um %.0f" [expr {double($wire_length) / $dbu}]]
close $summary

report_clock_skew > $::env(OUT)/$::env(STAGE)_${corner}_clock.rpt
report_clock_latency >> $::env(OUT)/$::env(STAGE)_${corner}_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $::env(OUT)/$::env(STAGE)_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $::env(OUT)/$::env(STAGE)_${corner}_hold.rpt
