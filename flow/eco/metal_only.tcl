# Metal-only ECO on a routed level: spare cells rewired from an edit list, touched nets routed again

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(METAL_ONLY_BASE)/final.odb
read_sdc $::env(METAL_ONLY_BASE)/final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc refuse {message} {
  puts "metal-only: refused: $message"
  exit 1
}

# Start state of every cell, fill included
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
}
puts "metal-only: [dict size $start] cells at the start"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edit list
#   cut NET                 an existing net whose loads may move to new nets
#   net NAME                a new signal net
#   disconnect INST PIN
#   connect INST PIN NET
# Names are the database's, bus bits escaped (name\[3\]), and # starts a comment. Only
# spare_* cells gain or lose connections, apart from the loads of a cut net, which may leave
# it for a new net. Nothing else, and no placement, can be said.
proc is_spare {inst} {
  regexp {^spare_[0-9]+_} [$inst getName]
}

proc edit_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    refuse "line $::line_number: no instance $name"
  }
  return $inst
}

proc edit_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse "line $::line_number: no pin [$inst getName]/$pin"
  }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    refuse "line $::line_number: [$inst getName]/$pin is a supply pin"
  }
  return $iterm
}

proc edit_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    refuse "line $::line_number: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    refuse "line $::line_number: $name is a supply net"
  }
  return $net
}

proc is_driver {iterm} {
  expr {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}}
}

proc drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_driver $iterm]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  return $count
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The database refuses to rewire a dont_touch cell or net (ODB-0370), as the spares and their
# tie nets are. The flag is lifted for the edit and set again afterwards.
proc open_for_edit {object} {
  if {[$object isDoNotTouch]} {
    dict set ::kept_apart $object 1
    $object setDoNotTouch 0
  }
}

set touched {}
set kept_apart {}
set cut_nets {}
set new_nets {}
set moved_loads {}
set spare_pins 0
set spares_used {}
set edits 0

