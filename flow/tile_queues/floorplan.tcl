# Tile queues floorplan

source flow/tile_queues/setup.tcl
set_thread_count $threads

# Read the netlist and constraints
read_kit_lefs
read_kit_liberty slow
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file
set_kit_rules

# Find the queues, inject classes first and the eject queue last
set classes {}
foreach inst [find_instances {*.g_bank[0].u_memory.u_data_low}] {
  set name [plain_name $inst]
  set queue [string range $name 0 [string first .g_bank $name]-1]
  if {[regexp {g_class\[([0-9]+)\]} $queue -> class]} {
    lappend classes [list $class $queue]
  } else {
    set eject_queue $queue
  }
}
set queues {}
foreach entry [lsort -integer -index 0 $classes] {
  lappend queues [lindex $entry 1]
}
lappend queues $eject_queue

# Stack one row of data SRAMs a queue above the header band, the first class
# at the south and the eject queue at the north. Every other class row is
# flipped, so that the read pins of two classes face each other across their
# boundary, where the inject bus mux joins their prefetch registers. The
# eject row stays upright, which keeps its read pins and prefetch registers
# off the north end of the channels, where the tile ports' wires come in. A
# flipped SRAM's pins lie half an M4 pitch off the tracks unless its row
# starts 0.024 um off the grid of the upright rows. Rows stand at least the
# wide-metal spacing of M4 apart, because a gap of 0.024 um left the SRAMs'
# M4 obstructions closer than the rule allows. No two rows abut either: the
# lowest read pin of an SRAM lies 0.048 um above its lower edge, and every
# way into it broke that spacing to the obstruction of the row below.
lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [master_size fakeram7_64x28] header_width header_height
set track_pitch 0.048
set wide_spacing 0.072
set row_y {}
set flipped {}
set top $south_band
set row 0
foreach queue $queues {
  set flip [expr {$row % 2 == 0 && $queue ne $eject_queue}]
  set offset [expr {$flip ? $track_pitch / 2 : 0.0}]
  set y [expr {ceil(($top - $offset) / $track_pitch - 1e-6) * $track_pitch + $offset}]
  if {$row > 0 && $y - $top < $wide_spacing - 1e-6} {
    set y [expr {ceil(($top + $wide_spacing - $offset) / $track_pitch - 1e-6) * $track_pitch + $offset}]
  }
  lappend row_y $y
  lappend flipped $flip
  set top [expr {$y + $sram_height}]
  incr row
}

