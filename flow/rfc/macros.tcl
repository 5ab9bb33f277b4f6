# Top macros
source [file join [file dirname [info script]] geometry.tcl]

proc instances {master_pattern} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    $inst getName
  }]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

proc keepout {name} {
  set box [[$::block findInst $name] getBBox]
  set x0 [expr {max(0, [$box xMin] / double($::dbu) - $::keepout_x)}]
  set y0 [expr {max(0, [$box yMin] / double($::dbu) - $::keepout_y)}]
  set x1 [expr {min($::die_w, [$box xMax] / double($::dbu) + $::keepout_x)}]
  set y1 [expr {min($::die_h, [$box yMax] / double($::dbu) + $::keepout_y)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

set lanes [instances rfc_lane]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "top floorplan expects u_lane0 to u_lane3, found $lanes"
}
# Lanes 2 and 3 are mirrored, so that every lane's inner edge faces the top centre.
foreach name $lanes x $lane_x orientation {R0 R0 MY MY} {
  place $name $x $lane_y0 $orientation
  keepout $name
}

# Data SRAMs: way 0 in the north group and way 1 in the south group, each as two back-to-back
# pairs (R0 over MX, pins facing the pin channel), one in each column.
set data [instances RM_IHPSG13_1P_256x32*]
if {[llength $data] != 8} {
  error "top floorplan expects 8 data SRAMs, found [llength $data]"
}
set channel $::env(SRAM_CHANNEL)
set north_upper [expr {$lane_y1 - $data_h}]
set north_lower [expr {$north_upper - $channel - $data_h}]
set south_lower $lane_y0
set south_upper [expr {$south_lower + $data_h + $channel}]
set slots [list \
  [list [lindex $column_x 0] $north_upper R0] [list [lindex $column_x 0] $north_lower MX] \
  [list [lindex $column_x 1] $north_upper R0] [list [lindex $column_x 1] $north_lower MX] \
  [list [lindex $column_x 0] $south_upper R0] [list [lindex $column_x 0] $south_lower MX] \
  [list [lindex $column_x 1] $south_upper R0] [list [lindex $column_x 1] $south_lower MX]]
foreach name $data slot $slots {
  place $name {*}$slot
  keepout $name
}

# The placer filled the pin channels with logic whose nets all left by the south channels'
# mouths, which overflowed there. Soft blockages keep global placement out, so that the
# channels hold the capture flops and what repair legalises there.
foreach column $column_x {
  foreach {lower upper} [list $south_lower $south_upper $north_lower $north_upper] {
    create_blockage -soft -region [list [expr {$column - $keepout_x}] [expr {$lower + $data_h + $keepout_y}] \
      [expr {$column + $data_w + $keepout_x}] [expr {$upper - $keepout_y}]]
  }
}

# Tag SRAM in the middle band, centred between the columns
set tag [instances RM_IHPSG13_1P_256x48*]
if {[llength $tag] != 1} {
  error "top floorplan expects one tag SRAM, found [llength $tag]"
}
set tag_x [expr {round((($centre_x0 + $centre_x1 - $tag_w) / 2) / 0.48) * 0.48}]
set tag_y [expr {($lane_y0 + $lane_y1 - $tag_h) / 2}]
place [lindex $tag 0] $tag_x $tag_y R0
keepout [lindex $tag 0]

# The tag SRAM's pins line its lower edge, and the wires of the pins near its ends turn round
# its lower corners, past the register file's picture table with its 1,280 outputs to the
# footprint mapper west of it. The global route overflowed at the south-west corner in every
# run at 6.060 ns, and once at its north-west corner, so cells are held to TAG_BAND_DENSITY
# in a band 60 um wide beside each end, from 60 um below the SRAM to 60 um above it. The
# capture flops, fixed in front of the pins before global placement, keep out of the bands.
foreach {x0 x1} [list [expr {$tag_x - $keepout_x - 60}] [expr {$tag_x - $keepout_x}] \
  [expr {$tag_x + $tag_w + $keepout_x}] [expr {$tag_x + $tag_w + $keepout_x + 60}]] {
  create_blockage -max_density $::env(TAG_BAND_DENSITY) -region [list $x0 [expr {$tag_y - 60}] $x1 [expr {$tag_y + $tag_h + 60}]]
}

# Corridors and channels keep out logic in global placement; buffers, repeaters and the
# lanes' reset stages may still be legalised there.
create_blockage -soft -region [list 0 $lane_y1 $die_w $die_h]
create_blockage -soft -region [list 0 0 $die_w $lane_y0]
foreach x [list [expr {[lindex $lane_x 0] + $lane_w}] [expr {[lindex $lane_x 1] + $lane_w}] $centre_x1 \
             [expr {[lindex $lane_x 2] + $lane_w}]] {
  create_blockage -soft -region [list $x $lane_y0 [expr {$x + $::channel}] $lane_y1]
}

# Each lane's reset stages sit in the north corridor's band, above that lane's reset pin.
foreach name $lanes index {0 1 2 3} {
  set lane [$block findInst $name]
  set pin [[$lane findITerm rst_n] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set stages [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^g_lane_reset\\?\[(\d+)\\?\]\.} [$inst getName] -> stage_lane] || $stage_lane != $index} continue
    if {![[$inst getMaster] isSequential]} continue
    set inst
  }]]
  set row_y [expr {int(ceil($band_y0 / 3.78)) * 3.78}]
  foreach stage $stages {
    set row [lindex [lmap row [$block getRows] {
      if {abs([[$row getBBox] yMin] / double($dbu) - $row_y) > 0.01} continue
      set row
    }] 0]
    if {$row eq ""} continue
    $stage setOrient [$row getOrient]
    $stage setLocation [expr {int($x / (0.48 * $dbu)) * int(0.48 * $dbu)}] [[$row getBBox] yMin]
    $stage setPlacementStatus FIRM
    set row_y [expr {$row_y + 3.78}]
  }
  puts "top: [llength $stages] reset stages of $name above its reset pin"
}

# No rows in the channels beside the north SRAM pairs. The SRAMs close Metal2 to Metal4 over
# the columns, so every upright wire between the north corridor and the centre's west and east
# parts runs in these channels, and rails there would take their tracks with via stacks.
set north_y0 [expr {$north_lower - $keepout_y}]
set cut 0
foreach span [list [list [expr {[lindex $lane_x 1] + $lane_w}] [expr {$centre_x0 + $keepout_x}]] \
                   [list [expr {$centre_x1 - $keepout_x}] [lindex $lane_x 2]]] {
  lassign $span x0 x1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($north_y0 * $dbu) || [$box yMin] >= round($lane_y1 * $dbu)} continue
    if {[$box xMax] <= round($x0 * $dbu) || [$box xMin] >= round($x1 * $dbu)} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {(round($x0 * $dbu) - $start) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $left $width
    }
    set resume [expr {$start + ((round($x1 * $dbu) - $start + $width - 1) / $width) * $width}]
    set right [expr {($end - $resume) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $resume $y $orient HORIZONTAL $right $width
    }
    incr cut
  }
}
puts "top: $cut rows cut back from the channels beside the north SRAM pairs"
