# Writes the grid solver's netlist of one supply net of a routed level (write_pg_spice),
# loaded as sign-off's drop run loads it: each instance at its power from sign-off's power
# table, hardened blocks at their own run's power, and the supply fed only at the source
# shapes of sign-off's run. Also writes the solver's own currents and the blocks' names.
#
# Environment: RAIL_ODB (sign-off's database of the level), RAIL_POWER (sign-off's
# power/instances.tsv), RAIL_BLOCK_POWER (pairs "master watts" for hardened blocks that the
# table lists at zero), RAIL_SOURCES (scripts/rail_sources.py's list of sign-off's source
# shapes for the net, "LAYER X0 Y0 X1 Y1" in database units), RAIL_NET,
# RAIL_VOLTS, RAIL_OUT (folder).

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "rail_network: $name is not set" }
  return $::env($name)
}

set odb [need RAIL_ODB]
set table [need RAIL_POWER]
set sources [need RAIL_SOURCES]
set net_name [need RAIL_NET]
set volts [need RAIL_VOLTS]
set out [need RAIL_OUT]
set block_power {}
if {[info exists ::env(RAIL_BLOCK_POWER)]} { set block_power $::env(RAIL_BLOCK_POWER) }
foreach path [list $odb $table $sources] {
  if {![file isfile $path]} { error "rail_network: missing input $path" }
}
file mkdir $out

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "rail_network: no net $net_name" }

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Power per instance: the table's total (a negative total, which a few antenna cells show,
# is no load), and a hardened block's from its own run.
set watts [dict create]
set handle [open $table]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "rail_network: $table is not a power table"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set value [lindex $fields end]
  if {![string is double -strict $value]} { error "rail_network: unread line in $table: $line" }
  dict set watts [lindex $fields 0] [expr {max($value, 0.0)}]
}
close $handle

set blocks [open $out/blocks.txt w]
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set value 0.0
  if {[dict exists $block_power $master]} {
    set value [dict get $block_power $master]
  } elseif {[dict exists $watts $name]} {
    set value [dict get $watts $name]
  } elseif {![[$inst getMaster] isFiller]} {
    incr missing
  }
  if {[[$inst getMaster] isBlock]} { puts $blocks $name }
  psm::set_inst_power $inst [sta::cmd_scene] $value
  set total [expr {$total + $value}]
}
close $blocks
puts "rail_network: [llength [$block getInsts]] instances, [format %.4f [expr {$total * 1000}]] mW, $missing not in the power table"

# The solver feeds a net over all of its pins: the level's own pins become plain wires, and
# the source shapes of sign-off's run become the only pin.
set boxes {}
set handle [open $sources]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5} { error "rail_network: unread line in $sources: $line" }
  set layer [$tech findLayer [lindex $line 0]]
  if {$layer eq "NULL"} { error "rail_network: no layer [lindex $line 0]" }
  lappend boxes [list $layer {*}[lrange $line 1 end]]
}
close $handle
if {[llength $boxes] == 0} { error "rail_network: no source shape in $sources" }
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net rail_source] }
set pin [odb::dbBPin_create $port]
foreach box $boxes { odb::dbBox_create $pin {*}$box }
$pin setPlacementStatus FIRM
puts "rail_network: $net_name fed at [llength $boxes] source shapes"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
  -em_outfile $out/$net_name.current.csv
write_pg_spice -net $net_name $out/$net_name.sp
puts "rail_network: wrote $out/$net_name.sp"
