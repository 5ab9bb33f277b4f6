# SRAM clock pins onto the register tree, SRAM_CLOCK_OFFSET ahead of their capture flops
# Each SRAM gets a driver of its own in front of its clock pins. The driver hangs on the
# tree net below the SRAM's own clock net whose arrival, with the driver's own delay and
# wire, comes nearest to the mean arrival of the SRAM's capture flops less the offset at the
# slow corner (doc/floorplan.rst).
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set offset $::env(SRAM_CLOCK_OFFSET)
if {![llength $::held_clock_pins]} { error "no SRAM clock pin was held out of the tree" }
estimate_parasitics -placement

# The session holds the slow and the fast corner, so a late arrival is the slow corner's. It
# is divided by the SDC's late derate.
proc slow_arrival {pin edge} {
  expr {[get_property $pin arrival_max_$edge] / 1.05}
}
# The SRAMs count in the block's clock spread, so none is clocked more than
# SRAM_CLOCK_SPREAD ahead of the level's latest register; that takes precedence over the
# offset.
proc latest_register {} {
  set latest 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name] || [string match *RM_IHPSG13* [get_property [get_cells -of $pin] ref_name]]} continue
    set latest [expr {max($latest, [slow_arrival $pin rise])}]
  }
  return $latest
}
proc target_of {sram} {
  expr {max([capture_mean $sram] - $::offset, [latest_register] - $::env(SRAM_CLOCK_SPREAD))}
}
# Trials are timed on the placement's wires, or on global routes where the level measures its
# clock on them (::trial_on_routes, below).
set ::trial_on_routes 0
proc trial_parasitics {} {
  if {$::trial_on_routes} {
    ::clock_parasitics
  } else {
    estimate_parasitics -placement
  }
}
proc capture_mean {sram} {
  set times {}
  foreach iterm [[$::block findInst $sram] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      foreach pin [[$load getInst] getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          lappend times [slow_arrival [get_pins [pin_name $pin]] rise]
        }
      }
    }
  }
  if {![llength $times]} { error "no capture flop found on the outputs of $sram" }
  # A level whose SRAMs' capture flops lie on several branches counts from the earliest of
  # them (SRAM_CLOCK_REFERENCE = earliest), since each flop's read path needs the offset.
  if {[info exists ::env(SRAM_CLOCK_REFERENCE)] && $::env(SRAM_CLOCK_REFERENCE) eq "earliest"} {
    return [tcl::mathfunc::min {*}$times]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
# Tree nets above the SRAM's capture flops. A driver hung on one of them shares the capture
# flops' clock path down to that net, whose derates the timer then takes back, where a net
# on another branch leaves up to twice the latency under opposite derates.
proc capture_branch {sram} {
  set found {}
  foreach iterm [[$::block findInst $sram] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      foreach pin [[$load getInst] getITerms] {
        if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
          dict set found [$net getName] 1
          set driver [driver_of $net]
          if {$driver eq "NULL"} break
          set master [[[$driver getInst] getMaster] getName]
          if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
          set input [lindex [lmap it [[$driver getInst] getITerms] { if {[$it isInputSignal]} { set it } else continue }] 0]
          set net [$input getNet]
        }
      }
    }
  }
  return $found
}
proc input_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Ungated tree nets below the SRAMs' own clock net, each with its polarity
set ::roots [lsort -unique [lmap held $::held_clock_pins { lindex $held 1 }]]
set ::polarity {}
set pending {}
foreach name $::roots {
  dict set ::polarity $name 0
  lappend pending [$block findNet $name]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
    set output [driver_of_inst [$iterm getInst]]
    if {$output eq "NULL"} continue
    set name [[$output getNet] getName]
    if {[dict exists $::polarity $name]} continue
    dict set ::polarity $name [expr {[dict get $::polarity [$net getName]] ^ [string match *inv* $master]}]
    lappend pending [$output getNet]
  }
}

# The lane trunk at the top and the roots themselves carry no SRAM.
proc candidates {} {
  set found {}
  dict for {name inverted} $::polarity {
    if {$name in $::roots || [string match clk_trunk_* $name]} continue
    set net [$::block findNet $name]
    if {[input_loads $net] >= 8} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok x y
    set arrival [slow_arrival [get_pins [pin_name $driver]] [expr {$inverted ? "fall" : "rise"}]]
    lappend found [list $name $inverted $x $y $arrival]
  }
  return $found
}

# Nets that reach within 400 um of the pins, nearest first in predicted arrival; a net's
# reach is its nearest pin, since its wire already runs there.
proc shortlist {sram pin_x pin_y target count limit} {
  set branch [capture_branch $sram]
  set ranked {}
  foreach candidate [candidates] {
    lassign $candidate name inverted x y arrival
    set reach ""
    foreach iterm [[$::block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] ok px py
      set distance [expr {(abs($px - $pin_x) + abs($py - $pin_y)) / double($::dbu)}]
      if {$reach eq "" || $distance < $reach} { set reach $distance }
    }
    if {$reach > $limit} continue
    set predicted [expr {$arrival + 0.1 + 0.0005 * $reach}]
    set apart [expr {[dict exists $branch $name] ? 0.0 : 0.1}]
    lappend ranked [list [expr {abs($predicted - $target) + $apart}] $name $inverted $apart]
  }
  lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}

