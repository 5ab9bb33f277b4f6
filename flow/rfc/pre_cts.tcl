# Before the top's clock tree: the clk trunk along the north corridor
source $::env(PROJECT_DIR)/flow/common/pre_cts.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock_hold.tcl
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# The trunk is a balanced binary tree from a root under the clk pin: one arm a side along
# the corridor, each with a repeater halfway, to a branch buffer midway between the side's
# two lane clock pins, and a driver above each pin. The east side mirrors the west, like the
# lanes. The top's own registers hang on a centre buffer under the root, whose tree the
# tree builder makes; it is matched to the lanes after the tree is built.
set clock_net [[$::block findBTerm clk] getNet]

# Clock gates split by placement. A gate whose registers the placer has spread over several
# hundred um needs a deep tree of its own below it, and the dispatcher's records arrived
# 0.7 ns after their gate, the block's latest sinks. Such a gate gets a copy for each group
# of at most 32 nearby registers, placed at the group's centre, on the same clock and enables,
# so each copy's tree is shallow.
# With CLOCK_GATE_SPLIT=0 every gate stays whole, so that the routed netlist's gates match
# the RTL's one to one, and the deep trees that the copies avoid come back.
set split_size 32
set split_span 250.0
set split_gates [expr {![info exists ::env(CLOCK_GATE_SPLIT)] || $::env(CLOCK_GATE_SPLIT) ne "0"}]
set gates [expr {$split_gates ? [$::block getInsts] : {}}]
set copies 0
proc sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
foreach gate $gates {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[sink_xy $iterm]] }
  }
  set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $split_size || $span <= $split_span} continue

  # groups by k-means from seeds spread along the sinks sorted by x, then y
  set groups [expr {([llength $sinks] + $split_size - 1) / $split_size}]
  set ordered [lsort -real -index 1 $sinks]
  set centres {}
  for {set k 0} {$k < $groups} {incr k} {
    set seed [lindex $ordered [expr {($k * [llength $ordered]) / $groups + [llength $ordered] / (2 * $groups)}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $groups {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance ""
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres [lmap group $members centre $centres {
      if {![llength $group]} { set centre } else {
        list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}] \
             [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      }
    }]
  }

  # the first group stays on the gate, which moves to its centre; the others get copies
  set name [$gate getName]
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set test [[$gate findITerm SCE] getNet]
  for {set k 0} {$k < $groups} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} continue
    lassign [lindex $centres $k] cx cy
    if {$k == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] ${name}_split$k]
      set net [odb::dbNet_create $::block ${name}_split${k}_gclk]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $clock
      [$copy findITerm GATE] connect $enable
      if {$test ne "NULL"} { [$copy findITerm SCE] connect $test }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {round($cx * $::dbu)}] [expr {round($cy * $::dbu)}]
    $copy setPlacementStatus PLACED
  }
  puts [format "clock gate %s: %d registers over %.0f um, split in %d" $name [llength $sinks] $span $groups]
}
global_connect
puts "clock gates: $copies copies made"

set lane_pins {}
set own {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rfc_lane"} {
    dict set lane_pins [$inst getName] $iterm
  } else {
    lappend own $iterm
  }
}
if {[dict size $lane_pins] != 4} {
  error "clock trunk: clk reaches [dict size $lane_pins] lane pins, not 4"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# The root stands at the die's centre line, whatever the pin's place in the north gap, since
# the wire from the pin is common to every branch.
set root_x [expr {[[$::block getDieArea] xMax] / 2.0 / $::dbu}]
# The trunk runs along the middle of the north corridor, between the lanes and the die's edge,
# which is also the middle of the corridor's band of rows between its spines.
set lane_top [[[$::block findInst u_lane0] getBBox] yMax]
set trunk_y [expr {($lane_top + [[$::block getDieArea] yMax]) / 2.0 / $::dbu}]

proc trunk_buffer {name master x y input loads} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Drivers above the lane pins, then branches and arms, built from the leaves up
set arms {}
foreach side {west east} lanes {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
  set drivers {}
  set xs {}
  foreach lane $lanes {
    set iterm [dict get $lane_pins $lane]
    set x [pin_x $iterm]
    lappend xs $x
    set net [trunk_buffer clk_trunk_$lane sg13g2_buf_8 $x $trunk_y $clock_net [list $iterm]]
    lappend drivers [[$::block findInst clk_trunk_$lane] findITerm A]
  }
  set branch_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  trunk_buffer clk_trunk_$side sg13g2_buf_16 $branch_x $trunk_y $clock_net $drivers
  set middle_x [expr {($branch_x + $root_x) / 2.0}]
  trunk_buffer clk_trunk_${side}_middle sg13g2_buf_16 $middle_x $trunk_y $clock_net \
    [list [[$::block findInst clk_trunk_$side] findITerm A]]
  lappend arms [[$::block findInst clk_trunk_${side}_middle] findITerm A]
}
set centre [trunk_buffer clk_trunk_centre sg13g2_buf_16 $root_x $trunk_y $clock_net $own]
lappend arms [[$::block findInst clk_trunk_centre] findITerm A]
trunk_buffer clk_trunk_root sg13g2_buf_16 $root_x $trunk_y $clock_net $arms
puts "clock trunk: root at $root_x um, branches at\
  [lmap side {west east} {format %.1f [expr {[lindex [[$::block findInst clk_trunk_$side] getLocation] 0] / double($::dbu)}]}] um,\
  [llength $own] loads of the top's own on the centre buffer"

# The tree builder makes the trees under the centre buffer and cfg_clk, balancing the gated
# branches against the rest, and leaves the trunk's nets as built.
foreach name {root west_middle west east_middle east u_lane0 u_lane1 u_lane2 u_lane3} {
  set_dont_touch clk_trunk_${name}_out
}
