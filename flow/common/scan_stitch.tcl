# Scan chain stitching by location, after the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] && $::env(SCAN_FIRST_PORT) ne "" ? $::env(SCAN_FIRST_PORT) : 0}]
set band [expr {round(40.0 * $dbu)}]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {port inversions} at the root of the clock pin's tree
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
      if {$clock_input eq "NULL" || [llength [lmap term [$master getMTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
        set term
      }]] != 1} {
        return [list [$inst getName] $inversions]
      }
      if {[string match sg13g2_inv* [$master getName]]} {
        incr inversions
      }
    }
    set net [$clock_input getNet]
  }
  return [list unclocked $inversions]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver $iterm
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]]} return
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Every port has a buffer of its own, and the flow buffers its ports before these chains
# exist. The buffer stands just inside the core, in front of the port.
proc port_buffer {bterm net name} {
  set block [ord::get_db_block]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  } else {
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch $name
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most eight loads by halving along the longer spread
proc clusters {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set half [expr {[llength $loads] / 2}]
  concat [clusters [lrange $loads 0 [expr {$half - 1}]]] [clusters [lrange $loads $half end]]
}

# Buffer tree from a port to {iterm x y} loads, a buffer at the middle of each group
proc buffer_tree {net loads prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  while {[llength $loads] > 8} {
    set next {}
    set index 0
    foreach group [clusters $loads] {
      set buffer [odb::dbInst_create $block $master "${prefix}_${level}_${index}"]
      set output [odb::dbNet_create $block "${prefix}_${level}_${index}_out"]
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $group {
        [lindex $load 0] connect $output
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return $level
}

# Scan flops by the clock port behind their tree, so that no chain mixes clk and cfg_clk
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root [$inst findITerm CLK]] root inversions
  if {[$block findBTerm $root] eq "NULL"} {
    error "scan: [$inst getName] is clocked from $root, not from a clock port"
  }
  dict lappend domains $root [list $inst [expr {$inversions % 2}] {*}[location $inst]]
}
if {[dict size $domains] == 0} {
  error "scan: no scan flops to stitch"
}
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clocks need more than $chain_count chains"
}

# Chains for each clock. SCAN_CLOCK_CHAINS fixes the order and count as {clock chains ...},
# so that a clock's chains keep their ports whatever the flop counts; otherwise chains go
# by flop count, largest clocks first.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
if {[info exists ::env(SCAN_CLOCK_CHAINS)] && $::env(SCAN_CLOCK_CHAINS) ne ""} {
  foreach {root count} $::env(SCAN_CLOCK_CHAINS) {
    if {![dict exists $domains $root]} {
      error "scan: SCAN_CLOCK_CHAINS names $root, which clocks no scan flop"
    }
    dict set shares $root $count
  }
  foreach root [dict keys $domains] {
    if {![dict exists $shares $root]} {
      error "scan: $root clocks [llength [dict get $domains $root]] scan flops but has no chain in SCAN_CLOCK_CHAINS"
    }
  }
  if {[tcl::mathop::+ {*}[dict values $shares]] != $chain_count} {
    error "scan: SCAN_CLOCK_CHAINS gives [tcl::mathop::+ {*}[dict values $shares]] chains, not $chain_count"
  }
} else {
  set left $chain_count
  set ranked [lsort -integer -decreasing -index 0 [lmap root [dict keys $domains] {
    list [llength [dict get $domains $root]] $root
  }]]
  foreach item $ranked {
    lassign $item size root
    set rest [expr {[dict size $domains] - [dict size $shares] - 1}]
    set count [expr {max(1, min($left - $rest, round(double($chain_count) * $size / $total)))}]
    dict set shares $root $count
    incr left -$count
  }
  if {$left > 0} {
    set largest [lindex $ranked 0 1]
    dict set shares $largest [expr {[dict get $shares $largest] + $left}]
  }
}

# Each clock's flops are cut into strips along their longer spread, one a chain, and each
# strip is walked as a snake through bands. Falling-edge flops come first in their chain.
set chain $first_port
set scan_en [port_net scan_en]
set enables {}
set report {}
dict for {root count} $shares {
  set flops [dict get $domains $root]
  set xs [lmap flop $flops {lindex $flop 2}]
  set ys [lmap flop $flops {lindex $flop 3}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$wide ? 2 : 3}]
  set across [expr {$wide ? 3 : 2}]
  set flops [lsort -integer -index $along $flops]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set keyed {}
    foreach flop $members {
      set row [expr {[lindex $flop $across] / $band}]
      set step [expr {$row % 2 ? -[lindex $flop $along] : [lindex $flop $along]}]
      lappend keyed [list [expr {1 - [lindex $flop 1]}] $row $step [lindex $flop 0]]
    }
    set order [lmap item [lsort -command {apply {{a b} {
      foreach i {0 1 2} {
        if {[lindex $a $i] != [lindex $b $i]} {
          return [expr {[lindex $a $i] < [lindex $b $i] ? -1 : 1}]
        }
      }
      return 0
    }}} $keyed] {lindex $item 3}]

    set previous [port_net "scan_in\[$chain\]"]
    if {[llength [$previous getITerms]] > 0} {
      error "scan: scan_in\[$chain\] already drives [llength [$previous getITerms]] pins"
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      lappend enables [list [$inst findITerm SCE] {*}[location $inst]]
      set previous [net_of [$inst findITerm Q]]
    }

    # The RTL ties the scan output low; the tie and its buffers go once they drive nothing.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_unloaded $old
    }
    $out connect $previous
    port_buffer [$block findBTerm "scan_in\[$chain\]"] [port_net "scan_in\[$chain\]"] scan_in_buffer_$chain
    port_buffer $out $previous scan_out_buffer_$chain
    lappend report [list $chain $root [llength $order] [lmap inst $order {$inst getName}]]
    incr chain
  }
}

# scan_en reaches every scan flop, and the clock gates' test enables that the RTL gives it,
# through a buffer tree of at most eight loads a net. The buffers and inverter pairs that
# synthesis and the floorplan's repair put on it go; every load must sit behind an even
# number of inverters.
proc enable_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend loads {*}[enable_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      if {$inverted} {
        error "scan: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
      }
      lappend loads [list $iterm {*}[location $inst]]
      $iterm disconnect
    }
  }
  return $loads
}
lappend enables {*}[enable_loads $scan_en]

# Hardened blocks' scan_en pins lie millimetres from the port. They get a branch of their
# own from the port, so that they do not wait behind the levels of the flops' tree.
set blocks {}
set flops {}
foreach load $enables {
  if {[[[[lindex $load 0] getInst] getMaster] isBlock]} {
    lappend blocks $load
  } else {
    lappend flops $load
  }
}
set root $scan_en
if {[llength $blocks]} {
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMin] - round(10 * $dbu)}]
  foreach {name loads} [list scan_en_blocks $blocks scan_en_core {}] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $scan_en
    [$buffer findITerm X] connect $output
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    foreach load $loads {
      [lindex $load 0] connect $output
    }
  }
  set root [$block findNet scan_en_core_out]
}
set levels [buffer_tree $root $flops scan_en_tree]
puts "scan: scan_en tree of $levels levels to [llength $enables] flops"

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $report {
  lassign $line index root length names
  puts "scan: chain $index on $root, $length flops"
  puts $file "chain $index $root $length"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file

# Cells made here join the supply by the floorplan's global connection rules.
global_connect
