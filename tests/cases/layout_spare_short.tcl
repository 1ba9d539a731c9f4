# A level with every tenth spare logic gate taken out, which leaves the share about a tenth short of its target
# while each cluster keeps cells near its centre.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare\d+_\d+_} [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set removed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  if {[incr count] % 10} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "removed $removed of [llength $gates] spare logic gates"
write_db $::env(OUTPUT)
