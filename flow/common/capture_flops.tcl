# SRAM capture flops, fixed in the pin channels before global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set ::row_height [expr {round(3.78 * $dbu)}]

# free spans of each row, as {row y xmin xmax}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box xMin] [$box xMax]]
}
set ::taken {}

# macros with their keep-outs, which no flop may touch
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

proc row_free {row_y x0 x1} {
  foreach span [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  foreach box $::macro_boxes {
    lassign $box a b c d
    if {$x0 < $c && $x1 > $a && $row_y < $d && $row_y + $::row_height > $b} {
      return 0
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $row_y < [$box yMax] && $row_y + $::row_height > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# The read data arrive 5.2 to 5.5 ns after the clock at the slow corner, which leaves under
# a nanosecond of wire. So each flop that an SRAM output drives alone is fixed in the first
# free row in front of that pin.
set placed 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set flop ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
    if {$flop eq "" || [$flop isFixed]} continue

    # pins lie on the lower edge in R0 and on the upper edge in MX
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set facing_down [expr {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]}]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    if {$facing_down} {
      set candidates [lsort -integer -decreasing -index 1 [lmap entry $rows {
        if {[lindex $entry 1] + $height > [$sram_box yMin] - $keepout} continue
        set entry
      }]]
    } else {
      set candidates [lsort -integer -increasing -index 1 [lmap entry $rows {
        if {[lindex $entry 1] < [$sram_box yMax] + $keepout} continue
        set entry
      }]]
    }

    # nearest free slot to the pin, trying outward along the row, then the next row
    set done 0
    foreach entry [lrange $candidates 0 5] {
      lassign $entry row row_y row_x0 row_x1
      set start [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
      for {set step 0} {$step < 60 && !$done} {incr step} {
        foreach sign {1 -1} {
          set x [expr {$start + $sign * $step * $site_width * 4}]
          if {$x < $row_x0 || $x + $width > $row_x1} continue
          if {![row_free $row_y $x [expr {$x + $width}]]} continue
          $flop setOrient [$row getOrient]
          $flop setLocation $x $row_y
          $flop setPlacementStatus FIRM
          dict lappend ::taken $row_y [list $x [expr {$x + $width}]]
          set done 1
          break
        }
      }
      if {$done} break
    }
    if {$done} {
      incr placed
    } else {
      puts "capture flops: no room for [$flop getName] by [$sram getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "capture flops: $placed fixed beside their SRAM pins"
