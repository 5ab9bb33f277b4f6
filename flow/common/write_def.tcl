# DEF of a stage's database, for sign-off and pictures
read_db $::env(OUT)/$::env(STAGE).odb
write_def $::env(OUT)/$::env(STAGE).def
