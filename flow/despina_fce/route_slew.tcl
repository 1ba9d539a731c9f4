# drivers that the repair left over the slew target
# repair_design leaves some long nets of the spine and the strip over its target, where the driver is a small cell
# that it does not size up. Each such driver takes the smallest larger cell of its own function and flavour that
# meets the target.
source flow/despina_fce/larger_cells.tcl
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
foreach net $missed {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
    puts "slew: [$net getName] has no driver that can be resized"
    continue
  }
  set master [$driver getMaster]
  set best [$master getName]
  set best_slew [net_slew $net]
  set start_slew $best_slew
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
}
