# Floorplan and scan check of a placed level's DEF; exits 1 on any failure
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set level $::env(DESIGN_LEVEL)

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# pin centre {layer x y} in um, or {} if unplaced
proc pin_place {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

proc ports {pattern} {
  lsort -dictionary [lmap term [$::block getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y

# Utilisation: cells over the core less the macros
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# At the top only the top centre counts: between the inner lanes' channels
if {$level eq "rfc"} {
  set lane1 [$block findInst u_lane1]
  set lane2 [$block findInst u_lane2]
  lassign [box_um [$lane1 getBBox]] - cy0 lane1_x1 cy1
  set cx0 [expr {$lane1_x1 + $::env(CHANNEL)}]
  set cx1 [expr {[um [[$lane2 getBBox] xMin]] - $::env(CHANNEL)}]
  set inside_cells 0
  set inside_macros 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} continue
    set size [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {[[$inst getMaster] isBlock]} {
      set inside_macros [expr {$inside_macros + $size}]
    } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      set inside_cells [expr {$inside_cells + $size}]
    }
  }
  set utilization [expr {100.0 * $inside_cells / (($cx1 - $cx0) * ($cy1 - $cy0) - $inside_macros)}]
}
lassign $::env(CHECK_UTILIZATION) target tolerance
if {abs($utilization - $target) <= $tolerance} {
  pass [format "utilisation %.1f%% (target %s +- %s)" $utilization $target $tolerance]
} else {
  fail [format "utilisation %.1f%%, target %s +- %s" $utilization $target $tolerance]
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $keepout_x - 0.001 && $x1 > $mx0 - $keepout_x + 0.001
        && $y0 < $my1 + $keepout_y - 0.001 && $y1 > $my0 - $keepout_y + 0.001} {
      if {$intruders < 5} {
        puts "     [$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs of $keepout_x x $keepout_y um"
} else {
  pass "no cell inside the macro keep-outs ($keepout_x x $keepout_y um)"
}

# every signal pin placed
set unplaced [lmap term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND} || [pin_place [$term getName]] ne ""} continue
  $term getName
}]
if {[llength $unplaced]} {
  fail "unplaced pins: [lrange $unplaced 0 9]"
} else {
  pass "every signal pin placed"
}

# Routing layers: signal pins no higher than the flow's top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set place [pin_place [$term getName]]
  if {$place ne "" && [[$tech findLayer [lindex $place 0]] getRoutingLevel] > $top_level} {
    lappend high [$term getName]
  }
}
if {[llength $high]} {
  fail "signal pins above $::env(MAX_ROUTING_LAYER): [lrange $high 0 9]"
} else {
  pass "signal pins at or below $::env(MAX_ROUTING_LAYER)"
}

# Supply pins: TopMetal1 only, each shape touching the north or south edge at the lane
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  set bad 0
  set count 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        incr bad
      } elseif {$level eq "lane" && [um [$box yMin]] > $die_y0 + 0.001 && [um [$box yMax]] < $die_y1 - 0.001} {
        incr bad
      }
    }
  }
  if {$bad || $count == 0} {
    fail "supply $name: $count pin shapes, $bad not TopMetal1 stubs at the edges"
  } else {
    pass "supply $name: $count TopMetal1 pin shapes"
  }
}

# sorted by x, then y
proc by_place {insts} {
  lsort -real -index 1 [lsort -real -index 2 [lmap inst $insts {
    lassign [box_um [$inst getBBox]] x0 y0
    list $inst $x0 $y0
  }]]
}

