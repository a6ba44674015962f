# Spare cells

# Cells of a spare set: name, master, inputs tied low, and row (lower or
# upper). The AO22 and the inverter beside it stand in for a MUX2, which the
# kit lacks.
proc spare_set_cells {} {
  return {
    spare_tie_%d TIELOx1_ASAP7_75t_L {} 0
    spare_nand2_%d NAND2x1_ASAP7_75t_L {A B} 0
    spare_nor2_%d NOR2x1_ASAP7_75t_L {A B} 0
    spare_aoi21_%d AOI21x1_ASAP7_75t_L {A1 A2 B} 0
    spare_mux2_%d AO22x1_ASAP7_75t_L {A1 A2 B1 B2} 0
    spare_mux2_%d_select INVx1_ASAP7_75t_L {A} 1
    spare_inverter_%d INVx1_ASAP7_75t_L {A} 1
    spare_buffer_%d BUFx2_ASAP7_75t_L {A} 1
    spare_flop_%d SDFHx1_ASAP7_75t_L {D} 1
  }
}

# Point inside or on a rectilinear outline
proc spare_inside_outline {x y outline} {
  set inside 0
  set count [expr {[llength $outline] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
    set next [expr {2 * (($index + 1) % $count)}]
    lassign [lrange $outline $next [expr {$next + 1}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return 1
    }
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Nearest free spot for a set in a pair of rows, as {x y lower upper
# distance}, measured from the set's centre
proc spare_spot {x y pairs keepouts taken width height site} {
  set best {}
  set best_distance 1e30
  foreach pair $pairs {
    lassign $pair low_x low_y high_x lower upper
    set dy [expr {$low_y + $height / 2 - $y}]
    if {abs($dy) >= $best_distance} {
      continue
    }
    set spot_x [expr {min(max($x - $width / 2, $low_x), $high_x - $width)}]
    set spot_x [expr {$low_x + floor(($spot_x - $low_x) / $site + 1e-6) * $site}]
    set high_y [expr {$low_y + $height}]
    set blocked 0
    foreach other [concat $keepouts $taken] {
      lassign $other other_low_x other_low_y other_high_x other_high_y
      if {$spot_x < $other_high_x && $other_low_x < $spot_x + $width
          && $low_y < $other_high_y && $other_low_y < $high_y} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set distance [expr {hypot($spot_x + $width / 2 - $x, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $spot_x $low_y $lower $upper $distance]
    }
  }
  return $best
}

# Nearest flop of a list of {x y inst} to a point
proc nearest_flop {flops x y} {
  set nearest {}
  set nearest_distance 1e30
  foreach entry $flops {
    set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [lindex $entry 2]
    }
  }
  return $nearest
}

# Spare sets after global placement, each type within reach of every point
# of the core. Spots are planned 3 um inside the reach, for the spread of a
# set, the sampling and the legalizer. The share is 2.5% rather than 2%
# because the clock tree and hold buffers added 16% to the lane's cell area
# from placement to routing.
proc place_spares {{share 0.025} {reach 25.0} {margin 3.0}} {
  set db [ord::get_db]
  set aim [expr {$reach - $margin}]
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "place_spares: spare cells exist already ([$inst getName])"
    }
  }

  # Measure one set
  set line_width {0.0 0.0}
  set gate_area 0.0
  set tie_area 0.0
  foreach {format master_name inputs line} [spare_set_cells] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "place_spares: no cell $master_name"
    }
    set cell_width [microns [$master getWidth]]
    set row_height [microns [$master getHeight]]
    lset line_width $line [expr {[lindex $line_width $line] + $cell_width}]
    if {[string match TIE* $master_name]} {
      set tie_area [expr {$tie_area + $cell_width * $row_height}]
    } else {
      set gate_area [expr {$gate_area + $cell_width * $row_height}]
    }
  }
  set width [tcl::mathfunc::max {*}$line_width]
  set height [expr {2 * $row_height}]

  # Collect macros, halos and hard blockages
  set macros {}
  set keepouts {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend keepouts [list [microns [expr {[$box xMin] - [lindex $grow 0]}]] \
      [microns [expr {[$box yMin] - [lindex $grow 1]}]] \
      [microns [expr {[$box xMax] + [lindex $grow 2]}]] \
      [microns [expr {[$box yMax] + [lindex $grow 3]}]]]
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }

  # Pair rows that can hold a set
  set rows_at [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site [microns [[$row getSite] getWidth]]
  }
  set pairs {}
  dict for {low_y lowers} $rows_at {
    set upper_y [expr {$low_y + [dbu $row_height]}]
    if {![dict exists $rows_at $upper_y]} {
      continue
    }
    foreach lower $lowers {
      foreach upper [dict get $rows_at $upper_y] {
        set low_x [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set high_x [expr {min([lindex $lower 1], [lindex $upper 1])}]
        if {[microns [expr {$high_x - $low_x}]] >= $width} {
          lappend pairs [list [microns $low_x] [microns $low_y] [microns $high_x] [lindex $lower 2] [lindex $upper 2]]
        }
      }
    }
  }
  if {[llength $pairs] == 0} {
    error "place_spares: no pair of rows holds a set"
  }

  # Count the sets for the share, spares included in the total
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set share_sets [expr {int(ceil($share * $cell_area / ($gate_area - $share * ($gate_area + $tie_area))))}]

  # Sample the core on a 1 um grid. Points within a row height of a macro
  # count as the macro's, because a strip that thin (such as the 0.024 um
  # between stacked SRAMs) holds no cell.
  set core [[block] getCoreArea]
  set outline {}
  foreach point [[[block] getDieAreaPolygon] getPoints] {
    lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
  }
  set core_low_x [microns [$core xMin]]
  set core_low_y [microns [$core yMin]]
  set core_high_x [microns [$core xMax]]
  set core_high_y [microns [$core yMax]]
  set columns [expr {int(ceil($core_high_x - $core_low_x))}]
  set lines [expr {int(ceil($core_high_y - $core_low_y))}]
  set samples {}
  for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {$core_low_y + $line * ($core_high_y - $core_low_y) / $lines}]
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {$core_low_x + $column * ($core_high_x - $core_low_x) / $columns}]
      set hidden 0
      foreach box $macros {
        lassign $box low_x low_y high_x high_y
        if {$x >= $low_x - $row_height && $x <= $high_x + $row_height
            && $y >= $low_y - $row_height && $y <= $high_y + $row_height} {
          set hidden 1
          break
        }
      }
      if {!$hidden && [spare_inside_outline $x $y $outline]} {
        lappend samples [list $x $y]
      }
    }
  }

  # Lay the grid, tightened until the share is met
  set pitch [expr {$aim * sqrt(2.0)}]
  while {1} {
    set taken {}
    set spots {}
    set grid_x [expr {int(ceil(($core_high_x - $core_low_x) / $pitch))}]
    set grid_y [expr {int(ceil(($core_high_y - $core_low_y) / $pitch))}]
    set step_x [expr {($core_high_x - $core_low_x) / $grid_x}]
    set step_y [expr {($core_high_y - $core_low_y) / $grid_y}]
    for {set row 0} {$row < $grid_y} {incr row} {
      for {set column 0} {$column < $grid_x} {incr column} {
        set x [expr {$core_low_x + ($column + 0.5) * $step_x}]
        set y [expr {$core_low_y + ($row + 0.5) * $step_y}]
        set spot [spare_spot $x $y $pairs $keepouts $taken $width $height $site]
        if {$spot eq {} || [lindex $spot 4] > $pitch / 2} {
          continue
        }
        lassign $spot spot_x spot_y
        set crowded 0
        foreach other $spots {
          if {hypot([lindex $other 0] - $spot_x, [lindex $other 1] - $spot_y) < $pitch / 2} {
            set crowded 1
            break
          }
        }
        if {$crowded} {
          continue
        }
        lappend spots $spot
        lappend taken [list [expr {$spot_x - $site}] $spot_y [expr {$spot_x + $width + $site}] [expr {$spot_y + $height}]]
      }
    }
    if {[llength $spots] >= $share_sets} {
      break
    }
    set pitch [expr {$pitch * 0.99}]
    if {$pitch < 2 * $width} {
      error "place_spares: the rows hold fewer than $share_sets sets"
    }
  }
  set grid_sets [llength $spots]

  # Find points out of reach
  set open {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e30
    foreach spot $spots {
      set distance [expr {hypot([lindex $spot 0] + $width / 2 - $x, [lindex $spot 1] + $height / 2 - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $aim} {
      lappend open [list $x $y $nearest]
    }
  }

  # Cover the farthest open point, pulled toward its open neighbours
  set unreachable {}
  while {[llength $open] > 0} {
    set far [lindex [lsort -real -decreasing -index 2 $open] 0]
    lassign $far far_x far_y
    set sum_x 0.0
    set sum_y 0.0
    set near 0
    foreach point $open {
      if {hypot([lindex $point 0] - $far_x, [lindex $point 1] - $far_y) <= $aim} {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr near
      }
    }
    set best {}
    set best_count -1
    foreach pull {0.0 0.5 1.0} {
      set x [expr {$far_x + $pull * ($sum_x / $near - $far_x)}]
      set y [expr {$far_y + $pull * ($sum_y / $near - $far_y)}]
      set spot [spare_spot $x $y $pairs $keepouts $taken $width $height $site]
      if {$spot eq {}} {
        continue
      }
      set middle_x [expr {[lindex $spot 0] + $width / 2}]
      set middle_y [expr {[lindex $spot 1] + $height / 2}]
      if {hypot($middle_x - $far_x, $middle_y - $far_y) > $aim} {
        continue
      }
      set count 0
      foreach point $open {
        if {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y) <= $aim} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $spot
        set best_count $count
      }
    }

    # Skip a point that no set can reach
    if {$best eq {}} {
      lappend unreachable $far
      set open [lrange [lsort -real -decreasing -index 2 $open] 1 end]
      continue
    }
    lassign $best spot_x spot_y
    lappend spots $best
    lappend taken [list [expr {$spot_x - $site}] $spot_y [expr {$spot_x + $width + $site}] [expr {$spot_y + $height}]]
    set middle_x [expr {$spot_x + $width / 2}]
    set middle_y [expr {$spot_y + $height / 2}]
    set still {}
    foreach point $open {
      if {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y) > $aim} {
        lappend still $point
      }
    }
    set open $still
  }
  # Drop redundant sets while the share holds
  set covering [dict create]
  set reached {}
  foreach spot $spots {
    set middle_x [expr {[lindex $spot 0] + $width / 2}]
    set middle_y [expr {[lindex $spot 1] + $height / 2}]
    set points {}
    set index 0
    foreach sample $samples {
      if {hypot([lindex $sample 0] - $middle_x, [lindex $sample 1] - $middle_y) <= $aim} {
        lappend points $index
        dict incr covering $index
      }
      incr index
    }
    lappend reached $points
  }
  set kept {}
  set count [llength $spots]
  foreach spot $spots points $reached {
    set needed 0
    foreach index $points {
      if {[dict get $covering $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed || $count <= $share_sets} {
      lappend kept $spot
      continue
    }
    foreach index $points {
      dict incr covering $index -1
    }
    incr count -1
  }
  set dropped [expr {[llength $spots] - [llength $kept]}]
  set spots $kept

  puts [format "place_spares: %d sets (%d for the share): %d on a %.2f x %.2f um grid, %d in its gaps, %d dropped, %d of %d core points out of reach" \
    [llength $spots] $share_sets $grid_sets $step_x $step_y [expr {[llength $spots] + $dropped - $grid_sets}] \
    $dropped [llength $unreachable] [llength $samples]]
  if {[llength $unreachable] > 0} {
    set worst [lindex [lsort -real -decreasing -index 2 $unreachable] 0]
    puts [format "place_spares: no set fits within %.1f um of %d core points, the worst at (%.2f, %.2f) with %.1f um" \
      $aim [llength $unreachable] {*}$worst]
  }

  # Find the chain flops, and those clocked straight from a clock port
  set chain_flops {}
  set free_clock_flops {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend chain_flops [list [microns $x] [microns $y] $inst]
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0} {
      lappend free_clock_flops [list [microns $x] [microns $y] $inst]
    }
  }
  if {[llength $chain_flops] == 0 || [llength $free_clock_flops] == 0} {
    error "place_spares: no flop on a scan chain, or none on a clock port"
  }

  # Build the sets
  set spots [lsort -real -index 0 [lsort -real -index 1 $spots]]
  set number 0
  foreach spot $spots {
    lassign $spot x y lower upper
    set orientations [list $lower $upper]
    set cell_x [list $x $x]
    set tie_net [odb::dbNet_create [block] [format spare_tie_%d $number]]
    foreach {format master_name inputs line} [spare_set_cells] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create [block] $master [format $format $number]]
      $inst setOrient [lindex $orientations $line]
      $inst setLocation [dbu [lindex $cell_x $line]] [dbu [expr {$y + $line * $row_height}]]
      $inst setPlacementStatus PLACED
      lset cell_x $line [expr {[lindex $cell_x $line] + [microns [$master getWidth]]}]
      foreach pin $inputs {
        [$inst findITerm $pin] connect $tie_net
      }
      if {[string match TIE* $master_name]} {
        [$inst findITerm L] connect $tie_net
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
        continue
      }

      # Splice the flop in ahead of the nearest chain flop. Clock it like
      # the nearest flop behind no clock gate, because a spare behind a gate
      # keeps its own state while the gate is off, and the equivalence proof
      # cannot decide a register that matches nothing and holds itself.
      set nearest [nearest_flop $chain_flops $x $y]
      set clocked_like [nearest_flop $free_clock_flops $x $y]
      [$inst findITerm CLK] connect [[$clocked_like findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
      set next_scan_in [$nearest findITerm SI]
      set chain_net [$next_scan_in getNet]
      $next_scan_in disconnect
      [$inst findITerm SI] connect $chain_net
      set scan_out [odb::dbNet_create [block] [format spare_flop_%d_scan_out $number]]
      [$inst findITerm QN] connect $scan_out
      $next_scan_in connect $scan_out
    }
    $tie_net setDoNotTouch 1
    incr number
  }

  # Report the share
  set spare_area [expr {$number * $gate_area}]
  set total [expr {$cell_area + $number * ($gate_area + $tie_area)}]
  puts [format "place_spares: %.1f um2 of spare gates, %.2f%% of %.1f um2 of cells, %d flops added to the chains" \
    $spare_area [expr {100 * $spare_area / $total}] $total $number]
  return $number
}