set edit_file [open $::env(METAL_ONLY_EDITS)]
set line_number 0
foreach line [split [read $edit_file] \n] {
  incr line_number
  set words [regexp -inline -all {\S+} [regsub {#.*} $line {}]]
  if {$words eq ""} continue
  set arguments [lrange $words 1 end]
  incr edits
  switch -- [lindex $words 0] {
    cut {
      if {[llength $arguments] != 1} {
        refuse "line $line_number: cut takes one net"
      }
      set net [edit_net [lindex $arguments 0]]
      if {[$net getSigType] eq "CLOCK" || [regexp {^spare_[0-9]+_} [$net getName]]} {
        refuse "line $line_number: [$net getName] may not be cut"
      }
      if {[drivers $net] != 1} {
        refuse "line $line_number: [$net getName] has [drivers $net] drivers"
      }
      dict set cut_nets [$net getName] $net
    }
    net {
      if {[llength $arguments] != 1} {
        refuse "line $line_number: net takes one name"
      }
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        refuse "line $line_number: net $name exists already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set new_nets $name $net
      touch $net
    }
    disconnect {
      if {[llength $arguments] != 2} {
        refuse "line $line_number: disconnect takes an instance and a pin"
      }
      lassign $arguments inst_name pin
      set inst [edit_inst $inst_name]
      set iterm [edit_pin $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        refuse "line $line_number: $inst_name/$pin is not connected"
      }
      if {[is_spare $inst]} {
        incr spare_pins
        dict set spares_used $inst_name 1
        open_for_edit $inst
      } else {
        if {![dict exists $cut_nets [$net getName]]} {
          refuse "line $line_number: $inst_name is no spare and [$net getName] is not cut"
        }
        if {[is_driver $iterm]} {
          refuse "line $line_number: $inst_name/$pin drives the cut net and stays on it"
        }
        dict set moved_loads "$inst_name/$pin" [$net getName]
      }
      open_for_edit $net
      touch $net
      $iterm disconnect
    }
    connect {
      if {[llength $arguments] != 3} {
        refuse "line $line_number: connect takes an instance, a pin and a net"
      }
      lassign $arguments inst_name pin net_name
      set inst [edit_inst $inst_name]
      set iterm [edit_pin $inst $pin]
      set net [edit_net $net_name]
      if {[$iterm getNet] ne "NULL"} {
        refuse "line $line_number: $inst_name/$pin is still on [[$iterm getNet] getName]"
      }
      if {[is_driver $iterm] && [drivers $net] > 0} {
        refuse "line $line_number: $net_name has a driver already"
      }
      if {[is_spare $inst]} {
        incr spare_pins
        dict set spares_used $inst_name 1
        open_for_edit $inst
      } else {
        if {![dict exists $moved_loads "$inst_name/$pin"]} {
          refuse "line $line_number: $inst_name is no spare and its pin did not leave a cut net"
        }
        if {![dict exists $new_nets $net_name]} {
          refuse "line $line_number: a load of a cut net moves only to a new net"
        }
        dict set moved_loads "$inst_name/$pin" ""
      }
      open_for_edit $net
      touch $net
      $iterm connect $net
    }
    default {
      refuse "line $line_number: unknown edit [lindex $words 0]"
    }
  }
}
close $edit_file
if {$edits == 0} {
  refuse "the edit list [file tail $::env(METAL_ONLY_EDITS)] holds no edit"
}

# The netlist left behind: every moved load on a new net, every input of a touched cell
# driven, and each touched net with one driver and a load
dict for {pin from} $moved_loads {
  if {$from ne ""} {
    refuse "$pin left $from and was not connected again"
  }
}
foreach name [dict keys $spares_used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [is_driver $iterm]} continue
    if {[$iterm getNet] eq "NULL"} {
      refuse "input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
dict for {name net} $touched {
  set count [drivers $net]
  if {$count != 1} {
    refuse "net $name has $count drivers after the edits"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && ![regexp {^spare_[0-9]+_tie} $name]} {
    refuse "net $name has no load after the edits"
  }
}
foreach object [dict keys $kept_apart] {
  $object setDoNotTouch 1
}
puts "metal-only: $edits edits, [dict size $moved_loads] loads moved, $spare_pins spare pins changed"

# Touched nets are routed afresh: tie nets too, whose old wires still reach the freed pins.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $::env(METAL_ONLY_OUT)_route_drc.rpt
detailed_route -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS) {*}$::env(METAL_ONLY_ROUTE_ARGS)
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
set antenna_violations [check_antennas]

# Every start cell as it was, fill too, and no cell more
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "metal-only: new cell $name ([[$inst getMaster] getName])"
    incr changed
  } elseif {[dict get $start $name] ne [cell_state $inst]} {
    puts "metal-only: $name was [dict get $start $name], is [cell_state $inst]"
    incr changed
  }
}
set cells [llength [$block getInsts]]
if {$cells != [dict size $start]} {
  puts "metal-only: [dict size $start] cells at the start, $cells now"
  incr changed
}
if {$changed > 0} {
  refuse "$changed cells differ from the start"
}

set figures [open $::env(METAL_ONLY_OUT)_edits.txt w]
puts $figures "edits $edits"
puts $figures "loads_moved [dict size $moved_loads]"
puts $figures "spare_pins_changed $spare_pins"
puts $figures "spares_used [dict size $spares_used]"
puts $figures "nets_created [dict size $new_nets]"
puts $figures "nets_routed_again [dict size $touched]"
puts $figures "router_violations_eco $violations"
puts $figures "antenna_violations $antenna_violations"
puts $figures "cells_unchanged [dict size $start]"
close $figures

# The physical-only cells (fill, taps, decaps) have no place in the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(METAL_ONLY_OUT).odb
write_def $::env(METAL_ONLY_OUT).def
write_verilog -remove_cells $physical $::env(METAL_ONLY_OUT).v
write_sdc $::env(METAL_ONLY_OUT).sdc
if {$violations > 0} {
  refuse "the router left $violations violations ($drc_report)"
}
