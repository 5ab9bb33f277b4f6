# Abstract of a placed level: a timing view of one corner, and the LEF

# The SDC is read without port drivers, since the clock port's driver would enter every arc.
set ::env(RFC_NO_PORT_DRIVERS) 1
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUT)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model's arcs then start at the clock port, without a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)/$::env(DESIGN_NAME)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN_NAME).lef
}
