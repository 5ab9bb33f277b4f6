# Scan flop swap, after the floorplan and before the power grid
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The synchronisers' stages (SCAN_EXCLUDE) assert asynchronously and must never shift.
proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::scan_twins $master_name]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend excluded $name
    continue
  }

  # The twin has two more inputs, so the instance is made anew rather than swapped.
  set twin [$db findMaster [dict get $::scan_twins $master_name]]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"
      && ![string match sg13g2_sdf* [$master getName]]
      && [lsearch -exact $excluded [$inst getName]] < 0} {
    puts "scan: no twin for [$inst getName] ([$master getName])"
    incr remaining
  }
}
puts "scan: $swapped flip-flops swapped, [llength $excluded] left out by SCAN_EXCLUDE, $remaining without a twin"
foreach name [lsort $excluded] {
  puts "scan: left out $name"
}
