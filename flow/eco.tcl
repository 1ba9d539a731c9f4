set stage_corners {SS FF}
source flow/common.tcl
source flow/$level/route.tcl
set ::clock_tree_built 1
load_stage final
read_spef -corner slow $level_dir/final.spef
read_spef -corner fast $level_dir/final.spef
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# every cell's master, place and pin connections before the repair, to find what it touched, pin swaps too
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}

# clock delay chains trimmed to the extracted arrivals
# The top's trunk feeds each partition column's own registers through a chain of delay buffers that the tree stage
# set on estimated wires. On the extracted routes those registers came 78 to 83 ps (SS) and 63 to 65 ps (FF)
# after the corner's registers, which hold the summers and most of the port registers (r24). Each chain loses the
# number of its last stages that best closes that gap at both corners, since its stages are the only delay that can
# leave without new cells.
proc branch_mean {pattern property} {
  global block
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match $pattern [[$clock getNet] getName]]} continue
    set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/CLK] $property]}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}
set chains {}
foreach inst [$block getInsts] {
  if {[regexp {^clktrunk_delay_(\d+)_(\d+)$} [$inst getName] -> key stage]} {
    dict set chains $key [expr {max($stage, [expr {[dict exists $chains $key] ? [dict get $chains $key] : 0}])}]
  }
}
set target_late [branch_mean *clk_core_corner* arrival_max_rise]
set target_early [branch_mean *clk_core_corner* arrival_min_rise]
set trimmed 0
dict for {key stages} $chains {
  set late [branch_mean *clk_core_column_${key}* arrival_max_rise]
  set early [branch_mean *clk_core_column_${key}* arrival_min_rise]
  if {$late eq "" || $target_late eq ""} continue
  set first [sta::find_pin clktrunk_delay_${key}_1/A]
  set last [sta::find_pin clktrunk_delay_${key}_${stages}/Y]
  set stage_late [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $stages}]
  set stage_early [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $stages}]
  set gap_late [expr {$late - $target_late}]
  set gap_early [expr {$early - $target_early}]
  set best 0
  set best_error [expr {max(abs($gap_late), abs($gap_early))}]
  for {set count 1} {$count < $stages} {incr count} {
    set error [expr {max(abs($gap_late - $count * $stage_late), abs($gap_early - $count * $stage_early))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  puts [format "clock chain %s: %d stages, registers %.1f ps (late) and %.1f ps (early) from the corner's, %d stages\
    removed, %.1f ps left" $key $stages $gap_late $gap_early $best $best_error]
  if {$best == 0} continue
  set keep [$block findInst clktrunk_delay_${key}_[expr {$stages - $best}]]
  set output [[[$block findInst clktrunk_delay_${key}_${stages}] findITerm Y] getNet]
  [$keep findITerm Y] disconnect
  for {set stage [expr {$stages - $best + 1}]} {$stage <= $stages} {incr stage} {
    set inst [$block findInst clktrunk_delay_${key}_${stage}]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
  }
  [$keep findITerm Y] connect $output
  incr trimmed
}
if {$trimmed} {
  read_sdc constraints/$level.func.sdc
  report_worst_slack -max
  report_worst_slack -min
}

# threshold flavour swaps on the worst paths
if {![info exists eco_repair]} {
  set eco_repair $route_repair
}
if {$eco_repair} {
  # Threshold flavour swaps come first, since the flavours of a cell share its footprint and pins and need no new
  # wire; in the partition two pin swaps had cost a detailed route that left 261 violations after an hour (r21).
  # The resizer's own flavour swaps dropped the wires of the nets around the cells that it tried, so the stage
  # swaps the cells of the worst path to SLVT itself, one path at a time, before the incremental routing starts,
  # since inside it the nets of a swapped cell are routed again globally and lose their wires (17 opens in r21).
  # The clock's buffers keep their flavour: swapped on the launch side, they moved their flops' edge and broke hold
  # on 28 scan paths (r21).
  for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set swaps 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [string match *DFF* $base] || [string match SDF* $base]} continue
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
      replace_cell [$inst getName] ${base}_ASAP7_75t_SL
      incr swaps
    }
    puts "flavour swaps on the worst path: $swaps, setup now [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    if {$swaps == 0} break
  }
}

