# Spare reach on a routed layout

# Placement's repairs, the clock tree and the global route move the spare
# sets away from the spots that place_spares planned for them. On
# tile_queues that left the middle of the south edge, in the 6.5 um gap
# between two header SRAMs, 26.0 to 28.9 um from the nearest spare of each
# type at the final layout, against a reach of 25 um (runs tile_queues-17
# and tile_queues-19), and four trials that held sets from placement on
# did not close it without losing flat timing (run tile_queues-20). The
# change stage therefore moves sets on the routed layout, where nothing
# else moves any more.
#
# Each round finds the core point farthest from every set (set middles, on a
# 1 um grid outside the macros, as place_spares samples it), the free pair
# of rows nearest to that point, and the set whose move there leaves the
# farthest point nearest. A round that does not bring the farthest point
# nearer moves nothing. The rounds end once every point lies within the
# reach less the margin, which stands for the spread of a set's cells.
# The caller opens an incremental global route before and routes the nets
# of the returned cells after.

# Middles and cells of the spare sets, as a dict of set number to
# {x y cells}
proc spare_sets {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^spare_[a-z0-9]+_(\d+)(_select)?$} [$inst getName] -> number]} {
      dict lappend cells $number $inst
    }
  }
  set sets [dict create]
  dict for {number insts} $cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
      set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
    }
    dict set sets $number [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  return $sets
}

# Core points on a 1 um grid, outside the macros and a row height around them
proc spare_samples {row_height} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set outline {}
  foreach point [[[block] getDieAreaPolygon] getPoints] {
    lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
  }
  set core [[block] getCoreArea]
  set low_x [microns [$core xMin]]
  set low_y [microns [$core yMin]]
  set high_x [microns [$core xMax]]
  set high_y [microns [$core yMax]]
  set columns [expr {int(ceil($high_x - $low_x))}]
  set lines [expr {int(ceil($high_y - $low_y))}]
  set samples {}
  for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {$low_y + $line * ($high_y - $low_y) / $lines}]
    for {set column 0} {$column <= $columns} {incr column} {
      set x [expr {$low_x + $column * ($high_x - $low_x) / $columns}]
      set hidden 0
      foreach box $macros {
        lassign $box box_low_x box_low_y box_high_x box_high_y
        if {$x >= $box_low_x - $row_height && $x <= $box_high_x + $row_height
            && $y >= $box_low_y - $row_height && $y <= $box_high_y + $row_height} {
          set hidden 1
          break
        }
      }
      if {!$hidden && [spare_inside_outline $x $y $outline]} {
        lappend samples [list $x $y]
      }
    }
  }
  return $samples
}

# Free stretches of the rows within a square around a point, as a dict of
# row bottom (um) to {orientation {{low high} ...}}. The macros split a row
# into several at one height. Every placed cell, macro halo and hard
# blockage takes its span out of the rows it covers.
proc spare_free_rows {x y radius} {
  set rows [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_y [microns [$box yMin]]
    set low [expr {max([microns [$box xMin]], $x - $radius)}]
    set high [expr {min([microns [$box xMax]], $x + $radius)}]
    if {abs($row_y - $y) > $radius || $high <= $low} {
      continue
    }
    if {[dict exists $rows $row_y]} {
      set spans [lindex [dict get $rows $row_y] 2]
    } else {
      set spans {}
    }
    lappend spans [list $low $high]
    dict set rows $row_y [list [$row getOrient] [microns [$box yMax]] $spans]
  }
  set window [list [dbu [expr {$x - $radius - 1}]] [dbu [expr {$y - $radius - 1}]] \
    [dbu [expr {$x + $radius + 1}]] [dbu [expr {$y + $radius + 1}]]]
  set taken {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && ([$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2]
        || [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3])} {
      continue
    }
    set grow {0 0 0 0}
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend taken [list [microns [expr {[$box xMin] - [lindex $grow 0]}]] \
      [microns [expr {[$box yMin] - [lindex $grow 1]}]] \
      [microns [expr {[$box xMax] + [lindex $grow 2]}]] \
      [microns [expr {[$box yMax] + [lindex $grow 3]}]]]
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set free [dict create]
  dict for {row_y row} $rows {
    lassign $row orient row_top spans
    foreach box $taken {
      lassign $box box_low_x box_low_y box_high_x box_high_y
      if {$box_low_y >= $row_top - 1e-4 || $box_high_y <= $row_y + 1e-4} {
        continue
      }
      set left {}
      foreach span $spans {
        lassign $span low high
        if {$box_high_x <= $low || $box_low_x >= $high} {
          lappend left $span
          continue
        }
        if {$box_low_x > $low} {
          lappend left [list $low $box_low_x]
        }
        if {$box_high_x < $high} {
          lappend left [list $box_high_x $high]
        }
      }
      set spans $left
    }
    dict set free $row_y [list $orient $spans]
  }
  return $free
}

