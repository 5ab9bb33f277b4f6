# After the first global placement: scan chains, the shared ties by the die's ends, spares
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Shared ties
# Global placement leaves each shared tie of the outer lanes' pins wherever its wire looks
# shortest, once in the channel beside lane 0 with 2.9 mm of wire round the lane. Each goes
# to the north corridor's band above its pins instead, from where its wire runs down the end
# margin; legalisation takes it to the nearest free site.
set block [ord::get_db_block]
set die [$block getDieArea]
set band_y [expr {([[[$block findInst u_lane0] getBBox] yMax] + [$die yMax]) / 2}]
set moved 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  set tie ""
  set xs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
  }
  if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]] || ![llength $xs]} continue
  set width [[$tie getMaster] getWidth]
  set x [expr {min(max([tcl::mathop::+ {*}$xs] / [llength $xs], [$die xMin]), [$die xMax] - $width)}]
  $tie setLocation [expr {round($x)}] [expr {round($band_y)}]
  incr moved
}
puts "ties: $moved shared ties moved above their pins"

# Spare cells
source $::env(PROJECT_DIR)/flow/common/spares.tcl
