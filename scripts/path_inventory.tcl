# Failing endpoints of one routed layout at one corner, a line of facts for each worst path

# Inputs
foreach name {DESIGN_NAME VIEW CORNER NETLIST SPEF SDC_FILE LIB_FILES OUT} {
  if {![info exists ::env($name)]} { error "inventory: $name is not set" }
}
set view $::env(VIEW)
set corner $::env(CORNER)
set lanes {}
if {[info exists ::env(LANE_NETLIST)] && $::env(LANE_NETLIST) ne ""} {
  set lanes $::env(LANES)
}
set layout [list $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)]
if {[llength $lanes]} { lappend layout $::env(LANE_NETLIST) $::env(LANE_SPEF) }
foreach file [concat $layout $::env(LIB_FILES)] {
  if {![file readable $file]} { error "inventory: $file is missing" }
}
file mkdir $::env(OUT)
set prefix $::env(OUT)/${view}_${corner}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Netlists
if {[llength $lanes]} { read_verilog $::env(LANE_NETLIST) }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} { error "inventory: $lane is linked as a cell, not as the lane's netlist" }
}

# Parasitics
# The SDC's port budgets are taken on the built tree, so the wires are read before it and again after it,
# as the flow's stage reports do.
proc read_wires {lanes} {
  if {[catch {read_spef $::env(SPEF)} message]} { error "inventory: $::env(SPEF) could not be read: $message" }
  foreach lane $lanes {
    if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
      error "inventory: $::env(LANE_SPEF) could not be read for $lane: $message"
    }
  }
}
read_wires $lanes

# Constraints
# Both settings relax the check, the first by freeing the test pins and the second by dropping port drivers.
unset -nocomplain ::env(RFC_TEST_PINS_FREE) ::env(RFC_NO_PORT_DRIVERS)
set sdc $::env(SDC_FILE)
set held {}
set left_out {}
if {[llength $lanes]} {
  # With the lanes' netlists linked in, the top's 10% derates on u_lane* would reach every cell inside the
  # lanes, and the case analysis on a lane pin stands for an arc that only the timing view lacks. Both are
  # left out, as in the flat sign-off timing. The lane's own tie cell must then hold that pin.
  set sdc $::env(OUT)/${view}_${corner}.sdc
  set source [open $::env(SDC_FILE)]
  set kept [open $sdc w]
  set lane_pattern "\\m([join $lanes |])\\M"
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_timing_derate\M} $line] && [regexp $lane_pattern $line]} {
      lappend left_out $line
      puts $kept "# left out: $line"
    } elseif {[regexp {^\s*set_case_analysis\M} $line] && [regexp $lane_pattern $line]} {
      if {![regexp {^\s*set_case_analysis\s+([01])\s+\[get_pins\s+\{([^\}]*)\}\]\s*$} $line -> value pins]} {
        error "inventory: case analysis on a lane pin in an unexpected form: $line"
      }
      foreach pin $pins { lappend held $pin $value }
      lappend left_out $line
      puts $kept "# left out: $line"
    } else {
      puts $kept $line
    }
  }
  close $source
  close $kept
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_wires $lanes

foreach {pin value} $held {
  with_output_to_variable constant { report_constant [get_pins $pin] }
  if {[lindex $constant end] ne $value} { error "inventory: $pin is not held at $value by the netlist" }
}

# Annotation
with_output_to_variable annotation { report_parasitic_annotation }

# Totals
set summary [open ${prefix}_summary.txt w]
puts $summary "# $view $corner: $::env(NETLIST)"
if {[llength $lanes]} { puts $summary "# lanes [join $lanes { }]: $::env(LANE_NETLIST)" }
puts $summary "# constraints $::env(SDC_FILE)"
foreach line $left_out { puts $summary "# left out: [string trim $line]" }
foreach line [split [string trim $annotation] \n] { puts $summary "# [string trim $line]" }
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]

# Pin facts
proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [cell_of $pin]
  if {[string match RM_IHPSG13_* $cell]} { return sram }
  if {$cell eq "rfc_lane"} { return lane }
  return cell
}

# Netlists from synthesis keep the RTL hierarchy in the instance names (u_a.u_b.cell), below the lane
# instances' own level (u_lane0/...) in the flat view.
proc module_of {pin} {
  if {[$pin is_top_level_port]} { return top }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set path [split $instance /]
  set leaf [lindex $path end]
  set parents [lrange $path 0 end-1]
  if {[regexp {^(.*)\.(?:[^.\[]|\[[^\]]*\])+$} $leaf -> above]} { lappend parents $above }
  if {![llength $parents]} { return top }
  return [join $parents /]
}

proc lane_of {module} {
  set first [lindex [split $module /] 0]
  if {[regexp {^u_lane\d+$} $first]} { return $first }
  return top
}

# Paths
# Every failing endpoint with its worst path, one line each. Pin slews are the worst at the pin and net
# capacitance is wire and pins, as the timer reports them.
set columns {check slack_ns skew_ns crpr_ns group start end start_cell end_cell start_kind end_kind start_clock end_clock
  max_delay lane_edge data_ns launch_ns wire_total_ns wire_max_ns wire_max_net slew_max_ns slew_max_pin
  slew_max_driver cap_max_fF cap_max_driver cap_max_cell weak_cap_fF weak_driver weak_cell stage stage_ns
  start_module end_module}
