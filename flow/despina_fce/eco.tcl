set stage_corners {SS TT FF}
source flow/common.tcl
source flow/$level/route.tcl
source flow/despina_fce/larger_cells.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_stage final
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set scratch $level_dir/eco_scratch
set threads [ord::thread_count]
report_worst_slack -max
report_worst_slack -min

# The flow's extraction is the one that sign-off reads (r28: the same slack to 0.1 ps at SS and FF), so the margins
# below only cover the wires that the stage routes again.
set eco_setup_margin 3
set eco_hold_margin 4

# An endpoint is repaired for hold below 1 ps and then to the margin. An endpoint whose nets keep their wires keeps
# its slack to 0.1 ps, and in r33 the endpoints at +1.1 to +3.7 ps moved five clock pins, whose leaves made the
# largest routing window.
set eco_hold_trigger 1
set eco_slew_limit 318
set eco_slew_target 300
set eco_split_buffer BUFx4_ASAP7_75t_L
set eco_clock_slew_target 58
set eco_passes 2
set window [expr {0.05 * 813.8}]
set port_target [expr {0.7 * $window}]

# A moved clock pin's nets are listed where the pin moves, so the other nets of its register keep their wires.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}

proc flavour_swap {old new} {
  set old_master [[ord::get_db] findMaster [lindex $old 0]]
  set new_master [[ord::get_db] findMaster [lindex $new 0]]
  return [expr {[lrange $old 1 end] eq [lrange $new 1 end]
    && [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $new 0] {}]
    && [$old_master getWidth] == [$new_master getWidth] && [$old_master getHeight] == [$new_master getHeight]}]
}

source flow/despina_fce/registers.tcl

# The scan inputs reach their first registers through up to six repeaters (scan_in[15] to u_return7.stage_data[1]
# in r34, 50.7 ps off the mean in sign-off), past the four stages that the tree stage follows. This stage follows
# twelve, and the tree stage's file stays as its build read it.
proc port_registers_of [info args port_registers_of] [string map {{$depth > 4} {$depth > 12}} [info body port_registers_of]]

# A buffer on some loads of a net, made in the database. The resizer's insert_buffer legalized every cell of the
# top at once, which took the wires of 215 nets that the stage had not changed.
proc add_buffer {master_name iterms x y name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set old [[lindex $iterms 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
  return $inst
}

# A register's clock pin moves to another leaf. The pin's old and new nets are routed again.
proc move_clock_pin {iterm net reason} {
  global nets_changed
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set nets_changed [$old getName] $old
  dict set nets_changed [$net getName] $net
  puts "clock pin [[$iterm getInst] getName]/CLK from [$old getName] to [$net getName]: $reason"
}

# Sign-off limits clock-pin slew at TT, so the stage measures it there.
proc typical_slew {pin} {
  set scene [sta::find_scene typical]
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 4])}]
    }
  }
  return $worst
}

proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# The partitions' timing views carry no slew limit on their input pins, so those pins are left out here as in
# sign-off's check; flat timing reads them.
proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}


# A faster flavour of the same cell keeps the footprint and every wire, so it needs only to meet the limit. In r34's
# first run the BUFx3 that replaced net3107's BUFx2 routed both its nets again, and the router left them against 17
# end-of-line and corner spacings to held nets that its check found.
proc slew_by_flavour {net driver start} {
  global eco_slew_limit
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return 0
  }
  foreach candidate [lrange [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL] [expr {$flavour eq "R" ? 0 : 1}] end] {
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
    replace_cell [$driver getName] $candidate
    set slew [net_slew $net]
    if {$slew <= $eco_slew_limit} {
      puts [format "eco: slew: %s from %s, %.0f ps, to %s, %.0f ps" [$net getName] $master $start $candidate $slew]
      return 1
    }
  }
  replace_cell [$driver getName] $master
  return 0
}

# slew by faster flavours, before any wire changes
proc slew_flavours {} {
  global block eco_slew_limit
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set start [net_slew $net]
    if {$start <= $eco_slew_limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch]} continue
    slew_by_flavour $net [$driver getInst] $start
  }
}

proc route_violations {report} {
  return [regexp -all {violation type} $report]
}

# signal nets that a violation report names
proc named_nets {report} {
  global block
  set found {}
  foreach {token name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: a violation names net $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# threshold flavour swaps on the worst paths
# The flavours of a cell share its footprint and pins, so a swap needs no new wire. The clock's buffers keep their
# flavour, since a swap on the launch side moved its flops' edge and broke hold on 28 scan paths (r21).
proc setup_flavours {} {
  global eco_setup_margin
  for {set round 0} {$round < 40 && [worst_setup] < $eco_setup_margin} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set swaps 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [string match *DFF* $base] || [string match SDF* $base]} continue
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
      replace_cell [$inst getName] ${base}_ASAP7_75t_SL
      incr swaps
    }
    puts [format "eco: flavour swaps on the worst path: %d, setup now %.2f ps" $swaps [worst_setup]]
    if {$swaps == 0} break
  }
}

