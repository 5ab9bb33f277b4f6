# Global-route capacity of the lane. The channels' wires leave by both mouths and turn
# into the mid band beside the pairs, where the shared settings (0.65 and 0.5) left tens of
# gcells a track or two short; the detailed router routes the lane clean at these.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM halos
# The reserve on Metal2 and Metal3 keeps room for the cells' pin access. The halos hold no
# cells, and wires running up beside an SRAM found only the reserve's remainder there. The
# side strips take in the halo's corners, where wires turn round the pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  foreach region [list \
      [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] $x1 [expr {$y2 + $halo}]] \
      [list $x2 [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] \
      [list $x1 [expr {$y1 - $halo}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $halo}]]] {
    lassign $region left bottom right top
    set region [list [expr {max($left, 0)}] [expr {max($bottom, 0)}] [expr {min($right, $die_x)}] [expr {min($top, $die_y)}]]
    foreach layer {Metal2 Metal3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.10
    }
  }
}
