# Global-route capacity of the top. The shared settings (0.65 and 0.5) left 1,800 tracks of
# overflow on Metal2 and Metal3 at 44 % use; the top takes the lane's, at which the lane's
# detailed route is clean.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The corridors, the channels and the margins at the die's ends hold few cells, so the
# reserve for the cells' pin access on Metal2 and Metal3 is not needed there. The register
# port's wires run two millimetres along the north corridor, where the spines' Metal5 bars
# leave only the band between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]
if {"NULL" ni $lanes && [lindex $lanes 0] ne "" && [[lindex $lanes 0] isPlaced]} {
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  set boxes [lmap lane $lanes {$lane getBBox}]
  set bottom [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
  set top [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
  set regions [list [list 0 $top $die_x $die_y] [list 0 0 $die_x $bottom]]
  set edges [lsort -real [concat 0 $die_x {*}[lmap box $boxes {
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }]]]
  foreach {left right} $edges {
    if {$right - $left > 1.0 && $right - $left < 100.0} {
      lappend regions [list $left $bottom $right $top]
    }
  }
  foreach region $regions {
    foreach layer {Metal2 Metal3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.10
    }
  }
  puts "global route: Metal2 and Metal3 reserve eased in [llength $regions] corridors, channels and margins"
}