# Nearest spot to a point for a set of two rows, as {x y lower upper
# distance}, with the set's middle measured from the point
proc spare_free_spot {x y free row_height width height site} {
  set best {}
  set best_distance 1e30
  dict for {low_y lower} $free {
    set upper_y [expr {round(($low_y + $row_height) * 1000) / 1000.0}]
    set upper {}
    dict for {row_y row} $free {
      if {abs($row_y - $upper_y) < 1e-4} {
        set upper $row
      }
    }
    if {$upper eq {}} {
      continue
    }
    foreach low_span [lindex $lower 1] {
      foreach high_span [lindex $upper 1] {
        set low [expr {max([lindex $low_span 0], [lindex $high_span 0])}]
        set high [expr {min([lindex $low_span 1], [lindex $high_span 1])}]
        set low [expr {ceil($low / $site - 1e-6) * $site}]
        if {$high - $low < $width - 1e-6} {
          continue
        }
        set spot_x [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set spot_x [expr {$low + floor(($spot_x - $low) / $site + 1e-6) * $site}]
        set distance [expr {hypot($spot_x + $width / 2 - $x, $low_y + $height / 2 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $spot_x $low_y [lindex $lower 0] [lindex $upper 0] $distance]
        }
      }
    }
  }
  return $best
}

proc mend_spare_reach {{reach 25.0} {margin 3.0} {rounds 4}} {
  set db [ord::get_db]
  set aim [expr {$reach - $margin}]

  # Measure one set as place_spares lays it
  set line_width {0.0 0.0}
  foreach {format master_name inputs line} [spare_set_cells] {
    set master [$db findMaster $master_name]
    set row_height [microns [$master getHeight]]
    lset line_width $line [expr {[lindex $line_width $line] + [microns [$master getWidth]]}]
  }
  set width [tcl::mathfunc::max {*}$line_width]
  set height [expr {2 * $row_height}]
  set site [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
  set samples [spare_samples $row_height]

  set moved {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set sets [spare_sets]
    if {[dict size $sets] < 2} {
      error "mend_spare_reach: fewer than two spare sets"
    }

    # Nearest and second nearest set of every point
    set nearest {}
    set worst 0.0
    set far {}
    foreach sample $samples {
      lassign $sample x y
      set first 1e30
      set first_set {}
      set second 1e30
      dict for {number entry} $sets {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$distance < $first} {
          set second $first
          set first $distance
          set first_set $number
        } elseif {$distance < $second} {
          set second $distance
        }
      }
      lappend nearest [list $first $first_set $second]
      if {$first > $worst} {
        set worst $first
        set far $sample
      }
    }
    puts [format "mend_spare_reach: round %d, the farthest point (%.2f, %.2f) lies %.2f um from a set's middle, aim %.2f um" \
      $round {*}$far $worst $aim]
    if {$worst <= $aim} {
      break
    }

    # Free spot nearest to that point
    lassign $far far_x far_y
    set spot [spare_free_spot $far_x $far_y [spare_free_rows $far_x $far_y $aim] $row_height $width $height $site]
    if {$spot eq {}} {
      puts "mend_spare_reach: no free pair of rows within $aim um of the point"
      break
    }
    lassign $spot spot_x spot_y lower upper
    set middle_x [expr {$spot_x + $width / 2}]
    set middle_y [expr {$spot_y + $height / 2}]

    # Of the six sets nearest to the spot, the nearest whose move there
    # brings every point within the aim, since its wires grow least, or
    # else the one that leaves the farthest point nearest
    set candidates {}
    dict for {number entry} $sets {
      lappend candidates [list $number [expr {hypot([lindex $entry 0] - $middle_x, [lindex $entry 1] - $middle_y)}]]
    }
    set best {}
    set best_worst 1e30
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
      set number [lindex $candidate 0]
      set candidate_worst 0.0
      foreach sample $samples entry $nearest {
        lassign $entry first first_set second
        set distance [expr {$first_set eq $number ? $second : $first}]
        set distance [expr {min($distance, hypot($middle_x - [lindex $sample 0], $middle_y - [lindex $sample 1]))}]
        if {$distance > $candidate_worst} {
          set candidate_worst $distance
        }
      }
      if {$candidate_worst < $best_worst} {
        set best_worst $candidate_worst
        set best $number
      }
      if {$best_worst <= $aim} {
        break
      }
    }
    if {$best_worst >= $worst} {
      puts [format "mend_spare_reach: no move brings the farthest point nearer than %.2f um" $worst]
      break
    }

    # Move the set's cells into the spot, each row packed from its left end
    # in the order of place_spares
    set insts [lindex [dict get $sets $best] 2]
    lassign [dict get $sets $best] old_x old_y
    set orientations [list $lower $upper]
    set cell_x [list $spot_x $spot_x]
    foreach {format master_name inputs line} [spare_set_cells] {
      set inst [[block] findInst [format $format $best]]
      if {$inst eq "NULL"} {
        error "mend_spare_reach: set $best has no [format $format $best]"
      }
      $inst setOrient [lindex $orientations $line]
      $inst setLocation [dbu [lindex $cell_x $line]] [dbu [expr {$spot_y + $line * $row_height}]]
      lset cell_x $line [expr {[lindex $cell_x $line] + [microns [[$inst getMaster] getWidth]]}]
      lappend moved $inst
    }
    puts [format "mend_spare_reach: set %d moved from (%.2f, %.2f) to (%.2f, %.2f), the farthest point now %.2f um from a set's middle" \
      $best $old_x $old_y $middle_x $middle_y $best_worst]
  }
  return [lsort -unique $moved]
}
