# Ties of the outer lanes' idle inputs, shared eight pins a cell
# The floorplan gives every tied pin a tie cell of its own. The pins on lanes 0 and 3 that face
# the die's ends can only be reached down the 10 um end margins, which held some 30 tie wires
# each and overflowed the global route there. Pins of one lane tied to the same value share a
# cell in runs of up to eight neighbours, the kit's fanout limit, so each run is one wire.
set block [ord::get_db_block]
set shared 0
foreach lane {u_lane0 u_lane3} {
  set ties {}
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set drivers [lmap it [$net getITerms] { if {[$it isOutputSignal]} { set it } else continue }]
    set loads [lmap it [$net getITerms] { if {[$it isInputSignal]} { set it } else continue }]
    if {[llength $drivers] != 1 || [llength $loads] != 1} continue
    set tie [[lindex $drivers 0] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend ties "[[$tie getMaster] getName] [[[lindex $drivers 0] getMTerm] getName]" \
      [list $y $iterm $tie $net]
  }
  dict for {kind pins} $ties {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set run [lrange $pins $first [expr {$first + 7}]]
      set kept [lindex $run 0 3]
      foreach pin [lrange $run 1 end] {
        lassign $pin y iterm tie net
        $iterm disconnect
        $iterm connect $kept
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr shared
      }
      # The repairs would clone the tie again for each pin, so its net is kept from them.
      $kept setDoNotTouch 1
    }
  }
}
puts "ties: $shared tie cells of the outer lanes' pins merged into shared ones"
