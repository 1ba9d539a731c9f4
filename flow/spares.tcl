source flow/common.tcl
load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area to size the spares from, counted as the layout check counts it
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# free stretches of each row, between the taps and end caps already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The clusters are legalized here, by a search of the rows nearest each cluster, because the detailed placer would
# work through every unplaced cell of the design as well. Rows are ranked once per cluster, and each cell takes the
# free spot nearest the cluster's point over all rows, so the cluster grows as a disc around its point.
proc rank_rows {x y} {
  global rows
  set ranked {}
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    set dx [expr {$x < $rx0 ? $rx0 - $x : ($x > $rx1 ? $x - $rx1 : 0)}]
    set dy [expr {$y < $ry0 ? $ry0 - $y : ($y > $ry1 ? $y - $ry1 : 0)}]
    lappend ranked [list [expr {hypot($dx, $dy)}] $entry]
  }
  return [lsort -real -index 0 $ranked]
}

proc place_near {inst x y ranked} {
  global taken
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e18
  foreach candidate $ranked {
    lassign $candidate bound entry
    if {$bound >= $best_distance} break
    lassign $entry row rx0 ry0 rx1 ry1 site
    if {$rx1 - $rx0 < $width} continue
    set dy [expr {($ry0 + $ry1) / 2.0 - $y}]
    set used [expr {[dict exists $taken $ry0] ? [dict get $taken $ry0] : {}}]
    set start [expr {$rx0 + (max(0, min($x - $width / 2, $rx1 - $width) - $rx0) / $site) * $site}]
    for {set step 0} {hypot(max(0, $step - 1) * $site, $dy) < $best_distance} {incr step} {
      set inside 0
      foreach left [lsort -unique [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]]] {
        if {$left < $rx0 || $left + $width > $rx1} continue
        set inside 1
        set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
        if {$distance >= $best_distance} continue
        set free 1
        foreach interval $used {
          lassign $interval ux0 ux1
          if {$left < $ux1 && $ux0 < $left + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $row $left $ry0]
          set best_distance $distance
        }
      }
      if {!$inside} break
    }
  }
  if {![llength $best]} {
    error "no room for spare [$inst getName]"
  }
  lassign $best row left bottom
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend taken $bottom [list $left [expr {$left + $width}]]
}

# placeable area: the core outside macros, partitions and placement blockages, sampled at a fine step
set closed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set step [expr {round($spare_step * $dbu)}]
# A point between samples lies up to half the grid's diagonal from one, and a cluster's centre can lie a little off
# its point, so the samples are covered to less than the reach by both.
set reach [expr {($spare_reach - $spare_step / sqrt(2) - $spare_margin) * $dbu}]

proc axis {low high step} {
  set values {}
  for {set value $low} {$value < $high} {incr value $step} {
    lappend values $value
  }
  return [lappend values $high]
}
set samples {}
set buckets {}
foreach x [axis [$core xMin] [$core xMax] $step] {
  foreach y [axis [$core yMin] [$core yMax] $step] {
    set inside 0
    foreach box $closed {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    dict lappend buckets [list [expr {$x / int($reach)}] [expr {$y / int($reach)}]] [llength $samples]
    lappend samples [list $x $y]
  }
}

# The clusters cover the samples greedily. Each candidate is a sample on a grid of twice the step, and the next
# cluster goes where it covers the most samples still uncovered. Corners and slivers beside macros are thereby
# covered by a cluster of their own instead of being left to the nearest point of a regular grid.
set candidates {}
foreach sample $samples {
  lassign $sample x y
  if {(($x - [$core xMin]) / $step) % 2 || (($y - [$core yMin]) / $step) % 2} continue
  set bx [expr {$x / int($reach)}]
  set by [expr {$y / int($reach)}]
  set members {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $buckets $key]} continue
      foreach index [dict get $buckets $key] {
        lassign [lindex $samples $index] sx sy
        if {hypot($sx - $x, $sy - $y) <= $reach} {
          lappend members $index
        }
      }
    }
  }
  lappend candidates [list $x $y $members]
}

