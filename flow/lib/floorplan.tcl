# Floorplan procedures

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Round up to a whole number of steps
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Name of an instance as written in the netlist, without the escapes that
# the database keeps before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Match a pattern in which only * and ? are wild, since netlist names hold
# brackets
proc name_matches {pattern name} {
  return [string match [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern] $name]
}

# Instances whose name matches such a pattern
proc find_instances {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[name_matches $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Standard-cell area of the netlist, counting each flop as its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Width and height of a library cell or macro
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Area of the hard macros
proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Place the one macro whose name matches a pattern
proc place_macro_query {pattern x y orientation} {
  set found {}
  foreach inst [find_instances $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# Ports matching a pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Whether a supply shape, wire or via, has metal on a layer
proc shape_on_layer {box tech_layer} {
  if {![$box isVia]} {
    return [expr {[$box getTechLayer] eq $tech_layer}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set level [$tech_layer getRoutingLevel]
  return [expr {[[$via getBottomLayer] getRoutingLevel] <= $level
    && [[$via getTopLayer] getRoutingLevel] >= $level}]
}

# Track positions of a layer along one edge, clear of supply shapes that
# reach that edge
proc free_tracks {layer edge from to {coordinate ""}} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  set line [edge_line $edge $coordinate]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical != ($edge eq "north" || $edge eq "south")} {
    error "$layer runs the wrong way for pins on the $edge edge"
  }
  if {$vertical} {
    lassign [$grid getGridPatternX 0] first count step
  } else {
    lassign [$grid getGridPatternY 0] first count step
  }

  # supply shapes that touch the edge, widened by a track each side
  set blocked {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![shape_on_layer $box $tech_layer]} {
          continue
        }
        if {$vertical} {
          set touches [expr {[$box yMin] <= $line && [$box yMax] >= $line}]
        } else {
          set touches [expr {[$box xMin] <= $line && [$box xMax] >= $line}]
        }
        if {!$touches} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]]
        }
      }
    }
  }

  set tracks {}
  set low [dbu $from]
  set high [dbu $to]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$first + $index * $step}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Pick a number of entries spread evenly over a list
