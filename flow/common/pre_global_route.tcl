# Antenna diodes at the block's inputs, before global routing
# The block's abstract gives its pins no antenna area, so the wire that the top brings to an
# input is judged against nothing. Each input net gets a diode of its own inside the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name [regsub -all {[][]} "antenna_[$bterm getName]" _]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "antenna diodes: $diodes at the block's inputs"
global_connect
detailed_placement

# Hardened blocks' abstracts give their pins no antenna area either. Each of a block's inputs
# gets a diode beside it, and each gate that a block's output drives gets one beside its pin.
if {[info exists ::env(HARD_BLOCKS)]} {
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(HARD_BLOCKS)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set targets [list $iterm]
      } else {
        set targets [lmap load [$net getITerms] {
          if {[[$load getMTerm] getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
          set load
        }]
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set diode [odb::dbInst_create $block $master "antenna_block_$placed"]
        # A tie's net is kept from the repairs (post_cts.tcl) and is opened for the diode alone.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr placed
      }
    }
  }
  puts "antenna diodes: $placed at hardened blocks' pins and the gates they drive"
  global_connect
  detailed_placement
}
