source flow/common.tcl
load_stage detail
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $level_dir/timing.rpt w]

# cells and area
set cells 0
set cell_area 0
set macro_area 0
set tap_area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $report [format "cells %d, cell area %.0f um2, macros %.0f um2, taps %.0f um2" $cells $cell_area $macro_area $tap_area]
puts $report [format "core %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" $core_area \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

# setup at the slow corner
puts $report [format "WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set unit [lindex [split $name /] 0]
  set path {}
  foreach part [split $unit .] {
    lappend path $part
    if {[string match u_* $part]} {
      return [join $path .]
    }
  }
  return top
}

puts $report "\nworst paths: slack, start unit, end unit, start, end"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $entry slack start end
  puts $report [format "%8.1f  %-24s %-24s %s -> %s" $slack [unit_of $start] [unit_of $end] \
    [get_full_name $start] [get_full_name $end]]
}
close $report
puts [exec cat $level_dir/timing.rpt]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $level_dir/paths.rpt
