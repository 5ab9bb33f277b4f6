# Functional timing on the global routes at each corner, for the stage's report
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
set report [open $::env(RESULTS_DIR)/grt_timing.txt w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay] 0]
    puts $report [format "routes_%s_wns_%s_ns %.3f" $check $corner [get_property $path slack]]
  }
}
close $report
unset_case_analysis $test_pins
