# Before the clock tree
source $::env(PROJECT_DIR)/flow/common/pre_cts.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock_hold.tcl
