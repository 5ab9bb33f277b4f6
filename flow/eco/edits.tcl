# Database edits that flow/eco/cone.py writes, as procs on the open block

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched {}

proc eco_fail {message} {
  puts "eco: $message"
  exit 1
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_pin_net {inst pin} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "no net on $inst/$pin"
  }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  return [$bterm getNet]
}

proc eco_new_inst {name master_name} {
  set master [$::eco_db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  if {[$::eco_block findInst $name] ne "NULL"} {
    eco_fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  lappend ::eco_added $inst
  return $inst
}

proc eco_new_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  eco_touch $net
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst/$pin"
  }
  $iterm connect $net
  eco_touch $net
}

# A combinational cell and the net that its output drives
proc eco_cell {name master out net_name} {
  eco_new_inst $name $master
  eco_connect $name $out [eco_new_net $net_name]
}

# A new register on the clock leaf and scan enable of a sibling register
proc eco_register {name master sibling q_net} {
  eco_new_inst $name $master
  foreach pin {CLK SCE} {
    eco_connect $name $pin [eco_pin_net $sibling $pin]
  }
  eco_connect $name Q [eco_new_net $q_net]
}

# The new register follows its sibling on the chain: it takes the scan data that the next
# register took, and the next register takes the new one's output.
proc eco_stitch {name sibling following} {
  set sibling_q [eco_pin_net $sibling Q]
  if {$following eq ""} {
    eco_fail "$sibling ends its chain; no port rewiring is written"
  }
  set scan_net [eco_pin_net $following SCD]
  set source $scan_net
  while {$source ne $sibling_q} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL"} {
      eco_fail "$following/SCD is not driven from $sibling"
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_dly* [$master getName]]} {
      eco_fail "$following/SCD is not driven from $sibling through buffers"
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  eco_connect $name SCD $scan_net
  set iterm [[eco_inst $following] findITerm SCD]
  $iterm disconnect
  eco_touch $scan_net
  eco_connect $following SCD [eco_pin_net $name Q]
}

proc eco_move {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst $pin $net
}

# A gate of an old cone; its outputs must have no loads left, antenna diodes aside
proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
          eco_fail "$name still drives [[$load getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        eco_fail "$name still drives a port"
      }
    }
    eco_touch $net
  }
  lappend ::eco_removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Nets that the edits left without pins go too
proc eco_sweep_nets {} {
  foreach name [dict keys $::eco_touched] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::eco_touched $name
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      odb::dbNet_destroy $net
      dict unset ::eco_touched $name
    }
  }
}
