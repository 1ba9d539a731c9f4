# tracks beside the notch's guard strips
# A wire of the layer below or above a guard strip's layer, on its last track before the strip, ends in a via whose
# pad on the strip's layer reaches to within 13 nm of the strip, where the rules ask 18 nm. The router left eight
# such spacings on M3 at the notch's south edge, each at a V2 on the topmost M2 track (r28). Those tracks are closed
# on the neighbouring layers, so that every via pad keeps the strip's spacing. Closures are cut where the strip is
# cut for a pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# half the pad's length across the edge, on the strip's layer, of the default via between two layers
proc pad_reach {layer other across} {
  global tech
  set reach 0
  foreach via [$tech getVias] {
    if {![$via isDefault]} continue
    set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
    if {[$layer getName] ni $layers || [$other getName] ni $layers} continue
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set size [expr {$across eq "y" ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]
      set reach [expr {max($reach, $size / 2)}]
    }
  }
  return $reach
}

# signal layers only, M2 up to the level's top layer
set lowest 2
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
proc signal_layer {layer} {
  global lowest highest
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest}]
}

proc routing_neighbours {layer} {
  global tech
  set found {}
  foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
    foreach other [$tech getLayers] {
      if {[signal_layer $other] && [$other getRoutingLevel] == $level} {
        lappend found $other
      }
    }
  }
  return $found
}

set closed 0
foreach area $routing_blockages {
  lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1

  # inner edges: the side of the blockage, and the direction of a wire that ends against it
  set edges {}
  if {$x0 > [$die xMin]} {
    lappend edges [list west $x0 HORIZONTAL]
  }
  if {$y0 > [$die yMin]} {
    lappend edges [list south $y0 VERTICAL]
  }
  foreach edge $edges {
    lassign $edge side position ending
    set across [expr {$side eq "south" ? "y" : "x"}]
    foreach layer [$tech getLayers] {
      if {![signal_layer $layer] || [$layer getDirection] ne $ending} continue
      set guard [expr {$position - [$layer getWidth] - [$layer getSpacing] - [$layer getWidth]}]
      foreach other [routing_neighbours $layer] {
        if {[$other getDirection] eq $ending} continue
        set reach [pad_reach $layer $other $across]
        if {$reach == 0} continue

        # A via centre may stand no nearer the strip than its spacing and the pad's reach, and a wire of the other
        # layer keeps its own spacing from the closure, which is at least a wire wide.
        set start [expr {$guard - [$layer getSpacing] - $reach + [$other getWidth] / 2 + [$other getSpacing]}]
        if {$start >= $guard} continue
        set start [expr {min($start, $guard - [$other getWidth])}]
        set cuts {}
        foreach bterm [$block getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
              if {[$box getTechLayer] ne $layer} continue
              if {$across eq "y"} {
                if {[$box yMax] < $start || [$box xMax] < $x0 || [$box xMin] > $x1} continue
                lappend cuts [list [expr {[$box xMin] - [$layer getSpacing]}] [expr {[$box xMax] + [$layer getSpacing]}]]
              } else {
                if {[$box xMax] < $start || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                lappend cuts [list [expr {[$box yMin] - [$layer getSpacing]}] [expr {[$box yMax] + [$layer getSpacing]}]]
              }
            }
          }
        }
        set from [expr {$across eq "y" ? $x0 - [$layer getWidth] - [$layer getSpacing] : $y0 - [$layer getWidth] - [$layer getSpacing]}]
        set to [expr {$across eq "y" ? $x1 : $y1}]
        foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $to $to]]] {
          lassign $cut low high
          if {$low > $from} {
            if {$across eq "y"} {
              odb::dbObstruction_create $block $other $from $start $low $guard
            } else {
              odb::dbObstruction_create $block $other $start $from $guard $low
            }
            incr closed
          }
          set from [expr {max($from, $high)}]
        }
      }
    }
  }
}
puts "notch: $closed closures beside the guard strips"
