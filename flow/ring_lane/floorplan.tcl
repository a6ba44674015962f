# Ring lane floorplan

source flow/ring_lane/setup.tcl
set_thread_count $threads

# Read the netlist and constraints
read_kit_lefs
read_kit_liberty slow
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file
set_kit_rules

# Open the held outline
set sram_area [macro_area]
set cell_area [scan_cell_area]
set outline [list 0 0 $core_width $core_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
make_kit_tracks
puts [format "floorplan: %.3f x %.3f um, scan cells %.1f um2, SRAMs %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $sram_area \
  [expr {$cell_area / ($core_width * $core_height - $sram_area)}]]

# Place the data SRAMs back to back in the middle of the south edge, flipped
# so that their data pins face the west and east cell areas from the upper
# part of their edge, near the band. The header SRAM takes the south edge
# west of them, with its pins facing west.
set sram_width [lindex [master_size fakeram7_64x256] 0]
set header_width [lindex [master_size fakeram7_64x28] 0]
set side_width [expr {floor(($core_width - 2 * $sram_width) / 2 / 0.054) * 0.054}]
set header_x [expr {$side_width - 2 * $sram_halo_x - $header_width}]
place_macro_query *u_data_low $side_width $sram_lift MX
place_macro_query *u_data_high [expr {$side_width + $sram_width}] $sram_lift R180
place_macro_query *u_header $header_x 0 R0
check_macros $sram_orientations

# Cut rows around the SRAMs and add taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Keep cells off a strip beside the pin edge of each data SRAM, beyond its
# halo and the end caps of the rows there
foreach pattern {*u_data_low *u_data_high} {
  set inst [lindex [find_instances $pattern] 0]
  set box [$inst getBBox]
  set gap [dbu [expr {$sram_halo_x + 4 * 0.054}]]
  if {[$inst getOrient] eq "MX"} {
    set strip_east [expr {[$box xMin] - $gap}]
    set strip_west [expr {$strip_east - [dbu $pin_strip]}]
  } else {
    set strip_west [expr {[$box xMax] + $gap}]
    set strip_east [expr {$strip_west + [dbu $pin_strip]}]
  }
  odb::dbBlockage_create [block] $strip_west [$box yMin] $strip_east [expr {[$box yMax] + [dbu $sram_halo_y]}]
}

# Build the grid
partition_grid $strap_pitch [list $sram_halo_x $sram_halo_y]

# Place the clock, reset and scan pins, the allocator's group and the ring
# input in bit order on the west edge. The lane has one scan chain since
# release 1.1; the slots of release 1.0's second chain stay free, so that
# every other pin stays where the top's ring ports face it.
set west_pins [concat \
  [ports_matching {clk rst scan_en}] [ports_matching scan_in*] [list {}] [ports_matching scan_out*] [list {}] \
  [ports_matching {arrival_* ctl_* stop_id* loop_threshold*}] \
  [ports_matching ring_in_valid] \
  [ports_matching ring_in_flit*]]
spread_pins $west_pins west $edge_layers 0.5 [expr {$core_height - 0.5}]

# Place the ring output on the east edge
spread_pins [concat [ports_matching ring_out_valid] [ports_matching ring_out_flit*]] \
  east $edge_layers 0.5 [expr {$core_height - 0.5}]

# Place the flit pins on the north and south edges. Each bit of a lane's
# flit output lines up with the same bit of the swap input of the lane beside
# it, so every swap wire at the top crosses one channel straight. These pins
# take M5, the one vertical layer that is free above the SRAMs, in bit order
# from the west.
set flit_bits [llength [ports_matching flit_out_north*]]
set slots [paired_slots $flit_pin_layer 1.0 [expr {$core_width - 1.0}] [expr {2 * $flit_bits}]]
set first_slots {}
set second_slots {}
foreach {first second} $slots {
  lappend first_slots $first
  lappend second_slots $second
}
place_pin_slots [ports_matching flit_out_north*] north $first_slots
place_pin_slots [ports_matching swap_in_north*] north $second_slots
place_pin_slots [ports_matching swap_in_south*] south $first_slots
place_pin_slots [ports_matching flit_out_south*] south $second_slots

# Place the inject bus on the north edge on M3, since it comes down from the
# queues over the lanes
spread_pins [ports_matching inject_flit*] north $inject_pin_layer 1.0 [expr {$core_width - 1.0}]

# Rework the grid around the pins. The pins stand on the tracks that the
# partition grid leaves free at the edges, and the changes below keep off
# those edges, so the pin plan that the top follows stays as it was.
set die [[block] getDieArea]
set top_edge [$die yMax]
set pin_keep [dbu $strap_pin_gap]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Shapes of both supply nets that belong to the M5 strap pair starting at x
proc strap_pair_shapes {x width} {
  set low [dbu $x]
  set high [dbu [expr {$x + $width}]]
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$middle >= $low && $middle <= $high && [$box xMax] - [$box xMin] <= $high - $low} {
          lappend found [list $swire $box]
        }
      }
    }
  }
  return $found
}

