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

# The core reset synchroniser clocked no earlier than the block's registers
# The release of rst_n is timed 1 ns before a clk edge as counted at the mean clock arrival at
# the registers (constraints/rfc_func.sdc). Its path to the synchroniser's stages is short, but
# the tree can clock them well ahead of that mean (0.39 ns ahead of the whole block's, lanes
# included, and 0.27 ns ahead of the top's at the slow corner in the layout without this step),
# which takes as much from the recovery check's margin. Delay cells ahead of the stages' clock
# pins bring them to the later of the two means that the flow can see: the top's own
# registers' and the lanes' (their pin arrival plus the median of the lane's own latency). The
# stages' only data inputs are a constant and the first stage's output, delayed alike, so the
# delay moves no capture of theirs; their output into the reset pipelines launches later,
# which the repairs after this stage see.
proc own_mean {} {
  set times [lmap pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    arrival $pin
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc lane_mean {} {
  set latency [read_figures $::env(LANE_ABSTRACT_DIR)/rfc_lane_slow_latency.txt]
  set pins [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {arrival [get_pins $lane/clk]}]
  expr {[tcl::mathop::+ {*}$pins] / 4.0 + [dict get $latency clk_latency_median_ns]}
}
proc reset_sync_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_core_reset_sync.stages*} [$inst getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  return $pins
}
proc reset_sync_pins {iterms} {
  get_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc reset_sync_arrival {} {
  tcl::mathfunc::min {*}[lmap pin [reset_sync_pins [reset_sync_clock_pins]] {arrival $pin}]
}
# The stages may hang on different leaves: each leaf's stages get a delay cell of their own.
proc delay_reset_sync {cell index} {
  set groups {}
  foreach iterm [reset_sync_clock_pins] {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set added {}
  set k 0
  dict for {net iterms} $groups {
    insert_buffer -net $net -load_pins [reset_sync_pins $iterms] -buffer_cell $cell \
      -buffer_name clk_reset_sync_delay_${index}_${k} -net_name clk_reset_sync_delay_${index}_${k}_out
    lappend added [list [[ord::get_db_block] findNet $net] $iterms]
    incr k
  }
  return $added
}
proc take_back_reset_sync {added} {
  foreach item $added {
    lassign $item input iterms
    set output [[lindex $iterms 0] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

set own [own_mean]
set lanes [lane_mean]
set target [expr {max($own, $lanes)}]
set reach [expr {$target + 0.15}]
set sync [reset_sync_arrival]
puts [format "reset synchroniser: clock at %.3f ns, the top's mean %.3f ns, the lanes' %.3f ns" $sync $own $lanes]
set delays 0
foreach cell $cells {
  while {$sync < $target} {
    set added [delay_reset_sync $cell $delays]
    ::clock_parasitics
    set next [reset_sync_arrival]
    if {$next <= $reach} {
      set sync $next
      incr delays
      continue
    }
    take_back_reset_sync $added
    ::clock_parasitics
    break
  }
}
puts [format "reset synchroniser: %d delay cells on each leaf, clock at %.3f ns (%.3f ns after the later mean)" \
  $delays $sync [expr {$sync - $target}]]

# The delay cells go next to the centre buffer and the synchroniser; later repairs take up what
# they change.
detailed_placement
check_placement -verbose
