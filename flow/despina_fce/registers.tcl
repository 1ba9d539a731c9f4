proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# a clock pin's clock and its arrival at each corner in ps, midway between early and late as the port budgets count it
proc clock_arrival {iterm} {
  set found [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
  if {![dict size $found]} {
    return {}
  }
  set clock [lindex [dict keys $found] 0]
  return [list $clock [dict map {corner time} [dict get $found $clock] {expr {$time * 1e12}}]]
}

proc registers_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm QN] eq "NULL" || [$clock getNet] eq "NULL"} {
    return NULL
  }
  return $clock
}

proc farthest {times reference} {
  set off 0
  dict for {corner time} $times {
    if {[dict exists $reference $corner]} {
      set off [expr {max($off, abs($time - [dict get $reference $corner]))}]
    }
  }
  return $off
}

# leaf nets of the clock tree: nets of clock buffers that reach register clock pins, each with its clock, driver and
# its registers' mean arrival
proc clock_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sums {}
    set count 0
    set clock ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [registers_clock [$iterm getInst]] eq "NULL"} continue
      set found [clock_arrival $iterm]
      if {![llength $found]} continue
      lassign $found clock times
      dict for {corner time} $times {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
      }
      incr count
    }
    if {$count == 0} continue
    dict set leaves [$net getName] [list $net $driver $clock [dict map {corner sum} $sums {expr {$sum / $count}}]]
  }
  return $leaves
}

# the leaf of a clock nearest a point, among those whose registers' arrival is within a distance of a reference
proc nearest_leaf {leaves clock x y reference tolerance reach exclude} {
  global dbu
  set best ""
  set best_distance 1e18
  dict for {name entry} $leaves {
    lassign $entry net driver leaf_clock times
    if {$name eq $exclude || $leaf_clock ne $clock || [farthest $times $reference] > $tolerance} continue
    lassign [centre $driver] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y) / $dbu}]
    if {$distance < $best_distance && $distance <= $reach} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The registers that a port reaches through at most four cells. OpenSTA's get_fanin stopped with signal 11 on this
# netlist, so the search walks the database.
proc port_registers_of {bterm} {
  set found {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]] || $depth > 4} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[registers_clock $inst] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
