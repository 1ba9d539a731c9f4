# A routed partition with logic cells taken out, their area 2.5% of the core, so that its utilization falls two
# points below the target.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match spare* [$inst getName]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend logic [list [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $inst]
}

set removed 0.0
set count 0
foreach entry [lsort -real -decreasing -index 0 $logic] {
  if {$removed >= 0.025 * $core_area} break
  lassign $entry area inst
  set removed [expr {$removed + $area}]
  incr count
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
puts [format "removed %d cells, %.0f um2 of a core of %.0f um2" $count $removed $core_area]
write_db $::env(OUTPUT)
