# Top supply grid; the corridor spines follow in spines.tcl
source [file join [file dirname [info script]] geometry.tcl]

# No rows under the spines, nor in the south corridor: a rail there could reach only one rail's
# wires, since the other's vias would cut through the spine's Metal5 bar.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 < $lane_y0 || ($y1 > $lane_y1 && ($y0 < $band_y0 || $y1 > $band_y1))} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "top: $removed rows under the spines removed"

# Nor in the margins at the die's ends, which only wires use and no strap could reach.
set trimmed 0
set left [expr {round($end_margin * $dbu)}]
set right [expr {[[$block getDieArea] xMax] - $left}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $left && [$box xMax] <= $right} continue
  set site [$row getSite]
  set width [$site getWidth]
  set start [expr {max([$box xMin], (($left + $width - 1) / $width) * $width)}]
  set count [expr {(min([$box xMax], $right) - $start) / $width}]
  if {$count <= 0} {
    odb::dbRow_destroy $row
    incr trimmed
    continue
  }
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $width
  incr trimmed
}
puts "top: $trimmed rows kept out of the end margins"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The first strap stands 2.5 um in from the top centre's west edge, clear of the channel's
# strap, so that none stands right beside the SRAM columns' inner ends: the wires from the
# pin channels turn along those ends, and a strap's via stacks there had left them a third
# of the tracks.
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $pitch \
  -offset [expr {$centre_x0 + 2.5}] -number_of_straps [expr {int($::env(CENTRE_WIDTH) / $pitch)}] \
  -extend_to_boundary
# The rails join the straps through via stacks four cuts wide, as in the channels. Stacks the
# straps' full width closed Metal2 to Metal4 over 3.2 um at every row, and where a strap stands
# beside an SRAM's corner the wires that turn there kept 10 of a gcell's 22 upright tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
  -offset [expr {$::env(SRAM_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
