# A placed partition spoiled twice: the lane 0 delay line turns its pins to the core edge, and the clock port moves
# off the middle of the south edge.
set level_dir $::env(LEVEL_DIR)
read_db $level_dir/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_lane0.u_delay0.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
place_pin -pin_name clk_core -layer M3 -location {20.009 0} -pin_size {0.018 0.216} -force_to_die_boundary
write_db $level_dir/floorplan_mirrored_macro.odb
