# drivers that the repair left over the slew target
# repair_design leaves some long nets of the spine and the strip over its target, where the driver is a small cell
# that it does not size up. Each such driver takes the smallest larger cell of its own function and flavour that
# meets the target. Where none does, as on the write bus's nets to the partitions (INVx13 still at 430 ps in r28),
# the net is split by a buffer.
source flow/despina_fce/larger_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route_split_buffer BUFx4_ASAP7_75t_L
set route_slew_target [expr {320 * (1 - $repair_slew_margin / 100.0)}]

proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set missed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  if {[net_slew $net] > $route_slew_target} {
    lappend missed $net
  }
}
puts "nets over [format %.0f $route_slew_target] ps of slew after the repair: [llength $missed]"

# A place on a row, on the way from a point towards another: the first of a few steps along the line that lies
# on a row, since the middle of a long net often lies over a partition.
proc row_point {x0 y0 x1 y1} {
  global block
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
    set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x > [$box xMin] + 2000 && $x < [$box xMax] - 2000 && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

set split 0
foreach net $missed {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set start_slew [net_slew $net]
  if {$driver ne "" && ![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
    set master [$driver getMaster]
    set best [$master getName]
    set best_slew $start_slew
    foreach candidate [larger_masters $master] {
      replace_cell [$driver getName] $candidate
      set slew [net_slew $net]
      if {$slew < $best_slew} {
        set best $candidate
        set best_slew $slew
      }
      if {$slew <= $route_slew_target} break
    }
    replace_cell [$driver getName] $best
    puts [format "slew: %s from %s, %.0f ps, to %s, %.0f ps" [$net getName] [$master getName] $start_slew $best $best_slew]
    if {$best_slew <= $route_slew_target} continue

    # The wire, not the driver, sets the slew of a net that no larger driver brings under the target. It keeps its
    # driver, and its loads beyond half its reach take a buffer of their own, midway to their centre.
    replace_cell [$driver getName] [$master getName]
  }
  if {$driver eq ""} {
    puts "slew: [$net getName] has no driver"
    continue
  }
  set output [$driver getFirstOutput]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set box [$output getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $iterm $distance $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  set far [lmap load $loads {expr {[lindex $load 1] > $reach / 2 ? $load : [continue]}}]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far])}]
  set place [row_point $x0 $y0 $centre_x $centre_y]
  if {![llength $place]} {
    puts [format "slew: %s at %.0f ps, no row between its driver and its far loads" [$net getName] $start_slew]
    continue
  }
  # names go on from those of an earlier round
  while {[$block findInst route_split_[incr split]] ne "NULL"} {}
  set name route_split_$split
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $route_split_buffer] $name]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  puts [format "slew: %s at %.0f ps, %d of its %d loads on %s at (%.1f, %.1f)" [$net getName] $start_slew \
    [llength $far] [llength $loads] $name [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}
