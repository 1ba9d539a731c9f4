proc outside {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1}]
}

# the box of a net's cells and ports, grown by a margin; of a hardened block only the pin counts
proc net_box {net margin} {
  set boxes [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}
  }]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set x0 ""
  foreach box $boxes {
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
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

proc read_list {path} {
  set stream [open $path]
  set items [split [string trim [read $stream]] \n]
  close $stream
  return $items
}

proc write_list {path items} {
  set stream [open $path w]
  puts $stream [join $items \n]
  close $stream
}

# The changed nets, and the held nets that a routing step moved, take their wires from the routing steps' DEFs, each
# from the step that routed it. Held nets that stayed routed nets and were not moved keep their wires.
proc splice {near} {
  global block scratch
  set changed {}
  foreach name [read_list $scratch.nets] {
    dict set changed $name [$block findNet $name]
  }
  set parts [lsort -dictionary [glob -nocomplain $scratch.part*.done]]
  if {![llength $parts]} {
    error "eco: no result from the routing steps at $scratch"
  }
  foreach done $parts {
    set part [file rootname $done]
    set own {}
    foreach name [read_list $part.nets] {
      dict set own $name 1
    }
    foreach name [read_list $part.moved] {
      if {$name eq ""} continue
      if {[dict exists $changed $name]} {
        error "eco: $name is routed by two routing steps"
      }
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      dict set changed $name $net
      dict set own $name 1
    }
    set stream [open $part.routed.def]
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
        if {[dict exists $own $name]} {
          import_route [dict get $changed $name] $entry
        } elseif {$name ni $near} {
          error "eco: the routing step of $part routed $name, which is not one of its nets"
        }
      }
      set entry ""
    }
    close $stream
  }
  set open_nets {}
  foreach net [dict values $changed] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "eco: nets left without wires: $open_nets"
  }
  return $changed
}

# Changed nets whose boxes overlap are routed together. Each group gets a window of its own, and the groups' windows
# do not overlap, so that their routing steps can run side by side.
proc route_groups {names margin} {
  global block
  set groups {}
  foreach name $names {
    lappend groups [list [net_box [$block findNet $name] $margin] [list $name]]
  }
  set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set merged 1
  while {$merged} {
    set merged 0

    # a window that holds a pin of a hardened block holds the whole block
    set groups [lmap group $groups {
      lassign $group box names
      foreach inst $blocks {
        foreach name $names {
          foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm getInst] ne $inst} continue
            set outline [$inst getBBox]
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$outline xMin])}] [expr {min($y0, [$outline yMin])}] \
              [expr {max($x1, [$outline xMax])}] [expr {max($y1, [$outline yMax])}]]
          }
        }
      }
      list $box $names
    }]
    for {set first 0} {$first < [llength $groups] && !$merged} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
        lassign [lindex $groups $first] box_a names_a
        lassign [lindex $groups $second] box_b names_b
        lassign $box_a ax0 ay0 ax1 ay1
        lassign $box_b bx0 by0 bx1 by1
        if {$ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} continue
        set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
          [expr {max($ay1, $by1)}]]
        set groups [lreplace $groups $second $second]
        lset groups $first [list $box [concat $names_a $names_b]]
        set merged 1
        break
      }
    }
  }
  return $groups
}