# Open the held outline
set sram_area [macro_area]
set cell_area [scan_cell_area]
set core_height [round_up [expr {$top + $north_band}] 0.27]
set outline [list 0 0 $core_width $core_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
make_kit_tracks
puts [format "floorplan: %.3f x %.3f um, scan cells %.1f um2, SRAMs %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $sram_area \
  [expr {$cell_area / ($core_width * $core_height - $sram_area)}]]

# Place the rows. Bank 0 faces east and bank 1 west, so both banks of a word
# meet in one channel with every bit's two pins on the same M4 track. The low
# words share the west channel and the high words the east one, so each bit
# of every queue lies in one channel.
set middle [expr {$core_width / 2}]
set word_columns [list \
  u_data_low 0 [expr {$middle - $sram_width}] \
  u_data_high $middle [expr {$core_width - $sram_width}]]
set planned {}
foreach queue $queues y $row_y flip $flipped {
  if {$flip} {
    lassign {R180 MX} east_facing west_facing
  } else {
    lassign {MY R0} east_facing west_facing
  }
  foreach {word west_x east_x} $word_columns {
    set inst [place_macro_query "$queue.g_bank\[0\].u_memory.$word" $west_x $y $east_facing]
    lappend planned [plain_name $inst] $east_facing
    set inst [place_macro_query "$queue.g_bank\[1\].u_memory.$word" $east_x $y $west_facing]
    lappend planned [plain_name $inst] $west_facing
  }
}
set channel_width [expr {$middle - 2 * $sram_width}]
puts [format "floorplan: %d rows of SRAMs, channels %.3f um wide" [llength $queues] $channel_width]

# Stand the header SRAMs of each queue in the south band as a facing pair,
# the pairs spread evenly along the edge in the same order as the rows
set pitch [expr {$core_width / [llength $queues]}]
set index 0
foreach queue $queues {
  set center [expr {round(($index + 0.5) * $pitch / $width_step) * $width_step}]
  set west_x [expr {$center - $header_gap / 2 - $header_width}]
  set east_x [expr {$center + $header_gap / 2}]
  set inst [place_macro_query "$queue.g_bank\[0\].u_memory.u_header" $west_x 0 MY]
  lappend planned [plain_name $inst] MY
  set inst [place_macro_query "$queue.g_bank\[1\].u_memory.u_header" $east_x 0 R0]
  lappend planned [plain_name $inst] R0
  incr index
}
check_macros $planned

# Cut rows around the SRAMs and add taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Build the grid
partition_grid $strap_pitch [list $sram_halo_x $sram_halo_y]

# Move the header SRAMs' own M5 straps, with their vias, onto the nearest
# M5 tracks. Off the tracks, a south pin on the first free track stood
# 0.044 um from a strap, under the spacing that a strap that wide needs.
set m5_grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_first m5_count m5_step
set header_boxes {}
foreach inst [find_instances *u_header] {
  lappend header_boxes [$inst getBBox]
}
set moved 0
foreach name {VDD VSS} {
  set straps {}
  set vias [dict create]
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias [lindex [$box getViaXY] 0] [list $swire $box]
        continue
      }
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach header $header_boxes {
        if {[$box xMin] >= [$header xMin] && [$box xMax] <= [$header xMax] && [$box yMax] <= [$header yMax]} {
          lappend straps [list $swire $box]
          break
        }
      }
    }
  }
  foreach entry $straps {
    lassign $entry swire box
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set track [expr {$m5_first + round(double($center - $m5_first) / $m5_step) * $m5_step}]
    set shift [expr {$track - $center}]
    if {$shift == 0} {
      continue
    }
    if {![dict exists $vias $center]} {
      set column {}
    } else {
      set column [dict get $vias $center]
    }
    set kept {}
    foreach via_entry $column {
      lassign $via_entry via_swire via
      lassign [$via getViaXY] x y
      if {$y < [$box yMin] || $y > [$box yMax]} {
        lappend kept $via_entry
      } else {
        set master [$via getTechVia]
        if {$master eq "NULL"} {
          set master [$via getBlockVia]
        }
        odb::dbSBox_create $via_swire $master [expr {$x + $shift}] $y [$via getWireShapeType]
        odb::dbSBox_destroy $via
      }
    }
    dict set vias $center $kept

    # and the pin shape that the grid drew where the strap meets the die's
    # edge, in a pin that may hold other shapes too
    foreach port [[[block] findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        set shapes {}
        set found 0
        foreach shape [$pin getBoxes] {
          set layer [$shape getTechLayer]
          set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$layer eq [$box getTechLayer] && [$shape xMin] == [$box xMin] && [$shape xMax] == [$box xMax]} {
            lset corners 0 [expr {[$shape xMin] + $shift}]
            lset corners 2 [expr {[$shape xMax] + $shift}]
            set found 1
          }
          lappend shapes [list $layer {*}$corners]
        }
        if {!$found} {
          continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
      }
    }
    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
      [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
    odb::dbSBox_destroy $box
    incr moved
  }
}
puts "floorplan: $moved header straps moved onto the M5 tracks"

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
    if {$via eq "NULL" || [llength $crossings] == 0} {
      error "add_m6_pair: no M5 strap or via of $name to join from $low to $high um"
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

# Cross each header pair with an M6 pair of supply pins halfway between the
# grid's first M6 pair and the top of the SRAMs. Across the whole band the
# pair left the south pins' wires too few tracks to turn (run
# tile_queues-10). Another pair runs 1 um below the north edge, over the
# band of rows there, and stops short of the west and east edges, so that
# the pins on M6 there have room to turn. The top's M7 straps, every
# 10.8 um, cross each of them.
set first_pair_top 0
foreach swire [[[block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMin] < [dbu $header_height]} {
      set first_pair_top [expr {max($first_pair_top, [microns [$box yMax]])}]
    }
  }
}
set m6_pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set south_pair_y [expr {($first_pair_top + $header_height - $m6_pair_height) / 2 + $m6_strap_width / 2}]
# Each pair reaches 6 um past its header pair, over the clock buffers and
# port buffers that stand beside the SRAMs' pins, whose drop was the worst
# (0.79% at the class 1 header's clock buffer, 3 um west of its pair).
set pair_overhang 6.0
foreach queue $queues {
  set west [[lindex [find_instances "$queue.g_bank\[0\].u_memory.u_header"] 0] getBBox]
  set east [[lindex [find_instances "$queue.g_bank\[1\].u_memory.u_header"] 0] getBBox]
  add_m6_pair [expr {[microns [$west xMin]] - $pair_overhang}] [expr {[microns [$east xMax]] + $pair_overhang}] \
    [expr {round($south_pair_y / 0.004) * 0.004}]
}
set north_pair_y [expr {$core_height - $band_pair_inset - $m6_pair_height + $m6_strap_width / 2}]
add_m6_pair $band_pair_inset [expr {$core_width - $band_pair_inset}] [expr {round($north_pair_y / 0.004) * 0.004}]

