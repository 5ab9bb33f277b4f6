# SRAM clock pins onto the register tree
# Each SRAM gets a leaf driver of its own beside its clock pins, an 8x copy of the kind of the
# leaf nearest to them and driven from that leaf's input net, so the SRAM is clocked at a
# register leaf's depth with a sharp edge. The parent net is the one with the fewest loads among the nearest leaves', within
# the fanout limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lassign [$input getAvgXY] found x y
  lappend leaves [list [[$input getNet] getName] $x $y [[$inst getMaster] getName]]
}
if {![llength $leaves]} { error "no leaf inverter of the clock tree found" }

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

set pins_by_sram {}
foreach held $::held_clock_pins {
  lassign $held iterm clock_net
  dict lappend pins_by_sram [[$iterm getInst] getName] $iterm
}
set count 0
foreach sram [dict keys $pins_by_sram] {
  set pins [dict get $pins_by_sram $sram]
  set xs [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the five nearest leaves' parent nets, the least loaded one under the limit
  set nearest [lrange [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf net x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $x $y [lindex $leaf 3]
  }]] 0 4]
  set parent ""
  foreach candidate $nearest {
    set net [$block findNet [lindex $candidate 1]]
    if {[input_loads $net] >= 8} continue
    if {$parent eq "" || [input_loads $net] < [input_loads $parent]} {
      set parent $net
      set master [lindex $candidate 4]
    }
  }
  if {$parent eq ""} { error "no parent net of a leaf near $sram has room for another load" }

  # the driver stands outside the SRAM's halo, in front of its clock pins
  set box [[$block findInst $sram] getBBox]
  # 10 um clears the 5 um halo by a row and more; legalisation takes it to the nearest free site.
  set clear [expr {round(10.0 * $dbu)}]
  set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $clear : [$box yMax] + $clear}]
  set name clkbuf_sram_$count
  set master [expr {[string match *inv* $master] ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  foreach iterm $pins {
    $iterm connect $output
  }
  $inverter setLocation [expr {round($pin_x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  incr count
  puts [format "%s: %s (%s) on %s, %d clock pins" $sram $name $master [$parent getName] [llength $pins]]
}
global_connect
puts "SRAM leaf drivers: $count"
