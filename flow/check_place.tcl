# MODE=func or shift: the placed database against its constraints, macros and supply
source flow/common.tcl
set mode $::env(MODE)
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$level_dir/place.odb"}]
set failures 0

# Object queries that come back empty, unless asked with -quiet, count as constraints that match nothing.
namespace eval check {
  variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::check::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc constraints/$level.$mode.sdc
source $platform/setRC.tcl
foreach query $::check::unmatched {
  puts "FAIL $mode: constraint matches nothing: $query"
  incr failures
}

# every endpoint constrained, every clock reaching its registers
# With scan_en held high, OpenSTA passes no edge through a clock gate, so in shift mode the registers behind the
# gates are unclocked in this timer alone and their endpoints are left to sign-off.
set checks {-no_clock -multiple_clock -loops -generated_clocks}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints
}
if {![check_setup -verbose {*}$checks]} {
  puts "FAIL $mode: check_setup"
  incr failures
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# supply: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
# Cells are not legalized yet, so the grid is checked for its own continuity and the macros' pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net: $message"
    incr failures
  }
}

if {$failures} {
  puts "check_place $mode: $failures failures"
  exit 1
}
puts "check_place $mode: pass"
