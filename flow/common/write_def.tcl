# DEF of a stage's database, for sign-off and pictures
read_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
