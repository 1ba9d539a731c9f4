set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set scratch $level_dir/b0_scratch
set step [expr {[info exists ::env(ECO_B0_STEP)] ? $::env(ECO_B0_STEP) : ""}]
source flow/eco_route.tcl

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [dict get $registers $name]
}

proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    return hold
  }
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI" && [[$iterm getInst] findITerm CLK] ne "NULL"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# The nets that carry a register's output, through buffers and inverters, each with its polarity (1 where it carries
# the inverse). A net behind a hold buffer is left out as a tap, since the buffer is there to delay it.
proc output_tree {flop} {
  set tree [list [list [[$flop findITerm QN] getNet] 1 1]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [repeater $inst]
      if {$kind eq ""} continue
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set inverted [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}]
      lappend tree [list [$out getNet] $inverted [expr {$kind ne "hold"}]]
    }
  }
  return $tree
}

# The clock port that a flop's clock pin hangs on through clock buffers, or nothing where a gate is in the way.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || [repeater $source] ni {buffer inverter}} {
      return ""
    }
    set net "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc attach {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}

# the nearest free spare of a cell to the centre of the cells that its nets serve, with a net on its output
proc spare {cell output function anchors {clock ""}} {
  global spares gates block dbu
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [centre $anchor] ax ay
    set x [expr {$x + $ax / double([llength $anchors])}]
    set y [expr {$y + $ay / double([llength $anchors])}]
  }
  set best ""
  set best_distance 1e18
  foreach inst [expr {[dict exists $spares $cell] ? [dict get $spares $cell] : {}}] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance >= $best_distance} continue
    if {$clock ne "" && [clock_port $inst] ne $clock} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no free $cell spare [expr {$clock eq {} ? {} : "on $clock "}]for $function"
  }
  dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $best]
  $best setDoNotTouch 0
  set net [odb::dbNet_create $block $output]
  attach [output_iterm $best] $net
  lappend gates [list [$best getName] [[$best getMaster] getName] $output [expr {$best_distance / $dbu}] $function]
  return $best
}

# A source is a net, a spare's output, or a register's output as {REGISTER true|inverted}. A register's output is
# taken from whichever net of its tree lies nearest the pin.
proc connect {inst pin source} {
  set iterm [$inst findITerm $pin]
  if {[llength $source] == 2} {
    lassign $source flop sense
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach entry [output_tree $flop] {
      lassign $entry net polarity tap
      if {!$tap || $polarity != ($sense eq "inverted")} continue
      foreach other [$net getITerms] {
        lassign [centre [$other getInst]] ox oy
        set distance [expr {hypot($ox - $x, $oy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "eco: [$flop getName] has no $sense output net"
    }
    set source $best
  } elseif {[string match *dbInst* $source]} {
    set source [[output_iterm $source] getNet]
  }
  attach $iterm $source
}

# A net by the name that the synthesized netlist gives it. Where the flow has since removed the buffer that drove the
# name, the net of the cell that drove that buffer stands in for it.
proc named_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set stream [open [file dirname $::env(A0_DATABASE)]/synth.v]
  set text [read $stream]
  close $stream
  while {1} {
    set at [string first ".Y($name)" $text]
    if {$at < 0} {
      set at [string first ".Y(\\$name )" $text]
    }
    if {$at < 0} {
      error "eco: no net $name in the database or the synthesized netlist"
    }
    set statement [string range $text [expr {[string last ";" $text $at] + 1}] $at]
    regexp {^\s*(\S+)\s+(\S+)} $statement -> master cell
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
      return [[output_iterm $inst] getNet]
    }
    if {![string match BUF* $master] || ![regexp {\.A\(\\?([^ )]+) ?\)} $statement -> name]} {
      error "eco: $cell, which drove $name after synthesis, is not in the database"
    }
  }
}

# the registers, macro pins and ports that a pin's logic reaches, each as NAME/PIN
proc endpoints {iterm} {
  set found {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
      dict set found $name/[[$iterm getMTerm] getName] 1
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $seen [[$out getNet] getName]]} continue
    set net [$out getNet]
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set found port:[$bterm getName] 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend queue $load
      }
    }
  }
  return [dict keys $found]
}