# Copy a strap pair to a new place, between two heights if they are given.
# Its shapes at the north and south edges, where the pins stand, are left
# out, and the edge rails keep their other straps. Each M5 strap then runs
# between the vias that are copied with it.
proc copy_strap_pair {from to width {bottom ""} {top ""}} {
  global top_edge pin_keep
  set shift [expr {[dbu $to] - [dbu $from]}]
  set low [expr {$bottom eq "" ? $pin_keep : [dbu $bottom]}]
  set high [expr {$top eq "" ? $top_edge - $pin_keep : [dbu $top]}]
  set straps {}
  set reach [dict create]
  foreach entry [strap_pair_shapes $from $width] {
    lassign $entry swire box
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps $entry
      continue
    }
    if {[$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
      dict lappend reach [[$swire getNet] getName] [$box yMin] [$box yMax]
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
    }
  }
  foreach entry $straps {
    lassign $entry swire box
    set ends [lsort -integer [dict get $reach [[$swire getNet] getName]]]
    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [lindex $ends 0] \
      [expr {[$box xMax] + $shift}] [lindex $ends end] [$box getWireShapeType]
  }
  puts [format "floorplan: M5 strap pair copied from %.3f to %.3f um" $from $to]
}

# Find the core's M5 strap pairs by their VSS straps, which come first
set pairs {}
foreach swire [[[block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
        && [$box yMax] - [$box yMin] > [dbu [expr {$core_height / 2}]]} {
      lappend pairs [microns [$box xMin]]
    }
  }
}
set pairs [lsort -real $pairs]

# Take out the pair in the high data SRAM's pin column. The route's last
# violations stood there, and the rails beside the SRAM end just east of it,
# so it fed none of them.
set high_edge [microns [[[lindex [find_instances *u_data_high] 0] getBBox] xMax]]
set low_edge [microns [[[lindex [find_instances *u_data_low] 0] getBBox] xMin]]
set pin_column [expr {$sram_halo_x + 4 * 0.054 + $pin_strip + $strap_clearance}]
foreach x $pairs {
  if {($x + $pair_width > $low_edge - $pin_column && $x < $low_edge)
      || ($x + $pair_width > $high_edge && $x < $high_edge + $pin_column)} {
    foreach entry [strap_pair_shapes $x $pair_width] {
      odb::dbSBox_destroy [lindex $entry 1]
    }
    set pairs [lsearch -all -inline -not -exact $pairs $x]
    puts [format "floorplan: M5 strap pair at %.3f um taken out of the pin column" $x]
  }
}

# Find the first place from x on where a strap pair keeps its spacing to
# every M5 supply shape, such as the short straps that the grid adds to feed
# the ends of cut rails
proc clear_place {x width spacing} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach name {VDD VSS} {
      foreach swire [[[block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            continue
          }
          if {[$box xMax] > [dbu [expr {$x - $spacing}]] && [$box xMin] < [dbu [expr {$x + $width + $spacing}]]} {
            set x [expr {[microns [$box xMax]] + $spacing}]
            set moved 1
          }
        }
      }
    }
  }
  return [expr {ceil($x / 0.048 - 1e-9) * 0.048}]
}

# Feed the rows beside the data SRAMs from pairs just outside their pin
# columns, and the east rows also halfway between the last pair and the edge
set east_template [lindex $pairs end]
set east_pair [clear_place [expr {$high_edge + $pin_column}] $pair_width 0.1]
set east_end_pair [expr {($east_template + $pair_width + $core_width) / 2 - $pair_width / 2}]
copy_strap_pair $east_template $east_pair $pair_width
copy_strap_pair $east_template $east_end_pair $pair_width

