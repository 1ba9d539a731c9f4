source flow/common.tcl
load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area to size the spares from
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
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

# The clusters are legalized here, by a search of the rows nearest each grid point, because the detailed placer
# would work through every unplaced cell of the design as well.
proc place_near {inst x y} {
  global rows taken
  set width [[$inst getMaster] getWidth]
  set ranked {}
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1 site
    if {$rx1 - $rx0 < $width} continue
    set dx [expr {$x < $rx0 ? $rx0 - $x : ($x > $rx1 ? $x - $rx1 : 0)}]
    set dy [expr {$y < $ry0 ? $ry0 - $y : ($y > $ry1 ? $y - $ry1 : 0)}]
    lappend ranked [list [expr {$dx + $dy}] $entry]
  }
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign [lindex $candidate 1] row rx0 ry0 rx1 ry1 site
    set used [expr {[dict exists $taken $ry0] ? [dict get $taken $ry0] : {}}]
    set start [expr {$rx0 + (max(0, min($x, $rx1 - $width) - $rx0) / $site) * $site}]
    foreach step {1 -1} {
      for {set left $start} {$left >= $rx0 && $left + $width <= $rx1} {incr left [expr {$step * $site}]} {
        set free 1
        foreach interval $used {
          lassign $interval ux0 ux1
          if {$left < $ux1 && $ux0 < $left + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $ry0
          $inst setPlacementStatus FIRM
          dict lappend taken $ry0 [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  error "no room for spare [$inst getName]"
}

# clusters on a grid no coarser than the spare pitch, each moved to the nearest row, and dropped where another
# cluster already lies within 0.7 pitch, as happens beside macros and in the channels between partitions
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * double($dbu))))}]
set grid_rows [expr {int(ceil([$core dy] / ($spare_pitch * double($dbu))))}]
set spacing [expr {0.7 * $spare_pitch * $dbu}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $grid_rows)}]
    set best {}
    foreach entry $rows {
      lassign $entry row rx0 ry0 rx1 ry1
      set px [expr {min(max($x, $rx0), $rx1)}]
      set distance [expr {abs($px - $x) + abs($ry0 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $ry0]
      }
    }
    lassign $best distance px py
    set near 0
    foreach {ax ay} $points {
      if {hypot($ax - $px, $ay - $py) < $spacing} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend points $px $py
    }
  }
}
set clusters [expr {[llength $points] / 2}]
set unit_area 0
foreach {cell count} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
  set unit_area [expr {$unit_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set units [expr {max($clusters, round($spare_share * $cell_area / $unit_area))}]

# each cluster: inputs tied low, flops on the clock of the logic around them
set tie [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set spares {}
set cluster 0
foreach {x y} $points {
  incr cluster
  set clocks [list $spare_clock]
  foreach {region names} $spare_clock_regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 * $dbu && $x <= $rx1 * $dbu && $y >= $ry0 * $dbu && $y <= $ry1 * $dbu} {
      set clocks $names
    }
  }
  set flop 0
  set tie_inst [odb::dbInst_create $block $tie spare${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare${cluster}_low]
  [$tie_inst findITerm L] connect $tie_net
  place_near $tie_inst $x $y
  lappend spares $tie_inst
  set copies [expr {$units / $clusters + ($cluster <= $units % $clusters)}]
  set index 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    for {set n 0} {$n < $count * $copies} {incr n} {
      set inst [odb::dbInst_create $block $master spare${cluster}_[incr index]_$cell]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          set clock [lindex $clocks [expr {[incr flop] % [llength $clocks]}]]
          $iterm connect [[$block findBTerm $clock] getNet]
        } else {
          $iterm connect $tie_net
        }
      }
      place_near $inst $x $y
      lappend spares $inst
    }
  }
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
puts [format "spares: %d clusters, %d copies of the mix, %.1f um2 against %.1f um2 of cells (%.2f%%)" \
  $clusters $units $spare_area $cell_area [expr {100 * $spare_area / $cell_area}]]

save_stage
