# Placement regions of the lane's registers, before the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x [expr {round($::env(REGION_KEEPOUT) * $dbu)}]
set keepout_y $keepout_x

# The SRAM pairs stand against the west edge: the free column lies east of them, the mid
# band between the pairs.
set srams [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [[$inst getBBox] yMin]
}]]
set column_x [expr {[tcl::mathfunc::max {*}[lmap item $srams {[[lindex $item 0] getBBox] xMax}]] + $keepout_x}]
set band_y0 [expr {[[[lindex $srams 1 0] getBBox] yMax] + $keepout_y}]
set band_y1 [expr {[[[lindex $srams 2 0] getBBox] yMin] - $keepout_y}]

# Only registers keep their module's name after synthesis, so a region holds those; the
# logic between them follows by placement. Registers fixed in front of an SRAM's pins stay
# where they are. The placer closes a region to every cell outside it, so each region is cut
# to hold its registers at REGION_DENSITY and no more, centred on the height given.
proc region {name x0 x1 centre_y patterns} {
  set block [ord::get_db_block]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  set row [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set height [expr {int(ceil($area / $::env(REGION_DENSITY) / ($x1 - $x0) / $row)) * $row}]
  set y0 [expr {$centre_y - $height / 2}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %d registers, %.0f um2, in %s, %.1f um high" [llength $members] \
    [expr {$area / 1e6}] $name [expr {$height / 1e3}]]
}

# The unpacker and the row reconstruction go to the free column at the height of the inner
# edge's pins, which feed them; the resampler then fills the mid band west of them.
region inner_column $column_x [$core xMax] [expr {($band_y0 + $band_y1) / 2}] {u_unpacker.* u_reconstruct.*}
