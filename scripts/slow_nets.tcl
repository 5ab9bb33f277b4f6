# Nets of a top's final layout whose worst transition at the slow corner passes a limit
# (SLEW_LIMIT_NS), counted with the twenty worst; a measure of weak drivers on long nets
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(LANE_DIR)/rfc_lane_slow.lib] {
  read_liberty $lib
}
read_db $::env(TOP_DIR)/final.odb
source $platform/setRC.tcl

# Port budgets are taken on the built tree, so the wires are read before the SDC and again after it.
read_spef $::env(TOP_DIR)/final.spef
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_DIR)/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SLEW_LIMIT_NS)
set rows {}
foreach net [get_nets *] {
  set worst 0.0
  set driver "(port)"
  set cell "-"
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
    } else {
      incr loads
    }
  }
  if {$worst <= $limit} continue
  set name [get_full_name $net]
  set length 0.0
  set odb_net [$block findNet $name]
  if {$odb_net ne "NULL" && [$odb_net getWire] ne "NULL"} {
    set length [expr {double([[$odb_net getWire] getLength]) / $dbu}]
  }
  lappend rows [list $name $worst $driver $cell $loads [expr {[get_property $net capacitance] * 1000}] $length]
}

set out [open $::env(OUT_FILE) w]
puts $out "nets_over_limit [llength $rows]"
puts $out "limit_ns $limit"
puts $out [format "# %-38s %8s %-40s %-18s %6s %8s %8s" net slew_ns driver cell fanout cap_fF wire_um]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
  lassign $row name worst driver cell loads cap length
  puts $out [format "# %-38s %8.3f %-40s %-18s %6d %8.1f %8.1f" $name $worst $driver $cell $loads $cap $length]
}
close $out
puts "slow nets: [llength $rows] over $limit ns"
