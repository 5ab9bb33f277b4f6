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

# The register port's pins stay on Metal3, which the spines' Metal5 bars leave free.
set north [concat [ports mc_*] clk rst_n test_mode scan_en [ports scan_in*] [ports scan_out*] [ports pred_*]]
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
