# After the clock tree: constraints on the built tree, timing repair, trunk rule

# Port budgets count from the mean clock arrival at the registers, which the SDC finds only
# once the tree stands. The flow has dropped SDC_FILE by now, so the path comes as RFC_SDC_FILE.
set ::clock_tree_built 1
source $::env(RFC_SDC_FILE)
set_propagated_clock [all_clocks]

# Trunk nets of both clocks onto the double rule (below, and before an evening on global routes)
create_ndr -name clock_trunk -width *2 -spacing *2
proc ::assign_trunk_rule {} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves 0
  # A hardened block's clock pin leads to its own tree, so the net into it is a trunk.
  set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : ""}]
  set pending {}
  foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $hard_blocks} continue
      if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        set leaf 1
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$leaf} {
      incr leaves
    } else {
      lappend trunks [$net getName]
    }
  }
  foreach name $trunks {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "clock nets: [llength $trunks] trunks on clock_trunk, $leaves leaf nets on the default rule"
}

# The tree evened out on its global routes, where a level asks for it (CLOCK_EVEN_ON_ROUTES).
# The tree builder balances on wires estimated from the placement, straight over macros; at
# the top the clock wires round the tag SRAM came out of routing up to four times as long,
# and the registers behind them and behind long branches of small buffers up to 0.4 ns late.
# The trunk nets take their double rule first, since it lengthens their routes too. Then the
# router's own repair evens out the tree, and the latest branches are sized up
# (clock_sizing.tcl). The SRAMs' clock pins are still out of the tree here. The SRAMs'
# drivers and the level's clock match are then timed on global routes as well
# (::clock_parasitics), since on the placement's wires the offsets came out up to 0.17 ns
# from those measured after routing.
set ::clock_on_routes [expr {[info exists ::env(CLOCK_EVEN_ON_ROUTES)] && $::env(CLOCK_EVEN_ON_ROUTES)}]
proc ::clock_parasitics {} {
  if {$::clock_on_routes} {
    global_route -congestion_iterations 150 -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

if {$::clock_on_routes} {
  ::assign_trunk_rule
  ::clock_parasitics
  source $::env(PROJECT_DIR)/tools/clock_repair.tcl
  source $::env(PROJECT_DIR)/flow/common/clock_sizing.tcl
}

# A level may finish its tree before repair
if {[info exists ::env(CLOCK_FINISH_TCL)]} {
  source $::env(CLOCK_FINISH_TCL)
}

# Ties into hardened blocks
# The repair buffers the ties of the outer lanes' idle inputs as if they carried data, and
# its buffers then crowd the end margins, which hold only those wires. A constant has no
# timing, so their nets are kept from it.
set tied 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {![llength $loads]} continue
    set blocks [lmap load $loads { if {[[[$load getInst] getMaster] isBlock]} { set load } else continue }]
    if {[llength $blocks] == [llength $loads]} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
      incr tied
    }
  }
}
puts "ties into hardened blocks kept from the repair: $tied"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# A level may adjust its tree here, on the repaired and legal placement
if {[info exists ::env(CLOCK_MATCH_TCL)]} {
  source $::env(CLOCK_MATCH_TCL)
}

# Trunk nets, those above the leaf buffers, get double width and spacing. A net is a trunk
# when none of its loads is a register's or a macro's clock pin; clock gates pass the walk on.
::assign_trunk_rule
