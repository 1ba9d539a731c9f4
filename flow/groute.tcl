set stage_corners {SS FF}
source flow/common.tcl
source flow/$level/route.tcl
set ::clock_tree_built 1
load_stage cts

# The scan enable is a constant in both modes' timing, so repair left its fanout of several thousand pins alone.
# It is buffered here for slew and capacitance with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
report_net scan_en

set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 20 -congestion_report_file $level_dir/congestion.rpt -allow_congestion -verbose

# repair on the global routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded
if {$route_repair} {
  global_route -start_incremental
  if {[info exists route_repair_before]} {
    foreach script $route_repair_before {
      source $script
    }
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -repair_tns 100
  if {![info exists route_hold_margin]} {
    set route_hold_margin $hold_margin
  }
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  if {[info exists route_repair_after]} {
    foreach script $route_repair_after {
      source $script
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/congestion_repaired.rpt -allow_congestion
  global_connect
}

# further rounds on the routes that the repair changed
# A repaired net is routed again at the end of the round, often longer than the repair assumed, so a level may
# repair its design again on those routes.
if {![info exists route_repair_rounds]} {
  set route_repair_rounds 1
}
for {set round 2} {$round <= $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  puts "repair round $round"
  report_check_types -max_slew -max_capacitance -violators
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  if {[info exists route_repair_after]} {
    foreach script $route_repair_after {
      source $script
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/congestion_repaired.rpt -allow_congestion
  global_connect
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
