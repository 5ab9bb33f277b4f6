# Via resistance of each cut layer as the technology LEF gives it. The platform's RC script
# sets 2 ohm a via for its estimates, which extraction would otherwise take too, against
# the kit's 20 ohm (Via1 to Via4).
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $lef