if {$level eq "lane"} {
  # SRAM pairs: one on the north side and one on the south side, each an R0 SRAM above an
  # MX one around the pin channel
  set srams [lsort -real -index 2 [by_place $macros]]
  if {[llength $srams] != 4} {
    fail "lane has [llength $srams] SRAMs, not 4"
  } else {
    lassign $srams south_low south_high north_low north_high
    set ok 1

    # west end of every SRAM: SRAM_OFFSET from the core's west edge, or centred to a site
    set sram_width [um [[[lindex $south_low 0] getMaster] getWidth]]
    if {$::env(SRAM_OFFSET) eq "centre"} {
      set offset [expr {($core_x1 - $core_x0 - $sram_width) / 2}]
    } else {
      set offset $::env(SRAM_OFFSET)
    }
    set sram_x0 [expr {$core_x0 + floor($offset / 0.48) * 0.48}]
    foreach {pair channel_side} [list [list $south_low $south_high] south [list $north_low $north_high] north] {
      lassign $pair low high
      lassign [box_um [[lindex $low 0] getBBox]] lx0 ly0 lx1 ly1
      lassign [box_um [[lindex $high 0] getBBox]] hx0 hy0 hx1 hy1
      set channel [expr {$hy0 - $ly1}]
      if {[[lindex $low 0] getOrient] ne "MX" || [[lindex $high 0] getOrient] ne "R0"} {
        fail "$channel_side pair orientations [[lindex $high 0] getOrient] over [[lindex $low 0] getOrient], not R0 over MX"
        set ok 0
      }
      if {abs($channel - $::env(SRAM_CHANNEL)) > 1.0} {
        fail [format "%s pair channel %.2f um, not %s" $channel_side $channel $::env(SRAM_CHANNEL)]
        set ok 0
      }
      if {abs($lx0 - $sram_x0) > 0.01 || abs($hx0 - $sram_x0) > 0.01} {
        fail [format "%s pair at x %.2f and %.2f, not %.2f" $channel_side $lx0 $hx0 $sram_x0]
        set ok 0
      }
    }
    lassign [box_um [[lindex $north_high 0] getBBox]] - - north_x1 north_top
    lassign [box_um [[lindex $south_low 0] getBBox]] - south_bottom
    if {$core_y1 - $north_top > 3.78 || $south_bottom - $core_y0 > 3.78} {
      fail "SRAM pairs not against the north and south sides"
      set ok 0
    }
    if {$ok} {
      pass [format "SRAM pairs R0 over MX around %.1f um channels, north and south, from x %.2f to %.2f" \
        $::env(SRAM_CHANNEL) $sram_x0 [expr {$sram_x0 + $sram_width}]]
    }

    # pin channels closed to the placer: a soft blockage over each, keep-out to keep-out
    set open {}
    foreach {low high channel_side} [list $south_low $south_high south $north_low $north_high north] {
      lassign [box_um [[lindex $low 0] getBBox]] x0 - x1 y0
      lassign [box_um [[lindex $high 0] getBBox]] - y1
      set want [list [expr {max($core_x0, $x0 - $keepout_x)}] [expr {$y0 + $keepout_y}] \
        [expr {min($core_x1, $x1 + $keepout_x)}] [expr {$y1 - $keepout_y}]]
      set found 0
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        lassign $want wx0 wy0 wx1 wy1
        if {$bx0 <= $wx0 + 0.01 && $by0 <= $wy0 + 0.01 && $bx1 >= $wx1 - 0.01 && $by1 >= $wy1 - 0.01} {
          set found 1
        }
      }
      if {!$found} {
        lappend open $channel_side
      }
    }
    if {[llength $open]} {
      fail "pin channels without a soft blockage: $open"
    } else {
      pass "both pin channels under soft blockages, keep-out to keep-out"
    }

    # feedthrough pins in the mid-height band, outer ones at their inner twin's height
    set band_top [um [[[lindex $north_low 0] getBBox] yMin]]
    set band_bottom [um [[[lindex $south_high 0] getBBox] yMax]]
    set bad {}
    foreach name [concat [ports disp_*] [ports res_*] [ports fwd_res_*]] {
      lassign [pin_place $name] layer x y
      if {abs($x - $die_x1) > 1.0 || $y < $band_bottom || $y > $band_top} {
        lappend bad $name
      }
    }
    foreach name [concat [ports outer_disp_*] [ports outer_res_*]] {
      lassign [pin_place $name] layer x y
      lassign [pin_place [string range $name 6 end]] - - twin_y
      if {abs($x - $die_x0) > 1.0 || abs($y - $twin_y) > 0.01} {
        lappend bad $name
      }
    }
    if {[llength $bad]} {
      fail "[llength $bad] feedthrough pins off their edge, band or twin height: [lrange $bad 0 5]"
    } else {
      pass [format "feedthrough pins on the inner and outer edges between y %.1f and %.1f, outer at inner heights" $band_bottom $band_top]
    }

    # clock, reset and scan on the north edge beside the inner end of the north pair
    set bad {}
    foreach name [concat clk rst_n scan_en [ports scan_in*] [ports scan_out*]] {
      lassign [pin_place $name] layer x y
      if {abs($y - $die_y1) > 1.0 || $x < $north_x1 || $x > $north_x1 + 60.0} {
        lappend bad $name
      }
    }
    if {[llength $bad]} {
      fail "north pins not beside the north pair's inner end: $bad"
    } else {
      pass "clock, reset and scan pins on the north edge within 60 um east of the north pair"
    }
  }
}

