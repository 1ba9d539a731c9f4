set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set scratch $level_dir/b0_scratch
set step [expr {[info exists ::env(ECO_B0_STEP)] ? $::env(ECO_B0_STEP) : ""}]

proc outside {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1}]
}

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

  set raw [[$flop findITerm QN] getNet]
  foreach {polarity cell text} [list 1 OR2x2 "$function, inverted" 0 NOR2x1 $function] {
    set loads [dict get $gated $polarity]
    if {![llength $loads]} continue
    set gate [spare $cell [string map {. _} $name]_[expr {$polarity ? "held_n" : "held"}] $text \
      [concat [list $flop] [lmap load $loads {$load getInst}]]]
    foreach load $loads {
      attach $load [[output_iterm $gate] getNet]
    }
    set pins [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
    connect $gate [lindex $pins 0] $raw
    connect $gate [lindex $pins 1] $source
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

# The routed nets come back from the routing step's DEF, path by path, as the DEF reader builds them.
proc import_route {net text} {
  global tech block
  set start [string first "+ ROUTED " $text]
  set text [string range $text [expr {$start + 9}] end]
  regsub {\s\+ .*$} $text {} text
  set tokens [regexp -all -inline {[^\s;]+} $text]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set new_path 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    if {$new_path} {
      $encoder newPath [$tech findLayer $token] ROUTED
      set new_path 0
    } elseif {$token eq "NEW"} {
      set new_path 1
    } elseif {$token eq "("} {
      set values {}
      while {[set value [lindex $tokens $index]] ne ")"} {
        lappend values $value
        incr index
      }
      incr index
      lassign $values px py extension
      set x [expr {$px eq "*" ? $x : $px}]
      set y [expr {$py eq "*" ? $y : $py}]
      $encoder addPoint $x $y {*}$extension
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      incr index 6
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
    } else {
      error "eco: unread route token $token of net [$net getName]"
    }
  }
  $encoder end
}

# The changed nets, and the held nets that the router moved, take their wires from the routing step's DEF. Held nets
# that stayed routed nets and were not moved keep their wires.
proc splice {} {
  global block scratch
  set stream [open $scratch.nets]
  set changed {}
  foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name [$block findNet $name]
  }
  close $stream
  set stream [open $scratch.moved]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set changed $name $net
  }
  close $stream

  set stream [open $scratch.routed.def]
  set inside 0
  set entry ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    append entry " " [string trim $line]
    if {![string match *\; [string trim $line]]} continue
    if {[string first "+ ROUTED " $entry] >= 0} {
      regexp {^\s*-\s+(\S+)} $entry -> name
      if {[dict exists $changed $name]} {
        import_route [dict get $changed $name] $entry
      } elseif {$name ni $::env(ECO_B0_NEAR)} {
        error "eco: the routing step routed $name, which is not a changed net"
      }
    }
    set entry ""
  }
  close $stream
  set open_nets {}
  foreach net [dict values $changed] {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "eco: nets left without wires: $open_nets"
  }
  return $changed
}

proc wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set piece [$shape cget -shape]
      lappend shapes [list [$piece isVia] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
    }
  }
  return [lsort $shapes]
}

# routing step
# Every net that keeps its wiring is made special, with its shapes as special wires, so the router can only route
# around it. The router works through the whole die in every pass and holds a pass's workers at once, so the die is
# cut down to a window around the changed nets' cells. Cells across the window's edge stay whole, and fillers go,
# since their only shapes are the rails, which the grid's own followpins repeat.
if {$step eq "route"} {
  source flow/libs.tcl
  source flow/$level/layout.tcl
  source flow/$level/route.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
  }
  read_def $scratch.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set stream [open $scratch.nets]
  set changed {}
  foreach name [split [string trim [read $stream]] \n] {
    dict set changed $name 1
  }
  close $stream

  # window
  set margin [expr {round(15 * $dbu)}]
  set die [$block getDieArea]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin] - $margin)}]
      set y0 [expr {min($y0, [$box yMin] - $margin)}]
      set x1 [expr {max($x1, [$box xMax] + $margin)}]
      set y1 [expr {max($y1, [$box yMax] + $margin)}]
    }
  }
  set window [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] [expr {min($x1, [$die xMax])}] \
    [expr {min($y1, [$die yMax])}]]
  foreach inst [$block getInsts] {
    if {[outside [$inst getBBox] $window] || [string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[outside [$bterm getBBox] $window]} {
      odb::dbBTerm_destroy $bterm
    }
  }

  # The global router crashed on a routing blockage that reached past the die, so each is cut to the window.
  lassign $window x0 y0 x1 y1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set clipped [list [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] [expr {min($x1, [$box xMax])}] \
      [expr {min($y1, [$box yMax])}]]
    odb::dbObstruction_destroy $obstruction
    if {![outside $box $window]} {
      odb::dbObstruction_create $block $layer {*}$clipped
    }
  }
  $block setDieArea [odb::new_Rect {*}$window]
  puts [format "eco: routing window %.1f x %.1f um" [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}]]

  # held nets
  # Nets that the check of an earlier round found too close to a changed net stay routed nets with their wires, so
  # that the router spaces from them by every rule. It moves one only where a violation leaves it no other way.
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set held 0
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getName] in $::env(ECO_B0_NEAR)} {
      dict set near [$net getName] [wire_shapes $net]
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      set walk [odb::dbWirePathItr]
      $walk begin $wire
      while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
          set piece [$shape cget -shape]
          if {[outside $piece $window]} continue
          if {[$piece isVia]} {
            set via [$piece getTechVia]
            if {$via eq "NULL"} {
              set via [$piece getVia]
            }
            odb::dbSBox_create $special $via {*}[$piece getViaXY] NONE
          } else {
            set layer [$piece getTechLayer]
            odb::dbSBox_create $special $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] NONE
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held, [dict size $near] kept as routed nets, [dict size $changed] nets to route"

  set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  detailed_route -output_drc $scratch.drc -droute_end_iter $route_iterations -verbose 1
  write_def $scratch.routed.def
  set moved {}
  dict for {name shapes} $near {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      lappend moved $name
    }
  }
  set stream [open $scratch.moved w]
  puts $stream [join $moved \n]
  close $stream

  # With cells standing out of the die, the session's teardown failed with a double free and then hung, after its
  # results were written. The session therefore ends itself at once.
  exec kill -KILL [pid]
}

