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
