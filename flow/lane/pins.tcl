# Lane pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set track_y 0.42
set track_x 0.48
set pitch [expr {$::env(EDGE_PIN_TRACKS) * $track_y}]

proc ports {pattern} {
  set names [lmap term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  lsort -dictionary $names
}

# Inner edge, top to bottom: forwarded results, dispatch bus, own results
set inner {}
foreach group {fwd_res_* disp_* res_*} {
  lappend inner {*}[ports $group]
}
set top [expr {$die_ury / 2 + [llength $inner] * $pitch / 2}]
set top [expr {round($top / $track_y) * $track_y}]
set heights {}
foreach name $inner {
  place_pin -pin_name $name -layer Metal3 -location [list $die_urx $top] -force_to_die_boundary
  dict set heights $name $top
  set top [expr {$top - $pitch}]
}

# Outer edge: each forwarded port at the height of its inner twin, so that at the top the
# wires between two lanes cross the channel straight
foreach name [concat [ports outer_disp_*] [ports outer_res_*]] {
  set twin [string range $name [string length outer_] end]
  place_pin -pin_name $name -layer Metal3 -location [list 0 [dict get $heights $twin]] -force_to_die_boundary
}

# North edge, just east of the north SRAM pair, which macros.tcl places SRAM_OFFSET from
# the core's west edge
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set sram_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [expr {max($sram_width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
}
if {$::env(SRAM_OFFSET) eq "centre"} {
  set offset [expr {($core_urx - $core_llx - $sram_width) / 2}]
} else {
  set offset $::env(SRAM_OFFSET)
}
set sram_x [expr {$core_llx + floor($offset / 0.48) * 0.48}]
set keepout [lindex $::env(MACRO_PLACE_HALO) 0]
set x [expr {ceil(($sram_x + $keepout + $sram_width + 10.0) / $track_x) * $track_x}]
foreach name [concat clk rst_n scan_en [ports scan_in*] [ports scan_out*]] {
  place_pin -pin_name $name -layer Metal4 -location [list $x $die_ury] -force_to_die_boundary
  set x [expr {$x + 4 * $track_x}]
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "lane pins left unplaced: $unplaced"
}
