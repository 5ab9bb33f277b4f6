# Corridor spines, after pdngen
source [file join [file dirname [info script]] geometry.tcl]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set metal4 [$tech findLayer Metal4]
set ::top_metal $top_metal

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc draw {net layer x0 y0 x1 y1} {
  set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
  odb::dbSBox_create $wire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# Extent of an upright wire of a rail: VDD is the outer rail in the north, VSS in the south.
proc north_end {net} {
  expr {$net eq "VDD" ? $::die_h : $::band_y1}
}
proc south_end {net} {
  expr {$net eq "VSS" ? 0.0 : [lindex $::spines 2 1]}
}

# Risers: each lane strap end, carried on through the corridor
set risers 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane [$block findInst $name]
  set x_origin [expr {[[$lane getBBox] xMin] / double($dbu)}]
  set mirrored [expr {[$lane getOrient] eq "MY"}]
  foreach net {VDD VSS} {
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal} continue
        set x0 [expr {[$shape xMin] / double($dbu)}]
        set x1 [expr {[$shape xMax] / double($dbu)}]
        if {$mirrored} {
          lassign [list [expr {$lane_w - $x1}] [expr {$lane_w - $x0}]] x0 x1
        }
        set x0 [expr {$x_origin + $x0}]
        set x1 [expr {$x_origin + $x1}]
        set north [expr {[$shape yMax] / double($dbu) > $lane_h - 0.01}]
        set key [list $net $x0 $north]
        if {[info exists drawn($key)]} continue
        set drawn($key) 1
        if {$north} {
          draw $net $top_metal $x0 [expr {$lane_y1 - 1.0}] $x1 [north_end $net]
        } else {
          draw $net $top_metal $x0 [south_end $net] $x1 [expr {$lane_y0 + 1.0}]
        }
        incr risers
      }
    }
  }
}

# Channel straps, one of each rail, tying the north and south spines. They stand 4 um apart:
# the vias that join them to the SRAMs' Metal5 straps widen them by about 1 um, which at
# 2 um apart broke the TopMetal1 spacing.
set apart 4.0
set strap [expr {($channel - 2 * $margin - $apart) / 2}]
foreach x [list [expr {[lindex $lane_x 0] + $lane_w}] [expr {[lindex $lane_x 1] + $lane_w}] $centre_x1 \
             [expr {[lindex $lane_x 2] + $lane_w}]] {
  draw VDD $top_metal [expr {$x + $margin}] [south_end VDD] [expr {$x + $margin + $strap}] [north_end VDD]
  draw VSS $top_metal [expr {$x + $margin + $apart + $strap}] [south_end VSS] [expr {$x + $margin + $apart + 2 * $strap}] [north_end VSS]
}

# The top centre's straps from pdngen run to the die's edges: the inner rail's are cut back.
set trimmed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box getDX] >= [$box getDY]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
      if {$x < $centre_x0 || $x > $centre_x1} continue
      set y0 [expr {max([$box yMin], [dbu [south_end $net]])}]
      set y1 [expr {min([$box yMax], [dbu [north_end $net]])}]
      if {$y0 == [$box yMin] && $y1 == [$box yMax]} continue
      set shape [$box getWireShapeType]
      set x0 [$box xMin]
      set x1 [$box xMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $top_metal $x0 $y0 $x1 $y1 $shape
      incr trimmed
    }
  }
}

# upright TopMetal1 wires of a rail crossing a band: {x0 x1}, in order
proc crossings {net y0 y1} {
  set spans {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal} continue
      if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] || [$box getDX] >= [$box getDY]} continue
      lappend spans [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
    }
  }
  lsort -real -index 0 $spans
}

# Spines. Where a wire of the outer rail crosses the inner rail's spine, the spine leaves a
# gap, and a Metal5 bar and a Metal4 piece under the gap carry its current across. The bars
# reach 10 um past the gap's ends only, so that the corridor's signals keep Metal5 under the
# rest of the spine.
set segments {}
set gaps 0
foreach spine $spines {
  lassign $spine net y0 y1
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set x 0.0
  foreach span [crossings $other $y0 $y1] {
    lassign $span a b
    set a [expr {$a - $spacing}]
    set b [expr {$b + $spacing}]
    if {$a > $x} {
      draw $net $top_metal $x $y0 $a $y1
      dict lappend segments $spine [list $x $a]
    }
    if {$b > $x} {
      draw $net $metal4 [expr {max($x, $a)}] $y0 $b $y1
      draw $net $metal5 [expr {max(0.0, max($x, $a) - 10.0)}] $y0 [expr {min($die_w, $b + 10.0)}] $y1
      incr gaps
    }
    set x [expr {max($x, $b)}]
  }
  if {$x < $die_w} {
    draw $net $top_metal $x $y0 $die_w $y1
    dict lappend segments $spine [list $x $die_w]
  }
}

# Vias between the grid and the new wires
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name spines
# The channels' rails join their straps through narrow via stacks, since stacks the full
# width of the straps closed the channels to the wires between the top centre and the lanes.
add_pdn_connect -grid spines -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid spines -layers {Metal4 Metal5}
add_pdn_connect -grid spines -layers {Metal5 TopMetal1}
pdngen

# A via of one rail inside the other rail's spine band would short its bars: it goes.
set removed 0
foreach spine $spines {
  lassign $spine net y0 y1
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  foreach wire [[$block findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      if {[$box yMin] < [dbu [expr {$y1 + 0.5}]] && [$box yMax] > [dbu [expr {$y0 - 0.5}]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# Taps: each rail's landing points on each of its spines, as the block's only supply pins.
# pdngen leaves pins where straps met the die's edge; the trimmed ones would dangle.
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} continue
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set taps [open $::env(RESULTS_DIR)/power_taps.txt w]
puts $taps "# Generated by flow/rfc/spines.tcl: net x_um y_um of each tap's centre on a TopMetal1 spine,"
puts $taps "# nearest x = (k + 1/2) W / $::env(TAPS) where a whole tap fits between the spine's gaps"
set tap_width 10.0
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $term setSigType [[$block findNet $net] getSigType]
  $term setIoType INOUT
  foreach spine $spines {
    lassign $spine spine_net y0 y1
    if {$spine_net ne $net} continue
    for {set k 0} {$k < $::env(TAPS)} {incr k} {
      set x [expr {($k + 0.5) * $die_w / $::env(TAPS)}]
      set best ""
      foreach segment [dict get $segments $spine] {
        lassign $segment a b
        if {$b - $a < $tap_width} continue
        set centre [expr {min(max($x, $a + $tap_width / 2), $b - $tap_width / 2)}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $top_metal [dbu [expr {$best - $tap_width / 2}]] [dbu $y0] \
        [dbu [expr {$best + $tap_width / 2}]] [dbu $y1]
      $pin setPlacementStatus FIRM
      puts $taps [format "%s %.2f %.2f" $net $best [expr {($y0 + $y1) / 2}]]
    }
  }
}
close $taps
puts "spines: $risers lane risers, $trimmed straps trimmed, $gaps gaps, $removed vias removed from the other rail's bands"