# check step
# The router's checker lets a changed net's corner pass a special shape closer than the corner-to-corner rule of M2
# and M3 allows (20 nm), though it finds the same corner beside a routed net. The spliced wiring is therefore checked
# again in the edited database, where every net is a routed net. A held net that a violation pairs with a changed net
# stays a routed net in the next round.
if {$step eq "check"} {
  read_db $scratch.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set changed [splice]

  # The checker holds a whole window in memory at once (36 GB for 100 um square), so it runs over windows of 20 um
  # that the changed wiring touches. It reads every cell and guide again for each window, so the guides and the
  # fillers go first.
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set size [expr {round(20 * $dbu)}]
  set margin [expr {round(0.2 * $dbu)}]
  set windows {}
  foreach net [dict values $changed] {
    if {[$net getWire] eq "NULL"} continue
    foreach piece [wire_shapes $net] {
      lassign $piece via px0 py0 px1 py1
      for {set wx [expr {($px0 - $margin) / $size}]} {$wx <= ($px1 + $margin) / $size} {incr wx} {
        for {set wy [expr {($py0 - $margin) / $size}]} {$wy <= ($py1 + $margin) / $size} {incr wy} {
          dict set windows $wx,$wy 1
        }
      }
    }
  }
  set report ""
  foreach key [dict keys $windows] {
    lassign [split $key ,] wx wy
    drt::check_drc -box [list [expr {$wx * $size}] [expr {$wy * $size}] [expr {($wx + 1) * $size}] \
      [expr {($wy + 1) * $size}]] -output_file $scratch.check
    set stream [open $scratch.check]
    append report [read $stream]
    close $stream
  }
  set found {}
  set violations 0
  foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} \
    $report] {
    set names [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    if {![llength [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]]} continue
    puts "eco: check: $type, $names, $box"
    incr violations
    foreach name $names {
      if {![dict exists $changed $name]} {
        dict set found $name 1
      }
    }
  }
  puts "eco: check: $violations violations at the changed nets in [dict size $windows] windows of 20 um"
  set stream [open $scratch.near w]
  puts $stream [join [dict keys $found] \n]
  close $stream
  exit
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

  # the changed nets lose their wires, to be routed in the next step
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db $scratch.odb
  write_def $scratch.def
  set stream [open $scratch.nets w]
  puts $stream [join [lsort [dict keys $changed]] \n]
  close $stream
  exit
}

# Each step runs in a session of its own, so that its memory is free before the next one starts. A spare whose
# output pin the router cannot reach, because A0 ran other nets' wires over it, is passed over in a new round.
set unreachable {}
set near {}
for {set round 1} {1} {incr round} {
  file delete -force $scratch.drc $scratch.routed.def $scratch.moved $scratch.near
  foreach step {edit route check} {
    set failed [catch {
      exec env ECO_B0_STEP=$step ECO_B0_UNREACHABLE=$unreachable ECO_B0_NEAR=$near openroad -exit -no_splash \
        -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
    } message]
    set ended [expr {[lindex $::errorCode 0] eq "CHILDKILLED" && [lindex $::errorCode 2] eq "SIGKILL"}]
    if {$failed && ($step ne "route" || !$ended)} {
      error "eco: the $step step failed: $message"
    }
  }

  set stream [open $scratch.gates]
  set gates [split [string trim [read $stream]] \n]
  close $stream
  set stream [open $scratch.drc]
  set report [read $stream]
  close $stream
  set violations [regexp -all {violation type} $report]
  set stream [open $scratch.near]
  set found [split [string trim [read $stream]] \n]
  close $stream
  puts "eco: round $round, $violations route violations, [llength $found] held nets too close to the changed nets"
  if {!$violations && ![llength $found]} break
  if {$round == 3} {
    error "eco: the changed nets routed with $violations violations, listed in $scratch.drc, and beside held nets\
      that the check names: $found"
  }
  if {$violations} {
    set blocked {}
    foreach entry $gates {
      lassign $entry name master output
      if {[string first "net:$output " "$report "] >= 0 || [string first "net:$output\n" $report] >= 0} {
        lappend blocked $name
      }
    }
    if {![llength $blocked]} {
      error "eco: the changed nets routed with $violations violations, listed in $scratch.drc"
    }
    puts "eco: passing over $blocked"
    lappend unreachable {*}$blocked
  }
  lappend near {*}$found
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
set ::env(ECO_B0_NEAR) $near
set changed [splice]
set stream [open $scratch.moved]
set moved [split [string trim [read $stream]] \n]
close $stream
puts "eco: [llength $near] held nets kept as routed nets: $near"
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