set failing {}
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set out [open ${prefix}_${check}.tsv w]
  puts $out "# $view $corner $check, worst path of every endpoint with negative slack"
  puts $out [join $columns \t]
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set slack [$path_end slack]
    if {$slack >= 0} continue
    incr count
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] pin]
    set end [get_property [lindex $points end] pin]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}]

    # Clock latencies
    # The full path runs back from the endpoint, so the launching clock pin follows the data points. Skew is
    # the capture latency less the launch latency, before the pessimism credit.
    set full [[$path_end path] pins]
    set clock_pin [lindex $full [llength $points]]
    set launch_latency ""
    if {$clock_pin ne "" && ![$start is_top_level_port]
        && [get_full_name [get_cells -of_objects $clock_pin]] eq [get_full_name [get_cells -of_objects $start]]} {
      set launch_latency [get_property $clock_pin arrival_${delay}_rise]
      if {$launch_latency eq ""} { set launch_latency [get_property $clock_pin arrival_${delay}_fall] }
    }
    set skew -
    if {$launch_latency ne "" && ![$end is_top_level_port] && ![$path_end is_path_delay]} {
      set skew [format %.4f [expr {[sta::time_sta_ui [$path_end target_clk_delay]] - $launch_latency}]]
    }
    set crpr [format %.4f [sta::time_sta_ui [$path_end check_crpr]]]

    # Stages
    set launch [get_property [lindex $points 0] arrival]
    if {$launch_latency ne ""} { set launch [expr {$launch - $launch_latency}] }
    set stage "launch [get_full_name $start]"
    set stage_delay $launch
    set wire_total 0.0
    set wire_max 0.0
    set wire_net -
    set slew_max 0.0
    set slew_pin -
    set slew_driver -
    set cap_max 0.0
    set cap_driver -
    set cap_cell -
    set weak_cap 0.0
    set weak_driver -
    set weak_cell -
    set previous ""
    set driver -
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set slew [get_property $pin slew_max]
      if {[$pin is_driver]} {
        set driver [get_full_name $pin]
        set cell [cell_of $pin]
        set net [get_nets -of_objects $pin]
        if {$net ni {"" NULL}} {
          set cap [expr {[get_property $net capacitance] * 1000}]
          if {$cap > $cap_max} {
            lassign [list $cap $driver $cell] cap_max cap_driver cap_cell
          }
          if {[regexp {_1$} $cell] && $cap > $weak_cap} {
            lassign [list $cap $driver $cell] weak_cap weak_driver weak_cell
          }
        }
      }
      if {$slew ne "" && $slew > $slew_max} {
        lassign [list $slew [get_full_name $pin] $driver] slew_max slew_pin slew_driver
      }
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        set step [expr {$arrival - $previous_arrival}]
        if {[$previous_pin is_driver]} {
          set wire_total [expr {$wire_total + $step}]
          if {$step > $wire_max} {
            set wire_max $step
            set wire_net [get_full_name [get_nets -of_objects $previous_pin]]
          }
          set name "wire [get_full_name [get_nets -of_objects $previous_pin]]"
        } else {
          set name "cell [get_full_name [get_cells -of_objects $pin]] ([cell_of $pin])"
        }
        if {$step > $stage_delay} {
          set stage $name
          set stage_delay $step
        }
      }
      set previous [list $pin $arrival]
    }

    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] + $launch}]
    set start_module [module_of $start]
    set end_module [module_of $end]
    set lane_edge [expr {[llength $lanes] && [lane_of $start_module] ne [lane_of $end_module] ? "yes" : "no"}]
    set row [list $check [format %.4f [sta::time_sta_ui $slack]] $skew $crpr \
      [$path_end path_group_name] [get_full_name $start] [get_full_name $end] [cell_of $start] [cell_of $end] \
      [kind_of $start] [kind_of $end] $start_clock $end_clock [expr {[$path_end is_path_delay] ? "yes" : "no"}] \
      $lane_edge [format %.4f $data] [format %.4f $launch] [format %.4f $wire_total] [format %.4f $wire_max] $wire_net \
      [format %.4f $slew_max] $slew_pin $slew_driver [format %.2f $cap_max] $cap_driver $cap_cell \
      [format %.2f $weak_cap] $weak_driver $weak_cell $stage [format %.4f $stage_delay] $start_module $end_module]
    puts $out [join $row \t]
  }
  puts $out "# end $count"
  close $out
  puts $summary "${check}_failing_endpoints $count"
}

# Reference paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout input_pins} \
  -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout input_pins} \
  -digits 3 > ${prefix}_hold.rpt

# Slow nets
# Nets are counted once by their driver, since in the flat view a net that crosses a lane's edge has a
# part on each side.
if {[info exists ::env(SLEW_LIMIT_NS)]} {
  set limit $::env(SLEW_LIMIT_NS)
  set slow {}
  foreach net [get_nets -hierarchical *] {
    set worst 0.0
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
      if {[$pin is_driver]} { set driver [get_full_name $pin] }
    }
    $pins finish
    if {$worst <= $limit} continue
    if {$driver eq ""} { set driver [get_full_name $net] }
    if {![dict exists $slow $driver] || [dict get $slow $driver] < $worst} { dict set slow $driver $worst }
  }
  puts $summary "slow_nets [dict size $slow]"
  puts $summary "slow_net_limit_ns $limit"
  set listing [open ${prefix}_slow_nets.txt w]
  puts $listing "# driver slew_ns"
  foreach {driver worst} [lsort -stride 2 -index 1 -real -decreasing $slow] {
    puts $listing [format "%s %.3f" $driver $worst]
  }
  close $listing
}
close $summary
