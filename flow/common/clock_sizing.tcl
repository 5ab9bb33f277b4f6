# Late branches of the level's own tree sized up, on the wires of the last estimate
# Where the tree builder left a long branch on small buffers (sg13g2_buf_2 driving a few
# hundred um, as at the top's register file and round the tag SRAM), the registers behind it
# came 0.3 to 0.4 ns after the rest, and so did those behind a clock gate whose subtree is a
# chain of inverters. The latest register's way from the root is walked, each
# buffer or inverter on it is tried one size up, and the size that brings the level's latest register
# soonest without moving its earliest one is kept; until a round gains under 5 ps.
set ::sizing_block [ord::get_db_block]
proc sizing_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} continue
    if {[string match RM_IHPSG13* [get_property [get_cells -of $pin] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}
proc sizing_times {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
# Buffers and inverters of the tree between the root and a register's clock pin, leaf first.
# The walk passes through clock gates, whose subtrees the tree builder makes of inverters.
proc sizing_way {pin} {
  set way {}
  set iterm [$::sizing_block findITerm [get_full_name $pin]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend way $inst
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $way
}
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set pins [sizing_pins]
lassign [sizing_times $pins] first last
puts [format "clock sizing: own registers from %.3f to %.3f ns before" $first $last]
set resized 0
for {set round 0} {$round < 40} {incr round} {
  set latest [lindex [lsort -real -decreasing -index 0 [lmap pin $pins { list [get_property $pin arrival_max_rise] $pin }]] 0 1]
  set best {}
  foreach inst [sizing_way $latest] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match sg13g2_inv_* $master] ? $inverter_sizes : $buffer_sizes}]
    set index [lsearch $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    replace_cell [get_cells $name] [lindex $sizes [expr {$index + 1}]]
    lassign [sizing_times $pins] low high
    replace_cell [get_cells $name] $master
    if {$low < $first - 0.002} continue
    if {![llength $best] || $high < [lindex $best 0]} {
      set best [list $high $name [lindex $sizes [expr {$index + 1}]]]
    }
  }
  if {![llength $best] || [lindex $best 0] > $last - 0.005} break
  lassign $best high name master
  replace_cell [get_cells $name] $master
  set last $high
  incr resized
}
lassign [sizing_times $pins] first last
puts [format "clock sizing: %d buffers sized up, own registers from %.3f to %.3f ns" $resized $first $last]
