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

# Size the outline from the cell area
set sram_area [macro_area]
set cell_area [scan_cell_area]
set core_width [round_up [expr {($cell_area / $utilization + $sram_area) / $core_height}] $width_step]
set outline [list 0 0 $core_width $core_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
make_kit_tracks
puts [format "floorplan: %.3f x %.3f um, scan cells %.1f um2, SRAMs %.1f um2, utilization %.3f" \
  $core_width $core_height $cell_area $sram_area \
  [expr {$cell_area / ($core_width * $core_height - $sram_area)}]]

# Order the queues west to east: even inject classes, the eject queue, then
# odd inject classes, so that each class lies under its flank
set even {}
set odd {}
foreach inst [find_instances {*.g_bank[0].u_memory.u_data_low}] {
  set name [plain_name $inst]
  set queue [string range $name 0 [string first .g_bank $name]-1]
  if {[regexp {g_class\[([0-9]+)\]} $queue -> class]} {
    if {$class % 2} {
      lappend odd [list $class $queue]
    } else {
      lappend even [list $class $queue]
    }
  } else {
    set eject_queue $queue
  }
}
set queues {}
foreach entry [lsort -integer -index 0 $even] {
  lappend queues [lindex $entry 1]
}
lappend queues $eject_queue
foreach entry [lsort -integer -index 0 $odd] {
  lappend queues [lindex $entry 1]
}

# Stack each queue's SRAMs in a column: low data words of both banks, then
# high data words, then the two header words. The lower SRAM of each pair is
# flipped, so that the data pins of a pair meet in the middle. Every column
# faces west into its strip of cells but the last, which faces east.
lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [master_size fakeram7_64x28] header_width header_height
set strip_width [expr {floor(($core_width / [llength $queues] - $sram_width) / 0.054) * 0.054}]
set planned {}
set column 0
foreach queue $queues {
  set last [expr {$column == [llength $queues] - 1}]
  set x [expr {$column * ($strip_width + $sram_width) + ($last ? 0 : $strip_width)}]
  if {$last} {
    set flipped R180
    set upright MY
    set header_x [expr {$x + $sram_width - $header_width}]
  } else {
    set flipped MX
    set upright R0
    set header_x $x
  }
  set y 0
  foreach {word orientation} [list \
      {g_bank[0].u_memory.u_data_low} $flipped {g_bank[1].u_memory.u_data_low} $upright \
      {g_bank[0].u_memory.u_data_high} $flipped {g_bank[1].u_memory.u_data_high} $upright] {
    set inst [place_macro_query $queue.$word $x $y $orientation]
    lappend planned [plain_name $inst] $orientation
    set y [expr {$y + $sram_height}]
  }
  foreach bank {0 1} {
    set inst [place_macro_query "$queue.g_bank\[$bank\].u_memory.u_header" $header_x $y $upright]
    lappend planned [plain_name $inst] $upright
    set y [expr {$y + $header_height}]
  }
  incr column
}
check_macros $planned

# Cut rows around the SRAMs and add taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Build the grid
partition_grid $strap_pitch [list $sram_halo_x $sram_halo_y]

# Place the tile ports on the north edge: each inject class above its own
# column, and the eject port in the middle 30% of the edge, which lies under
# the notch floor of the top
set column_width [expr {$strip_width + $sram_width}]
set flit_bits [llength [ports_matching inject_flit*]]
set column 0
foreach queue $queues {
  if {[regexp {g_class\[([0-9]+)\]} $queue -> class]} {
    set all [ports_matching tile_inject_flit*]
    set flit [lrange $all [expr {$class * $flit_bits}] [expr {($class + 1) * $flit_bits - 1}]]
    set ports [concat [list tile_inject_valid\[$class\] tile_inject_ready\[$class\]] $flit]
    spread_pins $ports north $flit_pin_layer [expr {$column * $column_width + 0.5}] \
      [expr {($column + 1) * $column_width - 0.5}]
  }
  incr column
}
set notch_share 0.30
spread_pins [concat [ports_matching {tile_eject_valid tile_eject_ready}] [ports_matching tile_eject_flit*]] \
  north $flit_pin_layer [expr {(1 - $notch_share) / 2 * $core_width}] [expr {(1 + $notch_share) / 2 * $core_width}]

# Place the inject bus to the lanes and the eject bus from the chain on the
# south edge, bit by bit in the order of the lanes' pins. The allocator's
# selects fan out to every bit of the class mux, so their pins sit in the
# middle of the edge.
set allocator_pins [ports_matching {ctl_inject_* inject_head_* inject_popped* eject_write eject_freed}]
set bus_pins {}
foreach inject [ports_matching inject_flit*] eject [ports_matching eject_flit*] {
  lappend bus_pins $inject $eject
}
set half [expr {[llength $bus_pins] / 2}]
set south_pins [concat [lrange $bus_pins 0 $half-1] $allocator_pins [lrange $bus_pins $half end]]
spread_pins $south_pins south $flit_pin_layer 0.5 [expr {$core_width - 0.5}]

# Place clock and scan at the south end of the west edge. The reset clears
# the tile's ready and valid at once, so it enters at the north end, near them.
spread_pins [ports_matching {clk scan_en scan_in* scan_out*}] west $edge_layers 0.5 10.0
spread_pins [ports_matching rst] west $edge_layers [expr {$core_height - 10.0}] [expr {$core_height - 0.5}]

# Check and save
check_macros $planned
check_supplies floorplan
save_stage floorplan
