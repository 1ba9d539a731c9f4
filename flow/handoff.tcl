# Hand-off views of one level, one corner or one mode a session. With several corners loaded every timing view takes
# the slow clock-to-output, so each corner runs alone. Timing views are written from constraints without input
# drivers, which write_timing_model would count into every arc, and without derates, which the level above applies.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage_corners [list $corner]
set ::clock_tree_built 1
if {![info exists ::env(MODE)]} {
  set ::timing_model 1
}
source flow/common.tcl
set out $::env(OUT)
file mkdir $out
read_db $::env(DATABASE)

# constraints of one mode at one corner, as sign-off reads them
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose when they
# are read, so the extraction is read first. Sign-off times each corner alone, and the register that it chooses
# differs between corners, so each corner has its own file.
if {[info exists ::env(MODE)]} {
  read_spef $::env(SPEF)

  # The timer passes no clock edge through a clock gate whose test enable is held at 1, so with scan_en set while
  # the constraints are read, the gated registers would leave the mean and shift would count its budgets from
  # another register than func. The case analysis is therefore applied once the constraints are read, and both modes
  # count from the register that sign-off chooses.
  set held_cases {}
  rename set_case_analysis set_case_analysis_now
  proc set_case_analysis {args} {
    lappend ::held_cases $args
  }
  read_sdc constraints/$level.$::env(MODE).sdc
  rename set_case_analysis {}
  rename set_case_analysis_now set_case_analysis
  foreach case $held_cases {
    set_case_analysis {*}$case
  }

  write_sdc $out/$level.$::env(MODE).$corner.sdc
  exit
}

set role [dict get {SS slow TT typical FF fast} $corner]
read_sdc constraints/$level.func.sdc
unset_timing_derate
read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$role $out/${level}_$role.lib

# The kit's extraction rules have one corner, so the extraction is the same file at every corner.
file copy -force $::env(SPEF) $out/${level}_$corner.spef

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog $out/$level.v
}
