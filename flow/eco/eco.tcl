# Functional ECO on the routed top: the patch's cones go into release 1.1's routed database,
# only new cells are placed, and the touched nets are routed again

# The flow's variables, a line each; its generator quotes a few values that no stage here
# reads so that Tcl cannot parse them (REMOVE_CELLS_FOR_LEC), and those lines are passed over.
set vars [open $::env(ORFS_VARS)]
foreach line [split [read $vars] \n] {
  if {[catch {eval $line}]} {
    puts "eco: passed over the flow's variable line: $line"
  }
}
close $vars
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
file mkdir $::env(REPORTS_DIR)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(RFC_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start state of every cell, which the placement must keep
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells at the start"

global_route -start_incremental

# Cones of the patch
source $::env(PROJECT_DIR)/flow/eco/edits.tcl
source $::env(ECO_EDITS)
eco_sweep_nets
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Each new cell starts at the middle of the cells that its signal nets reach; the clock,
# reset and scan enable of a new register are left out, since their trees span the die.
proc eco_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs eq ""} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach round {1 2 3} {
  foreach inst $::eco_added {
    set centre [eco_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $::eco_added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    eco_fail "no place for [$inst getName]"
  }
}

# Only the new cells move: every other cell is locked around the legalisation.
proc eco_legalise {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
eco_legalise
global_connect

foreach inst $::eco_added {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  set box [$inst getBBox]
  puts [format "eco: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# No start cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master location
  if {$location ne [$inst getLocation]} {
    puts "eco: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  eco_fail "$moved start cells moved"
}

# Touched nets are routed afresh.
set rerouted 0
foreach net [dict values $::eco_touched] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log] \
  $::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}

# Repair on extracted wires at sign-off's corners, as the flow's post-route step does it:
# the slow corner on 1.12 times the extracted capacitance, the fast corner on 0.88 times.
proc eco_extract {label} {
  set copy $::env(RESULTS_DIR)/eco_${label}.odb
  set spef $::env(RESULTS_DIR)/eco_${label}_nominal.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init \
    $::env(PROJECT_DIR)/flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::env(PROJECT_DIR)/flow/common/scale_spef.py $spef $::env(RESULTS_DIR)/eco_${label}_$corner.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${label}_$corner.spef
  }
}

set ::crossing_from [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}]
proc eco_report {label} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
      puts [format "eco %s: %s %s %.3f ns" $label $check $corner [get_property $path slack]]
    }
  }
  set path [lindex [find_timing_paths -corner slow -path_delay max -from $::crossing_from -to [get_clocks clk]] 0]
  puts [format "eco %s: register port read crossing %.3f ns, to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
eco_extract routed
eco_report routed

# What the repair changes: each cell's master and place, and each net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}
set ::eco_added_before [llength $::eco_added]

# The register port's read crossing: on each of its paths with less than ECO_CROSSING_TARGET
# in hand, every net whose transition exceeds ECO_CROSSING_SLEW gets a buffer beside its
# driver, which then drives only that buffer. The weak read multiplexer gates on its long legs
# are the cause (a221oi_1 at 1.3 ns). Only buffers are added, so no start cell changes.
global_route -start_incremental
set target $::env(ECO_CROSSING_TARGET)
set slow_nets {}
foreach path [find_timing_paths -corner slow -path_delay max -from $::crossing_from -to [get_clocks clk] \
                -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew < $::env(ECO_CROSSING_SLEW)} continue
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
  }
}
set buffer 0
foreach {name entry} $slow_nets {
  lassign $entry pin slew
  set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$driver getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  puts [format "eco: buffer after %s, %.3f ns" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell $::env(ECO_CROSSING_BUFFER) -net [get_nets $name] -location $location \
    -buffer_name eco_crossing_$buffer -net_name eco_crossing_net_$buffer
  incr buffer
}
puts "eco: $buffer buffers on the register port's read crossing"
repair_timing -hold -hold_margin 0.05 -hold_missed_only -match_cell_footprint

# The repair's new cells are placed as the cones' were.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend ::eco_added $inst
  }
}
eco_legalise
global_connect

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$location ne [$inst getLocation]} {
      eco_fail "start cell $name moved in the repair"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::eco_touched [$net getName] $net
}
puts "eco: repair added [expr {[llength $::eco_added] - $::eco_added_before}] cells and routes [dict size $touched] nets again"
global_route -end_incremental
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
set rerouted 0
foreach name [dict keys $::eco_touched] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}

# Figures for the record
set out [open $::env(ECO_OUT)/eco_summary.txt w]
puts $out "cells_added [llength $::eco_added]"
puts $out "cells_removed [llength $::eco_removed]"
puts $out "nets_rerouted $rerouted"
puts $out "start_cells_moved $moved"
close $out
foreach entry $::eco_removed {
  puts "eco: removed [lindex $entry 0] ([lindex $entry 1])"
}

write_db $::env(ECO_OUT)/route.odb
