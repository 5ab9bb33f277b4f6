# After the first global placement: scan chains, then the spare cells
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/common/spares.tcl
