# Clock arrival at every register and SRAM clock pin of the flat design, one corner a session

set flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Arrivals by clock and by part (the top or a lane). Each pin's arrival is taken midway between early and
# late, which undoes the SDC's symmetric derates. The delay of the clock port's driver is in every arrival,
# so it drops out of the spread.
set limit $::env(SKEW_LIMIT_NS)
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set arrivals {}
set unclocked 0
set shared 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    incr shared
    continue
  }
  set name [get_full_name $pin]
  set part [lindex [split $name /] 0]
  if {$part ni $lanes} { set part top }
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict lappend arrivals [get_name $clocks] [list $time $name $part]
}

set pins_file [open $::env(OUT)/skew_${corner}_pins.txt w]
set summary [open $::env(OUT)/skew_${corner}.txt w]
puts $summary "# $mode $corner: clock arrival at register and SRAM clock pins, top $::env(TOP_NETLIST), lanes $::env(LANE_NETLIST)"
puts $summary "# top wires $top_wires"
puts $summary "register_clock_pins_without_clock_$corner $unclocked"
puts $summary "register_clock_pins_with_two_clocks_$corner $shared"
# A spread that the open-items file lists by its key (flat-skew-CLOCK-CORNER) is reported as
# pending and does not fail the check.
set pending {}
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  if {![file readable $::env(PENDING)]} { error "flat: open-items file $::env(PENDING) is missing" }
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend pending [lindex $line 0] }
  }
  close $file
}
set over {}
foreach clock $clock_names {
  if {![dict exists $arrivals $clock]} { error "flat: no register clock pin is reached by $clock alone" }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  puts $summary "${clock}_pins_$corner [llength $sorted]"
  puts $summary [format "%s_arrival_min_%s_ns %.3f" $clock $corner $earliest]
  puts $summary [format "%s_arrival_max_%s_ns %.3f" $clock $corner $latest]
  puts $summary [format "%s_spread_%s_ns %.3f" $clock $corner $spread]
  puts $summary "${clock}_earliest_pin_$corner $earliest_pin"
  puts $summary "${clock}_latest_pin_$corner $latest_pin"
  foreach part [concat top $lanes] {
    set times [lmap entry $sorted { if {[lindex $entry 2] ne $part} continue; lindex $entry 0 }]
    if {![llength $times]} continue
    puts $summary "${clock}_${part}_pins_$corner [llength $times]"
    puts $summary [format "%s_%s_arrival_min_%s_ns %.3f" $clock $part $corner [lindex $times 0]]
    puts $summary [format "%s_%s_arrival_max_%s_ns %.3f" $clock $part $corner [lindex $times end]]
  }
  foreach entry $sorted { puts $pins_file [format "%s %.4f %s" $clock {*}[lrange $entry 0 1]] }
  if {$spread > $limit} {
    set key flat-skew-$clock-$corner
    if {$key in $pending} {
      puts $summary [format "pending %s: spread %.3f ns over %s ns" $key $spread $limit]
    } else {
      lappend over [format "%s %.3f ns" $clock $spread]
    }
  }
}
puts $summary "skew_limit_ns $limit"
close $summary
close $pins_file

if {$::env(GATE) && [llength $over]} {
  puts "flat: clock arrival spread over $limit ns at $corner: [join $over {, }]"
  exit 1
}
