# Line-buffer SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set channel $::env(SRAM_CHANNEL)

set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "lane floorplan expects 4 SRAMs, found [llength $srams]: $srams"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Positions snap to the site grid and to whole rows from the core's edge.
proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# Two back-to-back pairs against the core's north and south edges, SRAM_OFFSET from its
# west edge (centre: the same room on both sides, so that each channel opens at both ends).
# The upper SRAM of a pair is R0 and the lower one MX, so that both rows of pins face the
# channel.
if {$::env(SRAM_OFFSET) eq "centre"} {
  set offset [expr {($core_urx - $core_llx - $sram_width) / 2}]
} else {
  set offset $::env(SRAM_OFFSET)
}
set x [expr {$core_llx + floor($offset / $site_width) * $site_width}]
set north_top [expr {$core_ury - $sram_height}]
set north_upper [snap $north_top $core_lly $row_height]
if {$north_upper > $north_top} {
  set north_upper [expr {$north_upper - $row_height}]
}
set north_lower [expr {$north_upper - $channel - $sram_height}]
set south_lower $core_lly
set south_upper [expr {$south_lower + $sram_height + $channel}]

set places [list \
  [list [lindex $srams 0] $north_upper R0] \
  [list [lindex $srams 1] $north_lower MX] \
  [list [lindex $srams 2] $south_upper R0] \
  [list [lindex $srams 3] $south_lower MX]]
foreach place $places {
  lassign $place name y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs: no cell closer to an SRAM than the halo
foreach place $places {
  lassign $place name y
  create_blockage -region [list \
    [expr {max($core_llx, $x - $keepout_x)}] [expr {max($core_lly, $y - $keepout_y)}] \
    [expr {$x + $sram_width + $keepout_x}] [expr {min($core_ury, $y + $sram_height + $keepout_y)}]]
}

# The placer would fill the pin channels with logic whose nets must all leave by the
# channels' mouths. Soft blockages keep global placement out of them, so that they hold
# the capture flops, the SRAMs' tie cells and the buffers that repair legalises there.
foreach {lower upper} [list $south_lower $south_upper $north_lower $north_upper] {
  create_blockage -soft -region [list \
    [expr {max($core_llx, $x - $keepout_x)}] [expr {$lower + $sram_height + $keepout_y}] \
    [expr {min($core_urx, $x + $sram_width + $keepout_x)}] [expr {$upper - $keepout_y}]]
}

puts "lane SRAMs at x $x, y $south_lower $south_upper $north_lower $north_upper"
