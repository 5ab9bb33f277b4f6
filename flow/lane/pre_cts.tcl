# Before the clock tree
source $::env(PROJECT_DIR)/flow/common/pre_cts.tcl

# SRAM clock pins
# The tree builder puts the line buffers' SRAMs on a short tree of their own, 0.37 ns ahead of the
# registers at the slow corner, which widens the block's clock spread. They leave the clock net
# here and join the register tree's leaves after it is built (post_cts.tcl).
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::held_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock pins held out of the tree: [llength $::held_clock_pins]"
