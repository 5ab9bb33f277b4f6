# After the detailed route: repair on extracted wires, as sign-off times them, and route again

# Sign-off times the slow corner on 1.12 times the extracted capacitance and the fast corner
# on 0.88 times, where the earlier repairs saw estimated wires. Its first run of the routed
# top missed setup by 0.031 ns, hold by 0.039 ns on 20 endpoints, and a slew and a load limit
# by 1 %, against +0.30 and +0.05 ns in the flow's own report.
set ::clock_tree_built 1
source $::env(RFC_SDC_FILE)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database, so the wires are extracted from a
# copy in a session of its own.
proc read_extracted {round} {
  set copy $::env(RESULTS_DIR)/5_2_route_unrepaired$round.odb
  set spef $::env(RESULTS_DIR)/5_2_route_nominal$round.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init \
    $::env(PROJECT_DIR)/flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::env(PROJECT_DIR)/flow/common/scale_spef.py $spef $::env(RESULTS_DIR)/5_2_route_$corner$round.spef $factor
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner$round.spef
  }
}

proc worst {label} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
      puts [format "post-route %s: %s %s %.3f ns" $label $check $corner [get_property $path slack]]
    }
  }
}

# One round of repair on the extracted wires. What it changes, each instance's cell and place
# and each net's pins, is routed afresh; it returns how many nets that was.
proc repair_round {repairs} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  uplevel #0 $repairs
  detailed_placement
  check_placement -verbose
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "post-route: [dict size $touched] nets routed again"
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route {*}$::all_args
    if {[repair_antennas]} {
      detailed_route {*}$::all_args
    }
  }
  return [dict size $touched]
}

read_extracted ""
worst before
repair_round {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN)
}

# The nets routed again can come out longer than their global routes: in one top a net of
# three loads that the hold repair's placement had moved doubled its wire and broke the 1.0 ns
# transition limit (1.42 ns at sign-off's slow corner). So the wires are extracted again and
# the slew and load limits repaired once more, with no timing repair, whose buffers would move
# cells again; if nothing is over its limit, nothing changes.
read_extracted _limits
repair_round {
  repair_design -slew_margin 5 -cap_margin 5
}