# clock regions balanced by flavour
# The trunk's delay chains hold each register region to the mean on the tree stage's estimates. On the final
# extraction of r28 the strip's first region (104 registers) came 76 ps before the mean at SS and the corner's
# latest leaves 46 ps after it, so the summers' paths from the corner into the strip missed setup by 42 ps, and a
# strip register missed the port-skew window. A chain's buffer takes a slower flavour (SL to L to R) to make its
# region later, or a faster one to make it earlier, without a new wire. Each step tries both on every chain and
# takes the single change that most reduces the sum of the setup, hold and port-skew misses, each taken as its worst
# over every corner.
proc chain_region {iterm} {
  global region_of
  set net [$iterm getNet]
  set seen {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists region_of($name)]} {
      set region $region_of($name)
      foreach visited $seen {
        set region_of($visited) $region
      }
      return $region
    }
    lappend seen $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^clktrunk_delay_(.+)_[0-9]+$} [$inst getName] -> region]} {
      foreach visited $seen {
        set region_of($visited) $region
      }
      return $region
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach visited $seen {
    set region_of($visited) ""
  }
  return ""
}

proc clock_score {port_pins} {
  global window port_target
  lassign [::clock_arrival::measure clk_core] name pins means
  set worst_port 0
  foreach iterm $port_pins {
    set found [clock_arrival $iterm]
    if {![llength $found] || [lindex $found 0] ne "clk_core"} continue
    set worst_port [expr {max($worst_port, [farthest [lindex $found 1] [dict map {corner time} $means {expr {$time * 1e12}}]])}]
  }
  set setup [worst_setup]
  set hold [worst_hold]
  set port [expr {$window - 1 - $worst_port}]
  # A hold miss counts twice, since data cells of a faster flavour win back setup more readily than slower ones
  # win back hold. A port register past the target counts half, so that the balance keeps the ports near the mean
  # where it costs no timing.
  set missed [expr {min(0, $setup) + 2 * min(0, $hold) + min(0, $port) + 0.5 * min(0, $port_target - $worst_port)}]
  return [list [expr {$missed + 0.01 * min($setup, $hold, $port)}] $setup $hold $worst_port]
}

proc port_clock_pins {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_cfg rst_core_n rst_cfg_n scan_en}} continue
    dict for {name inst} [port_registers_of $bterm] {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

proc clock_flavours {} {
  global block window
  set faster {R L L SL}
  set slower {SL L L R}

  # chains by region, and the port registers' clock pins
  set chains {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktrunk_delay_(.+)_([0-9]+)$} [$inst getName] -> region index]} {
      dict lappend chains $region [list $index $inst]
    }
  }
  set port_pins [port_clock_pins]

  # each region's registers
  set members {}
  foreach inst [$block getInsts] {
    set iterm [registers_clock $inst]
    if {$iterm eq "NULL"} continue
    set region [chain_region $iterm]
    if {$region ne ""} {
      dict lappend members $region $iterm
    }
  }

  # port leaves
  # Each port's registers hang on a leaf buffer of their own (clock_ports.tcl), which a flavour swap moves as one
  # group. In r32 the balance left the receive groups of the strip 29 to 37 ps off the mean, and moving their 60
  # registers to other leaves gave a window route of 51 nets that did not converge.
  foreach inst [$block getInsts] {
    if {![regexp {^clkport_([a-z0-9]+)$} [$inst getName] -> port]} continue
    dict lappend chains port_$port [list 1 $inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend members port_$port $iterm
      }
    }
  }

  set score [clock_score $port_pins]
  puts [format "eco: clock regions: score %.2f ps (setup %.2f, hold %.2f, worst port register %.1f ps off the mean)" {*}$score]
  # Each step takes the move with the largest gain. A move's gain changes little when another region moves, so the
  # moves are tried in the order of their last gain, and the search stops once the best gain found is at least the
  # last gain of every move not yet tried. A region that moves has both its moves tried again. Trying every move in
  # every step took 2.6 minutes a step on the r32 top.
  set last_gain {}
  dict for {region stages} $chains {
    if {[dict exists $members $region]} {
      dict set last_gain [list $region slower] 1e9
      dict set last_gain [list $region faster] 1e9
    }
  }
  for {set step 0} {$step < 40} {incr step} {
    set best {}
    set tried 0
    foreach {key gain} [lsort -real -decreasing -stride 2 -index 1 $last_gain] {
      if {$best ne "" && [lindex $best 0] - [lindex $score 0] >= $gain} break
      lassign $key region direction
      set table [expr {$direction eq "slower" ? $slower : $faster}]

      # the first stage of the chain that can take the next flavour
      set trial {}
      foreach stage [lsort -integer -index 0 [dict get $chains $region]] {
        set inst [lindex $stage 1]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour] || ![dict exists $table $flavour]} continue
        set next ${base}_ASAP7_75t_[dict get $table $flavour]
        replace_cell [$inst getName] $next
        set trial [clock_score $port_pins]
        replace_cell [$inst getName] $master
        incr tried
        break
      }
      if {$trial eq ""} {
        dict set last_gain $key -1e9
        continue
      }
      dict set last_gain $key [expr {[lindex $trial 0] - [lindex $score 0]}]
      if {[lindex $trial 0] > [lindex $score 0] + 0.2 && ($best eq "" || [lindex $trial 0] > [lindex $best 0])} {
        set best [list {*}$trial $inst $next $region]
      }
    }
    if {$best eq ""} break
    lassign $best value setup hold port inst next region

    # the region's mean offset at the slow corner, for the report
    lassign [::clock_arrival::measure clk_core] name pins means
    set sum 0
    set count 0
    foreach iterm [dict get $members $region] {
      set found [clock_arrival $iterm]
      if {![llength $found]} continue
      set sum [expr {$sum + [dict get [lindex $found 1] slow]}]
      incr count
    }
    set offset [expr {$count ? $sum / $count - [dict get $means slow] * 1e12 : 0}]

    replace_cell [$inst getName] $next
    set score [lrange $best 0 3]
    dict set last_gain [list $region slower] 1e9
    dict set last_gain [list $region faster] 1e9
    puts [format "eco: clock region %s, %.1f ps from the mean at SS: %s to %s, score %.2f ps (setup %.2f, hold %.2f, port %.1f), %d moves tried" \
      $region $offset [$inst getName] $next $value $setup $hold $port $tried]
  }
}

