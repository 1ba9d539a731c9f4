source flow/common.tcl
load_stage spares

# congestion is estimated on the level's own routing layers
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
global_placement -density $place_density -timing_driven -routability_driven
global_connect

# output registers
# A register that drives an output port through buffers alone goes next to its pin, with those buffers. The placer
# weighs that one net against the register's other loads, and left the top's tx_slot register 160 ps short of its
# output budget.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set chain {}
  set register ""
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend chain $inst
    if {[regexp {^(DFF|SDF)} $master]} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$register eq ""} continue
  set pin [$bterm getBBox]
  foreach inst $chain {
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
  incr moved
}
puts "output registers moved next to their pins: $moved"

# scan chains, stitched by location
# Each clock's flops are cut into as many vertical stripes as it has chains, with an equal share each. A chain climbs
# the west half of its stripe and comes back down the east half. At the top, a clk_core chain then passes through
# four chains of the partition whose pins lie nearest its stripe.
set block [ord::get_db_block]

proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [[$net getFirstOutput] getInst]
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} continue
  dict lappend flops [clock_root [$inst findITerm CLK]] [list $inst {*}[centre [$inst getBBox]]]
}

# partition chains in groups of four, west to east
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fce_link"} continue
  set x [lindex [centre [$inst getBBox]] 0]
  lappend groups [list $x $inst {0 1 2 3}] [list $x $inst {4 5 6 7}]
}
set groups [lsort -real -index 0 $groups]

dict for {domain chains} $scan_domains {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total [llength $members]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set stripe [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]

    set order [concat $up $down]

    # The stripe's walk is a loop, so a chain that continues into a partition is cut open after the flop nearest to
    # the partition's first scan input, and the hop across the spine stays short.
    if {$domain eq "clk_core" && [llength $groups] == $count} {
      lassign [lindex $groups $index] x partition numbers
      lassign [centre [[$partition findITerm "scan_in\[[lindex $numbers 0]\]"] getBBox]] pin_x pin_y
      set nearest 0
      set best 1e18
      for {set position 0} {$position < [llength $order]} {incr position} {
        lassign [lindex $order $position] inst flop_x flop_y
        set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
        if {$distance < $best} {
          set nearest $position
          set best $distance
        }
      }
      set order [concat [lrange $order [expr {$nearest + 1}] end] [lrange $order 0 $nearest]]
    }

    if {[llength $order] > 1 && [odb::dbBoolProperty_find [lindex $order end 0] synchronizer_first] ne "NULL"} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set previous [output_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set passed {}
    if {$domain eq "clk_core" && [llength $groups] == $count} {
      lassign [lindex $groups $index] x partition numbers
      foreach number $numbers {
        set input [$partition findITerm "scan_in\[$number\]"]
        $input disconnect
        $input connect $previous
        set previous [output_net [$partition findITerm "scan_out\[$number\]"] "[$partition getName]_scan_out_$number"]
      }
      set passed " and [$partition getName] chains $numbers"
    }

    # the chain's end takes over the scan output from its tie cell
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
      $bterm disconnect
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
      }
    }
    $bterm connect $previous
    puts "scan chain $chain on $domain: [llength $stripe] flops$passed"
    incr index
  }
}

save_stage
