# Clock trunk nets of a saved stage and their routing rule

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule clock_trunk

# A net is a leaf when one of its loads is a register's clock pin or a macro's input. A
# hardened block's clock pin leads to the block's own tree, so the net into it is a trunk.
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : ""}]
# Buffers, inverters, delay cells and clock gates carry the walk on to their outputs.
proc walk_clock {port} {
  global block dbu rule hard_blocks
  set rows {}
  set leaves 0
  set stops 0
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set leaf 0
    set fanout [llength [$net getBTerms]]
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "[$bterm getName] (port)"
        incr fanout -1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set driver "[$inst getName]/[$mterm getName] ([$master getName])"
        continue
      }
      if {[string match sg13g2_antenna* [$master getName]]} continue
      incr fanout
      if {[$master getName] in $hard_blocks} continue
      set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {[$master isBlock] || (!$gate && [$master isSequential] && [$mterm getSigType] eq "CLOCK")} {
        set leaf 1
      } elseif {$gate || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr stops
      }
    }
    if {$leaf} {
      incr leaves
      continue
    }

    set ndr [$net getNonDefaultRule]
    set ndr_name [expr {$ndr eq "NULL" ? "none" : [$ndr getName]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "unrouted" : [format %.1f [expr {double([$wire getLength]) / $dbu}]]}]
    lappend rows [list $port [$net getName] $ndr_name $driver $fanout $length]
  }
  return [list $rows $leaves $stops]
}

# Walk each clock port that the level has
set stage [file rootname [file tail $::env(DB)]]
set lines [list "# clock trunks of [$block getName] at $stage, rule $rule" \
  "# clock | net | rule | driver | fanout | routed um"]
set failures {}
set found 0
foreach port {clk cfg_clk} {
  if {[$block findBTerm $port] eq "NULL"} continue
  incr found
  lassign [walk_clock $port] rows leaves stops
  set off 0
  foreach row $rows {
    lappend lines [join $row " | "]
    if {[lindex $row 2] ne $rule} {
      incr off
      lappend failures "$port: trunk net [lindex $row 1] is on rule [lindex $row 2]"
    }
  }
  set trunks [llength $rows]
  if {$trunks == 0} {
    lappend failures "$port: no clock tree, the port net feeds the clock pins itself"
  }
  if {$leaves == 0} {
    lappend failures "$port: the walk reached no register or macro"
  }
  lappend lines "# $port: $trunks trunk nets, [expr {$trunks - $off}] on $rule, $off without, $leaves leaf nets, $stops loads on other cells"
}
if {$found == 0} {
  lappend failures "neither clk nor cfg_clk is a port of [$block getName]"
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock_trunks FAIL" : "clock_trunks ok"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join [lsearch -all -inline -regexp $lines {^(#|FAIL|clock_trunks)}] \n]
if {[llength $failures]} {
  exit 1
}
