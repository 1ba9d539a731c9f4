# clock leaves near the clock slew limit
# Sign-off holds the registers' clock pins to 60 ps of slew at TT, and those pins read 1.18 times their TT slew at
# SS (r26), so a leaf whose registers pass the target at SS takes the SLVT flavour of its cell, or a larger SLVT cell
# where that is not enough. Two leaves of 20 registers read 62.6 ps at TT in r26. The target is kept 7 ps under
# 1.18 times the limit for the step from these estimates to the extraction. Swapped on the global routes instead,
# inside the incremental routing, the leaves stopped the repair that followed with EST-0104. The trunk keeps its
# cells, since its trims and delay chains are set to them.
source flow/despina_fce/larger_cells.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_leaf_target 64

proc register_clock_slew {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] slew_max]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

set changed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set start_slew [register_clock_slew $net]
  if {$start_slew eq "" || $start_slew <= $clock_leaf_target} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName]]} {
    puts [format "clock leaf: %s at %.1f ps has no buffer that can be changed" [$net getName] $start_slew]
    continue
  }
  set master [[$driver getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_SL fastest
  set best $master
  set best_slew $start_slew
  foreach candidate [concat [list $fastest] [larger_masters [[ord::get_db] findMaster $fastest]]] {
    replace_cell [$driver getName] $candidate
    set slew [register_clock_slew $net]
    if {$slew < $best_slew} {
      set best $candidate
      set best_slew $slew
    }
    if {$slew <= $clock_leaf_target} break
  }
  replace_cell [$driver getName] $best
  incr changed
  puts [format "clock leaf: %s from %s, %.1f ps, to %s, %.1f ps" [$net getName] $master $start_slew $best $best_slew]
}
puts "clock leaves changed: $changed"