# ports beside a supply strap
# A receive pin on M3 whose column touched the edge of a VDD strap's via stack left a spacing that the router could
# not clear in r28 or r30 (rx3_data[16] at x 705.816 um, beside the M5 strap that ends under the notch). A pin whose
# column comes within its layer's spacing of a strap of its own direction, above its layer and ending within 0.5 um
# of the pin, moves along its edge by whole tracks to the nearest place that keeps that spacing from every such strap,
# where a route violation names its net. Eleven other receive pins stand as close under strap ends and routed clean.
proc pins_beside_straps {} {
  global block tech
  set found {}
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        lappend straps $box
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set upright [expr {[$layer getDirection] eq "VERTICAL"}]
        set pitch [$layer getPitch]
        set from [expr {$upright ? [$box xMin] : [$box yMin]}]
        set to [expr {$upright ? [$box xMax] : [$box yMax]}]
        set barred {}
        foreach strap $straps {
          set strap_layer [$strap getTechLayer]
          if {[$strap_layer getRoutingLevel] <= [$layer getRoutingLevel] || [$strap_layer getDirection] ne [$layer getDirection]} continue
          if {$upright} {
            if {[$strap yMax] < [$box yMin] - 500 || [$strap yMin] > [$box yMax] + 500} continue
            lappend barred [list [expr {[$strap xMin] - [$layer getSpacing]}] [expr {[$strap xMax] + [$layer getSpacing]}]]
          } else {
            if {[$strap xMax] < [$box xMin] - 500 || [$strap xMin] > [$box xMax] + 500} continue
            lappend barred [list [expr {[$strap yMin] - [$layer getSpacing]}] [expr {[$strap yMax] + [$layer getSpacing]}]]
          }
        }
        set step ""
        foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
          set shift [expr {$offset * $pitch}]
          set free 1
          foreach interval $barred {
            if {$to + $shift > [lindex $interval 0] && $from + $shift < [lindex $interval 1]} {
              set free 0
            }
          }
          if {$free} {
            set step $shift
            break
          }
        }
        if {$step eq "" || $step == 0} continue
        lappend found [list $bterm $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $upright $step]
      }
    }
  }
  return $found
}

proc move_pins {moves} {
  global block nets_changed
  foreach move $moves {
    lassign $move bterm bpin layer x0 y0 x1 y1 upright step
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    if {$upright} {
      odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
    } else {
      odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
    }
    $bpin setPlacementStatus $status
    set net [$bterm getNet]
    dict set nets_changed [$net getName] $net
    puts [format "eco: pin %s moves %.3f um along its edge, clear of a supply strap" [$bterm getName] [expr {$step / 1000.0}]]
  }
}

# a net's entry in a DEF's NETS section, on one line
proc def_entry {path name} {
  set stream [open $path]
  set inside 0
  set entry ""
  set found ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    append entry " " [string trim $line]
    if {![string match *\; [string trim $line]]} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> net_name] && [string map {\\ {}} $net_name] eq $name} {
      set found $entry
      break
    }
    set entry ""
  }
  close $stream
  return $found
}

# The routed points of an entry that lie on a pin's column within 1 um of the pin move with it along its edge. Every
# point is written out in full, and an entry whose paths would then leave their tracks is refused.
proc shift_column {entry upright column step low high} {
  set start [string first "+ ROUTED " $entry]
  set head [string range $entry 0 [expr {$start + 8}]]
  set text [string range $entry [expr {$start + 9}] end]
  set tail ""
  if {[regexp -indices {\s\+ } $text found]} {
    set tail [string range $text [lindex $found 0] end]
    set text [string range $text 0 [expr {[lindex $found 0] - 1}]]
  }
  set tokens [regexp -all -inline {\S+} $text]
  set result {}
  set path {}
  set index 0
  set x ""
  set y ""
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    if {$token eq "RECT"} {
      lappend result {*}[lrange $tokens [expr {$index - 1}] [expr {$index + 5}]]
      incr index 6
      continue
    }
    if {$token eq "NEW"} {
      set path {}
    }
    if {$token ne "("} {
      lappend result $token
      continue
    }
    set values {}
    while {[set value [lindex $tokens $index]] ne ")"} {
      lappend values $value
      incr index
    }
    incr index
    lassign $values px py extension
    set x [expr {$px eq "*" ? $x : $px}]
    set y [expr {$py eq "*" ? $y : $py}]
    set along [expr {$upright ? $y : $x}]
    set across [expr {$upright ? $x : $y}]
    set new_x $x
    set new_y $y
    if {$across == $column && $along >= $low - 1000 && $along <= $high + 1000} {
      if {$upright} {
        set new_x [expr {$x + $step}]
      } else {
        set new_y [expr {$y + $step}]
      }
    }
    if {[llength $path] && [lindex $path 0] != $new_x && [lindex $path 1] != $new_y} {
      return ""
    }
    set path [list $new_x $new_y]
    lappend result ( $new_x $new_y {*}$extension )
  }
  return "$head[join $result { }]$tail"
}