# The loads on a net, through buffers and inverters, whose logic reaches only endpoints that match the patterns.
# Returns all, none, some or any (nothing reached) for the net, and the pins to move with their polarity. A buffer
# or inverter whose every load is to move is moved itself, and a load that reaches nothing goes with the rest. A
# load whose logic reaches those endpoints and others cannot be split.
proc select_loads {net polarity patterns} {
  set states {}
  set moves {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set kind [repeater $inst]
    if {$kind ne ""} {
      lassign [select_loads [[output_iterm $inst] getNet] [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}] \
        $patterns] state inner
      if {$state eq "all"} {
        lappend moves [list $load $polarity]
      } else {
        lappend moves {*}$inner
      }
      if {$state ne "any"} {
        lappend states $state
      }
      continue
    }
    set matched 0
    set other [scan_input $load]
    foreach endpoint [endpoints $load] {
      if {[lindex [split $endpoint /] end] in {SI SE}} continue
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern [file dirname $endpoint]]} {
          set hit 1
        }
      }
      if {$hit} {
        set matched 1
      } else {
        set other 1
      }
    }
    if {$matched && $other} {
      error "eco: [$inst getName] serves $patterns and other logic"
    }
    if {$matched} {
      lappend moves [list $load $polarity]
    }
    if {$matched || $other} {
      lappend states [expr {$matched ? "all" : "none"}]
    }
  }
  if {![llength $states]} {
    return [list any {}]
  }
  if {[lsearch -not $states all] < 0} {
    return [list all $moves]
  }
  if {[lsearch -not $states none] < 0} {
    return [list none {}]
  }
  return [list some $moves]
}

# Synthesis merges registers of equal next state into one flop, so a register kept for the change can also stand for
# others. Every flop on the register's D net carries the same value, and of all their loads, those whose logic
# reaches only the named endpoints are moved to a gate of the register and another signal. Loads of the inverted
# output get an OR2 of both inverted signals, loads of the true output a NOR2 of them.
proc gate_loads {name endpoint_patterns source function} {
  set flop [register $name]
  set gated {0 {} 1 {}}
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm QN] eq "NULL"} continue
    foreach entry [lindex [select_loads [[[$iterm getInst] findITerm QN] getNet] 1 $endpoint_patterns] 1] {
      dict lappend gated [lindex $entry 1] [lindex $entry 0]
    }
  }
  if {![llength [concat {*}[dict values $gated]]]} {
    error "eco: no load of $name reaches $endpoint_patterns"
  }

  # Each gate reads the net that its loads read. Loads behind the register's hold buffers thereby keep the
  # buffers' delay: gated from the flop's own output, the write enable's path to a delay-line macro lost its hold
  # chain and missed hold by 13 ps at FF (r32).
  foreach {polarity cell text} [list 1 OR2x2 "$function, inverted" 0 NOR2x1 $function] {
    set sources {}
    foreach load [dict get $gated $polarity] {
      dict lappend sources [$load getNet] $load
    }
    set index 0
    dict for {raw loads} $sources {
      set output [string map {. _} $name]_[expr {$polarity ? "held_n" : "held"}]
      if {[incr index] > 1} {
        append output _$index
      }
      set gate [spare $cell $output $text [concat [list $flop] [lmap load $loads {$load getInst}]]]
      foreach load $loads {
        attach $load [[output_iterm $gate] getNet]
      }
      set pins [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
      connect $gate [lindex $pins 0] $raw
      connect $gate [lindex $pins 1] $source
    }
  }
}

# Pins in the fanin of a register's D input that read another register's output are moved to the source given for
# their polarity (0 for the true output, 1 for the inverse). Every gate between such a pin and the D input must drive
# nothing else.
proc move_cone_input {name from sources} {
  set flop [register $name]
  set polarities {}
  foreach entry [output_tree [register $from]] {
    dict set polarities [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set found {}
  set queue [list [list [$flop findITerm D] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item iterm depth
    set net [$iterm getNet]
    if {[dict exists $polarities [$net getName]]} {
      lappend found [list $iterm [dict get $polarities [$net getName]]]
      continue
    }
    if {$depth > 8} continue
    set inst [driver $net]
    if {[$inst findITerm CLK] ne "NULL" || [llength [$net getITerms]] != 2} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [list $input [expr {$depth + 1}]]
      }
    }
  }
  if {![llength $found]} {
    error "eco: no input of $from in the fanin of $name"
  }
  foreach entry $found {
    lassign $entry iterm polarity
    connect [$iterm getInst] [[$iterm getMTerm] getName] [dict get $sources $polarity]
  }
}

# edit step
if {$step eq "edit"} {
  read_db $::env(A0_DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # registers by the name that synthesis gave them, without the cell type suffix
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name $inst
  }

  # free spares by cell: outputs open, inputs on their cluster's tie nets, and not found unreachable before
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare\d+_\d+_(\S+)$} $name -> cell] || $name in $::env(ECO_B0_UNREACHABLE)} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set tied [expr {$net ne "NULL" && [string match spare*_low* [$net getName]]}]
      set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      if {([$iterm isOutputSignal] && $net ne "NULL") || ([$iterm isInputSignal] && !$tied && !$clock)} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares $cell $inst
    }
  }

  # the level's edits
  set changed {}
  set gates {}
  source flow/$level/eco_b0.tcl
  foreach entry $gates {
    [$block findInst [lindex $entry 0]] setDoNotTouch 1
  }
  set stream [open $scratch.gates w]
  puts $stream [join $gates \n]
  close $stream

  # A0 nets that a held net's wiring could not keep clear of the changed nets are routed again with them
  foreach name $::env(ECO_B0_REROUTE) {
    dict set changed $name [$block findNet $name]
  }

  # the changed nets lose their wires, to be routed in the next step
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $scratch.odb
  write_def $scratch.def
  write_list $scratch.nets [lsort [dict keys $changed]]
  write_groups [lsort [dict keys $changed]]
  exit
}

