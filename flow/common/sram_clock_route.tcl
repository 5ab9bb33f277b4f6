# SRAM clock drivers moved up the tree where a read path misses on the extracted wires
# The drivers are chosen on global routes at the tree stage, within SRAM_CLOCK_SPREAD of the
# level's latest register, and an SRAM can come out of routing 0.05 ns or more later than
# chosen. Where an SRAM's read path then misses setup by more than SRAM_CLOCK_ROUTE_MARGIN at
# the slow corner, its driver's input goes to a net one or two buffers up the tree, and the
# driver takes the size that brings the SRAM nearest the arrival that meets the margin, no
# earlier than SRAM_CLOCK_ROUTE_SPREAD before the latest register. Each trial is timed on
# wires estimated from the placement and applied as a change to the extracted arrival. The
# two nets change pins, so the repair below routes them again.
set route_margin $::env(SRAM_CLOCK_ROUTE_MARGIN)
set route_spread $::env(SRAM_CLOCK_ROUTE_SPREAD)
set route_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc route_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc route_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}
proc route_latest {} {
  set latest 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match RM_IHPSG13* [get_property [get_cells -of $pin] ref_name]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc route_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
}

# Misses on the extracted wires
set latest [route_latest]
set misses {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm A_CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set path [lindex [find_timing_paths -from [get_pins "[$inst getName]/A_CLK"] -path_delay max -corner slow] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  if {$slack >= $route_margin} continue
  lappend misses [list $inst $slack [route_arrival "[$inst getName]/A_CLK"]]
}

set moved 0
if {[llength $misses]} {
  estimate_parasitics -placement
}
foreach miss $misses {
  lassign $miss inst slack extracted
  set sram [$inst getName]
  set clock [$inst findITerm A_CLK]
  set driver [[route_driver_of [$clock getNet]] getInst]
  set input [$driver findITerm A]
  set old [$input getNet]
  set master [[$driver getMaster] getName]
  set estimated [route_arrival $sram/A_CLK]
  set wanted [expr {$extracted - ($route_margin - $slack)}]
  set earliest [expr {$latest - $route_spread}]

  # Nets one and two buffers up
  set uppers {}
  set net $old
  for {set level 0} {$level < 2} {incr level} {
    set upper_iterm [route_driver_of $net]
    if {$upper_iterm eq "NULL"} break
    set upper [$upper_iterm getInst]
    if {![string match sg13g2_buf_* [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
    lappend uppers $net
  }

  # Trials: each upper net with each driver size
  set keep [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set best {}
  foreach net $uppers {
    $input disconnect
    $input connect $net
    foreach size $route_sizes {
      replace_cell [get_cells [$driver getName]] $size
      estimate_parasitics -placement
      set predicted [expr {$extracted + [route_arrival $sram/A_CLK] - $estimated}]
      if {$predicted > $wanted || $predicted < $earliest} continue
      # The latest arrival that meets the margin
      if {![llength $best] || $predicted > [lindex $best 0]} {
        set best [list $predicted $net $size]
      }
    }
    $input disconnect
    $input connect $old
  }
  replace_cell [get_cells [$driver getName]] $master

  if {![llength $best]} {
    $driver setDoNotTouch $keep
    puts [format "SRAM clock after routing: %s slack %.3f ns, and no net up the tree brings it to the margin within %.2f ns of the latest register" \
      $sram $slack $route_spread]
    continue
  }
  lassign $best predicted net size
  $input disconnect
  $input connect $net
  replace_cell [get_cells [$driver getName]] $size
  $driver setDoNotTouch $keep
  puts [format "SRAM clock after routing: %s slack %.3f ns, %s (%s) moved from %s to %s, %.3f ns earlier on estimated wires" \
    $sram $slack [$driver getName] $size [$old getName] [$net getName] [expr {$extracted - $predicted}]]
  incr moved
}
if {[llength $misses]} {
  route_read_spef
}
puts "SRAM clock after routing: $moved drivers moved"