# violations of a router report, each with its text
proc report_entries {report} {
  return [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} $report]
}

# pins beside a supply strap, moved with their wires
# The final stage's wire to such a pin reaches its column by a short stub, so the stub moves with the pin and the wire
# across to it takes the new end. The move is kept where the router's checker finds no violation at the net within
# 10 um of the pin, and then needs no routing window.
proc pins_with_wires {} {
  global block violation_report source_def scratch
  set nets [named_nets $violation_report]
  foreach move [pins_beside_straps] {
    lassign $move bterm bpin layer x0 y0 x1 y1 upright step
    set net [$bterm getNet]
    set name [$net getName]
    if {![dict exists $nets $name]} continue
    set old [def_entry $source_def $name]
    set column [expr {$upright ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set low [expr {$upright ? $y0 : $x0}]
    set high [expr {$upright ? $y1 : $x1}]
    set new [shift_column $old $upright $column $step $low $high]
    if {$new eq ""} {
      puts "eco: pin $name: its wire can't follow a move of [expr {$step / 1000.0}] um"
      continue
    }
    odb::dbWire_destroy [$net getWire]
    move_pins [list $move]
    import_route $net $new

    # The router's checker runs in a session of its own, since in this one it would stay registered for every
    # later change to the database, and removing the fillers then took over 20 minutes.
    set box [list [expr {$x0 - 10000}] [expr {$y0 - 10000}] [expr {$x1 + 10000}] [expr {$y1 + 10000}]]
    write_db $scratch.pin.odb
    write_list $scratch.pin.tcl [list "read_db $scratch.pin.odb" "drt::check_drc -box {$box} -output_file $scratch.pin"]
    exec openroad -exit -no_splash -no_init -threads [ord::thread_count] $scratch.pin.tcl > $scratch.pin.log 2>@1
    set stream [open $scratch.pin]
    set found [lmap entry [report_entries [read $stream]] {expr {[dict exists [named_nets $entry] $name] ? $entry : [continue]}}]
    close $stream
    if {[llength $found]} {
      puts "eco: pin $name moved with its wire leaves [llength $found] violations, and stays"
      puts [join $found \n]
      odb::dbWire_destroy [$net getWire]
      set moved [expr {$upright ? [list [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]
        : [list $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]]}]
      move_pins [list [list $bterm [lindex [$bterm getBPins] 0] $layer {*}$moved $upright [expr {-$step}]]]
      import_route $net $old
      continue
    }
    set violation_report [join [lmap entry [report_entries $violation_report] {
      expr {[dict exists [named_nets $entry] $name] ? [continue] : $entry}
    }] \n]
    puts "eco: pin $name moved with its wire, and the checker finds no violation at it"
  }
}

# hold by slower flavours
# A data cell on the worst hold path of an endpoint under the margin takes the next slower flavour (SL to L, L to
# R) while the endpoint keeps the setup margin.
proc hold_flavours {} {
  global eco_setup_margin eco_hold_margin
  set slower {SL L L R}
  set swaps 0
  for {set round 0} {$round < 200 && [worst_hold] < $eco_hold_margin} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_property $path_end endpoint]
    set changed 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour] || [string match *DFF* $base] || [string match SDF* $base]} continue
      set next ${base}_ASAP7_75t_[dict get $slower $flavour]
      if {[[ord::get_db] findMaster $next] eq "NULL"} continue
      set hold [get_property $endpoint slack_min]
      replace_cell [$inst getName] $next
      if {[get_property $endpoint slack_max] < $eco_setup_margin || [get_property $endpoint slack_min] <= $hold} {
        replace_cell [$inst getName] $master
        continue
      }
      incr changed
    }
    incr swaps $changed
    if {$changed == 0} break
  }
  puts [format "eco: hold flavour swaps: %d, hold now %.2f ps" $swaps [worst_hold]]
}

