# Top pins
source [file join [file dirname [info script]] geometry.tcl]
set track_x 0.48
set track_y 0.42

proc ports {pattern} {
  lsort -dictionary [lmap term [$::block getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]
}

# Pins spread evenly over a stretch of an edge, alternating between two layers where they
# would stand closer than two tracks.
proc spread {names edge from to layers track} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count + 1)}]
  set alternate [expr {$step < 2 * $track}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 1) * $step) / $track) * $track}]
    set layer [lindex $layers [expr {$alternate ? $index % 2 : 1}]]
    switch $edge {
      north {set location [list $along $::die_h]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The lanes' scan ports go to the end of the north gap nearer their lane (chains 4 to 9 to
# lanes 0 and 1 in the west, 10 to 15 to lanes 2 and 3 in the east), since their wires run
# millimetres along the north corridor. The register port's pins stay on Metal3, which the
# spines' Metal5 bars leave free.
proc scan_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set north [concat [scan_ports 4 9] [ports mc_*] clk rst_n test_mode scan_en [scan_ports 0 3] \
  [ports pred_*] [scan_ports 10 15]]
spread $north north [expr {$gap_x0 + $keepout_x}] [expr {$gap_x1 - $keepout_x}] {Metal2 Metal4} $track_x
spread [ports axi_*] south [expr {$gap_x0 + $keepout_x}] [expr {$gap_x1 - $keepout_x}] {Metal2 Metal4} $track_x
spread [ports cfg_*] west $lane_y1 $die_h {Metal3 Metal3} $track_y

set unplaced {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "top pins left unplaced: $unplaced"
}
