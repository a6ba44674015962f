# Ring stop floorplan

source flow/ring_stop/setup.tcl
set_thread_count $threads

# Read the netlist, the partitions' abstracts and the constraints
read_kit_lefs $block_lefs
read_kit_liberty slow $block_libs
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file
set_kit_rules

# Span in x of the pins of a partition whose names match a pattern, in um
proc pin_span {master pattern} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[name_matches $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      if {$low eq "" || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high eq "" || [$box xMax] > $high} {
        set high [$box xMax]
      }
    }
  }
  if {$low eq ""} {
    error "no pin of [$master getName] matches $pattern"
  }
  return [list [microns $low] [microns $high]]
}

# Position of the partition pin that a port's net meets, in database units,
# or nothing where the net meets no partition pin or several
proc partition_pin {port} {
  set found {}
  foreach iterm [[port_net $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

# Free tracks of a layer on one edge, less those within a track of a supply
# strap that ends within the reach of the edge, in database units
proc tracks_clear_of_ends {layer edge from to coordinate reach} {
  set free [free_tracks $layer $edge $from $to $coordinate]
  if {$reach == 0} {
    return $free
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [[block] findTrackGrid $tech_layer]
  if {$vertical} {
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set line [edge_line $edge $coordinate]
  set reach [dbu $reach]
  set blocked {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || ![shape_on_layer $box $tech_layer]} {
          continue
        }
        if {$vertical && [$box yMin] <= $line + $reach && [$box yMax] >= $line - $reach} {
          lappend blocked [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}]]
        } elseif {!$vertical && [$box xMin] <= $line + $reach && [$box xMax] >= $line - $reach} {
          lappend blocked [list [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]]
        }
      }
    }
  }
  set tracks {}
  foreach track $free {
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $track
    }
  }
  return $tracks
}