# The groups' nets and windows, for the routing steps of the next round
proc write_groups {names} {
  global block scratch
  set dbu [$block getDbUnitsPerMicron]
  foreach path [glob -nocomplain $scratch.part*] {
    file delete $path
  }
  set index 0
  foreach group [route_groups $names [expr {round(15 * $dbu)}]] {
    lassign $group box names
    write_list $scratch.part$index.nets $names
    write_list $scratch.part$index.window $box
    puts [format "eco: group %d, %d nets, window %.1f x %.1f um at (%.1f, %.1f)" $index [llength $names] \
      [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] \
      [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
      [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
    incr index
  }
}

# One round: the routing steps of all groups, at most three side by side, then the check of their wiring together.
# Returns the violations that the routers left, as their reports give them, and the held nets that the check found
# too close to a changed net.
proc route_round {script near threads {hold_near 0}} {
  global scratch
  set parts [lsort -dictionary [glob -nocomplain $scratch.part*.nets]]
  if {![llength $parts]} {
    error "eco: no groups of changed nets at $scratch"
  }
  foreach part $parts {
    set part [file rootname $part]
    file delete -force $part.done $part.routed.def $part.moved $part.drc $part.log
  }
  file delete -force $scratch.near
  set sessions [expr {min([llength $parts], 3)}]
  set each [expr {max(2, $threads / $sessions)}]
  set running {}
  foreach part $parts {
    set part [file rootname $part]
    while {[llength $running] >= $sessions} {
      after 5000
      set running [lmap pid $running {expr {[catch {exec kill -0 $pid}] ? [continue] : $pid}}]
    }
    lappend running [exec env ECO_ROUTE_STEP=route ECO_SCRATCH=$scratch ECO_ROUTE_PART=$part ECO_NEAR=$near ECO_HOLD_NEAR=$hold_near \
      openroad -exit -no_splash -no_init -threads $each $script > $part.log 2>@1 &]
  }
  while {[llength $running]} {
    after 5000
    set running [lmap pid $running {expr {[catch {exec kill -0 $pid}] ? [continue] : $pid}}]
  }
  # The router's final connectivity check stopped one step with DRT-0206 on a held net that it had moved, with a pin
  # left unreached (r31). That step runs again with the net held in its old wiring, twice at most.
  foreach part $parts {
    set part [file rootname $part]
    set step_near $near
    for {set retry 1} {![file exists $part.done] && $retry <= 2} {incr retry} {
      set stream [open $part.log]
      set log [read $stream]
      close $stream
      set lost [lmap {all name} [regexp -all -inline {Error: (\S+) \d+ pins? not visited} $log] {set name}]
      set lost [lmap name $lost {expr {$name in $step_near ? $name : [continue]}}]
      if {![llength $lost]} break
      puts "eco: the routing step of $part left [join $lost {, }] unconnected (DRT-0206), and runs again with them held"
      set step_near [lmap name $step_near {expr {$name in $lost ? [continue] : $name}}]
      file rename -force $part.log $part.log.$retry
      catch {exec env ECO_ROUTE_STEP=route ECO_SCRATCH=$scratch ECO_ROUTE_PART=$part ECO_NEAR=$step_near ECO_HOLD_NEAR=$hold_near \
        openroad -exit -no_splash -no_init -threads $threads $script > $part.log 2>@1}
    }
  }

  set report ""
  foreach part $parts {
    set part [file rootname $part]
    if {![file exists $part.done]} {
      error "eco: the routing step of $part failed, its log is $part.log"
    }
    set stream [open $part.drc]
    append report [read $stream]
    close $stream
  }
  if {[catch {
    exec env ECO_ROUTE_STEP=check ECO_SCRATCH=$scratch ECO_NEAR=$near openroad -exit -no_splash -no_init \
      -threads $threads $script >@ stdout 2>@ stderr
  } message]} {
    error "eco: the check step failed: $message"
  }
  return [list $report [read_list $scratch.near]]
}

# A held shape inside the routing window: whole where it lies inside, otherwise cut to the window, a via as blockages
# of its metal layers.
proc hold_shape {special via via_x via_y layer px0 py0 px1 py1} {
  global block window
  lassign $window x0 y0 x1 y1
  if {$px1 < $x0 || $px0 > $x1 || $py1 < $y0 || $py0 > $y1} return
  set inside [expr {$px0 >= $x0 && $py0 >= $y0 && $px1 <= $x1 && $py1 <= $y1}]
  if {$via ne "" && $inside} {
    odb::dbSBox_create $special $via $via_x $via_y NONE
    return
  }
  if {$via eq ""} {
    odb::dbSBox_create $special $layer [expr {max($px0, $x0)}] [expr {max($py0, $y0)}] [expr {min($px1, $x1)}] \
      [expr {min($py1, $y1)}] NONE
    return
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set bx0 [expr {max($x0, [$box xMin] + $via_x)}]
    set by0 [expr {max($y0, [$box yMin] + $via_y)}]
    set bx1 [expr {min($x1, [$box xMax] + $via_x)}]
    set by1 [expr {min($y1, [$box yMax] + $via_y)}]
    if {$bx0 < $bx1 && $by0 < $by1} {
      odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    }
  }
}

set eco_route_step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : ""}]
if {$eco_route_step ne ""} {
  set level $::env(LEVEL)
  set scratch $::env(ECO_SCRATCH)
  set near $::env(ECO_NEAR)
}

# routing step
# Every net that keeps its wiring is made special, with its shapes as special wires, so the router can only route
# around it. The router works through the whole die in every pass and holds a pass's workers at once, so the die is
# cut down to the group's window. Cells across the window's edge stay whole, and fillers go, since their only shapes
# are the rails, which the grid's own followpins repeat.
if {$eco_route_step eq "route"} {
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
  set part $::env(ECO_ROUTE_PART)
  set changed {}
  foreach name [read_list $part.nets] {
    dict set changed $name 1
  }

  # window
  set die [$block getDieArea]
  lassign [read_list $part.window] x0 y0 x1 y1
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

  # A cell or block that stands out of the window stopped the global router with signal 11, so it leaves the
  # window, and its obstructions and pins stay behind as routing blockages cut to the window. A group with a net on
  # a pin of a hardened block has the whole block in its window, and the cells of the other nets lie well inside.
  set standing 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} continue
    set shapes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    lassign [[$inst getTransform] getOffset] offset_x offset_y
    set orient [$inst getOrient]
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set corners {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        lappend corners {*}[dict get [dict create R0 [list $x $y] R90 [list [expr {-$y}] $x] \
          R180 [list [expr {-$x}] [expr {-$y}]] R270 [list $y [expr {-$x}]] MY [list [expr {-$x}] $y] \
          MYR90 [list [expr {-$y}] [expr {-$x}]] MX [list $x [expr {-$y}]] MXR90 [list $y $x]] $orient]
      }
      lassign $corners ax ay bx by
      set rect [odb::new_Rect [expr {min($ax, $bx) + $offset_x}] [expr {min($ay, $by) + $offset_y}] \
        [expr {max($ax, $bx) + $offset_x}] [expr {max($ay, $by) + $offset_y}]]
      if {[outside $rect $window]} continue
      odb::dbObstruction_create $block $layer [expr {max($x0, [$rect xMin])}] [expr {max($y0, [$rect yMin])}] \
        [expr {min($x1, [$rect xMax])}] [expr {min($y1, [$rect yMax])}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
        error "eco: [[$iterm getNet] getName] of the routed nets reaches [$inst getName], which stands out of the window"
      }
    }
    incr standing
    odb::dbInst_destroy $inst
  }
  puts "eco: $standing cells and blocks stand out of the window and stay as blockages"

  $block setDieArea [odb::new_Rect {*}$window]
  puts [format "eco: routing window %.1f x %.1f um" [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}]]

  # The supply nets' wiring is cut to the window as well, since the global router stopped with signal 11 on net
  # shapes that reached past the die.
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set pieces {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend pieces [list $via {*}[$box getViaXY] "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend pieces [list "" 0 0 [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
      hold_shape $special {*}$piece
    }
  }

  # held nets
  # Nets that the check of an earlier round found too close to a changed net stay routed nets with their wires, so
  # that the router spaces from them by every rule. It moves one only where a violation leaves it no other way.
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set held 0
  set kept {}
  set grow [expr {round(0.020 * $dbu)}]

  # With ECO_HOLD_NEAR set, every near net stays held and grown, so the router never moves a held net. In r34 the top's
  # third round moved a near net that it had kept as a routed net (net4016) into eight new violations with held nets.
  set hold_near [expr {[info exists ::env(ECO_HOLD_NEAR)] && $::env(ECO_HOLD_NEAR)}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {!$hold_near && [$net getName] in $near && [$net getWire] ne "NULL"} {
      set shapes [wire_shapes $net]
      set within 1
      foreach piece $shapes {
        lassign $piece via px0 py0 px1 py1
        if {$px0 < $x0 || $py0 < $y0 || $px1 > $x1 || $py1 > $y1} {
          set within 0
        }
      }
      if {$within} {
        dict set kept [$net getName] $shapes
        continue
      }
    }
    # A near net that crosses the window's edge stays held, and its wires on M2 and M3 grow by the corner-to-corner
    # spacing, which the router does not keep from a special shape. In r34 such a net (stream1_data[7]) kept the
    # same corner beside clkport_tx1_leaf through three rounds.
    set margin [expr {[$net getName] in $near ? $grow : 0}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      set walk [odb::dbWirePathItr]
      $walk begin $wire
      while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
          set piece [$shape cget -shape]
          if {[$piece isVia]} {
            set via [$piece getTechVia]
            if {$via eq "NULL"} {
              set via [$piece getVia]
            }
            hold_shape $special $via {*}[$piece getViaXY] "" [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]
          } elseif {[[$piece getTechLayer] getName] in {M2 M3}} {
            hold_shape $special "" 0 0 [$piece getTechLayer] [expr {[$piece xMin] - $margin}] \
              [expr {[$piece yMin] - $margin}] [expr {[$piece xMax] + $margin}] [expr {[$piece yMax] + $margin}]
          } else {
            hold_shape $special "" 0 0 [$piece getTechLayer] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held, [dict size $kept] kept as routed nets, [dict size $changed] nets to route"

  set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  detailed_route -output_drc $part.drc -droute_end_iter $route_iterations -verbose 1
  write_def $part.routed.def
  set moved {}
  dict for {name shapes} $kept {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
      lappend moved $name
    }
  }
  write_list $part.moved $moved
  write_list $part.done ok

  # With cells standing out of the die, the session's teardown failed with a double free and then hung, after its
  # results were written. The session therefore ends itself at once.
  exec kill -KILL [pid]
}

# check step
# The router's checker lets a changed net's corner pass a special shape closer than the corner-to-corner rule of M2
# and M3 allows (20 nm), though it finds the same corner beside a routed net. The spliced wiring is therefore checked
# again in the edited database, where every net is a routed net. A held net that a violation pairs with a changed net
# stays a routed net in the next round.
if {$eco_route_step eq "check"} {
  read_db $scratch.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set changed [splice $near]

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
  set kept ""
  foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} \
    $report] {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    if {![llength [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]]} continue
    puts "eco: check: $type, $names, $box"
    append kept $all \n
    incr violations
    foreach name $names {
      if {![dict exists $changed $name]} {
        dict set found $name 1
      }
    }
  }
  puts "eco: check: $violations violations at the changed nets in [dict size $windows] windows of 20 um"
  write_list $scratch.near [dict keys $found]
  set stream [open $scratch.check.rpt w]
  puts -nonewline $stream $kept
  close $stream
  exit
}