# greedy cover of the samples still wanted, then a cluster dropped wherever the others cover its samples as well,
# latest picks first
proc choose {wanted} {
  global candidates
  set uncovered $wanted
  set left_over [tcl::mathop::+ {*}$wanted]
  set gains [lmap candidate $candidates {llength [lindex $candidate 2]}]
  set chosen {}
  while {$left_over} {
    set best -1
    set best_gain 0
    foreach index [lsort -integer -decreasing -indices $gains] {
      if {[lindex $gains $index] <= $best_gain} break
      set gain 0
      foreach member [lindex $candidates $index 2] {
        incr gain [lindex $uncovered $member]
      }
      lset gains $index $gain
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
    }
    if {$best < 0} {
      error "spares: $left_over samples beyond the reach of every candidate"
    }
    lappend chosen $best
    foreach member [lindex $candidates $best 2] {
      incr left_over [expr {-[lindex $uncovered $member]}]
      lset uncovered $member 0
    }
  }

  set cover [lrepeat [llength $wanted] 0]
  foreach index $chosen {
    foreach member [lindex $candidates $index 2] {
      lset cover $member [expr {[lindex $cover $member] + [lindex $wanted $member]}]
    }
  }
  foreach index [lreverse $chosen] {
    set members [lindex $candidates $index 2]
    set alone 0
    foreach member $members {
      if {[lindex $wanted $member] && [lindex $cover $member] == 1} {
        set alone 1
        break
      }
    }
    if {$alone} continue
    foreach member $members {
      lset cover $member [expr {[lindex $cover $member] - [lindex $wanted $member]}]
    }
    set chosen [lsearch -all -inline -not -exact $chosen $index]
  }
  return [lmap index [lsort -integer $chosen] {lrange [lindex $candidates $index] 0 1}]
}

# mix and clocks: the level's own, or a region's
proc plan {x y} {
  global dbu spare_clock spare_mix spare_regions
  set plan [list [list $spare_clock] $spare_mix]
  foreach {region names region_mix} $spare_regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 * $dbu && $x <= $rx1 * $dbu && $y >= $ry0 * $dbu && $y <= $ry1 * $dbu} {
      set plan [list $names $region_mix]
    }
  }
  return $plan
}

# area of a mix with its share of tie cells
set tie_fanout 8
proc mix_area {mix} {
  global db dbu spare_flavour tie_fanout
  set tie [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
  set area 0
  set inputs 0
  foreach {cell count} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs $count
      }
    }
  }
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  return [expr {$area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)}]
}

# each cluster: inputs tied low, flops on the clock of the logic around them
# The flops are placed first, at the cluster's point, because the registers of their clock are held to the same
# reach as the cluster itself. A tie cell drives at most eight inputs, so a cluster spread along a row gets one
# tie cell for each group of eight, placed beside its group.
set tie [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set spares {}
proc build {cluster x y copies} {
  global block db tie tie_fanout spare_flavour spares
  lassign [plan $x $y] clocks mix
  set ranked [rank_rows $x $y]
  set members {}
  set inputs {}
  set flop 0
  set index 0
  set order {}
  foreach registers {1 0} {
    foreach {cell number} $mix {
      if {[string match SDF* $cell] == $registers} {
        lappend order $cell $number
      }
    }
  }
  foreach {cell number} $order {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    for {set n 0} {$n < $number * $copies} {incr n} {
      set inst [odb::dbInst_create $block $master spare${cluster}_[incr index]_$cell]
      place_near $inst $x $y $ranked
      lassign [$inst getLocation] inst_x inst_y
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          set clock [lindex $clocks [expr {[incr flop] % [llength $clocks]}]]
          $iterm connect [[$block findBTerm $clock] getNet]
        } else {
          lappend inputs [list $iterm $inst_x $inst_y]
        }
      }
      lappend members $inst
    }
  }

  # ties, one for each group of inputs taken in row order
  set inputs [lsort -integer -index 2 [lsort -integer -index 1 $inputs]]
  set group 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set loads [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    incr group
    set tie_inst [odb::dbInst_create $block $tie spare${cluster}_tie$group]
    set tie_net [odb::dbNet_create $block spare${cluster}_low$group]
    [$tie_inst findITerm L] connect $tie_net
    foreach load $loads {
      [lindex $load 0] connect $tie_net
    }
    place_near $tie_inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] \
      [rank_rows [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    lappend members $tie_inst
  }
  lappend spares {*}$members

  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# samples that the placed clusters leave beyond the reach, less the half diagonal of the sample grid
proc beyond {centres} {
  global samples spare_reach spare_step dbu
  set limit [expr {($spare_reach - $spare_step / sqrt(2)) * $dbu}]
  set wanted {}
  set farthest 0
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    lappend wanted [expr {$nearest > $limit}]
    set farthest [expr {max($farthest, $nearest)}]
  }
  return [list $wanted [expr {$farthest / $dbu}]]
}

