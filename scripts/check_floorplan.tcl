# LEVEL=fce_link DATABASE=build/fce_link/place.odb openroad -exit -no_init scripts/check_floorplan.tcl
set level $::env(LEVEL)
source flow/libs.tcl
source flow/$level/layout.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [box_of [$block getCoreArea]]

# utilization: cells other than fill and decap, taps and macros, over the core
set used 0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
lassign $core x0 y0 x1 y1
set utilization [expr {100 * $used / (double($x1 - $x0) * ($y1 - $y0))}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$utilization_target eq ""} {
  puts [format "utilization %.1f%%, no target at this level" $utilization]
} elseif {$routed && abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization %.1f%% on the routed database, target %g%% within %g" $utilization $utilization_target $utilization_tolerance]
} elseif {!$routed && $utilization > $utilization_target + $utilization_tolerance} {
  miss [format "utilization %.1f%% before routing, already above %g%%" $utilization [expr {$utilization_target + $utilization_tolerance}]]
} else {
  puts [format "utilization %.1f%% (%s), target %g%%" $utilization [expr {$routed ? "routed" : "before routing"}] $utilization_target]
}

# macros: at their places, pins facing free core, keep-outs empty
proc pin_side {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} { dict incr sides west }
        if {[$box xMax] == [$master getWidth]} { dict incr sides east }
        if {[$box yMin] == 0} { dict incr sides south }
        if {[$box yMax] == [$master getHeight]} { dict incr sides north }
      }
    }
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

proc placed_side {side orient} {
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  if {$flip_x && $side in {west east}} { set side [expr {$side eq "west" ? "east" : "west"}] }
  if {$flip_y && $side in {south north}} { set side [expr {$side eq "south" ? "north" : "south"}] }
  return $side
}

foreach {master pattern x y orient} $macro_places {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    incr found
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient || abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
      miss "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] [$inst getOrient], the floorplan has $x $y $orient"
    }
  }
  if {$found != 1} {
    miss "$master $pattern matches $found macros"
  }
}

# Before detailed placement, cells may still straddle a keep-out edge: then only its blockage is checked.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set legal 1
foreach cell $cells {
  if {[$cell isPlaced] && ([[$cell getBBox] yMin] - $y0) % $row_height} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "cells not yet legalized: keep-outs checked by their blockages alone"
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of [$blockage getBBox]]
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst $macros {
  lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
  set side [placed_side [pin_side [$inst getMaster]] [$inst getOrient]]
  switch $side {
    west { set strip [list [expr {$mx0 - $halo_x}] $my0 $mx0 $my1] }
    east { set strip [list $mx1 $my0 [expr {$mx1 + $halo_x}] $my1] }
    south { set strip [list $mx0 [expr {$my0 - $halo_y}] $mx1 $my0] }
    north { set strip [list $mx0 $my1 $mx1 [expr {$my1 + $halo_y}]] }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < $x0 || $sy0 < $y0 || $sx1 > $x1 || $sy1 > $y1} {
    miss "macro [$inst getName] has its pins on its $side edge, against the core boundary"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_of [$other getBBox]]]} {
      miss "macro [$inst getName] has its pins on its $side edge, facing [$other getName]"
    }
  }

  set keep_out [list [expr {$mx0 - $halo_x}] [expr {$my0 - $halo_y}] [expr {$mx1 + $halo_x}] [expr {$my1 + $halo_y}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$bx0 <= max($kx0, $x0) && $by0 <= max($ky0, $y0) && $bx1 >= min($kx1, $x1) && $by1 >= min($ky1, $y1)} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "macro [$inst getName] has no placement blockage over its keep-out"
  }
  if {!$legal} continue
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $keep_out [box_of [$cell getBBox]]]} {
      miss "cell [$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# pins: each on the edge that the floorplan gives its group
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    miss "port $name is not placed"
    continue
  }
  lassign [box_of [$bterm getBBox]] px0 py0 px1 py1
  foreach {pattern segment} $pin_sides {
    if {![string match $pattern $name]} continue
    lassign $segment ex0 ey0 ex1 ey1
    set ex0 [expr {round($ex0 * $dbu)}]
    set ey0 [expr {round($ey0 * $dbu)}]
    set ex1 [expr {round($ex1 * $dbu)}]
    set ey1 [expr {round($ey1 * $dbu)}]
    if {$ey0 == $ey1} {
      set on [expr {($py0 == $ey0 || $py1 == $ey0) && $px0 >= $ex0 && $px1 <= $ex1}]
    } else {
      set on [expr {($px0 == $ex0 || $px1 == $ex0) && $py0 >= $ey0 && $py1 <= $ey1}]
    }
    if {!$on} {
      miss "port $name at [um $px0] [um $py0] is off its edge $segment"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
        miss "port $name is on $layer, above $max_routing_layer"
      }
    }
  }
}

# supply: straps and pins on the grid's layers only
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        miss "[$net getName] has a strap on [[$wire getTechLayer] getName], above $max_routing_layer"
        break
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
          miss "supply pin [$bterm getName] on [[$box getTechLayer] getName], the grid's pins are on $supply_pin_layers"
        }
      }
    }
  }
}

# scan: every flop a scan flop, and once stitched, each on one chain from scan_in to scan_out under one clock
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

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

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> number]} {
        lappend found [list partition [$inst findITerm "scan_out\[$number\]"]]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set members {}
set stitched 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  set excluded [expr {[string match spare* [$inst getName]]}]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {[string match DFFHQN* $name] && !$excluded && [odb::dbBoolProperty_find $inst scan_off] eq "NULL"} {
    miss "flop [$inst getName] is no scan flop, nor a synchronizer stage"
  }
  if {[string match SDFH* $name] && !$excluded} {
    dict set members $inst 0
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {!$stitched} {
  puts "scan: [dict size $members] scan flops, chains not stitched yet"
} else {
  dict for {domain chains} $scan_domains {
    set lengths {}
    foreach chain $chains {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set end ""
      set last ""
      while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          miss "scan chain $chain: [llength $loads] scan loads after $length flops"
          break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
          set end $load
          break
        }
        if {$kind eq "partition"} {
          set net [$load getNet]
          set last ""
          continue
        }
        if {![dict exists $members $load] || [dict get $members $load]} {
          miss "scan chain $chain reaches [$load getName] twice or off the chains"
          break
        }
        dict set members $load 1
        set last $load
        incr length
        set root [clock_root [$load findITerm CLK]]
        if {$root ne $domain} {
          miss "scan chain $chain of $domain holds [$load getName], clocked from $root"
        }
        set net [[$load findITerm QN] getNet]
      }
      if {$last ne "" && [odb::dbBoolProperty_find $last synchronizer_first] ne "NULL"} {
        miss "scan chain $chain ends on the synchronizer's first stage [$last getName]"
      }
      if {$end ne "scan_out\[$chain\]"} {
        miss "scan chain $chain ends at [expr {$end eq "" ? "no port" : $end}]"
      }
      lappend lengths $length
    }
    set lengths [lsort -integer $lengths]
    puts "scan: [llength $lengths] chains on $domain of [lindex $lengths 0] to [lindex $lengths end] flops of this level"
    if {[lindex $lengths end] > 1.1 * [lindex $lengths 0] + 1} {
      miss "scan chains on $domain differ in length by more than 10%"
    }
  }
  dict for {inst seen} $members {
    if {!$seen} {
      miss "flop [$inst getName] is on no chain"
    }
  }
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
