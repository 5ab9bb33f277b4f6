# Placement region of the register port, before the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(REGION_KEEPOUT) * $dbu)}]

# The register port's pins stand at the die's west end in the north corridor. Placed by
# wire length alone, the port sits south of the north-west SRAM pair, and the 76 wires of
# its pins other than cfg_clk climb the channel between that pair and lane 1, which they
# fill. The port's registers go to the gap's north-west corner instead, beside the pair's
# east end and under the corridor, so that their wires rise straight into it. The placer
# closes a region to every other cell, so the region holds the port's registers at
# REGION_DENSITY and no more.
# The held address and write flag stay out of it and go with the read decode that they feed
# in clk. The register port's long wire then falls on cfg_addr into them, with the port's
# 20 ns cycle, and on read_data into cfg_rdata, with a 20 ns bound, and not twice on the
# read path inside one clk cycle.
set members {}
set area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![string match u_register_port.* [$inst getName]] && ![string match u_port_reset_sync.* [$inst getName]]} continue
  if {[string match u_register_port.hold_addr* [$inst getName]] || [string match u_register_port.hold_write* [$inst getName]]} continue
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
if {![llength $members]} {
  error "regions: no register of u_register_port"
}
set row [expr {round(3.78 * $dbu)}]
# The north-west pair: of the data SRAMs, those in the west column, the highest of them
set west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} continue
  [$inst getBBox] xMin
}]]
set north_west [lindex [lsort -integer -decreasing -index 1 [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]] || [[$inst getBBox] xMin] != $west} continue
  list $inst [[$inst getBBox] yMax]
}]] 0 0]
set x0 [expr {[[$north_west getBBox] xMax] + $keepout}]
set x1 [expr {$x0 + round($::env(REGION_WIDTH) * $dbu)}]
set height [expr {int(ceil($area / $::env(REGION_DENSITY) / ($x1 - $x0) / $row)) * $row}]
set y1 [expr {(([[$north_west getBBox] yMax] - $keepout) / $row) * $row}]
set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [expr {$y1 - $height}] $x1 $y1
set group [odb::dbGroup_create $region register_port]
foreach inst $members {
  $group addInst $inst
}
puts [format "regions: %d registers, %.0f um2, in register_port, %.1f x %.1f um" [llength $members] \
  [expr {$area / 1e6}] [expr {($x1 - $x0) / 1e3}] [expr {$height / 1e3}]]

# Shared ties
source $::env(PROJECT_DIR)/flow/rfc/ties.tcl