# Place the tile ports on the north edge: the eject port in the middle 30%,
# which lies under the notch floor of the top, even inject classes west of it
# and odd classes east of it, toward the notch walls that they come from
set notch_share 0.30
set notch_west [expr {(1 - $notch_share) / 2 * $core_width}]
set notch_east [expr {(1 + $notch_share) / 2 * $core_width}]
spread_pins [concat [ports_matching {tile_eject_valid tile_eject_ready}] [ports_matching tile_eject_flit*]] \
  north $flit_pin_layer $notch_west $notch_east
set flit_bits [llength [ports_matching inject_flit*]]
set all_flits [ports_matching tile_inject_flit*]
foreach parity {0 1} from [list 0.5 $notch_east] to [list $notch_west [expr {$core_width - 0.5}]] {
  set side_classes {}
  foreach entry [lsort -integer -index 0 $classes] {
    if {[lindex $entry 0] % 2 == $parity} {
      lappend side_classes [lindex $entry 0]
    }
  }
  set share [expr {($to - $from) / max(1, [llength $side_classes])}]
  set start $from
  foreach class $side_classes {
    set flit [lrange $all_flits [expr {$class * $flit_bits}] [expr {($class + 1) * $flit_bits - 1}]]
    set ports [concat [list tile_inject_valid\[$class\] tile_inject_ready\[$class\]] $flit]
    spread_pins $ports north $flit_pin_layer $start [expr {$start + $share}]
    set start [expr {$start + $share}]
  }
}

# Place the inject bus to the lanes and the eject bus from the chain on the
# south edge, bit by bit in the order of the lanes' pins. The allocator's
# selects and heads sit between the low and high words, so that every data
# bit's pin lies on the side of the channel that holds the bit. The high
# word is the last 256 bits.
set allocator_pins [ports_matching {ctl_inject_* inject_head_* inject_popped* eject_write eject_freed}]
set bus_pins {}
foreach inject [ports_matching inject_flit*] eject [ports_matching eject_flit*] {
  lappend bus_pins $inject $eject
}
set high_word_bits 256
set split [expr {2 * ($flit_bits - $high_word_bits)}]
set south_pins [concat [lrange $bus_pins 0 $split-1] $allocator_pins [lrange $bus_pins $split end]]
spread_pins $south_pins south $flit_pin_layer 0.5 [expr {$core_width - 0.5}]

# Place clock and scan at the south end of the west edge. The reset clears
# the tile's ready and valid at once, so it enters at the north end, near
# them. SRAMs line most of the edge, and their obstruction covers M4, so
# these pins take M6.
spread_pins [ports_matching {clk scan_en scan_in\[0\] scan_in\[1\] scan_out\[0\] scan_out\[1\]}] west $edge_layer 0.5 10.0

