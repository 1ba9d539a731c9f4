# LEVEL=fce_link DATABASE=build/fce_link/final.odb openroad -exit -no_init scripts/check_layout.tcl
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build
}
set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/libs.tcl
source flow/$level/layout.tcl
read_db $database

# targets of the specification
set target_utilization 53.0
set target_utilization_tolerance 1.0
set target_channel 12.0
set target_slvt 28.0
set target_top_layer [dict get {fce_link M5 despina_fce M7} $level]
set target_spare_share 3.0
set target_spare_tolerance 0.5
set target_spare_reach 25.0
set sample_step 5.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set unmeasured 0

proc report {status text} {
  global misses unmeasured
  if {$status eq "MISS"} {
    incr misses
  } elseif {$status eq "UNMEASURED"} {
    incr unmeasured
  }
  puts [format "%-10s %s" $status $text]
}

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# standard cells exclude taps, fill, decap and macros
proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    set area [expr {$area + [area_of $master]}]
  }
  return $area
}

# instances by kind
set macros {}
set cells {}
set taps_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set taps_area [expr {$taps_area + [area_of $master]}]
  } elseif {$type ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set core [microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area 0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
set standard_area [cell_area $block]

# routed: every signal net with two terminals or more has a wire
set wired_nets 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  } else {
    incr wired_nets
  }
}
set routed [expr {$wired_nets && !$open_nets}]
set routing_state [expr {$wired_nets ? "$open_nets of [expr {$wired_nets + $open_nets}] signal nets without wires" : "not routed"}]

# utilization on the routed partition
set utilization [expr {100 * ($standard_area + $taps_area + $macro_area) / $core_area}]
set figure [format "utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2)" \
  $utilization $standard_area $taps_area $macro_area $core_area]
if {$level ne "fce_link"} {
  report info "$figure, no target at this level"
} elseif {!$routed} {
  report UNMEASURED "$figure, $routing_state: the target of $target_utilization% within $target_utilization_tolerance holds on the routed database"
} elseif {abs($utilization - $target_utilization) > $target_utilization_tolerance} {
  report MISS "$figure, target $target_utilization% within $target_utilization_tolerance"
} else {
  report PASS "$figure, target $target_utilization% within $target_utilization_tolerance"
}

# cell area by stage, from the files beside the database
set stage_dir [file dirname $database]
set stages {}
if {[file exists $stage_dir/synth.v]} {
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  set counts {}
  set stream [open $stage_dir/synth.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S} $line -> name]} {
      dict incr counts $name
    }
  }
  close $stream
  set area 0
  dict for {name count} $counts {
    set lib_cell [get_lib_cells -quiet */$name]
    if {![llength $lib_cell]} {
      report UNMEASURED "cell area: $name of the synthesized netlist is in no Liberty file"
      continue
    }
    set area [expr {$area + $count * [get_property [lindex $lib_cell 0] area]}]
  }
  lappend stages [format "synthesized %.0f" $area]
}
foreach {stage name} {detail placed final routed} {
  set path $stage_dir/$stage.odb
  if {![file exists $path]} continue
  if {[file normalize $path] eq [file normalize $database]} {
    lappend stages [format "%s %.0f" $name $standard_area]
    continue
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $path
  lappend stages [format "%s %.0f" $name [cell_area [[$other getChip] getBlock]]]
  odb::dbDatabase_destroy $other
}
if {![llength $stages]} {
  lappend stages [format "this database %.0f" $standard_area]
}
report info "cell area in um2 without taps, fill and macros: [join $stages {, }]"

# channels between partitions
# Each side of a partition faces the nearest partition, the notch or the core edge. A gap to another partition
# or to the core edge is a channel, and a gap to the notch is the corner region or the strip of the output stages.
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fce_link"} {
    lappend partitions $inst
  }
}
if {[info exists notch]} {
  set notch_box $notch
} else {
  set notch_box {}
}
if {![llength $partitions]} {
  report info "channels: no partitions at this level"
} else {
  set channels {}
  set facing_notch {}
  foreach inst $partitions {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set neighbours {}
    foreach other $partitions {
      if {$other ne $inst} {
        lappend neighbours [$other getName] [microns [$other getBBox]]
      }
    }
    if {[llength $notch_box]} {
      lappend neighbours notch $notch_box
    }
    foreach side {west east south north} {
      switch $side {
        west { set best [list [expr {$x0 - $core_x0}] "core edge"] }
        east { set best [list [expr {$core_x1 - $x1}] "core edge"] }
        south { set best [list [expr {$y0 - $core_y0}] "core edge"] }
        north { set best [list [expr {$core_y1 - $y1}] "core edge"] }
      }
      foreach {name box} $neighbours {
        lassign $box bx0 by0 bx1 by1
        set across_y [expr {$by0 < $y1 && $y0 < $by1}]
        set across_x [expr {$bx0 < $x1 && $x0 < $bx1}]
        switch $side {
          west { set gap [expr {$across_y && $bx1 <= $x0 ? $x0 - $bx1 : ""}] }
          east { set gap [expr {$across_y && $bx0 >= $x1 ? $bx0 - $x1 : ""}] }
          south { set gap [expr {$across_x && $by1 <= $y0 ? $y0 - $by1 : ""}] }
          north { set gap [expr {$across_x && $by0 >= $y1 ? $by0 - $y1 : ""}] }
        }
        if {$gap ne "" && $gap < [lindex $best 0]} {
          set best [list $gap $name]
        }
      }
      lassign $best gap name
      if {$name eq "notch"} {
        lappend facing_notch [format "%s %s %.3f" [$inst getName] $side $gap]
      } elseif {$name eq "core edge"} {
        dict set channels "[$inst getName] $side to the core edge" $gap
      } else {
        dict set channels [join [lsort [list [$inst getName] $name]] " to "] $gap
      }
    }
  }
  set wide {}
  set largest 0
  dict for {pair gap} $channels {
    set largest [expr {max($largest, $gap)}]
    if {$gap > $target_channel + 1e-6} {
      lappend wide [format "%s %.3f" $pair $gap]
    }
  }
  set between [llength [lsearch -all -not [dict keys $channels] *core*]]
  set figure [format "channels: %d between partitions and %d to the core edge, largest %.3f um, at most %g um" \
    $between [expr {[dict size $channels] - $between}] $largest $target_channel]
  if {[llength $wide]} {
    report MISS "$figure, wider: [join $wide {, }]"
  } else {
    report PASS $figure
  }
  if {[llength $facing_notch]} {
    report info "facing the notch (corner region and output strip, not channels): [join $facing_notch {, }] um"
  }
}

