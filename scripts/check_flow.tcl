# Placed-database check of one level in one timing mode; exits 1 on any failure
set level $::env(DESIGN_LEVEL)
set mode $::env(MODE)
set failures 0
set pending_keys {}
set file [open $::env(PENDING)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*([^\s#]+)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $file

# An item fails unless the open items list names its key, flow-LEVEL-place-WHAT. The keys
# have no colon, so that they never meet sign-off's own.
proc item {what message} {
  set key "flow-$::level-place-$what"
  if {$key in $::pending_keys} {
    puts "pending $key: $message"
  } else {
    puts "FAIL $key: $message"
    incr ::failures
  }
}

proc pass {message} {
  puts "ok   $message"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of the mode, with the messages of reading them kept for the scan below
sta::redirect_string_begin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints that matched nothing, as read here and in the flow's logs. Exceptions that
# write_sdc drops count only after the floorplan, whose written SDC the flow replaces by
# the project's.
set not_found {^\[WARNING STA-\d+\].*(not found|does nothing)|SDC-002}
set dropped {^\[WARNING STA-\d+\].*(is dropped|are left out)}
set hits {}
foreach line [split $sdc_messages \n] {
  if {[regexp $not_found $line] || [regexp $dropped $line]} {
    lappend hits "$mode SDC: [string range $line 0 160]"
  }
}
set scans {}
foreach log $::env(READ_LOGS) {
  lappend scans $log [list $not_found]
}
foreach log $::env(FLOW_LOGS) {
  lappend scans $log [list $not_found $dropped]
}
foreach {log patterns} $scans {
  if {![file exists $log]} {
    item unmatched "log $log is missing"
    continue
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        lappend hits "[file tail $log]: [string range $line 0 160]"
        break
      }
    }
  }
  close $file
}
set logs [expr {[llength $::env(READ_LOGS)] + [llength $::env(FLOW_LOGS)]}]
if {[llength $hits]} {
  foreach hit [lrange $hits 0 9] {
    puts "     $hit"
  }
  item unmatched "[llength $hits] constraints matched nothing"
} else {
  pass "every constraint matched (the $mode SDC here, $logs flow logs)"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> count]} {
  puts [join [lrange [split [string trim $setup_text] \n] 0 10] \n]
  item unconstrained-$mode "$count unconstrained endpoints"
} else {
  pass "no unconstrained endpoint in mode $mode"
}

# The clock tree builds each SRAM's clock SRAM_CLOCK_OFFSET ahead of its capture flops
# (doc/floorplan.rst), which ideal clocks do not show, so that much latency comes off the
# SRAMs' clock pins here. Without it every SRAM read path fails at 6.060 ns before the tree.
if {![info exists ::env(SRAM_CLOCK_OFFSET)]} { error "check_flow: SRAM_CLOCK_OFFSET is not set" }
set sram_clock_pins {}
foreach cell [get_cells -quiet *] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend sram_clock_pins $pin }
  }
}
if {[llength $sram_clock_pins]} {
  set_clock_latency -[format %.3f $::env(SRAM_CLOCK_OFFSET)] $sram_clock_pins
}

# Setup slack at the slow corner, placed wires estimated
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
if {$wns < 0} {
  report_checks -path_delay max -group_path_count 3 -format end
  item setup-$mode [format "worst slack %.3f ns, total %.3f ns" $wns $tns]
} else {
  pass [format "setup in mode %s: worst slack %.3f ns" $mode $wns]
}

# The rest does not depend on the mode.
if {$mode eq $::env(FIRST_MODE)} {
  # Macros: placed and fixed, inside the core, on the manufacturing grid, apart
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend bad "[$inst getName] off the $grid dbu grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $bad]} {
    foreach line [lrange $bad 0 9] {
      puts "     $line"
    }
    item macros "[llength $bad] macro faults"
  } else {
    pass "[llength $macros] macros fixed, inside the core, on the grid, none overlapping"
  }

  # Supply pins: every instance's power and ground pins on a supply net
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts "     [lrange $open 0 9]"
    item supply "[llength $open] supply pins unconnected"
  } else {
    pass "every supply pin on its net"
  }

  # Overflow of the last global placement, against the placer's target
  set overflow ""
  set file [open $::env(PLACE_LOG)]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {overflow:?\s*([0-9.]+)} $line -> value]} {
      set overflow $value
    }
  }
  close $file
  if {$overflow eq ""} {
    item overflow "no overflow in [file tail $::env(PLACE_LOG)]"
  } elseif {$overflow > $::env(OVERFLOW_LIMIT)} {
    item overflow "global placement ended at overflow $overflow, over $::env(OVERFLOW_LIMIT)"
  } else {
    pass "global placement overflow $overflow"
  }
}

if {$failures} {
  puts "check_flow $level $mode: $failures failures"
  exit 1
}
puts "check_flow $level $mode: passed"
