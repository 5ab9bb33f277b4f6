# Router's check of a finished stage, fillers included
read_db $::env(OUT)/$::env(STAGE).odb
detailed_route -check_only -output_drc $::env(OUT)/$::env(STAGE)_drc.rpt
set count 0
if {[file exists $::env(OUT)/$::env(STAGE)_drc.rpt]} {
  set file [open $::env(OUT)/$::env(STAGE)_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
}
set extra [open $::env(OUT)/$::env(STAGE)_extra.txt w]
puts $extra "router_violations $count"
close $extra
