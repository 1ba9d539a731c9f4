# registers moved to other leaves after the tree
source /opt/signoff/sdc.tcl
source flow/despina_fce/registers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set dbu [$block getDbUnitsPerMicron]
set window [expr {0.05 * 813.8}]

proc leaf_driver_distance {iterm} {
  global dbu
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [centre [$driver getInst]] dx dy
  lassign [centre [$iterm getInst]] x y
  return [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
}

# far sinks
# The tree builder left two status registers of clk_cfg 118 um from their leaf's driver, and their clock slew read
# 83.7 ps at TT against 60 ps, whatever the driver's size (r28). A register over 50 um from its driver moves to the
# nearest leaf of its clock within 25 um whose registers sit within 15 ps of its own arrival at both corners.
set sink_reach 50
set leaves [clock_leaves]
set moved 0
foreach inst [$block getInsts] {
  set iterm [registers_clock $inst]
  if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
  set distance [leaf_driver_distance $iterm]
  if {$distance <= $sink_reach} continue
  set found [clock_arrival $iterm]
  if {![llength $found]} continue
  lassign $found clock times
  lassign [centre $inst] x y
  lassign [nearest_leaf $leaves $clock $x $y $times 15 25 [[$iterm getNet] getName]] net near
  if {$net eq ""} {
    puts [format "clock sink: %s, %.1f um from its leaf's driver, has no leaf within 25 um" [$inst getName] $distance]
    continue
  }
  puts [format "clock sink: %s from %s, %.1f um from its driver, to %s, %.1f um" [$inst getName] \
    [[$iterm getNet] getName] $distance [$net getName] $near]
  $iterm disconnect
  $iterm connect $net
  incr moved
}
puts "clock sinks moved to a nearer leaf: $moved"
estimate_parasitics -placement
sta::worst_slack_cmd max

# registers of the other ports
# Every register on a port path must sit within 5% of the period of the registers' mean arrival. The transmit and
# receive registers have leaves of their own (clock_ports.tcl); a scan chain's first and last registers and the
# configuration registers stand wherever placement put them, and a chain end at the strip's west end came 76 ps
# before the mean at SS (r28). A register of clk_core over half the window from the mean moves to the nearest leaf
# within 60 um whose registers sit within a quarter of the window of it at both corners.
lassign [::clock_arrival::measure clk_core] name pins means
set means [dict map {corner time} $means {expr {$time * 1e12}}]
set leaves [clock_leaves]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_core clk_cfg rst_core_n rst_cfg_n scan_en}} continue
  set port_registers [dict merge $port_registers [port_registers_of $bterm]]
}
set moved 0
dict for {name inst} $port_registers {
  set iterm [$inst findITerm CLK]
  if {[string match clkport_* [[$iterm getNet] getName]]} continue
  set found [clock_arrival $iterm]
  if {![llength $found] || [lindex $found 0] ne "clk_core"} continue
  set off [farthest [lindex $found 1] $means]
  if {$off <= 0.5 * $window} continue
  lassign [centre $inst] x y
  lassign [nearest_leaf $leaves clk_core $x $y $means [expr {0.25 * $window}] 60 [[$iterm getNet] getName]] net near
  if {$net eq ""} {
    puts [format "port register: %s, %.1f ps off the mean, has no leaf near the mean within 60 um" $name $off]
    continue
  }
  puts [format "port register: %s, %.1f ps off the mean, from %s to %s, %.1f um away" $name $off \
    [[$iterm getNet] getName] [$net getName] $near]
  $iterm disconnect
  $iterm connect $net
  incr moved
}
puts "port registers: [dict size $port_registers], moved to a leaf near the mean: $moved"
estimate_parasitics -placement