# Centre a pair on the header SRAM and give it further pairs at most
# header_strap_gap apart, counting its west edge as one. Its M4 rails would
# otherwise carry its current up to 8.5 um to the one pair that crosses it.
# These pairs end at its top, so the band gets no more straps. The pair that
# crosses it serves as the model.
set header_box [[lindex [find_instances *u_header] 0] getBBox]
set header_low [microns [$header_box xMin]]
set header_high [microns [$header_box xMax]]
set header_top [microns [$header_box yMax]]
set header_template {}
foreach x $pairs {
  if {$x > $header_low && $x + $pair_width < $header_high} {
    set header_template $x
  }
}
if {$header_template eq ""} {
  error "no M5 strap pair crosses the header SRAM"
}
set west_pair [expr {$low_edge - $pin_column - $pair_width}]
copy_strap_pair $header_template $west_pair $pair_width
set header_pairs [list [expr {($header_low + $header_high - $pair_width) / 2}]]
set feeds [lsort -real [concat $header_low $header_template $west_pair $header_pairs]]
foreach low [lrange $feeds 0 end-1] high [lrange $feeds 1 end] {
  if {$low > $header_low} {
    set low [expr {$low + $pair_width}]
  }
  set count [expr {int(ceil(($high - $low) / $header_strap_gap)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend header_pairs [expr {$low + $index * ($high - $low) / ($count + 1) - $pair_width / 2}]
  }
}
foreach x $header_pairs {
  copy_strap_pair $header_template [expr {round($x / 0.048) * 0.048}] $pair_width "" $header_top
}

# Halve the pitch of the M5 straps over the band, where the rows are full.
# These pairs start at the SRAMs' top edge, so the flit pins that cross the
# SRAMs on M5 keep their tracks.
set sram_top [microns [[[lindex [find_instances *u_data_low] 0] getBBox] yMax]]
set full_pairs [lsort -real [concat $pairs $east_pair $east_end_pair $west_pair]]
foreach low [lrange $full_pairs 0 end-1] high [lrange $full_pairs 1 end] {
  if {$high - $low > 0.75 * $strap_pitch} {
    set x [expr {round(($low + $high) / 2 / 0.048) * 0.048}]
    copy_strap_pair $east_template $x $pair_width $sram_top ""
  }
}

# Add an M6 strap pair of supply pins from x low to x high, its VSS strap
# centred at y, with a via to each M5 strap of its net that it crosses
proc add_m6_pair {low high y} {
  global m6_strap_width m6_strap_spacing
  set layer [[ord::get_db_tech] findLayer M6]
  set half [dbu [expr {$m6_strap_width / 2}]]
  set center [dbu $y]
  foreach name {VSS VDD} {
    set net [[block] findNet $name]
    set crossings {}
    set via NULL
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box getBlockVia] ne "NULL" && [string match via5_6* [[$box getBlockVia] getName]]} {
            set via [$box getBlockVia]
          }
        } elseif {[[$box getTechLayer] getName] eq "M5" && [$box xMin] >= [dbu $low]
                  && [$box xMax] <= [dbu $high] && [$box yMin] <= $center - $half
                  && [$box yMax] >= $center + $half} {
          lappend crossings [list $swire [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
    set shape [list $layer [dbu $low] [expr {$center - $half}] [dbu $high] [expr {$center + $half}]]
    odb::dbSBox_create [lindex $crossings 0 0] {*}$shape STRIPE
    foreach crossing $crossings {
      odb::dbSBox_create [lindex $crossing 0] $via [lindex $crossing 1] $center STRIPE
    }
    set pin [odb::dbBPin_create [$net getBTerms]]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
    puts [format "floorplan: %s M6 strap from %.3f to %.3f um at y %.3f um, %d vias" \
      $name $low $high [microns $center] [llength $crossings]]
    set center [expr {$center + [dbu [expr {$m6_strap_width + $m6_strap_spacing}]]}]
  }
}

# Cross the header SRAM's straps with an M6 pair at its middle height, so
# that its current climbs at most 2.5 um on M5. The band's rows lie up to
# 7 um from the partition grid's M6 pairs and get two pairs of their own,
# just above the SRAMs and at the top. These stop short of the west and east
# edges to leave the ring pins room to turn. The top's M7 straps, every
# 10.8 um, cross each of them.
set m6_pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
add_m6_pair $header_low $header_high \
  [expr {$header_top / 2 - $m6_pair_height / 2 + $m6_strap_width / 2}]
add_m6_pair $band_pair_inset [expr {$core_width - $band_pair_inset}] \
  [expr {$sram_top + $sram_halo_y + $m6_pair_height / 2 + $m6_strap_width / 2}]
add_m6_pair $band_pair_inset [expr {$core_width - $band_pair_inset}] \
  [expr {$core_height - $band_pair_inset - $m6_pair_height + $m6_strap_width / 2}]

# Stop the M6 straps short of the west and east edges. A ring pin on the
# track beside a strap stands 0.065 um from it, under the spacing of a strap
# that wide, and the router can move neither.
set edge_keep [dbu $strap_edge_gap]
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  set kept {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set low_x [$box xMin]
      set high_x [$box xMax]
      if {$low_x == [$die xMin]} {
        set low_x [expr {$low_x + $edge_keep}]
      }
      if {$high_x == [$die xMax]} {
        set high_x [expr {$high_x - $edge_keep}]
      }
      set shape [list [$box getTechLayer] $low_x [$box yMin] $high_x [$box yMax]]
      lappend kept $shape
      if {$low_x != [$box xMin] || $high_x != [$box xMax]} {
        odb::dbSBox_create $swire {*}$shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }

  # supply pins on the shortened straps
  set port [$net getBTerms]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach shape $kept {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus FIRM
  }
  puts "floorplan: [llength $kept] $name straps on M6 end $strap_edge_gap um inside the die"
}

# Take out the rows on the south and north edges
remove_edge_rows

# Check and save
check_macros $sram_orientations
check_supplies floorplan
save_stage floorplan
