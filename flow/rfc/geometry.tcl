# Top-level sizes in um, shared by the floorplan scripts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

foreach {name master} {
  lane rfc_lane
  data RM_IHPSG13_1P_256x32_c2_bm_bist
  tag RM_IHPSG13_1P_256x48_c2_bm_bist
} {
  set cell [[ord::get_db] findMaster $master]
  set ${name}_w [expr {[$cell getWidth] / double($dbu)}]
  set ${name}_h [expr {[$cell getHeight] / double($dbu)}]
}

set channel $::env(CHANNEL)
set lane_y0 $::env(SOUTH_CORRIDOR)
set lane_y1 [expr {$lane_y0 + $lane_h}]
set end_margin $::env(END_MARGIN)
set lane_x [lmap x [list 0 [expr {$lane_w + $channel}] \
  [expr {2 * $lane_w + 3 * $channel + $::env(CENTRE_WIDTH)}] \
  [expr {3 * $lane_w + 4 * $channel + $::env(CENTRE_WIDTH)}]] {expr {$x + $end_margin}}]
set centre_x0 [expr {2 * $lane_w + 2 * $channel + $end_margin}]
set centre_x1 [expr {$centre_x0 + $::env(CENTRE_WIDTH)}]

# SRAM columns at the top centre's west and east edges, the gap between them
set column_x [list $centre_x0 [expr {$centre_x1 - $data_w}]]
set gap_x0 [expr {$centre_x0 + $data_w}]
set gap_x1 [expr {$centre_x1 - $data_w}]
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y

# Spines {net y0 y1}: in the north corridor VSS next to the lanes and VDD at the die's edge,
# in the south corridor VDD next to the lanes and VSS at the edge. Cells sit only in the
# north corridor's band between its spines.
set margin 2.0
set spacing 1.64
set north_width $::env(SPINE_WIDTH_NORTH)
set south_width $::env(SPINE_WIDTH_SOUTH)
set spines [list \
  [list VSS [expr {$lane_y1 + $margin}] [expr {$lane_y1 + $margin + $north_width}]] \
  [list VDD [expr {$die_h - $margin - $north_width}] [expr {$die_h - $margin}]] \
  [list VDD [expr {$lane_y0 - $margin - $south_width}] [expr {$lane_y0 - $margin}]] \
  [list VSS $margin [expr {$margin + $south_width}]]]
set band_y0 [expr {$lane_y1 + $margin + $north_width + $spacing}]
set band_y1 [expr {$die_h - $margin - $north_width - $spacing}]

# The flow sources some hooks inside a procedure, so each size is also set globally.
foreach name {block dbu die_w die_h lane_w lane_h data_w data_h tag_w tag_h channel lane_y0 lane_y1
              lane_x centre_x0 centre_x1 column_x gap_x0 gap_x1 keepout_x keepout_y
              margin spacing spines band_y0 band_y1} {
  set ::$name [set $name]
}
