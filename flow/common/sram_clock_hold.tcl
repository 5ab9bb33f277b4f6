# SRAM clock pins out of the tree
# The tree builder would put the SRAMs on a short tree of their own, ahead of the registers by
# whatever its depth gives. They leave the clock net here and join the register tree after it
# is built, at the planned offset (sram_clock.tcl).
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::held_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock pins held out of the tree: [llength $::held_clock_pins]"