if {$level eq "rfc"} {
  set lanes [by_place [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "rfc_lane"} continue
    set inst
  }]]
  set data [lmap inst $macros {
    if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} continue
    set inst
  }]
  set tags [lmap inst $macros {
    if {![string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} continue
    set inst
  }]

  # lanes west to east: 0 and 1 R0, the top centre, 2 and 3 MY, channels of 30 um at most
  set names [lmap item $lanes {[lindex $item 0] getName}]
  set orients [lmap item $lanes {[lindex $item 0] getOrient}]
  if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3} || $orients ne {R0 R0 MY MY}} {
    fail "lanes west to east: $names, $orients; expected u_lane0..3, R0 R0 MY MY"
  } else {
    pass "lanes west to east u_lane0..3, R0 R0 MY MY"
  }
  set centre_x0 [um [[[lindex $lanes 1 0] getBBox] xMax]]
  set centre_x1 [um [[[lindex $lanes 2 0] getBBox] xMin]]
  set channels {}
  foreach {a b} {0 1 2 3} {
    lappend channels [expr {[um [[[lindex $lanes $b 0] getBBox] xMin]] - [um [[[lindex $lanes $a 0] getBBox] xMax]]}]
  }
  set centre_macros [concat $data $tags]
  set inner_x0 [tcl::mathfunc::min {*}[lmap inst $centre_macros {um [[$inst getBBox] xMin]}]]
  set inner_x1 [tcl::mathfunc::max {*}[lmap inst $centre_macros {um [[$inst getBBox] xMax]}]]
  lappend channels [expr {$inner_x0 - $centre_x0}] [expr {$centre_x1 - $inner_x1}]
  if {[tcl::mathfunc::max {*}$channels] > 30.01} {
    fail "channels between neighbours [lmap c $channels {format %.1f $c}] um, over 30"
  } else {
    pass "channels between neighbours [lmap c $channels {format %.1f $c}] um"
  }

  # corridors: lanes leave the north and south corridors free
  set lane_top [um [[[lindex $lanes 0 0] getBBox] yMax]]
  set lane_bottom [um [[[lindex $lanes 0 0] getBBox] yMin]]
  pass [format "north corridor %.1f um, south corridor %.1f um" [expr {$die_y1 - $lane_top}] [expr {$lane_bottom - $die_y0}]]

  # data SRAMs: four back-to-back pairs, R0 over MX, two columns a side, a gap between them
  set pairs 0
  foreach inst $data {
    if {[$inst getOrient] ne "R0"} continue
    lassign [box_um [$inst getBBox]] x0 y0
    foreach other $data {
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {[$other getOrient] eq "MX" && abs($ox0 - $x0) < 0.01 && abs($y0 - $oy1 - $::env(SRAM_CHANNEL)) < 1.0} {
        incr pairs
      }
    }
  }
  if {[llength $data] != 8 || $pairs != 4} {
    fail "[llength $data] data SRAMs in $pairs R0-over-MX pairs; expected 8 in 4"
  } else {
    pass "data SRAMs in 4 back-to-back pairs around [format %.1f $::env(SRAM_CHANNEL)] um channels"
  }
  set middle [expr {($lane_top + $lane_bottom) / 2}]
  if {[llength $tags] != 1} {
    fail "[llength $tags] tag SRAMs"
  } else {
    lassign [box_um [[lindex $tags 0] getBBox]] tx0 ty0 tx1 ty1
    if {$ty0 > $middle || $ty1 < $middle} {
      fail "tag SRAM not across the middle of the top centre"
    } else {
      pass "tag SRAM in the middle band"
    }
  }

  # north and south gaps between the SRAM columns
  set west_column [tcl::mathfunc::max {*}[lmap inst $data {
    if {[um [[$inst getBBox] xMin]] > ($centre_x0 + $centre_x1) / 2} continue
    um [[$inst getBBox] xMax]
  }]]
  set east_column [tcl::mathfunc::min {*}[lmap inst $data {
    if {[um [[$inst getBBox] xMin]] < ($centre_x0 + $centre_x1) / 2} continue
    um [[$inst getBBox] xMin]
  }]]
  set bad {}
  foreach name [concat [ports mc_*] [ports pred_*] clk rst_n scan_en test_mode [ports scan_in*] [ports scan_out*]] {
    lassign [pin_place $name] layer x y
    if {abs($y - $die_y1) > 1.0 || $x < $west_column || $x > $east_column} {
      lappend bad $name
    }
  }
  foreach name [ports axi_*] {
    lassign [pin_place $name] layer x y
    if {abs($y - $die_y0) > 1.0 || $x < $west_column || $x > $east_column} {
      lappend bad $name
    }
  }
  foreach name [ports cfg_*] {
    lassign [pin_place $name] layer x y
    if {abs($x - $die_x0) > 1.0 || $y < $lane_top} {
      lappend bad $name
    }
  }
  if {[llength $bad]} {
    fail "[llength $bad] top pins off their side: [lrange $bad 0 5]"
  } else {
    pass [format "requests, rows, clock and scan in the north gap, AXI in the south gap (x %.1f to %.1f), register port west in the north corridor" $west_column $east_column]
  }
}

