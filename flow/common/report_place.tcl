# Placed design at the slow corner: timing, size and utilisation, and its DEF
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUT)/place.odb
read_sdc $::env(OUT)/place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# Utilisation counts cells over the core less the macros, before the clock tree.
set cells 0
set cell_area 0
set flops 0
set scan_flops 0
set buffers 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[$master isSequential]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    incr buffers
  }
}
# At the top, utilisation counts the top centre: between the inner lanes and their channels
set centre {}
set lane1 [$block findInst u_lane1]
set lane2 [$block findInst u_lane2]
if {$lane1 ne "NULL" && $lane2 ne "NULL"} {
  set gap [expr {round($::env(CHANNEL) * $dbu)}]
  set centre [list [expr {[[$lane1 getBBox] xMax] + $gap}] [[$lane1 getBBox] yMin] \
                   [expr {[[$lane2 getBBox] xMin] - $gap}] [[$lane1 getBBox] yMax]]
  lassign $centre cx0 cy0 cx1 cy1
  set centre_cells 0
  set centre_macros 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set centre_macros [expr {$centre_macros + $size}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
      set centre_cells [expr {$centre_cells + $size}]
    }
  }
  set centre_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / ($dbu * $dbu)}]
  set centre_utilization [expr {100.0 * $centre_cells / ($centre_area - $centre_macros)}]
}

set core_area [area [$block getCoreArea]]
set die_area [area [$block getDieArea]]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# final overflow of the last global placement
set overflow ""
set log [file join [file dirname [file dirname [file dirname [file dirname $::env(RESULTS_DIR)]]]] \
  logs [file tail [file dirname [file dirname $::env(RESULTS_DIR)]]] \
  [file tail [file dirname $::env(RESULTS_DIR)]] [file tail $::env(RESULTS_DIR)] 3_3_place_gp.log]
if {[file exists $log]} {
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {overflow:?\s*([0-9.]+)} $line -> value]} {
      set overflow $value
    }
  }
  close $file
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $::env(OUT)/$::env(STAGE)_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(OUT)/$::env(STAGE)_paths.rpt

# The flow leaves the test pins free; functional timing holds them off, as sign-off's mode does.
set_case_analysis 0 [get_ports scan_en]
if {[llength [get_ports -quiet test_mode]]} {
  set_case_analysis 0 [get_ports test_mode]
}
set func_wns [sta::worst_slack -max]
set func_tns [sta::total_negative_slack -max]
set func_hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $::env(OUT)/$::env(STAGE)_func_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(OUT)/$::env(STAGE)_func_paths.rpt

# Scan inputs still reach the scan flops' data pins under that case analysis; without them:
set_false_path -from [get_ports {scan_in[*]}]
set core_wns [sta::worst_slack -max]
set core_tns [sta::total_negative_slack -max]
set die [$block getDieArea]
set summary [open $::env(OUT)/$::env(STAGE)_summary.txt w]
puts $summary [format "die_um        %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "die_area_um2  %.0f" $die_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" $utilization]
if {[llength $centre]} {
  puts $summary [format "centre_cell_area_um2 %.0f" $centre_cells]
  puts $summary [format "centre_utilization_pct %.1f" $centre_utilization]
  puts $summary [format "outside_centre_cell_area_um2 %.0f" [expr {$cell_area - $centre_cells}]]
}
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
puts $summary "buffers $buffers"
puts $summary "overflow $overflow"
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "func_wns_ns %.3f" $func_wns]
puts $summary [format "func_tns_ns %.3f" $func_tns]
puts $summary [format "func_hold_wns_ns %.3f" $func_hold_wns]
puts $summary [format "func_wns_without_scan_in_ns %.3f" $core_wns]
puts $summary [format "func_tns_without_scan_in_ns %.3f" $core_tns]
close $summary