# hold by clock buffer flavours
# A hold miss between two regions may have no data cell left to slow: u_summer2.result[23] in the strip drove the
# scan input of u_summer2.result[14] in the corner through one R buffer, at -11.34 ps at FF (r35). The tree's
# buffers below the trunk on the worst hold path's launch side take a slower flavour, and those on its capture side
# a faster one, each step taking the single change that most raises the clock score.
proc clock_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $found] < 16} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clktrunk_* [$inst getName]] || [$inst findITerm A] eq "NULL"} break
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc hold_clock_flavours {} {
  global eco_hold_margin
  set port_pins [port_clock_pins]
  set score [clock_score $port_pins]
  for {set step 0} {$step < 12 && [lindex $score 2] < $eco_hold_margin} {incr step} {
    set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
    set sides {}
    foreach point {startpoint endpoint} {
      set buffers {}
      if {![catch {sta::sta_to_db_pin [get_property $path_end $point]} iterm] && $iterm ne "" && $iterm ne "NULL"} {
        set clock_pin [registers_clock [$iterm getInst]]
        if {$clock_pin ne "NULL"} {
          set buffers [clock_buffers_above $clock_pin]
        }
      }
      lappend sides $buffers
    }
    lassign $sides launch capture
    set moves {}
    foreach inst $launch {
      if {$inst ni $capture} {
        lappend moves [list $inst {SL L L R}]
      }
    }
    foreach inst $capture {
      if {$inst ni $launch} {
        lappend moves [list $inst {R L L SL}]
      }
    }
    set best {}
    foreach move $moves {
      lassign $move inst table
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour] || ![dict exists $table $flavour]} continue
      set next ${base}_ASAP7_75t_[dict get $table $flavour]
      replace_cell [$inst getName] $next
      set trial [clock_score $port_pins]
      replace_cell [$inst getName] $master
      if {[lindex $trial 0] > [lindex $score 0] + 0.2 && ($best eq "" || [lindex $trial 0] > [lindex $best 0])} {
        set best [list {*}$trial $inst $next]
      }
    }
    if {$best eq ""} break
    lassign $best value setup hold port inst next
    replace_cell [$inst getName] $next
    set score [lrange $best 0 3]
    puts [format "eco: hold by clock flavour: %s to %s, score %.2f ps (setup %.2f, hold %.2f, port %.1f)" \
      [$inst getName] $next $value $setup $hold $port]
  }
}

set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
set source_def $level_dir/final.def
set stream [open $level_dir/route_drc.rpt]
set violation_report [read $stream]
close $stream

# what still needs new cells or wires after the flavour swaps: router violations, slew over the limit, timing, port
# registers off the mean and clock pins over their slew target
proc wire_repairs {} {
  global block violation_report eco_slew_limit eco_clock_slew_target window
  set needed {}
  if {[route_violations $violation_report]} {
    lappend needed "[route_violations $violation_report] route violations"
  }
  if {[worst_setup] < 1 || [worst_hold] < 1} {
    lappend needed [format "setup %.2f ps, hold %.2f ps" [worst_setup] [worst_hold]]
  }
  set slews 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [net_slew $net] > $eco_slew_limit} {
      incr slews
    }
  }
  if {$slews} {
    lappend needed "$slews nets over $eco_slew_limit ps of slew"
  }
  lassign [::clock_arrival::measure clk_core] name pins means
  set means [dict map {corner time} $means {expr {$time * 1e12}}]
  set ports 0
  set clocks 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_cfg rst_core_n rst_cfg_n scan_en}} continue
    dict for {name inst} [port_registers_of $bterm] {
      set found [clock_arrival [$inst findITerm CLK]]
      if {[llength $found] && [lindex $found 0] eq "clk_core" && [farthest [lindex $found 1] $means] > $window - 1} {
        incr ports
      }
    }
  }
  foreach inst [$block getInsts] {
    set iterm [registers_clock $inst]
    if {$iterm eq "NULL"} continue
    if {[typical_slew [sta_pin $iterm]] > $eco_clock_slew_target} {
      incr clocks
    }
  }
  if {$ports} {
    lappend needed "$ports port registers off the mean"
  }
  if {$clocks} {
    lappend needed "$clocks clock pins over $eco_clock_slew_target ps"
  }
  return $needed
}

# hold margin at the partitions' outputs
# The partition's timing view reads a path from its output register a few ps faster than flat timing does: after
# the clock balance of r30, sign-off passed hold at +8.27 ps, while flat timing of both levels read -4.5 ps from
# u_link6's outputs into u_return6's first stage at SS. The registers that a partition output reaches through at
# most two cells take 12 ps more hold uncertainty in this stage, which gave +3.3 ps there in flat timing.
set eco_partition_hold_margin 12
set fed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set queue [list [list [$iterm getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[registers_clock $cell] ne "NULL"} {
          dict set fed [$cell getName] 1
        } elseif {$depth < 2 && [$cell getFirstOutput] ne "NULL" && [[$cell getFirstOutput] getNet] ne "NULL"} {
          lappend queue [list [[$cell getFirstOutput] getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
}
set_clock_uncertainty -hold [expr {8 + $eco_partition_hold_margin}] [lmap name [dict keys $fed] {sta::find_pin "$name/CLK"}]
puts "eco: [dict size $fed] registers fed by the partitions take $eco_partition_hold_margin ps more hold margin"

# setup margin at the partitions' outputs
# Flat timing of both levels read the path from u_link0's stat_ready into u_status.selected_ready 10.4 ps slower
# than the partition's timing view did (r35, -1.5 ps against +8.9 ps at SS), 2.5% of the view's 419 ps arc. The
# partitions' arcs take 3% more late derate in this stage.
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [sta::find_instance [$inst getName]] : [continue]}}]
set_timing_derate -late 1.08 -cell_delay $partitions
puts [format "eco: %d partitions take 1.08 late derate, setup now %.2f ps" [llength $partitions] [worst_setup]]

# The margin is set on a register's clock pin and so reaches its scan input too, whose path starts at a top register
# (u_return6.stage_data[1] at +0.44 ps in r33, +12.44 ps without the margin). The repairs count it only on paths
# that start in a partition.
proc hold_start {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    return NULL
  }
  if {[catch {sta::sta_to_db_pin [get_property $path_end startpoint]} start] || $start eq "" || $start eq "NULL"} {
    return NULL
  }
  return $start
}

