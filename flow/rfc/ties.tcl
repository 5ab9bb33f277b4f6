# Ties of the outer lanes' idle inputs, shared eight pins a cell
# The floorplan gives every tied pin a tie cell of its own. The pins on lanes 0 and 3 that face
# the die's ends can only be reached down the 10 um end margins, which held some 30 tie wires
# each and overflowed the global route there. Pins of one lane tied to the same value share a
# cell in runs of up to eight neighbours, the kit's fanout limit, so each run is one wire.
# A run also ends before its pins' capacitance in the lane view passes TIE_RUN_CAP_PF: the
# lane view gives its inputs 0.14 to 0.19 pF and transition limits from 0.87 ns, and a tie
# cell driving eight of them (1.50 pF with the wire) gave them 0.95 ns at the slow corner.
# The tie cell is kept from the repairs, so no buffer would mend that afterwards.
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
    # the first view read (the slow corner's when several are)
    set cap [get_property [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    dict lappend ties "[[$tie getMaster] getName] [[[lindex $drivers 0] getMTerm] getName]" \
      [list $y $iterm $tie $net $cap]
  }
  dict for {kind pins} $ties {
    set pins [lsort -integer -index 0 $pins]
    set runs {}
    set run {}
    set load 0.0
    foreach pin $pins {
      set cap [lindex $pin 4]
      if {[llength $run] == 8 || ([llength $run] > 0 && $load + $cap > $::env(TIE_RUN_CAP_PF))} {
        lappend runs $run
        set run {}
        set load 0.0
      }
      lappend run $pin
      set load [expr {$load + $cap}]
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
    foreach run $runs {
      set kept [lindex $run 0 3]
      foreach pin [lrange $run 1 end] {
        lassign $pin y iterm tie net cap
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
puts "ties: $shared tie cells of the outer lanes' pins merged into shared ones, at most $::env(TIE_RUN_CAP_PF) pF a cell"
