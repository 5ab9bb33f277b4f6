# A small top that places the handed-off block as a macro from its LEF and times one of its
# ports through its Liberty view

set block $::env(BLOCK)
set test_top $::env(WORK)/test_top.v
set netlist [open $test_top w]
puts $netlist "module handoff_test (input clk, input data_in, output data_out);
  wire block_in, block_out;
  sg13g2_dfrbpq_1 launch (.CLK(clk), .RESET_B(1'b1), .D(data_in), .Q(block_in));
  $block u_block (.$::env(CLOCK_PIN)(clk), .$::env(INPUT_PIN)(block_in), .$::env(OUTPUT_PIN)(block_out));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(1'b1), .D(block_out), .Q(data_out));
endmodule"
close $netlist

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
read_verilog $test_top
link_design handoff_test

# The block 100 um in from each edge of a die that holds it
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || ![$master isBlock]} {
  error "handoff_place: $block is no block in $::env(BLOCK_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$width + 200}]
set die_height [expr {ceil(($height + 200) / 3.78) * 3.78}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
set inst [[ord::get_db_block] findInst u_block]
$inst setOrigin [expr {100 * $dbu}] [expr {100 * $dbu}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "placed u_block (%s) at %.2f %.2f to %.2f %.2f" $block [expr {[$box xMin] / double($dbu)}] \
  [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# Each Liberty pin has a LEF pin with a shape, and the other way round
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    error "handoff_place: LEF pin [$mterm getName] has no shape"
  }
  lappend lef_pins [$mterm getName]
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$block/*] {
  if {[get_property $pin direction] in {input output bidirect}} {
    lappend lib_pins [get_name $pin]
  }
}
foreach {name here there} [list LEF $lef_pins $lib_pins Liberty $lib_pins $lef_pins] {
  foreach pin $here {
    if {$pin ni $there} {
      error "handoff_place: pin $pin of the $name view is not in the [expr {$name eq "LEF" ? "Liberty" : "LEF"}] view"
    }
  }
}
puts "pins: [llength $lef_pins] in the LEF, [llength $lib_pins] in the Liberty view"

# A port of the block timed from the launching register, and from it to the capturing one
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
set failures 0
foreach {side pin} [list input $::env(INPUT_PIN) output $::env(OUTPUT_PIN)] {
  set path [lindex [find_timing_paths -through [get_pins u_block/$pin] -path_delay max] 0]
  if {$path eq "" || [get_property $path slack] eq "" || [get_property $path slack] > 1e10} {
    puts "FAIL $side u_block/$pin: no timed path through it"
    incr failures
    continue
  }
  puts [format "%s u_block/%s: %s to %s, slack %.3f ns" $side $pin [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -through [get_pins u_block/$::env(INPUT_PIN)] -fields {input_pin slew cap}
report_clock_latency -clock clk
if {$failures} {
  error "handoff_place: $failures ports untimed"
}
puts "handoff_place: ok"