# Each net of the shortlist is tried with drivers of four strengths, and the pair whose
# arrival at the pins comes nearest to the target is kept, a net off the capture flops'
# branch counting as 0.1 ns further. Where no pair comes within 0.05 ns, the weakest buffer
# and a weak buffer or a delay cell ahead of a buffer are tried too, since with the top's
# clock gates whole the tag SRAM's best buffer came 0.11 ns early and a delay cell alone
# drove its pin too slowly. A pair more than 0.08 ns off is taken only when no other comes
# nearer, since the stage fails beyond 0.1 ns. An edge slower than 0.15 ns at the slow
# corner is passed over, which keeps the pins inside the typical corner's 150 ps, and so is a
# driver that slows its net's own edge past 0.2 ns: two buf_16 drivers on a net of a buf_1 took
# its edge to 0.49 ns and the registers below it 0.4 ns later, the top's latest. A driver
# chosen before is taken out first. Where no pair comes within 0.08 ns, the sixteen nearest
# nets within 800 um are tried as well. The target is taken again with each driver in place,
# since a driver on the capture flops' branch loads their clock too.
proc connect_driver {sram master parent} {
  lassign [dict get $::spots $sram] pin_x pin_y y
  set name [dict get $::names $sram]
  set masters [split $master +]
  if {[llength $masters] == 2} {
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $masters 0]] ${name}_delay]
    foreach iterm [$delay getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [$::block findNet $parent] }
      if {[$iterm isOutputSignal]} { $iterm connect [$::block findNet ${name}_delayed] }
    }
    $delay setLocation [expr {round($pin_x)}] [expr {round($y)}]
    $delay setPlacementStatus PLACED
    set parent ${name}_delayed
  }
  set driver [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex $masters end]] $name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [$::block findNet $parent] }
    if {[$iterm isOutputSignal]} { $iterm connect [$::block findNet ${name}_out] }
  }
  foreach iterm [dict get $::pins_by_sram $sram] {
    $iterm connect [$::block findNet ${name}_out]
  }
  $driver setLocation [expr {round($pin_x)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED
  return $driver
}
proc remove_driver {sram} {
  set name [dict get $::names $sram]
  set driver [$::block findInst $name]
  if {$driver eq "NULL"} return
  foreach iterm [dict get $::pins_by_sram $sram] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  set delay [$::block findInst ${name}_delay]
  if {$delay ne "NULL"} { odb::dbInst_destroy $delay }
}
proc choose_driver {sram} {
  remove_driver $sram
  lassign [dict get $::spots $sram] pin_x pin_y
  set best ""
  set trials {}
  foreach {count limit} {8 400 16 800} {
    if {$best ne "" && [lindex $best 1] <= 0.08} break
    set shortlist [shortlist $sram $pin_x $pin_y [target_of $sram] $count $limit]
    set parent_slews {}
    foreach entry $shortlist {
      dict set parent_slews [lindex $entry 1] [edge_of [lindex $entry 1]]
    }
    foreach kind {drivers delays} {
      if {$kind eq "delays" && $best ne "" && [lindex $best 1] <= 0.05} break
      foreach entry $shortlist {
        lassign $entry predicted parent inverted apart
        if {$kind eq "drivers"} {
          set masters [expr {$inverted ? {inv_16 inv_8 inv_4 inv_2} : {buf_16 buf_8 buf_4 buf_2}}]
        } elseif {$inverted} {
          continue
        } else {
          set masters {buf_1 buf_2+buf_8 buf_1+buf_8 dlygate4sd1_1+buf_8 dlygate4sd2_1+buf_8 dlygate4sd3_1+buf_8}
        }
        foreach master $masters {
          set master [join [lmap cell [split $master +] { string cat sg13g2_ $cell }] +]
          connect_driver $sram $master $parent
          trial_parasitics
          set pin [get_pins [pin_name [lindex [dict get $::pins_by_sram $sram] 0]]]
          set miss [expr {abs([slow_arrival $pin rise] - [target_of $sram])}]
          set error [expr {$miss + $apart + ($miss > 0.08 ? 1.0 : 0.0)}]
          set slew [get_property $pin slew_max_rise]
          set parent_slew [edge_of $parent]
          lappend trials [list $miss $parent $master $slew]
          if {$slew <= 0.15 && $parent_slew <= max(0.2, [dict get $parent_slews $parent]) \
            && ($best eq "" || $error < [lindex $best 0])} {
            set best [list $error $miss $parent $master]
          }
          remove_driver $sram
        }
      }
    }
  }
  if {$best eq "" || [lindex $best 1] > 0.05} {
    foreach trial [lrange [lsort -real -index 0 $trials] 0 5] {
      puts [format "%s: tried %s on %s, %.3f ns off, edge %.3f ns" $sram [lindex $trial 2] [lindex $trial 1] \
        [lindex $trial 0] [lindex $trial 3]]
    }
  }
  if {$best eq ""} { error "no driver of the shortlist gives $sram's clock pins an edge within 0.15 ns, or none reaches within 800 um" }
  lassign $best error miss parent master
  connect_driver $sram $master $parent
}
proc edge_of {net} {
  set driver [driver_of [$::block findNet $net]]
  set pin [get_pins [pin_name $driver]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc built_offset {sram} {
  set pin [get_pins [pin_name [lindex [dict get $::pins_by_sram $sram] 0]]]
  expr {[capture_mean $sram] - [slow_arrival $pin rise]}
}

# The driver stands outside the SRAM's halo in front of its clock pins; 10 um clears the
# 5 um halo by a row and more, and legalisation takes it to the nearest free site.
set ::offset $offset
set ::pins_by_sram {}
foreach held $::held_clock_pins {
  lassign $held iterm clock_net
  dict lappend ::pins_by_sram [[$iterm getInst] getName] $iterm
}
set ::spots {}
set ::names {}
set count 0
foreach sram [dict keys $::pins_by_sram] {
  set pins [dict get $::pins_by_sram $sram]
  set xs [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [[$block findInst $sram] getBBox]
  set clear [expr {round(10.0 * $dbu)}]
  set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $clear : [$box yMax] + $clear}]
  dict set ::spots $sram [list $pin_x $pin_y $y]
  dict set ::names $sram clkbuf_sram_$count
  [odb::dbNet_create $block clkbuf_sram_${count}_out] setSigType CLOCK
  [odb::dbNet_create $block clkbuf_sram_${count}_delayed] setSigType CLOCK
  incr count
}

# Each SRAM's driver loads the tree nets that its neighbours' choices were measured on, so
# an SRAM more than 0.05 ns off the plan once all stand is chosen again, twice at most.
foreach sram [dict keys $::pins_by_sram] {
  choose_driver $sram
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach sram [dict keys $::pins_by_sram] {
    set pin [get_pins [pin_name [lindex [dict get $::pins_by_sram $sram] 0]]]
    if {abs([slow_arrival $pin rise] - [target_of $sram]) > 0.05} {
      choose_driver $sram
    }
  }
}
# On global routes: where the level measures its clock on them, an SRAM more than
# SRAM_CLOCK_RECHOOSE off its target there is chosen again with each trial timed on fresh
# global routes, twice at most. The placement's wires had put the tag SRAM's clock up to
# 0.2 ns off the target that the global routes showed.
if {[info exists ::clock_on_routes] && $::clock_on_routes} {
  for {set round 0} {$round < 2} {incr round} {
    ::clock_parasitics
    set again {}
    foreach sram [dict keys $::pins_by_sram] {
      set pin [get_pins [pin_name [lindex [dict get $::pins_by_sram $sram] 0]]]
      set miss [expr {[slow_arrival $pin rise] - [target_of $sram]}]
      if {abs($miss) > $::env(SRAM_CLOCK_RECHOOSE)} {
        lappend again $sram
        puts [format "%s: %.3f ns off its target on the global routes, chosen again on them" $sram $miss]
      }
    }
    if {![llength $again]} break
    set ::trial_on_routes 1
    foreach sram $again {
      choose_driver $sram
    }
    set ::trial_on_routes 0
  }
}
foreach sram [dict keys $::pins_by_sram] {
  set delayed [$block findNet [dict get $::names $sram]_delayed]
  if {![llength [$delayed getITerms]]} { odb::dbNet_destroy $delayed }
}
global_connect
if {[info exists ::clock_on_routes] && $::clock_on_routes} {
  ::clock_parasitics
} else {
  estimate_parasitics -placement
}

# Offsets as built, each SRAM held to 0.1 ns of its target. The drivers are kept from the
# repairs, which would otherwise size them for the registers' timing and move the SRAMs'
# arrival.
set offsets {}
set outside {}
foreach sram [dict keys $::pins_by_sram] {
  set driver [$block findInst [dict get $::names $sram]]
  set pin [get_pins [pin_name [lindex [dict get $::pins_by_sram $sram] 0]]]
  set built [built_offset $sram]
  set planned [expr {[capture_mean $sram] - [target_of $sram]}]
  lappend offsets $built
  if {abs([slow_arrival $pin rise] - [target_of $sram]) > 0.1} { lappend outside $sram }
  set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
  puts [format "%s: %s (%s) on %s, %.3f ns ahead of its capture flops (target %.3f)" $sram \
    [$driver getName] [[$driver getMaster] getName] [[$input getNet] getName] $built $planned]
  set_dont_touch [get_cells [$driver getName]]
  if {[$block findInst [$driver getName]_delay] ne "NULL"} {
    set_dont_touch [get_cells [$driver getName]_delay]
  }
}
puts [format "SRAM clock drivers: %d, offsets %.3f to %.3f ns (planned %.3f, within %.3f of the latest register %.3f ns)" \
  $count [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $offset $::env(SRAM_CLOCK_SPREAD) [latest_register]]
if {[llength $outside]} { error "SRAM clock more than 0.1 ns from its target at [join $outside {, }]" }