# SLVT share
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
set figure [format "SLVT %d of %d standard cells (%.2f%%), at most %g%%; cells of this level, spares and ties counted, taps, fill, decap and macros not" \
  $slvt [llength $cells] $share $target_slvt]
report [expr {$share > $target_slvt ? "MISS" : "PASS"}] $figure

# routing layers and the notch
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set above {}
set highest 0
set wired 0
set in_notch {}
if {[llength $notch_box]} {
  lassign [lmap value $notch_box {expr {round($value * $dbu)}}] notch_x0 notch_y0 notch_x1 notch_y1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set signal [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
  set crossing [llength $notch_box]
  if {!$signal && !$crossing} continue
  incr wired $signal
  set net_level 0
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set net_level [expr {max($net_level, [$layer getRoutingLevel])}]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$crossing && [llength $previous]} {
          lassign $previous ax ay
          lassign $point bx by
          if {max($ax, $bx) > $notch_x0 && min($ax, $bx) < $notch_x1 && max($ay, $by) > $notch_y0 && min($ay, $by) < $notch_y1} {
            lappend in_notch [$net getName]
            set crossing 0
          }
        }
        set previous $point
      } \
      $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via_top [[$decoder getTechVia] getTopLayer]
        } else {
          set via_top [[$decoder getVia] getTopLayer]
        }
        set net_level [expr {max($net_level, [$via_top getRoutingLevel])}]
        set layer [$decoder getLayer]
        if {$crossing && [llength $previous]} {
          lassign $previous ax ay
          if {$ax > $notch_x0 && $ax < $notch_x1 && $ay > $notch_y0 && $ay < $notch_y1} {
            lappend in_notch [$net getName]
            set crossing 0
          }
        }
      } \
      $odb::dbWireDecoder_RECT {
        set net_level [expr {max($net_level, [[$decoder getLayer] getRoutingLevel])}]
        # A patch lies within a fraction of a micron of the point before it, so that point stands for it.
        if {$crossing && [llength $previous]} {
          lassign $previous px py
          if {$px > $notch_x0 && $px < $notch_x1 && $py > $notch_y0 && $py < $notch_y1} {
            lappend in_notch [$net getName]
            set crossing 0
          }
        }
      }
  }
  if {!$signal} continue
  set highest [expr {max($highest, $net_level)}]
  if {$net_level > $top_level} {
    lappend above [$net getName]
  }
}
set figure [format "routing layers: %d signal nets with wires, highest on %s, none above %s allowed" \
  $wired [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}] $target_top_layer]
if {[llength $above]} {
  report MISS "$figure, [llength $above] above: [join [lrange $above 0 9] {, }]"
} elseif {!$routed} {
  report UNMEASURED "$figure, $routing_state"
} else {
  report PASS $figure
}

if {[llength $notch_box]} {
  # special wires count here too, since the notch takes no strap
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1} {
          lappend in_notch [$net getName]
          break
        }
      }
    }
  }
  set placed_in_notch {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1} {
      lappend placed_in_notch [$inst getName]
    }
  }
  set figure [format "notch %s: %d nets routed and %d instances placed inside" [lmap value $notch_box {format %.3f $value}] \
    [llength [lsort -unique $in_notch]] [llength $placed_in_notch]]
  if {[llength $in_notch] || [llength $placed_in_notch]} {
    report MISS "$figure: [join [lrange [concat [lsort -unique $in_notch] $placed_in_notch] 0 9] {, }]"
  } elseif {!$routed} {
    report UNMEASURED "$figure, $routing_state"
  } else {
    report PASS $figure
  }
}

