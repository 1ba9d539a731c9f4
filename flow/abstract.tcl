# The partition's views for the top: its outline and pins, and a timing model for each corner, each written in a
# session of its own, since with several corners loaded every view takes the slow clock-to-output. The model is
# written from constraints without a clock driver, which write_timing_model would count into every arc, and without
# derates, which the top applies to it.
set ::timing_model 1
set ::clock_tree_built 1
source flow/common.tcl
load_stage $::env(PREVIOUS)
unset_timing_derate

# Views from the routed database carry its extraction. Views from the clock tree stage, which let the top start
# before the partition is routed, carry placement estimates, and the top's tree must be built again on the routed ones.
if {$::env(PREVIOUS) in {final eco}} {
  read_spef $level_dir/$::env(PREVIOUS).spef
} else {
  puts "views from the $::env(PREVIOUS) stage on placement parasitics"
  estimate_parasitics -placement
}

set role [dict get {SS slow TT typical FF fast} $corner]
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
write_timing_model -library_name ${level}_$role $level_dir/${level}_$role.lib