# Scan chains, traced from scan_in through each flop's scan input
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  return unclocked
}

# loads of a net, through buffers: {scan flops} and {ports}
proc scan_loads {net} {
  set flops {}
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend outputs [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lassign [scan_loads [[$inst findITerm X] getNet]] more_flops more_outputs
      lappend flops {*}$more_flops
      lappend outputs {*}$more_outputs
    }
  }
  list $flops $outputs
}

set scan_flops [lmap inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set inst
}]
set first [expr {[info exists ::env(SCAN_FIRST_PORT)] && $::env(SCAN_FIRST_PORT) ne "" ? $::env(SCAN_FIRST_PORT) : 0}]
set seen {}
set chain_roots {}
set chain_ok 1
for {set chain $first} {$chain < $first + $::env(SCAN_CHAINS)} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] drives nothing"
    set chain_ok 0
    continue
  }
  set net [$term getNet]
  set members {}
  set roots {}
  set end ""
  while 1 {
    lassign [scan_loads $net] flops outputs
    if {[llength $flops] + [llength $outputs] != 1} {
      fail "chain $chain forks or stops after [llength $members] flops"
      set chain_ok 0
      break
    }
    if {[llength $outputs]} {
      set end [lindex $outputs 0]
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      fail "chain $chain meets [$flop getName] twice"
      set chain_ok 0
      break
    }
    dict set seen [$flop getName] $chain
    lappend members $flop
    dict set roots [clock_root $flop] 1
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$flop getName] drives nothing"
      set chain_ok 0
      break
    }
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end"
    set chain_ok 0
  }
  if {[dict size $roots] != 1} {
    fail "chain $chain mixes clocks [dict keys $roots]"
    set chain_ok 0
  }
  foreach flop $members {
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$flop getName]]} {
        fail "chain $chain holds [$flop getName], which SCAN_EXCLUDE keeps off"
        set chain_ok 0
      }
    }
  }
  if {[llength $members] && [string match *first_stage* [[lindex $members end] getName]]} {
    fail "chain $chain ends on a synchroniser's first stage"
    set chain_ok 0
  }
  dict set chain_roots $chain [dict keys $roots]
  puts "     chain $chain: [llength $members] flops on [dict keys $roots]"
}
# each chain on the clock that the settings give it, in order from the first port
if {[info exists ::env(SCAN_CLOCK_CHAINS)] && $::env(SCAN_CLOCK_CHAINS) ne ""} {
  set expected {}
  foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
    lappend expected {*}[lrepeat $count $clock]
  }
  set wrong {}
  foreach clock $expected chain [lsort -integer [dict keys $chain_roots]] {
    if {$chain eq "" || [dict get $chain_roots $chain] ne $clock} {
      lappend wrong "chain $chain on [expr {$chain eq "" ? "-" : [dict get $chain_roots $chain]}], not $clock"
    }
  }
  if {[llength $wrong] || [dict size $chain_roots] != [llength $expected]} {
    fail "scan chains on the wrong clocks: $wrong"
  } else {
    pass "scan chains on their clocks: $expected"
  }
}

set missing [expr {[llength $scan_flops] - [dict size $seen]}]
if {$missing} {
  fail "$missing scan flops on no chain"
} elseif {$chain_ok} {
  pass "$::env(SCAN_CHAINS) chains hold all [llength $scan_flops] scan flops, one clock each"
}

# scan_en: a buffer tree with at most eight loads a net
proc tree_fanout {net depth} {
  set worst [llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]]
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      lassign [tree_fanout [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] [expr {$depth + 1}]] fanout level
      set worst [expr {max($worst, $fanout)}]
      set deepest [expr {max($deepest, $level)}]
    }
  }
  list $worst $deepest
}
set scan_en [[$block findBTerm scan_en] getNet]
lassign [tree_fanout $scan_en 0] fanout depth
if {$fanout > 8} {
  fail "scan_en tree drives $fanout loads from one net"
} else {
  pass "scan_en tree: $depth levels, at most $fanout loads a net"
}

# Supply: every instance's supply pins reach the grid, and the grid is whole
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: check_power_grid: $message"
  } else {
    pass "supply $net: check_power_grid"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
