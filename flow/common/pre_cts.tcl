# Before the clock tree
# Crosstalk cures stay off: no limit asks for them, and their buffers crowd the routes.
source $::env(PROJECT_DIR)/tools/noise_cures.tcl