proc hold_slack {pin} {
  global fed eco_partition_hold_margin
  set slack [get_property $pin slack_min]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || ![dict exists $fed [[$iterm getInst] getName]]} {
    return $slack
  }
  set start [hold_start $pin]
  if {$start ne "NULL" && [[[$start getInst] getMaster] isBlock]} {
    return $slack
  }
  return [expr {$slack + $eco_partition_hold_margin}]
}

# Flavour swaps come first, outside the global router's incremental mode, where every net keeps its wires. Where they
# are enough, the stage writes its database with the routed wiring unchanged.
clock_flavours
setup_flavours
hold_flavours
hold_clock_flavours
setup_flavours
hold_flavours
slew_flavours

# database and DEF first, since extraction drops the router's patches
proc write_outputs {} {
  global level_dir platform stage_corners
  write_verilog $level_dir/eco.v
  write_def $level_dir/eco.def
  save_stage
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $level_dir/eco.spef
  foreach corner $stage_corners {
    read_spef -corner [dict get {SS slow TT typical FF fast} $corner] $level_dir/eco.spef
  }
  check_antennas -report_file $level_dir/eco_antenna.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the stage's files as last kept, and what they hold
set outputs {eco.v eco.def eco.odb eco.spef eco_antenna.rpt}
proc keep_outputs {description} {
  global level_dir outputs kept
  foreach name $outputs {
    file copy -force $level_dir/$name $level_dir/kept_$name
  }
  set kept [format "%s (setup %.2f ps, hold %.2f ps)" $description [worst_setup] [worst_hold]]
}

pins_with_wires
set needed [wire_repairs]

# a filler matches the implant of the cells beside it, which the swaps may have changed
remove_fillers
filler_placement $fillers
global_connect
write_outputs
if {![llength $needed]} {
  puts "eco: flavour swaps alone met every target, no wire changed"
  exit
}
puts "eco: after the flavour swaps: [join $needed {, }]"

# The flavour swaps keep every wire, so their database is as clean as the final stage's. A pass of new cells and
# wires is kept only where the check of its windows finds no violation. The next pass would route the nets that
# the violations name again beside held nets, and in r34 that left 772.
keep_outputs "the flavour swaps"

# The resizer's moves report to the global router, which crashed in SizeUpMove (signal 11 in addDirtyNet) unless
# its incremental mode had been started. The mode is never ended, since ending it routes every net around a changed
# cell again globally and drops its wires (215 nets in a first run of this stage, the whole die in one window);
# the changed nets are routed in windows of their own below.
global_route -start_incremental

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  puts [format "eco: pass %d, setup %.2f ps, hold %.2f ps" $pass [worst_setup] [worst_hold]]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed [$net getName] 1
    }
  }
  set nets_changed [named_nets $violation_report]
  move_pins [lmap move [pins_beside_straps] {
    expr {[dict exists $nets_changed [[[lindex $move 0] getNet] getName]] ? $move : [continue]}
  }]
  puts "eco: [dict size $nets_changed] nets named by [route_violations $violation_report] route violations"
  remove_fillers

  setup_flavours

  # setup by sizing alone, so that every net keeps its extracted parasitics
  if {[worst_setup] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -repair_tns 100 -skip_last_gasp
  }

  set split 0

  # slew: each driver over the limit takes the smallest larger cell of its function and flavour that meets the
  # target. Nets between the two keep their drivers, since every resized cell's nets are routed again, and 76 cells
  # resized along the spine had left the route at 675 violations (r27).
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set start [net_slew $net]
    if {$start <= $eco_slew_limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
      puts "eco: slew: [$net getName] at [format %.0f $start] ps has no driver that can be resized"
      continue
    }
    if {[slew_by_flavour $net $driver $start]} continue
    set master [[$driver getMaster] getName]
    set best $master
    set best_slew $start
    foreach candidate [larger_masters [$driver getMaster]] {
      replace_cell [$driver getName] $candidate
      set slew [net_slew $net]
      if {$slew < $best_slew} {
        set best $candidate
        set best_slew $slew
      }
      if {$slew <= $eco_slew_target} break
    }
    replace_cell [$driver getName] $best
    puts [format "eco: slew: %s from %s, %.0f ps, to %s, %.0f ps" [$net getName] $master $start $best $best_slew]
    if {$best_slew <= $eco_slew_limit} continue

    # A net that no larger driver serves keeps its driver, and its loads beyond half its reach take a buffer of
    # their own, midway between the driver and their centre. The new nets are timed on estimates until the stage
    # extracts them.
    replace_cell [$driver getName] $master
    lassign [centre $driver] x0 y0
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
    set x [expr {round(([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]) + $x0) / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far]) + $y0) / 2)}]
    add_buffer $eco_split_buffer [lmap load $far {lindex $load 0}] $x $y eco${pass}_split_[incr split]
    puts [format "eco: slew: %s keeps %s, and %d of its %d loads take %s at (%.1f, %.1f)" [$net getName] $master \
      [llength $far] [llength $loads] $eco_split_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # hold: a delay cell at each endpoint under the margin, the smallest that meets it without costing setup. The
  # resizer's hold repair legalized every cell of the top, which took the wires of 215 nets that the stage had not
  # changed, and left nine transmit inputs at -9.4 ps (RSZ-0064).
  # the endpoints first, since a path end does not outlive a change to the netlist
  set endpoints [lmap path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $eco_hold_trigger] {get_property $path_end endpoint}]
  set endpoints [lmap pin $endpoints {expr {[hold_slack $pin] < $eco_hold_trigger ? $pin : [continue]}}]

  # An endpoint register takes an earlier leaf within 30 um first, where that meets its hold and keeps its own setup
  # and the hold and setup of the paths that it launches. Its clock pin's two leaf nets are routed again, while a
  # delay cell on a partition's output net puts the whole partition in the routing window: in r32 the 16 delay cells
  # at u_return6's first stage gave a window of 71 nets around u_link6, whose router stopped with signal 11.
  lassign [::clock_arrival::measure clk_core] name pins means
  set leaves [clock_leaves]
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set clock_pin [registers_clock $inst]
    if {$clock_pin eq "NULL"} continue
    set start [hold_slack $pin]
    if {$start >= $eco_hold_trigger} continue
    set found [clock_arrival $clock_pin]
    if {![llength $found]} continue
    lassign $found clock times
    set output [sta::find_pin "[$inst getName]/QN"]
    set launched_hold [get_property $output slack_min]
    set launched_setup [get_property $output slack_max]
    set need [expr {$eco_hold_margin - $start}]
    lassign [centre $inst] x y
    set old [$clock_pin getNet]
    set candidates {}
    dict for {leaf entry} $leaves {
      lassign $entry net driver leaf_clock leaf_times
      if {$net eq $old || $leaf_clock ne $clock} continue
      lassign [centre $driver] dx dy
      set distance [expr {hypot($dx - $x, $dy - $y) / $dbu}]
      if {$distance > 30} continue
      set earliest 1e9
      set latest -1e9
      dict for {corner time} $times {
        if {![dict exists $leaf_times $corner]} continue
        set shift [expr {$time - [dict get $leaf_times $corner]}]
        set earliest [expr {min($earliest, $shift)}]
        set latest [expr {max($latest, $shift)}]
      }
      if {$earliest < $need || $latest > $need + 40} continue
      lappend candidates [list $latest $net $distance]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate shift net distance
      $clock_pin disconnect
      $clock_pin connect $net
      set kept [expr {[hold_slack $pin] >= $eco_hold_margin && [get_property $pin slack_max] >= $eco_setup_margin
        && [get_property $output slack_min] >= min($launched_hold, $eco_hold_margin)
        && [get_property $output slack_max] >= min($launched_setup, $eco_setup_margin)}]
      $clock_pin disconnect
      $clock_pin connect $old
      if {$kept} {
        move_clock_pin $clock_pin $net [format "hold at %s from %.2f ps, the leaf %.1f ps earlier and its driver %.1f um away" \
          [get_full_name $pin] $start $shift $distance]
        break
      }
    }
  }

  set added 0
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set start [hold_slack $pin]
    if {$start >= $eco_hold_trigger} continue
    lassign [centre [$iterm getInst]] x y
    set name eco${pass}_hold_[incr added]
    add_buffer [lindex $hold_cells 0] [list $iterm] $x $y $name
    set chosen [lindex $hold_cells 0]
    foreach cell $hold_cells {
      replace_cell $name $cell
      if {[get_property $pin slack_max] < $eco_setup_margin} {
        replace_cell $name $chosen
        break
      }
      set chosen $cell
      if {[hold_slack $pin] >= $eco_hold_margin} break
    }
    puts [format "eco: hold: %s from %.2f ps to %.2f ps with %s" [get_full_name $pin] $start \
      [hold_slack $pin] $chosen]
  }

  # port registers off the mean
  # Every register on a port path must sit within 5% of the period of the registers' mean arrival. A scan chain's
  # first and last registers are on the scan ports' paths wherever the chain put them, and one at the strip's west end
  # came 76 ps before the mean at SS (r28). Such a register moves to the nearest leaf whose registers sit near the
  # mean at every corner. These moves come after the repairs, since the moved pins' nets keep no parasitics until
  # they are routed and extracted again, and the next pass repairs what they change.
  lassign [::clock_arrival::measure clk_core] name pins means
  set means [dict map {corner time} $means {expr {$time * 1e12}}]
  set leaves [clock_leaves]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_cfg rst_core_n rst_cfg_n scan_en}} continue
    set port_registers [dict merge $port_registers [port_registers_of $bterm]]
  }
  set moved_ports 0
  dict for {name inst} $port_registers {
    set iterm [$inst findITerm CLK]
    set found [clock_arrival $iterm]
    if {![llength $found] || [lindex $found 0] ne "clk_core"} continue
    set off [farthest [lindex $found 1] $means]
    if {$off <= $window - 1} continue
    lassign [centre $inst] x y
    lassign [nearest_leaf $leaves clk_core $x $y $means [expr {0.4 * $window}] 60 [[$iterm getNet] getName]] net distance
    if {$net eq ""} {
      puts [format "eco: port register %s, %.1f ps off the mean, has no leaf near the mean within 60 um" $name $off]
      continue
    }
    move_clock_pin $iterm $net [format "%.1f ps off the mean, the leaf's driver %.1f um away" $off $distance]
    incr moved_ports
  }
  puts "eco: [dict size $port_registers] port registers of clk_core and clk_cfg, $moved_ports moved to another leaf"

  # clock pins over the slew target
  # The tree builder stretched clk_cfg's leaf 24 over two clusters, 118 um from the configuration channel's north
  # end to the status registers, which saw 83.7 ps at TT (r28). Such a pin moves to the nearest leaf of its clock
  # whose registers sit within 20 ps of it.
  foreach inst [$block getInsts] {
    set iterm [registers_clock $inst]
    if {$iterm eq "NULL"} continue
    set slew [typical_slew [sta_pin $iterm]]
    if {$slew <= $eco_clock_slew_target} continue
    set found [clock_arrival $iterm]
    if {![llength $found]} continue
    lassign [centre $inst] x y
    lassign [nearest_leaf $leaves [lindex $found 0] $x $y [lindex $found 1] 20 30 [[$iterm getNet] getName]] net distance
    if {$net eq ""} {
      puts [format "eco: clock pin %s/CLK at %.1f ps has no leaf of its clock within 30 um" [$inst getName] $slew]
      continue
    }
    move_clock_pin $iterm $net [format "%.1f ps of slew, the leaf's driver %.1f um away" $slew $distance]
  }

  # cells that changed, other than in flavour
  set changed {}
  set resized {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] ne $now && [flavour_swap [dict get $before $name] $now]} {
      incr swapped
      continue
    }
    # A cell that kept its master and place routes again only the nets of its pins that changed. In r33 the scan
    # input's delay cell at u_return6.stage_data[1] routed its data net from u_link6 again, with the whole partition
    # in the window.
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
      foreach old_net [lindex [dict get $before $name] 3] new_net [lindex $now 3] {
        if {$old_net eq $new_net} continue
        foreach net_name [list $old_net $new_net] {
          set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets_changed $net_name $net
          }
        }
      }
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 0] ne [lrange $now 0 0]} {
      lappend resized $inst
    }
  }
  puts "eco: cells changed: $swapped in flavour only, [llength $changed] otherwise, [llength $resized] added or resized"

  # Only added and resized cells are legalized, each a site clear of its neighbours, and the rest stay where they
  # were routed. A hold buffer legalized against a scan flop had left its scan input without an access point.
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $resized {
    $inst setPlacementStatus PLACED
    lappend padded [sta::find_instance [$inst getName]]
  }
  if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets to route again: those of changed cells, of moved clock pins, and those that the router left with violations
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets_changed [$net getName] $net
      }
    }
  }
  # In the global router's incremental mode every cell whose master changes loses the wires of its nets, flavour
  # swaps too, whose pins stay where they were. Those nets take their wires back from the routed DEF that the pass
  # started from.
  set lost {}
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] && [$net getWire] eq "NULL" && ![dict exists $nets_changed [$net getName]]} {
      dict set lost [$net getName] $net
    }
  }
  set stream [open $source_def]
  set inside 0
  set entry ""
  set restored 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    append entry " " [string trim $line]
    if {![string match *\; [string trim $line]]} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> name] && [dict exists $lost $name] && [string first "+ ROUTED " $entry] >= 0} {
      import_route [dict get $lost $name] $entry
      dict unset lost $name
      incr restored
    }
    set entry ""
  }
  close $stream
  puts "eco: $restored nets took their wires back from $source_def"
  dict for {name net} $lost {
    puts "eco: $name lost its wires and is routed again"
    dict set nets_changed $name $net
  }
  set names [lsort [dict keys $nets_changed]]
  puts "eco: [llength $names] nets to route"
  if {![llength $names]} break
  foreach net [dict values $nets_changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The changed nets are routed in windows of their own, with every other net held, as the revision B0 stage
  # routes its spares; a detailed route of the whole top stopped on DRT-1231 and at 129 violations (r28). A held net
  # that a violation pairs with a changed net stays a routed net in the next round, which the router may move.
  write_db $scratch.odb
  write_def $scratch.def
  write_list $scratch.nets $names
  write_groups $names
  set near {}
  for {set round 1} {$round <= 3} {incr round} {
    lassign [route_round flow/eco_route.tcl $near $threads 1] report found
    set violations [route_violations $report]
    foreach name [dict keys [named_nets $report]] {
      if {$name ni $names && $name ni $found} {
        lappend found $name
      }
    }
    puts "eco: pass $pass, round $round: $violations route violations, [llength $found] held nets beside them"
    set found [lmap name $found {expr {$name in $near ? [continue] : $name}}]
    # A round can only do better where it may move a held net. The router's spacings to the notch's guard strips
    # name no other net, and it left them in every round.
    if {![llength $found] || $round == 3} break
    lappend near {*}$found
  }
  set stream [open $scratch.check.rpt]
  set violation_report "$report[read $stream]"
  close $stream
  set changed_nets [splice $near]
  puts "eco: pass $pass, [dict size $changed_nets] nets routed again, [route_violations $violation_report] violations left"

  filler_placement $fillers
  global_connect
  check_placement
  write_outputs
  set source_def $level_dir/eco.def

  set violations [route_violations $violation_report]
  if {$violations} {
    foreach name $outputs {
      file copy -force $level_dir/kept_$name $level_dir/$name
    }
    puts "eco: pass $pass left $violations route violations, so the stage writes the database of $kept"
    break
  }
  keep_outputs "pass $pass"

  set clean [expr {[worst_setup] >= 0 && [worst_hold] >= 0}]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [net_slew $net] > 320} {
      set clean 0
    }
  }
  if {$clean} break
}
