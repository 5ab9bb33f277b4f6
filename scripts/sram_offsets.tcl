# SRAM clock offsets as routed, on the flat read of both levels, one corner a session

# The offset is only meaningful with every level's wires, so the top's SPEF may not be left out here.
if {$::env(TOP_SPEF) eq "none"} { error "sram offsets: TOP_SPEF none, the routed offsets need the top's wires" }
foreach name {LANE_OFFSET_NS LANE_SPREAD_NS TOP_OFFSET_NS TOP_SPREAD_NS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "sram offsets: $name is not set to a number"
  }
}
set flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Each pin's arrival is taken midway between early and late, which undoes the SDC's symmetric
# derates and gives the plain arrival that the plan counts in.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || !(abs($time) < 1e6)} {
      error "sram offsets: [get_full_name $pin] has no clock arrival"
    }
  }
  expr {($early + $late) / 2.0}
}
proc level_of {name} {
  set part [lindex [split $name /] 0]
  expr {$part in $::lanes ? $part : "top"}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on clk, by level, and the data pins that make a register a capture flop
set clock [get_clocks clk]
set clock_pin_of {}
set latest {}
foreach pin [all_registers -clock_pins -clock $clock] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  dict set clock_pin_of $name $pin
  set level [level_of $name]
  set time [arrival $pin]
  if {![dict exists $latest $level] || $time > [lindex [dict get $latest $level] 0]} {
    dict set latest $level [list $time [get_full_name $pin]]
  }
}
set data_pins {}
foreach pin [all_registers -data_pins -clock $clock] {
  dict set data_pins [get_full_name $pin] 1
}
foreach level [concat top $lanes] {
  if {![dict exists $latest $level]} { error "sram offsets: no register on clk in $level" }
}

# Capture flops of one read data output, through buffers and inverters (the router's repairs
# and hold fixes sit between some SRAM outputs and their flops)
proc capture_flops {pin} {
  set found {}
  set pending [list $pin]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_hierarchical]} continue
      set cell_name [get_full_name $cell]
      if {[dict exists $::data_pins [get_full_name $load]] && [dict exists $::clock_pin_of $cell_name]} {
        dict set found $cell_name 1
        continue
      }
      set master [get_property $cell liberty_cell]
      if {$master eq "" || !([get_property $master is_buffer] || [get_property $master is_inverter])} continue
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  dict keys $found
}

# SRAMs with their read port: the port whose outputs reach capture flops, and its clock pin
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set rows {}
foreach sram $srams {
  set name [get_full_name $sram]
  set level [level_of $name]
  set flops {}
  set ports {}
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    set found [capture_flops $pin]
    if {![llength $found]} continue
    lappend flops {*}$found
    lappend ports [string index [get_property $pin lib_pin_name] 0]
  }
  set flops [lsort -unique $flops]
  set ports [lsort -unique $ports]
  if {![llength $flops]} { error "sram offsets: no capture flop found on the outputs of $name" }
  if {[llength $ports] != 1} { error "sram offsets: $name has capture flops on ports [join $ports {, }]" }

  # The write port's clock is checked too, since an SRAM pin off the tree is the error we look for.
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^[AB]_CLK$} $pin_name]} { arrival $pin }
  }
  set clock_pin [get_pins -quiet $name/${ports}_CLK]
  if {$clock_pin eq ""} { error "sram offsets: $name has no clock pin ${ports}_CLK" }
  set sram_time [arrival $clock_pin]

  set times [lsort -real [lmap flop $flops { arrival [dict get $clock_pin_of $flop] }]]
  set flop_mean [mean $times]
  set offset [expr {$flop_mean - $sram_time}]
  set plan [expr {$level eq "top" ? $::env(TOP_OFFSET_NS) : $::env(LANE_OFFSET_NS)}]
  set spread [expr {$level eq "top" ? $::env(TOP_SPREAD_NS) : $::env(LANE_SPREAD_NS)}]
  set margin [expr {$sram_time - ([lindex [dict get $latest $level] 0] - $spread)}]
  lappend rows [list $level $name ${ports}_CLK $sram_time [llength $times] $flop_mean [lindex $times 0] \
    [lindex $times end] $offset $plan [expr {$offset - $plan}] $spread $margin]
}
foreach level [concat top $lanes] {
  if {![llength [lsearch -all -index 0 $rows $level]]} { error "sram offsets: no SRAM found in $level" }
}

# Table
set table [open $::env(OUT)/offsets_${corner}.txt w]
puts $table "# $mode $corner: SRAM clock offsets as routed, top $::env(TOP_NETLIST), lanes $::env(LANE_NETLIST)"
puts $table "# top wires $top_wires, lane wires from $::env(LANE_SPEF)"
puts $table "# times in ns, each midway between early and late arrival of the rising clock"
puts $table "# offset is the capture flops' mean less the SRAM clock; margin is the SRAM clock less (latest register - spread)"
foreach level [concat top $lanes] {
  lassign [dict get $latest $level] time pin
  puts $table [format "latest_register_%s_%s_ns %.3f %s" $level $corner $time $pin]
}
puts $table [format "%-7s %-58s %-5s %6s %5s %6s %6s %6s %6s %5s %6s %6s %6s %s" level sram pin clock flops mean \
  earliest latest offset plan diff spread margin bound]
foreach row $rows {
  lassign $row level name pin sram_time count flop_mean earliest latest_flop offset plan difference spread margin
  puts $table [format "%-7s %-58s %-5s %6.3f %5d %6.3f %6.3f %6.3f %6.3f %5.2f %+6.3f %6.2f %+6.3f %s" $level $name $pin \
    $sram_time $count $flop_mean $earliest $latest_flop $offset $plan $difference $spread $margin \
    [expr {$margin >= 0 ? "met" : "over"}]]
}
set offsets [lmap row $rows { lindex $row 8 }]
puts $table [format "offset_min_%s_ns %.3f" $corner [tcl::mathfunc::min {*}$offsets]]
puts $table [format "offset_max_%s_ns %.3f" $corner [tcl::mathfunc::max {*}$offsets]]
puts $table "srams_$corner [llength $rows]"
puts $table "srams_over_spread_bound_$corner [llength [lmap row $rows { if {[lindex $row end] >= 0} continue; set row }]]"

# Worst hold path, with the clock paths laid out so that its cause can be read
set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
if {$path eq ""} { error "sram offsets: no hold path at $corner" }
set startpoint [get_property $path startpoint]
set endpoint [get_property $path endpoint]
puts $table [format "hold_worst_%s_ns %.3f" $corner [get_property $path slack]]
puts $table "hold_worst_startpoint_$corner [get_full_name $startpoint]"
puts $table "hold_worst_endpoint_$corner [get_full_name $endpoint]"
close $table
report_checks -path_delay min -from $startpoint -to $endpoint -format full_clock_expanded \
  -fields {slew capacitance fanout input_pins} -digits 3 > $::env(OUT)/hold_${corner}.rpt