# Each step runs in a session of its own, so that its memory is free before the next one starts. A spare whose
# output pin the router cannot reach, because A0 ran other nets' wires over it, is passed over in a new round.
# A held net that the check finds too close again, after a round in which the router saw it as a routed net, loses
# its wires and is routed again with the changed nets, since the router found no violation beside it (a corner on M3
# between _00362_ and u_summer3.saturation_event in r31). Such a net moves the changed nets' routes, and the check
# then finds other held nets beside them, so the rounds go on while the check finds any.
set unreachable {}
set near {}
set reroute {}
for {set round 1} {1} {incr round} {
  if {[catch {
    exec env ECO_B0_STEP=edit ECO_B0_UNREACHABLE=$unreachable ECO_B0_REROUTE=$reroute openroad -exit -no_splash -no_init \
      -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
  } message]} {
    error "eco: the edit step failed: $message"
  }
  lassign [route_round flow/eco_route.tcl $near [ord::thread_count]] report found

  set gates [read_list $scratch.gates]
  set violations [regexp -all {violation type} $report]
  puts "eco: round $round, $violations route violations, [llength $found] held nets too close to the changed nets"
  if {!$violations && ![llength $found]} break
  if {$round == 8} {
    error "eco: the changed nets routed with $violations violations, listed in $scratch.part*.drc, and beside held\
      nets that the check names: $found"
  }
  if {$violations} {
    set blocked {}
    foreach entry $gates {
      lassign $entry name master output
      if {[string first "net:$output " "$report "] >= 0 || [string first "net:$output\n" $report] >= 0} {
        lappend blocked $name
      }
    }
    if {[llength $blocked]} {
      puts "eco: passing over $blocked"
      lappend unreachable {*}$blocked
    } else {
      # a violation between held nets that stayed routed nets: they lose their wires for the next round
      set named [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $report] {
        expr {$name in $near ? $name : [continue]}
      }]]
      if {![llength $named]} {
        error "eco: the changed nets routed with $violations violations, listed in $scratch.part*.drc"
      }
      puts "eco: routing again with the changed nets: $named"
      set found [lsort -unique [concat $found $named]]
    }
  }
  foreach name $found {
    if {$name in $near} {
      lappend reroute $name
      set near [lsearch -all -inline -exact -not $near $name]
    } else {
      lappend near $name
    }
  }
}
puts "eco: [llength $gates] spare cells used"
foreach entry $gates {
  lassign $entry name master output distance function
  puts [format "eco gate %-24s %-20s %5.1f um  %s" $name $master $distance $function]
}

set stage_corners {SS FF}
source flow/common.tcl
source flow/$level/route.tcl
set ::clock_tree_built 1
read_db $scratch.odb
read_sdc constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set changed [splice $near]
set moved {}
foreach path [glob -nocomplain $scratch.part*.moved] {
  lappend moved {*}[lmap name [read_list $path] {expr {$name eq "" ? [continue] : $name}}]
}
puts "eco: [llength $near] held nets kept as routed nets: $near"
puts "eco: [llength $reroute] held nets routed again with the changed nets: $reroute"
puts "eco: [dict size $changed] nets changed and routed again, [llength $moved] of them held nets that the router moved"

set stage $::env(STAGE)
write_verilog $level_dir/$stage.v
write_def $level_dir/$stage.def
save_stage

# the kit's extraction rules have one corner, used at both
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$stage.spef
read_spef -corner slow $level_dir/$stage.spef
read_spef -corner fast $level_dir/$stage.spef
check_antennas -report_file $level_dir/${stage}_antenna.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
