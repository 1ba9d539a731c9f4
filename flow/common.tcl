set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source flow/libs.tcl
source flow/$level/layout.tcl
set_thread_count 8
source $platform/liberty_suppressions.tcl

# timing views: the slow corner alone until the clock tree is built
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [concat [corner_libs $corner] $macro_libs $level_libs] {
  read_liberty $lib
}

proc load_stage {name} {
  global level level_dir
  read_db $level_dir/$name.odb
  read_sdc constraints/$level.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {} {
  global level_dir
  write_db $level_dir/$::env(STAGE).odb
}
