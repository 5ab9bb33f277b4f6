# Spare cell clusters for metal-only fixes, after the first global placement
# Each cluster is placed as a fixed block on free sites near its centre, so that detailed
# placement legalises the logic round it and the reach planned from the registers holds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# registers, clock gates aside
set register_file $::env(RESULTS_DIR)/spare_registers.txt
set out [open $register_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $out

# The mix, in three rows of about 17 um. Every input but the clock goes to one of the
# cluster's ties, eight pins a tie at most, the flops' resets to the high one. A cluster of a
# unit where fixes are likeliest has a fourth row with a second flop, for a state machine of
# two bits.
set kinds [dict create reach {
  {dfrbp_1 tiehi}
  {mux2_1 xor2_1 buf_4 a21oi_1 tielo}
  {nand2_1 nand2_1 nor2_1 nor2_1 o21ai_1 inv_2 inv_2 tielo}
} tied {
  {dfrbp_1 tiehi tielo}
  {mux2_1 xor2_1 buf_4 a21oi_1 tielo}
  {nand2_1 nand2_1 nor2_1 nor2_1 o21ai_1 inv_2 inv_2 tielo}
} unit {
  {dfrbp_1 tiehi}
  {mux2_1 xor2_1 buf_4 a21oi_1 tielo}
  {nand2_1 nand2_1 nor2_1 nor2_1 o21ai_1 inv_2 inv_2 tielo}
  {dfrbp_1 tielo}
}]

# SPARE_FLOP_CLOCK is "tree" where the spare flops are sinks of clk's tree, or "tied" where
# their clocks are tied low like their data (doc/floorplan.rst gives each level's reason).
set tied_clocks [expr {$::env(SPARE_FLOP_CLOCK) eq "tied"}]
if {!$tied_clocks && $::env(SPARE_FLOP_CLOCK) ne "tree"} {
  error "spares: SPARE_FLOP_CLOCK is $::env(SPARE_FLOP_CLOCK), not tree or tied"
}
if {$tied_clocks} {
  dict set kinds reach [dict get $kinds tied]
  dict set kinds unit [concat [dict get $kinds tied] [list {dfrbp_1}]]
}
dict unset kinds tied
set cluster_width 0
dict for {kind rows_of_cells} $kinds {
  foreach cells $rows_of_cells {
    set width 0
    foreach cell $cells {
      incr width [[$db findMaster sg13g2_$cell] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
  }
}

# rows by height: {x_min x_max orientation site_width} segments
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_heights [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set site_width [lindex [dict get $rows [lindex $row_heights 0]] 0 3]

# Macros, hard blockages, partial blockages with the corner margin round them, placement
# regions, everywhere without rows and the corners of every macro are kept clear. The global route's worst spots are at the SRAMs'
# corners, where the channels' wires turn, and a cluster beside one grew the lane's overflow
# there. Soft blockages do not stop a cluster, since the corridors' and channels' registers
# need spares within reach.
set keepouts {}
set corner [expr {round($::env(SPARE_CORNER_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      lappend keepouts [list [expr {$x - $corner}] [expr {$y - $corner}] [expr {$x + $corner}] [expr {$y + $corner}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set margin [expr {[$blockage getMaxDensity] > 0 ? $corner : 0}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Wherever no row stands: below, between and above the rows, beside their segments and
# outside the die
set die [$block getDieArea]
set top [$die yMin]
foreach y $row_heights {
  if {$y > $top} { lappend keepouts [list [$die xMin] $top [$die xMax] $y] }
  set left [$die xMin]
  foreach segment [lsort -integer -index 0 [dict get $rows $y]] {
    lassign $segment low high
    if {$low > $left} { lappend keepouts [list $left $y $low [expr {$y + $row_height}]] }
    set left [expr {max($left, $high)}]
  }
  if {$left < [$die xMax]} { lappend keepouts [list $left $y [$die xMax] [expr {$y + $row_height}]] }
  set top [expr {$y + $row_height}]
}
lappend keepouts [list [$die xMin] $top [$die xMax] [$die yMax]]
set far [expr {1000 * $dbu}]
lappend keepouts [list [expr {[$die xMin] - $far}] [expr {[$die yMin] - $far}] [$die xMin] [expr {[$die yMax] + $far}]] \
  [list [$die xMax] [expr {[$die yMin] - $far}] [expr {[$die xMax] + $far}] [expr {[$die yMax] + $far}]] \
  [list [$die xMin] [expr {[$die yMin] - $far}] [$die xMax] [$die yMin]] \
  [list [$die xMin] [$die yMax] [$die xMax] [expr {[$die yMax] + $far}]]

# Fixed cells are kept clear as well: the lanes' reset stages and the shared ties crowd the
# top's north corridor.
set obstacles $keepouts
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepout_file $::env(RESULTS_DIR)/spare_keepouts.txt
set out [open $keepout_file w]
foreach box $obstacles {
  puts $out [join [lmap value $box { format %.3f [expr {$value / double($dbu)}] }]]
}
close $out

# cluster centres
set centre_file $::env(RESULTS_DIR)/spare_centres.txt
set plan_args [list --reach $::env(SPARE_REACH) --registers-each $::env(SPARE_UNIT_REGISTERS) \
  --keepouts $keepout_file --out $centre_file --margin-x [expr {$cluster_width / 2.0 / $dbu}] \
  --margin-y [expr {1.5 * $row_height / $dbu - 0.01}] --row-origin [expr {[lindex $row_heights 0] / double($dbu)}] \
  --row-height [expr {$row_height / double($dbu)}]]
foreach unit $::env(SPARE_UNITS) {
  lappend plan_args --unit $unit
}
puts [exec python3 $::env(PROJECT_DIR)/scripts/spare_plan.py $register_file {*}$plan_args]

proc spare_segment {rows y x_min x_max} {
  if {![dict exists $rows $y]} { return "" }
  foreach segment [dict get $rows $y] {
    lassign $segment low high
    if {$x_min >= $low && $x_max <= $high} { return $segment }
  }
  return ""
}

proc spare_clear {obstacles x_min y_min x_max y_max} {
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} { return 0 }
  }
  return 1
}

# Try offsets of whole rows and sites by growing distance from the centre.
set offsets {}
for {set row_step -6} {$row_step <= 6} {incr row_step} {
  for {set site_step -60} {$site_step <= 60} {incr site_step 2} {
    lappend offsets [list [expr {abs($row_step) * $row_height + abs($site_step) * $site_width}] $row_step $site_step]
  }
}
set offsets [lsort -real -index 0 $offsets]

set clock_net [[$block findBTerm clk] getNet]
set cluster 0
set created 0
set centres [open $centre_file]
while {[gets $centres line] >= 0} {
  lassign $line centre_x centre_y label
  set rows_of_cells [dict get $kinds [expr {$label eq "reach" ? "reach" : "unit"}]]
  set height [llength $rows_of_cells]
  set centre_row [lindex $row_heights 0]
  foreach y $row_heights {
    if {abs($y + $row_height / 2 - $centre_y * $dbu) < abs($centre_row + $row_height / 2 - $centre_y * $dbu)} {
      set centre_row $y
    }
  }
  set placed ""
  foreach offset $offsets {
    lassign $offset distance row_step site_step
    set bottom [expr {$centre_row + ($row_step - $height / 2) * $row_height}]
    set left [expr {round($centre_x * $dbu - $cluster_width / 2) + $site_step * $site_width}]
    set segments {}
    for {set k 0} {$k < $height} {incr k} {
      set segment [spare_segment $rows [expr {$bottom + $k * $row_height}] $left [expr {$left + $cluster_width}]]
      if {$segment eq ""} break
      lappend segments $segment
    }
    if {[llength $segments] != $height} continue
    set site [lindex $segments 0 3]
    set left [expr {[lindex $segments 0 0] + (($left - [lindex $segments 0 0]) / $site) * $site}]
    if {[spare_segment $rows $bottom $left [expr {$left + $cluster_width}]] eq ""} continue
    if {![spare_clear $obstacles $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $height * $row_height}]]} continue
    set placed [list $left $bottom $segments]
    break
  }
  if {$placed eq ""} {
    error "spares: no free place within reach of the cluster at ($centre_x, $centre_y)"
  }
  lassign $placed left bottom segments

  set name [format "spare_%03d" $cluster]
  set ties {}
  set resets {}
  set inputs {}
  set data {}
  set counts [dict create]
  for {set k 0} {$k < $height} {incr k} {
    set x $left
    set orient [lindex $segments $k 2]
    foreach cell [lindex $rows_of_cells $k] {
      set count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$count + 1}]
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_$cell] ${name}_${cell}_$count]
      $inst setOrient $orient
      $inst setLocation $x [expr {$bottom + $k * $row_height}]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      incr created
      if {[string match tie* $cell]} {
        set net [odb::dbNet_create $block ${name}_${cell}_${count}_out]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $net }
        }
        lappend ties [list $cell $net]
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK" && !$tied_clocks} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] eq "CLK"} {
          lappend data $iterm
        } elseif {[$mterm getName] eq "RESET_B"} {
          lappend resets $iterm
        } elseif {[$mterm getName] eq "D"} {
          lappend data $iterm
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # The high tie comes first and takes the resets, the low ties last take the flops' data.
  set ties [lsort -index 0 $ties]
  set inputs [concat $resets $inputs $data]
  set index 0
  foreach tie $ties {
    foreach iterm [lrange $inputs $index [expr {$index + 7}]] {
      $iterm connect [lindex $tie 1]
    }
    incr index 8
  }
  if {$index < [llength $inputs]} {
    error "spares: cluster $name has [llength $inputs] inputs for [llength $ties] ties"
  }

  # Gates, ties and tie nets are kept from the repairs. The flop is not, since the tree
  # builder stops on a dont_touch sink.
  foreach tie $ties {
    [lindex $tie 1] setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  lappend obstacles [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $height * $row_height}]]
  set moved [expr {abs(($left + $cluster_width / 2.0) / $dbu - $centre_x) + abs(($bottom + $height * $row_height / 2.0) / $dbu - $centre_y)}]
  puts [format "spares: %s (%s) at (%.2f, %.2f), %.1f um from its centre" $name $label \
    [expr {($left + $cluster_width / 2.0) / $dbu}] [expr {($bottom + $height * $row_height / 2.0) / $dbu}] $moved]
  if {$moved > $::env(SPARE_MOVE_LIMIT)} {
    error "spares: $name stands $moved um from its planned centre, over SPARE_MOVE_LIMIT"
  }
  incr cluster
}
close $centres
global_connect
puts "spares: $cluster clusters, $created cells"