# repair on the extracted parasitics; only the cells that it adds or changes may move
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Slew read on the extracted wires can pass the limit where the estimate did not. The buffers that repair_design
# adds have no parasitics until the next extraction (EST-0027): at the top, 23 of them on the spine's long nets took
# setup from -51 to -452 ps once routed, so only the partition repairs slew here.
if {![info exists eco_repair_design]} {
  set eco_repair_design [expr {$level eq "fce_link"}]
}
if {$eco_repair} {
  if {$eco_repair_design} {
    repair_design
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -repair_tns 100 -skip_last_gasp
  }
  # The sign-off extraction read up to 11 ps less hold slack than this one on the partition's scan inputs, so the
  # margin here covers that difference. The repair runs only where hold fails on this extraction, since with every
  # endpoint at +9.3 ps it resized 28 cells of the partition, left its worst endpoint at +2.2 ps and gave the router
  # 309 violations to clear around the moved cells (r21).
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 15
  }
}

# A cell that only changed its threshold flavour keeps its place and wires.
proc flavour_swap {old new} {
  set old_master [[ord::get_db] findMaster [lindex $old 0]]
  set new_master [[ord::get_db] findMaster [lindex $new 0]]
  return [expr {[lrange $old 1 end] eq [lrange $new 1 end]
    && [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $new 0] {}]
    && [$old_master getWidth] == [$new_master getWidth] && [$old_master getHeight] == [$new_master getHeight]}]
}
set changed {}
set resized {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] ne $now && [flavour_swap [dict get $before $name] $now]} {
    incr swapped
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]} {
    lappend resized $inst
  }
}
puts "cells changed by the repair: $swapped in threshold flavour only, [llength $changed] otherwise, of which\
  [llength $resized] added or resized"

# Only added and resized cells are legalized, each a site clear of its neighbours, and the rest stay where they were
# routed; a cell whose pins were swapped keeps its place. A hold buffer legalized against a scan flop had left its
# scan input without an access point (DRT-1231).
set padded {}
foreach inst $resized {
  $inst setPlacementStatus PLACED
  set instance [sta::find_instance [$inst getName]]
  if {$instance ne "NULL" && $instance ne ""} {
    lappend padded $instance
  }
}
if {[llength $resized] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The router keeps every wire it can, so the nets of changed cells lose theirs and are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# nets that the router left with violations
set violations 0
set drc_nets {}
set report [open $level_dir/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach {token name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_drc.rpt names net $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
      dict set drc_nets $name 1
    }
  }
}
close $report
if {$violations > 0 && [dict size $drc_nets] == 0} {
  error "route_drc.rpt lists $violations violations but names no signal net"
}
puts "routed again, the router's violations left on them: [dict size $drc_nets] nets for $violations violations"

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# A net that lost its wires in the repair or in the incremental routing, around a cell that the repair tried, is
# routed again as well; repair_timing had left two nets open that way (r21).
set lost 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL" && ![dict exists $nets [$net getName]]} {
    puts "routed again, its wires lost in the repair: [$net getName]"
    incr lost
  }
}

if {[llength $changed] > 0 || $lost > 0 || [dict size $drc_nets] > 0} {
  set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
  # The router can stop on a pin that has lost its access point (DRT-1231), on a net that the repair did not
  # touch. That net loses its wires as well, and the route is run again. The error carries only its number, so
  # the pin is read from the router's own lines.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $level_dir/eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt >= 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin_name} $pins {
      set net [[$block findITerm $pin_name] getNet]
      puts "rerouting [$net getName] after: $line"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# the final views again: database and DEF first, since extraction drops the router's patches
write_verilog $level_dir/eco.v
write_def $level_dir/eco.def
save_stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/eco.spef
read_spef -corner slow $level_dir/eco.spef
read_spef -corner fast $level_dir/eco.spef
check_antennas -report_file $level_dir/eco_antenna.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