# Move the ports of a pattern on one edge that stand within two tracks of a
# supply strap to the nearest clear track. The router shorted ports one
# track from an M6 strap, since a wide strap needs more than the least
# spacing.
proc clear_of_straps {pattern edge from to {coordinate ""} {reach 0}} {
  global edge_layers
  set moved 0
  foreach layer $edge_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
      set step [lindex [$grid getGridPatternX 0] 2]
    } else {
      set step [lindex [$grid getGridPatternY 0] 2]
    }
    set free [tracks_clear_of_ends $layer $edge $from $to $coordinate $reach]
    set clear {}
    foreach track $free {
      if {[expr {$track - $step}] in $free && [expr {$track + $step}] in $free} {
        lappend clear $track
      }
    }
    set line [edge_line $edge $coordinate]
    set placed [dict create]
    foreach port [ports_matching $pattern] {
      set pins [[[block] findBTerm $port] getBPins]
      if {[llength $pins] == 0} {
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      switch $edge {
        west { set on_line [expr {[$box xMin] == $line}] }
        east { set on_line [expr {[$box xMax] == $line}] }
        south { set on_line [expr {[$box yMin] == $line}] }
        north { set on_line [expr {[$box yMax] == $line}] }
      }
      if {[$box getTechLayer] ne $tech_layer || !$on_line} {
        continue
      }
      if {$edge eq "west" || $edge eq "east"} {
        dict set placed $port [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        dict set placed $port [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set taken [dict values $placed]
    dict for {port position} $placed {
      if {$position in $clear} {
        continue
      }
      set best ""
      foreach track $clear {
        if {$track ni $taken && ($best eq "" || abs($track - $position) < abs($best - $position))} {
          set best $track
        }
      }
      place_pins_at [list $port] $edge $layer [list $best] $coordinate
      lappend taken $best
      incr moved
    }
  }
  puts "clear_of_straps: $moved ports of $pattern moved on the $edge edge"
}

# Read the partition sizes from their abstracts
set lanes [lsort [find_instances u_lane*]]
set queues [lindex [find_instances u_queues] 0]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set queue_width [microns [[$queues getMaster] getWidth]]
set queue_height [microns [[$queues getMaster] getHeight]]

# Take the width of the lanes with the allocator's column and the east
# margin, or of tile_queues with its margins, whichever is wider. The width
# is held at the RTL freeze's 193.968 um once it covers that, since the
# outline is locked and tile_queues narrowed after the freeze.
set needed_width [round_up [expr {max($allocator_least + $lane_width + $east_margin,
  $queue_width + 2 * $queue_margin)}] 0.432]
set die_width 193.968
if {$needed_width > $die_width} {
  error "the partitions need a die $needed_width um wide, over the frozen $die_width um"
}

# Line the lanes' inject pins up under the bus pins of tile_queues, so that
# the inject bus and the eject chain jog as little as they can in the
# channel below it. The lanes keep the allocator's column at the west and
# the east margin for the ring outputs, and tile_queues stays centred, since
# its eject pins fill the middle 30% of its north edge and must stay over the
# notch floor.
lassign [pin_span [$queues getMaster] inject_flit*] queue_bus_low queue_bus_high
lassign [pin_span $lane_master inject_flit*] lane_bus_low lane_bus_high
set bus_offset [expr {($queue_bus_low + $queue_bus_high - $lane_bus_low - $lane_bus_high) / 2}]
set queue_x [expr {floor(($die_width - $queue_width) / 2 / $block_step_x) * $block_step_x}]
set lane_x [expr {round(($queue_x + $bus_offset) / $block_step_x) * $block_step_x}]
set lane_x_most [expr {floor(($die_width - $lane_width - $east_margin) / $block_step_x) * $block_step_x}]
set lane_x [expr {min(max($lane_x, $allocator_least), $lane_x_most)}]

# Take the height from the stack below the notch floor, which is 60% of the
# die since the notch takes the top 40%
set lane_pitch [round_up [expr {$lane_height + $channel_least}] $block_step_y]
set channel [expr {$lane_pitch - $lane_height}]
if {$channel > $channel_most} {
  error "channel of $channel um is over $channel_most um"
}
set queue_y [expr {$strip_height + [llength $lanes] * $lane_pitch}]
set stack_top [expr {$queue_y + $queue_height + $notch_gap}]
set die_height [round_up [expr {$stack_top / (1.0 - $notch_depth_share)}] 0.27]
set notch_depth [expr {floor($notch_depth_share * $die_height / 0.27) * 0.27}]
set floor_y [expr {$die_height - $notch_depth}]
if {$floor_y < $stack_top} {
  error "tile_queues reaches [expr {$stack_top - $floor_y}] um above the notch floor"
}
set notch_west [expr {round((1.0 - $notch_width_share) / 2 * $die_width / 0.054) * 0.054}]
set notch_east [expr {$die_width - $notch_west}]
lassign [pin_span [$queues getMaster] tile_eject*] eject_low eject_high
if {$queue_x + $eject_low < $notch_west || $queue_x + $eject_high > $notch_east} {
  error "the eject pins of tile_queues reach beyond the notch floor"
}

# Lay out the die as a rectangle with the notch cut out of its north edge
set outline [list 0 0 $die_width 0 $die_width $die_height $notch_east $die_height \
  $notch_east $floor_y $notch_west $floor_y $notch_west $die_height 0 $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
make_kit_tracks
puts [format "floorplan: %.3f x %.3f um, notch %.3f x %.3f um (%.1f%% x %.1f%%), channel %.3f um, lanes at x %.3f, queues at x %.3f" \
  $die_width $die_height [expr {$notch_east - $notch_west}] $notch_depth \
  [expr {100 * ($notch_east - $notch_west) / $die_width}] [expr {100 * $notch_depth / $die_height}] \
  $channel $lane_x $queue_x]

# Place the partitions: lanes from the south, tile_queues under the notch
set planned {}
foreach inst $lanes {
  regexp {u_lane([0-9]+)} [plain_name $inst] -> lane
  set y [expr {$strip_height + $lane * $lane_pitch}]
  place_macro_query [plain_name $inst] $lane_x $y R0
  lappend planned [plain_name $inst] R0
}
place_macro_query u_queues $queue_x $queue_y R0
lappend planned u_queues R0
check_macros $planned

# Take out the row under the notch floor, whose upper rail would lie on the
# floor, where the grid leaves it off
remove_rows_between [expr {$floor_y - 0.27}] $floor_y

# Cut rows around the partitions and add taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo

# Centres of the partitions' supply pin shapes, as {net x y} in um. The
# drop analysis draws a hardened partition's current at the middle of each
# of its supply pin shapes, so the top's straps land there.
proc partition_supply_centres {} {
  set centres {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      set type [$mterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          set outline [$inst getBBox]
          lappend centres [list [$mterm getName] [microns [expr {([$rect xMin] + [$rect xMax]) / 2}]] \
            [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]] [microns [$outline xMin]] [microns [$outline xMax]]]
        }
      }
    }
  }
  return $centres
}

# Centres of the west straps of the M7 pairs: a pair over the middle of
# every partition supply pin, VDD to the west and VSS to the east, and a pair every strap pitch
# elsewhere. A pair whose partition ends within a strap of the middle is
# moved inward, so that both straps land on the partition.
proc m7_straps {} {
  global m7_width m7_spacing strap_pitch m7_offset die_width
  set pair [expr {$m7_width + $m7_spacing}]
  set middles {}
  foreach centre [partition_supply_centres] {
    lassign $centre net x y low high
    set x [expr {min(max($x, $low + $pair / 2), $high - $pair / 2)}]
    set merged 0
    foreach taken $middles {
      if {abs($taken - $x) < 0.1} {
        set merged 1
      }
    }
    if {!$merged} {
      lappend middles $x
    }
  }
  set pairs {}
  foreach x [lsort -real $middles] {
    lappend pairs [expr {$x - $pair / 2}]
  }
  for {set x [expr {$m7_offset + $m7_width / 2}]} {$x + $pair + $m7_width / 2 < $die_width} {set x [expr {$x + $strap_pitch}]} {
    set clear 1
    foreach middle $middles {
      if {abs($middle - ($x + $pair / 2)) < 2 * $pair + 0.001} {
        set clear 0
      }
    }
    if {$clear} {
      lappend pairs $x
    }
  }
  return [lsort -real $pairs]
}

# Build the grid. Between the partitions, rails on M1 and M2 climb by M5 and
# M6 straps. M7 straps run over everything and meet the partitions' M6
# pins, and M8 and M9 carry the supply from the bumps. The M5 and M6 straps
# stand 5.376 um apart (112 M5 and 84 M6 tracks), half the M7 pitch: at
# 10.8 um the rails of the inject repeaters' row in the channel between
# lanes 1 and 2 ran up to 5.4 um to a via stack up to M5, which
# carried 0.22 mA, and that M5 strap carried 0.35 mA 6 um up to the
# channel's one M6 pair, for 2.98% of drop (run ring_stop-16).
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset 0.513
set m7_pairs [m7_straps]
foreach x $m7_pairs {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -offset $x \
    -pitch $die_width -number_of_straps 1 -starts_with POWER
}

# Run M8 pairs at a pitch that every partition's pin rows fall on, each pair
# centred between a VSS and a VDD pin row, so that a VDD strap lies just
# above each VDD pin and a VSS strap just below each VSS pin. The lanes'
# and tile_queues' rows are 10.8 um apart and the partitions stand a
# multiple of 3.6 um apart, which the pitch follows.
set rows {}
foreach centre [partition_supply_centres] {
  lassign $centre net x y
  if {$net eq "VDD"} {
    lappend rows $y
  }
}
set residues [dict create]
foreach centre [partition_supply_centres] {
  lassign $centre net x y
  if {$net ne "VSS"} {
    continue
  }
  foreach above $rows {
    if {$above > $y && $above - $y < 0.5} {
      dict incr residues [format %.3f [expr {fmod(($above + $y) / 2, $m8_pitch)}]]
    }
  }
}
set m8_pair_offset ""
set most 0
dict for {residue count} $residues {
  if {$count > $most} {
    set most $count
    set m8_pair_offset $residue
  }
}
puts "grid: M8 pairs centred at $m8_pair_offset um plus multiples of $m8_pitch um, over $most pin row pairs;\
  offsets of all pin row pairs: [lsort -stride 2 -index 0 [dict get $residues]]"
set m8_first [expr {fmod($m8_pair_offset - ($m8_width + $m8_spacing) / 2 + $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_first -starts_with GROUND

# Run M9 pairs at a pitch that divides the bump pitch, so that every bump
# stands over a VDD strap and the VSS bumps, offset by 22.4 um, lie within
# 0.6 um of a VSS strap. A pad of 16 um then covers two or three straps of
# its rail.
set per_bump [expr {$bump_pitch / $m9_pitch}]
set vss_miss [expr {abs(fmod($vss_bump_x - $vdd_bump_x - $m9_pitch / 2, $m9_pitch))}]
if {abs($per_bump - round($per_bump)) > 1e-6 || min($vss_miss, $m9_pitch - $vss_miss) > 0.6} {
  error "M9 pitch $m9_pitch um does not fit the bumps"
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $vdd_bump_x -starts_with POWER
puts "grid: [llength $m7_pairs] M7 pairs, M8 pairs from $m8_first um and M9 pairs from $vdd_bump_x um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default arrays put V6 and V8 cuts closer than the layout rules allow,
# so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ring_lane tile_queues} -halo $block_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# Place the ring and throttle ports on the west and east edges, each ring bit
# facing the lane pin that it feeds, so that the wires cross the margins
# straight
foreach inst $lanes {
  face_block_pins $inst west ring_in_*
  face_block_pins $inst east ring_out_*
}

# Move each ring port that came to lie on or beside a supply strap of the
# top to the nearest clear track of its layer. The lanes' pins follow the
# lanes' own grid, so some of them face the top's M6 straps.
clear_of_straps {ring_in_*} west 0 $die_height
clear_of_straps {ring_out_*} east 0 $die_height

spread_pins [ports_matching throttle_in_*] west $edge_layers 0.5 [expr {$strip_height - 0.5}]
spread_pins [ports_matching throttle_out_*] east $edge_layers 0.5 [expr {$strip_height - 0.5}]

# Place the tile ports on the notch, each inject port on the wall on the side
# of its pin on tile_queues and the eject port on the floor above its pins.
# The inject pins take the lowest stretch of each wall, ordered by how far
# the pin that each feeds lies from the wall, nearest at the floor, so that
# the buses turn down to tile_queues without crossing.
set die_middle [expr {[dbu $die_width] / 2}]
set wall_ports [dict create east {} west {}]
foreach port [ports_matching {tile_inject_valid* tile_inject_ready* tile_inject_flit*}] {
  lassign [partition_pin $port] x y
  if {$x < $die_middle} {
    dict lappend wall_ports east [list [expr {abs($x - [dbu $notch_west])}] $port]
  } else {
    dict lappend wall_ports west [list [expr {abs($x - [dbu $notch_east])}] $port]
  }
}
set wall_from [expr {$floor_y + 0.5}]
set wall_to [expr {$floor_y + $wall_stretch}]

# A wall is named by the side of the die that it bounds, so the notch's west
# wall is an east edge. The flanks' M6 straps stop short of the walls, where
# the M7 pairs end them, so the pins keep clear of every strap that ends
# within the reach of the wall too. A pin 0.4 um from a strap's end was
# shorted to it by the router.
foreach edge {east west} wall_x [list $notch_west $notch_east] {
  set ordered [lmap entry [lsort -integer -index 0 [dict get $wall_ports $edge]] {lindex $entry 1}]
  set layer_count [llength $edge_layers]
  for {set offset 0} {$offset < $layer_count} {incr offset} {
    set mine {}
    for {set index $offset} {$index < [llength $ordered]} {incr index $layer_count} {
      lappend mine [lindex $ordered $index]
    }
    set layer [lindex $edge_layers $offset]
    set free [tracks_clear_of_ends $layer $edge $wall_from $wall_to $wall_x $wall_reach]
    set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set step [lindex [$grid getGridPatternY 0] 2]
    set tracks {}
    foreach track $free {
      if {[expr {$track - $step}] in $free && [expr {$track + $step}] in $free} {
        lappend tracks $track
      }
    }
    puts "wall: [llength $mine] $layer pins on the $edge edge at x $wall_x, [llength $tracks] of [llength $free] free tracks clear of straps"
    place_pins_at $mine $edge $layer [pick_evenly $tracks [llength $mine]] $wall_x
  }
}
face_block_pins $queues north tile_eject* $floor_y

# Place clocks, resets, scan and the register port in the west part of the
# south edge, where release 1.0 put them. That release gave each scan port
# the free track nearest the partition pin that it met, and the register
# port the tracks just east of them, near the allocator's column. Release
# 1.1 chains the scan flops differently but keeps every pin, since the chip
# is wired to them.
set frozen [place_pins_from_table flow/pins/ring_stop.pins {clk rst_n scan_en scan_in* scan_out* reg_*}]
puts "floorplan: $frozen south-edge pins placed as in release 1.0"

# Take out the rows on the south and north edges
remove_edge_rows

# Check and save
check_macros $planned
check_supplies floorplan
save_stage floorplan
