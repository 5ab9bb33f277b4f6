# Clock tree with one trunk net taken off its routing rule

read_db $::env(GOOD_DB)
set net [[ord::get_db_block] findNet $::env(NET)]
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
  puts "$::env(NET) is no net on a routing rule in $::env(GOOD_DB)"
  exit 1
}
$net setNonDefaultRule NULL
write_db $::env(BAD_DB)
