# Flat timing of the top with the four lanes' routed netlists linked in, one mode and corner a session

# Inputs
foreach name {TOP_NETLIST LANE_NETLIST LANE_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} { error "flat: $name $::env($name) is missing" }
}
# The top's wires are left out only when asked for by name, never because a file is missing.
if {$::env(TOP_SPEF) ne "none" && ![file readable $::env(TOP_SPEF)]} { error "flat: TOP_SPEF $::env(TOP_SPEF) is missing" }
set mode $::env(MODE)
set corner $::env(CORNER)
set lanes $::env(LANES)
file mkdir $::env(OUT)

foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} { error "flat: Liberty $lib is missing" }
  read_liberty $lib
}

# Netlists, the lanes as modules of the top
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)
foreach lane $lanes {
  set cell [get_cells $lane]
  if {![get_property $cell is_hierarchical]} { error "flat: $lane is linked as a cell, not as the lane's netlist" }
}

# Parasitics
if {$::env(TOP_SPEF) eq "none"} {
  set top_wires "missing: no SPEF given, so the top's nets are timed without wires"
} else {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} { error "flat: TOP_SPEF $::env(TOP_SPEF) could not be read: $message" }
  set top_wires "from $::env(TOP_SPEF)"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
    error "flat: LANE_SPEF $::env(LANE_SPEF) could not be read for $lane: $message"
  }
}

# Nets without parasitics
# A SPEF that belongs to another netlist is read with warnings only, so every driver that has loads must be
# annotated: in the lanes always, at the top too once its SPEF is given. Tie cells and open outputs have no wire
# to extract. A net that crosses a lane's edge has only its lane part while the top's SPEF is missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} { error "flat: the annotation report could not be read at: $line" }
    lappend $section [string trim $line]
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [set $section]]} {
    error "flat: the annotation report could not be read ($section drivers)"
  }
}
set missing {}
foreach name [lsort -unique [concat $unannotated $partial]] {
  set inside_lane [expr {[lindex [split $name /] 0] in $lanes}]
  if {$::env(TOP_SPEF) eq "none" && (!$inside_lane || $name in $partial)} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports $name] }
  set port [get_property $driver liberty_port]
  if {$port ni {"" NULL} && [get_property $port function] in {0 1}} continue
  set net [get_nets -of_objects $driver]
  if {$net in {"" NULL}} continue
  with_output_to_variable connections { report_net [get_full_name $net] }
  if {![regexp {Number of loads: (\d+)} $connections -> loads]} { error "flat: the net report of $name could not be read" }
  if {$loads > 0} { lappend missing $name }
}
if {[llength $missing]} {
  error "flat: [llength $missing] nets have no parasitics, among them [lrange $missing 0 4]"
}

# Constraints
# The flow's free test pins and the timing views' missing port drivers would both relax the check.
unset -nocomplain ::env(RFC_TEST_PINS_FREE) ::env(RFC_NO_PORT_DRIVERS)
# Two kinds of line in the top's SDC are written for the lanes as timing views and are left out here.
# The 10% derates on u_lane* stand for views that sign-off counts as typical only. The timer passes an instance
# derate down to every cell inside, so it would land on cells that are timed from their own corner's Liberty
# and extraction. They keep the design's 5%, as in the lane's own constraints.
# The case analysis on a lane pin stands for an arc that the view lacks. In the netlist the lane's own tie
# cell holds that pin, which is checked below, so the constant comes from the netlist instead.
set source [open $::env(SDC_FILE)]
set kept [open $::env(OUT)/${mode}_${corner}.sdc w]
set held {}
set left_out {}
set lane_pattern "\\m([join $lanes |])\\M"
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_timing_derate\M} $line] && [regexp $lane_pattern $line]} {
    lappend left_out $line
    puts $kept "# left out: $line"
  } elseif {[regexp {^\s*set_case_analysis\M} $line] && [regexp $lane_pattern $line]} {
    if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_pins\s+\{([^\}]*)\}\]\s*$} $line -> value pins]} {
      error "flat: case analysis on a lane pin in an unexpected form: $line"
    }
    foreach pin $pins { lappend held $pin $value }
    lappend left_out $line
    puts $kept "# left out: $line"
  } else {
    puts $kept $line
  }
}
close $source
close $kept

# Port budgets count from the mean arrival over every register of the flat design, the lanes' included,
# where the top's sign-off with the lanes as macros averages the top's own registers.
set ::clock_tree_built 1
read_sdc $::env(OUT)/${mode}_${corner}.sdc
set_propagated_clock [all_clocks]

foreach {pin value} $held {
  with_output_to_variable constant { report_constant [get_pins $pin] }
  if {[lindex $constant end] ne $value} { error "flat: $pin is not held at $value by the netlist ([string trim $constant])" }
}

# The skew check shares the read up to here.
if {[info exists flat_read_only]} return

# Figures
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set summary [open $::env(OUT)/timing_${mode}_${corner}.txt w]
puts $summary "# $mode $corner: top $::env(TOP_NETLIST), lanes $::env(LANE_NETLIST)"
puts $summary "# top wires $top_wires"
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    with_output_to_variable connections { report_net [get_full_name [get_nets -of_objects $port]] }
    regexp {Number of loads: (\d+)} $connections -> loads
    puts $summary "# clock port [get_full_name $port] drives $loads pins"
  }
}
foreach line $left_out { puts $summary "# left out: [string trim $line]" }
puts $summary [format "setup_wns_%s_%s_ns %.3f" $mode $corner $setup_wns]
puts $summary [format "setup_tns_%s_%s_ns %.3f" $mode $corner [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_%s_%s_ns %.3f" $mode $corner $hold_wns]
puts $summary [format "hold_tns_%s_%s_ns %.3f" $mode $corner [sta::total_negative_slack -min]]
close $summary

# Paths
set prefix $::env(OUT)/timing_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > ${prefix}_hold.rpt
set edges [get_pins [lmap lane $lanes { string cat $lane /* }]]
report_checks -path_delay max -through $edges -group_path_count 10 -format full_clock_expanded -digits 3 > ${prefix}_edges.rpt
report_checks -path_delay min -through $edges -group_path_count 10 -format full_clock_expanded -digits 3 >> ${prefix}_edges.rpt

if {$::env(GATE) && ($setup_wns < 0 || $hold_wns < 0)} {
  puts [format "flat: negative slack in %s at %s (setup %.3f ns, hold %.3f ns)" $mode $corner $setup_wns $hold_wns]
  exit 1
}
