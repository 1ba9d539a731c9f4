source flow/common.tcl
load_stage floorplan

set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Rows narrower than the kit's tap pitch, as in the channels, can be left without a tap: give each one at its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$box dx] / 2 / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master "TAP_NARROW_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "taps added in narrow rows: $added"

save_stage