# spare cells
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the clock port that a clock pin traces back to through the tree and its gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return none
}

set spares {}
set clusters {}
set spare_area 0
foreach inst $cells {
  if {![regexp {^spare(\d+)_} [$inst getName] -> cluster]} continue
  lappend spares $inst
  dict lappend clusters $cluster $inst
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
}

set share [expr {100 * $spare_area / $standard_area}]
set figure [format "spare area %.1f um2 in %d cells and %d clusters, %.2f%% of %.0f um2 of standard cells (spares included), target %g%% to %g%%" \
  $spare_area [llength $spares] [dict size $clusters] $share $standard_area $target_spare_share [expr {$target_spare_share + $target_spare_tolerance}]]
report [expr {$share < $target_spare_share || $share > $target_spare_share + $target_spare_tolerance ? "MISS" : "PASS"}] $figure

# reach: each point of a 5 um grid over the core, outside macros, partitions and the notch, to the nearest cluster
# centre, the mean of its cells' centres
# The distance to the nearest single spare cell is printed beside it. It reads shorter where a cluster spreads over
# several rows, but one cell alone does not make the mix that a change needs.
set centres {}
set spare_places {}
foreach inst $spares {
  lappend spare_places {*}[centre_of $inst]
}
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set closed {}
foreach inst $macros {
  lappend closed [microns [$inst getBBox]]
}
if {[llength $notch_box]} {
  lappend closed $notch_box
}
set points 0
set far 0
set worst {0 0 0}
set worst_cell 0
for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + $sample_step}]} {
  for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + $sample_step}]} {
    set inside 0
    foreach box $closed {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    incr points
    set nearest 1e9
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
    if {$nearest > $target_spare_reach} {
      incr far
    }
    set nearest_cell 1e9
    foreach {cx cy} $spare_places {
      set nearest_cell [expr {min($nearest_cell, hypot($x - $cx, $y - $cy))}]
    }
    set worst_cell [expr {max($worst_cell, $nearest_cell)}]
  }
}
lassign $worst distance x y
set figure [format "spare reach: %d points of a %g um grid, farthest %.1f um from a cluster centre at (%.1f, %.1f), %d beyond %g um (%.1f um from the nearest spare cell)" \
  $points $sample_step $distance $x $y $far $target_spare_reach $worst_cell]
if {!$points || ![llength $centres]} {
  report UNMEASURED "spare reach: [llength $centres] clusters and $points sample points"
} else {
  report [expr {$far ? "MISS" : "PASS"}] $figure
}

# spare flops beside the registers of their clock
set registers {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_register $master]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {[string match spare* [$inst getName]]} {
    dict lappend spare_flops $clock [centre_of $inst]
  } else {
    dict lappend registers $clock [centre_of $inst]
  }
}
if {![dict size $registers]} {
  report UNMEASURED "spare flops: no registers found"
}
dict for {clock places} $registers {
  set flops [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}]
  if {![llength $flops]} {
    report MISS "spare flops on $clock: none for its [llength $places] registers"
    continue
  }
  set worst {0 0 0}
  foreach place $places {
    lassign $place x y
    set nearest 1e9
    foreach flop $flops {
      lassign $flop fx fy
      set nearest [expr {min($nearest, hypot($x - $fx, $y - $fy))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  lassign $worst distance x y
  set figure [format "spare flops on %s: %d for %d registers, farthest register %.1f um from one at (%.1f, %.1f), at most %g um" \
    $clock [llength $flops] [llength $places] $distance $x $y $target_spare_reach]
  report [expr {$distance > $target_spare_reach ? "MISS" : "PASS"}] $figure
}
dict for {clock flops} $spare_flops {
  if {![dict exists $registers $clock]} {
    report MISS "spare flops on $clock: [llength $flops], a clock that no register of this level uses"
  }
}

# spare masters against the kit's cell LEFs
set kit_masters {}
foreach lef $cell_lefs {
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      dict set kit_masters $name 1
    }
  }
  close $stream
}
set used {}
foreach inst $spares {
  dict set used [[$inst getMaster] getName] 1
}
set missing [lmap name [dict keys $used] {expr {[dict exists $kit_masters $name] ? [continue] : $name}}]
set figure "spare masters: [dict size $used] kinds, [llength $missing] not in the kit's cell LEFs"
if {![dict size $used]} {
  report MISS "spare masters: no spare cells at this level"
} elseif {[llength $missing]} {
  report MISS "$figure: [join $missing {, }]"
} else {
  report PASS $figure
}

puts "check_layout $level: $misses misses, $unmeasured unmeasured"
if {$misses || $unmeasured} {
  exit 1
}
