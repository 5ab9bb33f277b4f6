# Pin stubs at both ends of each TopMetal1 strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stub [expr {round(4.0 * $dbu)}]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set stubs 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
      foreach {y0 y1} [list [$box yMin] [expr {[$box yMin] + $stub}] [expr {[$box yMax] - $stub}] [$box yMax]] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_metal [$box xMin] $y0 [$box xMax] $y1
        $pin setPlacementStatus FIRM
        incr stubs
      }
    }
  }
  puts "lane supply $name: $stubs pin stubs"
}