proc pick_evenly {items count} {
  set total [llength $items]
  if {$count > $total} {
    error "$count pins need more than the $total free tracks"
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $items [expr {int(($index + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Coordinate of an edge line in database units: the die's own edge, or a
# given one for the inner edges of a polygon die. An edge is named by the
# side of the die that it bounds, so a notch's west wall is an east edge.
proc edge_line {edge coordinate} {
  if {$coordinate ne ""} {
    return [dbu $coordinate]
  }
  set die [[block] getDieArea]
  switch $edge {
    north { return [$die yMax] }
    south { return [$die yMin] }
    west { return [$die xMin] }
    east { return [$die xMax] }
  }
}

# Place ports on one edge at given track positions, in database units. A pin
# is drawn inside the die, reaching out to the edge.
proc place_pins_at {ports edge layer positions {coordinate ""}} {
  if {[llength $ports] != [llength $positions]} {
    error "[llength $ports] ports for [llength $positions] positions"
  }
  set line [edge_line $edge $coordinate]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  # long enough for the layer's least area, which the database keeps in
  # square database units
  set depth [expr {max(4 * $width, int(ceil([$tech_layer getArea] / double($width))))}]
  set depth [expr {2 * (($depth + 1) / 2)}]
  set half [expr {$width / 2}]
  foreach port $ports position $positions {
    # an empty name keeps its slot free
    if {$port eq ""} {
      continue
    }
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    switch $edge {
      north { set box [list [expr {$position - $half}] [expr {$line - $depth}] [expr {$position + $half}] $line] }
      south { set box [list [expr {$position - $half}] $line [expr {$position + $half}] [expr {$line + $depth}]] }
      west { set box [list $line [expr {$position - $half}] [expr {$line + $depth}] [expr {$position + $half}]] }
      east { set box [list [expr {$line - $depth}] [expr {$position - $half}] $line [expr {$position + $half}]] }
    }
    odb::dbBox_create $pin $tech_layer {*}$box
    $pin setPlacementStatus "FIRM"
  }
}

# Spread ports evenly over a stretch of one edge, alternating between layers
proc spread_pins {ports edge layers from to {coordinate ""}} {
  set count [llength $ports]
  set layer_count [llength $layers]
  for {set offset 0} {$offset < $layer_count} {incr offset} {
    set mine {}
    for {set index $offset} {$index < $count} {incr index $layer_count} {
      lappend mine [lindex $ports $index]
    }
    set layer [lindex $layers $offset]
    set positions [pick_evenly [free_tracks $layer $edge $from $to $coordinate] [llength $mine]]
    place_pins_at $mine $edge $layer $positions $coordinate
  }
}

# Place ports where a pin table (scripts/lef_pins.py) has them, each at the
# middle of its span on its edge and layer. Release 1.1 keeps release 1.0's
# pins this way where the ports behind them changed.
proc place_pins_from_table {file patterns} {
  set placed 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [lindex $line 0] eq "size"} {
      continue
    }
    lassign $line name layer edge from to
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [[block] findBTerm $name] eq "NULL"} {
      continue
    }
    if {$edge ni {north south east west}} {
      error "pin $name of $file lies on no edge of the die"
    }
    set position [expr {([dbu $from] + [dbu $to]) / 2}]
    place_pins_at [list $name] $edge $layer [list $position]
    incr placed
  }
  close $handle
  return $placed
}

# Pin slots across the north and south edges at once, as {layer position}
# pairs in x order, on tracks that are free on both edges
proc paired_slots {layers from to count} {
  set slots {}
  foreach layer $layers {
    set south [free_tracks $layer south $from $to]
    foreach track [free_tracks $layer north $from $to] {
      if {$track in $south} {
        lappend slots [list $layer $track]
      }
    }
  }
  return [pick_evenly [lsort -integer -index 1 $slots] $count]
}

# Place ports on one edge at {layer position} slots
proc place_pin_slots {ports edge slots} {
  foreach port $ports slot $slots {
    lassign $slot layer position
    place_pins_at [list $port] $edge $layer [list $position]
  }
}

# Place each port of a pattern that meets a pin on one edge of a block on
# the same edge of the die, or on a given edge line, level with that pin and
# on its layer
proc face_block_pins {inst edge pattern {coordinate ""}} {
  set outline [$inst getBBox]
  set placed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    if {![name_matches $pattern [[lindex $ports 0] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    switch $edge {
      west { set on_edge [expr {[$box xMin] == [$outline xMin]}] }
      east { set on_edge [expr {[$box xMax] == [$outline xMax]}] }
      south { set on_edge [expr {[$box yMin] == [$outline yMin]}] }
      north { set on_edge [expr {[$box yMax] == [$outline yMax]}] }
    }
    if {!$on_edge} {
      continue
    }
    if {$edge eq "west" || $edge eq "east"} {
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    place_pins_at [list [[lindex $ports 0] getName]] $edge $layer [list $position] $coordinate
    incr placed
  }
  puts "face_block_pins: [plain_name $inst] $edge, $placed ports"
}

# Logic cells that drive some ports, traced back through at most a number of
# gate levels and never past a register or macro
proc output_cone {ports depth} {
  set front {}
  foreach port $ports {
    lappend front [port_net $port]
  }
  set cone [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
          continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $cone]
}

# Hold cells inside a set of boxes during placement, which other cells may share
proc confine_cells {name cells boxes} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "confine_cells: $name, [llength $cells] cells in [llength $boxes] boxes"
}

# Remove the rows that lie in a band, which then takes no cells
proc remove_rows_between {low high} {
  set removed 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu $low] && [$box yMin] < [dbu $high]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "remove_rows_between: $removed rows from $low to $high um"
}

# Take the rows along the die's south and north edges out of a finished
# floorplan, with the cells on them, their rails and the vias on those
# rails, and clip to the die the straps and supply pins that reached past it
# with them. A cell's rails, gate cuts and labels, and the grid's via pads
# on its rails, stand up to 55 nm past its row, and the rows keep to the
# 0.27 um grid that the M2 tracks follow, so the first rows clear of the
# outline are the second from each edge. This runs once the pins are placed,
# because the grid ends its straps at the outermost rails of their nets,
# and those ends decide which tracks at an edge are free for pins.
proc remove_edge_rows {} {
  set die [[block] getDieArea]
  set low [$die yMin]
  set high [$die yMax]

  # rows on the edges and the cells placed in them
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $low || [$box yMax] == $high} {
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
    }
  }
  set cells 0
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbInst_destroy $inst
        incr cells
        break
      }
    }
  }

  # vias, rails and via pads on the edge lines and every M1 and M2 shape
  # that reaches past the die, and the straps above them clipped to the die
  set removed 0
  set clipped 0
  set dropped 0
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set edge_wires {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set y [lindex [$box getViaXY] 1]
          if {$y == $low || $y == $high} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        set layer [$box getTechLayer]
        set shape [list $layer [$box xMin] [expr {max([$box yMin], $low)}] [$box xMax] [expr {min([$box yMax], $high)}]]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
          if {[$box yMin] == $low || [$box yMax] == $high} {
            lappend edge_wires $shape
          }
          continue
        }
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$layer getRoutingLevel] > 2 && $middle != $low && $middle != $high} {
          odb::dbSBox_create $swire {*}$shape [$box getWireShapeType]
          lappend edge_wires $shape
          incr clipped
        } else {
          incr removed
        }
        odb::dbSBox_destroy $box
      }
    }

    # supply pins: shapes on clipped straps are clipped with them, and those
    # on removed rails and vias are dropped
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set shapes {}
        set outside 0
        foreach box [$pin getBoxes] {
          set shape [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $low)}] \
            [$box xMax] [expr {min([$box yMax], $high)}]]
          if {[$box yMin] >= $low && [$box yMax] <= $high} {
            lappend shapes $shape
            continue
          }
          set outside 1
          lassign $shape layer x0 y0 x1 y1
          set covered 0
          foreach wire $edge_wires {
            lassign $wire wire_layer wx0 wy0 wx1 wy1
            if {$wire_layer eq $layer && $x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
              set covered 1
              break
            }
          }
          if {$covered} {
            lappend shapes $shape
          } else {
            incr dropped
          }
        }
        if {!$outside} {
          continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        if {[llength $shapes] == 0} {
          continue
        }
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
      }
    }
  }
  puts "remove_edge_rows: [llength $rows] rows and $cells cells on the south and north edges,\
    $removed rail shapes and vias removed, $clipped straps clipped to the die, $dropped supply pin shapes dropped"
}
