# The top's own clock spread centred on the lanes', after the repair of the clock tree stage

# The trunk's nets were kept from the tree builder; the match may now put cells on them.
foreach name {root west_middle west east_middle east u_lane0 u_lane1 u_lane2 u_lane3} {
  unset_dont_touch clk_trunk_${name}_out
}

# Timed on the wires that flow/common/post_cts.tcl chose (global routes at the top)
::clock_parasitics

# The lanes' registers and SRAMs see clk at their pin's arrival plus the lane's own latency,
# whose spread the lane's abstract step measured at the slow corner. Delay cells bring the
# middle of the top's own spread to the middle of the lanes', which keeps the spread of the
# whole block least.
proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
# The flow's session holds the slow and the fast corner, so a pin's late arrival is the slow
# corner's, and its early one the fast corner's. The late arrival is divided by the SDC's
# late derate instead.
proc arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / 1.05}
}
proc own_middle {} {
  set times [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    arrival $pin
  }]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
proc lane_middle {} {
  set latency [read_figures $::env(LANE_ABSTRACT_DIR)/rfc_lane_slow_latency.txt]
  set pins [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {arrival [get_pins $lane/clk]}]
  set earliest [expr {[tcl::mathfunc::min {*}$pins] + [dict get $latency clk_latency_min_ns]}]
  set latest [expr {[tcl::mathfunc::max {*}$pins] + [dict get $latency clk_latency_max_ns]}]
  expr {($earliest + $latest) / 2}
}

# A cell goes ahead of the centre buffer while the top is early, or ahead of each of the four
# lanes' drivers alike while the top is late, and the last is taken back if it overshoots.
proc delay_ahead {drivers cell index} {
  set block [ord::get_db_block]
  set added {}
  foreach driver $drivers {
    set input [[[$block findInst $driver] findITerm A] getNet]
    insert_buffer -net [$input getName] -load_pins [get_pins $driver/A] -buffer_cell $cell \
      -buffer_name clk_trunk_delay_${index} -net_name clk_trunk_delay_${index}_out
    lappend added [list $driver $input]
  }
  return $added
}
proc take_back {added} {
  set block [ord::get_db_block]
  foreach item $added {
    lassign $item driver input
    set pin [[$block findInst $driver] findITerm A]
    set output [$pin getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set added 0
set gap [expr {[lane_middle] - [own_middle]}]
puts [format "clock match: the lanes' spread is centred %.3f ns after the top's before matching" $gap]
set sign [expr {$gap < 0 ? -1 : 1}]
set drivers [expr {$sign > 0 ? "clk_trunk_centre" : "clk_trunk_u_lane0 clk_trunk_u_lane1 clk_trunk_u_lane2 clk_trunk_u_lane3"}]
foreach cell $cells {
  while {$sign * $gap > 0.02} {
    set inserted [delay_ahead $drivers $cell $added]
    ::clock_parasitics
    set next [expr {[lane_middle] - [own_middle]}]
    if {$sign * $next >= -0.02} {
      set gap $next
      incr added
      continue
    }
    take_back $inserted
    ::clock_parasitics
    break
  }
}
puts [format "clock match: %d delay cells ahead of %s, the lanes' spread is centred %.3f ns after the top's" \
  $added [expr {$sign > 0 ? "the centre buffer" : "each lane driver"}] $gap]

# The delay cells go next to the centre buffer; later repairs take up what they change.
detailed_placement
check_placement -verbose