set points [choose [lrepeat [llength $samples] 1]]
set clusters [llength $points]

# copies: one of each cluster's mix at least, then one more in turn until the share reaches the target
# The share is taken of the routed cell area with the spares in it, as the layout check takes it. Placement, the
# clock tree and repair add to the cell area after this stage, so the budget counts on the level's growth.
set budget [expr {$spare_share / (1 - $spare_share) * $cell_area * $spare_growth}]
set planned 0
foreach point $points {
  set planned [expr {$planned + [mix_area [lindex [plan {*}$point] 1]]}]
}
set copies [lrepeat $clusters 1]
set cluster 0
while {$clusters} {
  set extra [mix_area [lindex [plan {*}[lindex $points $cluster]] 1]]
  if {$planned >= $budget} break
  lset copies $cluster [expr {[lindex $copies $cluster] + 1}]
  set planned [expr {$planned + $extra}]
  set cluster [expr {($cluster + 1) % $clusters}]
}

set centres {}
foreach point $points count $copies {
  lappend centres [build [expr {[llength $centres] + 1}] {*}$point $count]
}

# A cluster beside a macro or at a corner spreads to one side, which moves its centre off its point. Samples left
# beyond the reach that way get a cluster of one copy each.
lassign [beyond $centres] wanted farthest
set added 0
for {set round 0} {[tcl::mathop::+ {*}$wanted]} {incr round} {
  if {$round == 4} {
    error "spares: [tcl::mathop::+ {*}$wanted] samples still beyond the reach after $round rounds of added clusters"
  }
  foreach point [choose $wanted] {
    lappend centres [build [expr {[llength $centres] + 1}] {*}$point 1]
    incr added
  }
  lassign [beyond $centres] wanted farthest
}
global_connect

set spare_area 0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![string match SDFH* [$master getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# Nets that revision B0 carries from their A0 logic to spare cells far away get a stronger driver now, because the
# respin may resize no cell.
if {![info exists eco_long_nets]} {
  set eco_long_nets {}
}
foreach net $eco_long_nets {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  regsub {x[0-9p]+_ASAP7} [get_property $driver ref_name] x4_ASAP7 stronger
  if {[llength [get_lib_cells */$stronger]] != 1} {
    error "no cell $stronger for the driver of $net"
  }
  replace_cell $driver $stronger
  set_dont_touch $driver
  puts "eco net $net: driver [get_property $driver full_name] now $stronger"
}

puts [format "spares: %d clusters (%d added for reach), %d copies of the mixes, %.1f um2 against %.1f um2 of cells (%.2f%% with the spares, %.2f%% at a growth of %.2f), farthest sample %.1f um from a cluster centre" \
  [llength $centres] $added [expr {[tcl::mathop::+ {*}$copies] + $added}] $spare_area $cell_area \
  [expr {100 * $spare_area / ($cell_area + $spare_area)}] \
  [expr {100 * $spare_area / ($cell_area * $spare_growth + $spare_area)}] $spare_growth $farthest]

save_stage