# Place the chains that release 1.1 added just north of them, so that the
# pins of release 1.0's two chains stay where they were
set added_scan {}
foreach port [ports_matching {scan_in* scan_out*}] {
  if {$port ni {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}} {
    lappend added_scan $port
  }
}
spread_pins $added_scan west $edge_layer 10.5 30.0
spread_pins [ports_matching rst] west $edge_layer [expr {$core_height - 10.0}] [expr {$core_height - 0.5}]

# Take out the rows on the south and north edges
remove_edge_rows

# Add an M5 strap pair where a channel's rows run more than strap_gap past
# the last pair of core straps, a copy of that pair with its vias, over the
# SRAM rows' height. The core straps, 5.376 um apart, fed the last 4.5 um
# of the west channel's rows from one side only, and the clock and port
# buffers at its south-east corner dropped 1.02% on VSS and 0.81% on VDD
# against 0.75% (run tile_queues-28). The copies stop short of the band
# rows, so that no pin's track changes.
set strap_gap 3.0
set strap_inset 0.5
set column_low [dbu [expr {[lindex $row_y 0] - 0.3}]]
set column_high [dbu [expr {[lindex $row_y end] + $sram_height + 0.3}]]

# Copy one strap of a supply, with the vias and pads on its centre line
# within the column's height, by shift database units
proc copy_strap {name center shift low high} {
  set net [[block] findNet $name]
  set copied 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
      } else {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
      if {$x != $center || $y < $low || $y > $high} {
        continue
      }
      if {[$shape isVia]} {
        set master [$shape getTechVia]
        if {$master eq "NULL"} {
          set master [$shape getBlockVia]
        }
        odb::dbSBox_create $swire $master [expr {$x + $shift}] $y [$shape getWireShapeType]
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] $low \
          [expr {[$shape xMax] + $shift}] $high [$shape getWireShapeType]
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
          [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
      }
      incr copied
    }
  }
  return $copied
}

# Long M5 straps of each supply, by centre
set straps [dict create]
foreach name {VSS VDD} {
  set centers {}
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > [dbu 100]} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        set strap_half [expr {([$box xMax] - [$box xMin]) / 2}]
      }
    }
  }
  dict set straps $name [lsort -integer -unique $centers]
}

set rows_west [list [expr {$sram_width + $sram_halo_x}] [expr {$middle + $sram_width + $sram_halo_x}]]
set rows_east [list [expr {$middle - $sram_width - $sram_halo_x}] [expr {$core_width - $sram_width - $sram_halo_x}]]
foreach west $rows_west east $rows_east {
  set inside {}
  foreach name {VSS VDD} {
    set centers {}
    foreach center [dict get $straps $name] {
      if {$center > [dbu $west] && $center < [dbu $east]} {
        lappend centers $center
      }
    }
    dict set inside $name $centers
  }
  foreach end {west east} {
    set pair {}
    foreach name {VSS VDD} {
      lappend pair [lindex [dict get $inside $name] [expr {$end eq "west" ? 0 : "end"}]]
    }
    if {$end eq "west"} {
      set edge [expr {[tcl::mathfunc::min {*}$pair] - $strap_half}]
      set gap [expr {$edge - [dbu $west]}]
      set shift [expr {-int(($gap - [dbu $strap_inset]) / $m5_step) * $m5_step}]
    } else {
      set edge [expr {[tcl::mathfunc::max {*}$pair] + $strap_half}]
      set gap [expr {[dbu $east] - $edge}]
      set shift [expr {int(($gap - [dbu $strap_inset]) / $m5_step) * $m5_step}]
    }
    if {$gap <= [dbu $strap_gap]} {
      continue
    }
    foreach name {VSS VDD} center $pair {
      set copied [copy_strap $name $center $shift $column_low $column_high]
      puts [format "floorplan: %s M5 strap at %.3f um by the %s end of rows that ran %.2f um past the core straps, %d shapes" \
        $name [microns [expr {$center + $shift}]] $end [microns $gap] $copied]
    }
  }
}

# Check and save
check_macros $planned
check_supplies floorplan
save_stage floorplan
