# Parts of the block's clk arrival spread at one corner: the trunk at each lane's clock pin, each lane's
# own sinks, and the top's sinks by the clock gate that they hang behind

set flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# The clock gate that a clock pin hangs behind, or "none": walk up through buffers and inverters.
proc gate_of {pin} {
  set depth 0
  while {$depth < 40} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} { return [list none $depth] }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} { return [list [get_full_name $cell] $depth] }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} { return [list "unknown:$master" $depth] }
    set pin $inputs
    incr depth
  }
  return [list loop $depth]
}

set report [open $::env(OUT)/parts_${corner}.txt w]
puts $report "# clk arrival parts, $mode $corner, midway between early and late (ns)"

# Trunk arrival at each lane's clock input and the lane's own sinks
foreach lane $lanes {
  set entry [lindex [get_pins -of_objects [get_nets $lane/clk] -filter "direction==input"] 0]
  set pin_arrival [mid_arrival $entry]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $lane/* $name]} continue
    if {[string match *u_macro/* $name]} { lappend srams [mid_arrival $pin] } else { lappend registers [mid_arrival $pin] }
  }
  set registers [lsort -real $registers]
  set srams [lsort -real $srams]
  puts $report [format "lane %s entry %.3f registers %d %.3f %.3f sram %d %.3f %.3f own_min %.3f own_max %.3f" \
    $lane $pin_arrival [llength $registers] [lindex $registers 0] [lindex $registers end] \
    [llength $srams] [lindex $srams 0] [lindex $srams end] \
    [expr {min([lindex $registers 0], [lindex $srams 0]) - $pin_arrival}] \
    [expr {max([lindex $registers end], [lindex $srams end]) - $pin_arrival}]]
}

# The top's sinks, grouped by clock gate. The top's spare flops have their clocks tied and
# no clock; any other register without one stops the report.
set groups {}
set tied 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lindex [split $name /] 0] in $lanes} continue
  if {![llength [get_property $pin clocks]]} {
    if {![string match spare_* $name]} { error "flat parts: $name has no clock" }
    incr tied
    continue
  }
  if {[get_name [get_property $pin clocks]] ne "clk"} continue
  lassign [gate_of $pin] gate depth
  dict lappend groups $gate [list [mid_arrival $pin] $depth $name]
}
foreach gate [lsort [dict keys $groups]] {
  set sinks [lsort -real -index 0 [dict get $groups $gate]]
  set depths [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set gate_arrival ""
  if {$gate ni {none loop} && ![string match unknown:* $gate]} {
    set gate_arrival [format " gate_clk %.3f gate_out %.3f" [mid_arrival [get_pins $gate/CLK]] [mid_arrival [get_pins $gate/GCLK]]]
  }
  puts $report [format "top %s sinks %d min %.3f max %.3f depth %d-%d%s latest %s" $gate [llength $sinks] \
    [lindex $sinks 0 0] [lindex $sinks end 0] [lindex $depths 0] [lindex $depths end] $gate_arrival [lindex $sinks end 2]]
}
puts $report "top spare flops with their clocks tied: $tied"
close $report
