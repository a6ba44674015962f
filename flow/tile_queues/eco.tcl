# Tile queues changes on the routed layout

source flow/tile_queues/setup.tcl
source flow/tile_queues/ports.tcl
set_thread_count $threads

# Open the routed layout and time it on extracted wires
load_routed_stage route $corners
set_max_transition $output_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
report_corners eco routed

# Mend the router's last violations on the standing wires
set dir [stage_dir eco]
set left [finish_routing]
puts "eco: $left router violations left"

# Repeat clock branches that slew too far on the extracted wires
# The tree is built to its sink slew on estimated wires, and the routed net
# of one gated tree level ran 490 um to eight buffers, one of which slewed
# at 367 ps. Each clock load over the limit gets a buffer of its own halfway
# from the net's driver, placed and routed before the repair, so that hold
# is repaired against the clock that the mended branch gives.
# With a BUFx4 repeater ahead of the small branch buffers (BUFx2, BUFx3)
# that the tree put there, the four mended branches still clocked their
# 33 port registers 73 ps after the mean at the slow corner, over the port
# skew limit (run tile_queues-16). Each repeater and the branch buffer that
# it feeds are therefore of the tree's strongest size, which took the
# latest branch from 429 to 377 ps on that run's extracted wires, against
# a mean of 354 ps.
set clock_slew_limit 150
set clock_repeater_master BUFx12f_ASAP7_75t_L
set far_loads {}
foreach net [[block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} {
      lappend far_loads [list $driver $iterm $pin $slew]
    }
  }
}

# Size up the tree's buffers that drive their branch at over two thirds of
# that limit. A BUFx2 of the register tree drove the south band's head
# registers at 124 ps and clocked them 43 ps after the mean, which left the
# header outputs 0.3 ps at sign-off (run tile_queues-25).
set clock_driver_slew 100
set weak_drivers {}
foreach net [[block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUFx* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $clock_repeater_master} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slew_max]
  if {$slew > $clock_driver_slew} {
    lappend weak_drivers [list $inst $slew]
  }
}

global_route -start_incremental
foreach entry $weak_drivers {
  lassign $entry inst slew
  set old_master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $clock_repeater_master]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco: %s drives its branch at %.0f ps, sized from %s to %s" [$inst getName] $slew \
    $old_master $clock_repeater_master]
}
foreach entry $far_loads {
  lassign $entry driver iterm pin slew
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]]
  insert_buffer -buffer_cell $clock_repeater_master -load_pins $pin -location $location \
    -buffer_name clkrep -net_name clknet_rep
  set load [$iterm getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    $load swapMaster [[ord::get_db] findMaster $clock_repeater_master]
    foreach load_pin [$load getITerms] {
      set net [$load_pin getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts [format "eco: %s slews at %.0f ps, repeated at %s, its buffer sized to %s" [get_full_name $pin] \
    $slew $location $clock_repeater_master]
}
detailed_placement
global_route -end_incremental
route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
extract_routed
report_check_types -max_slew -violators

# Shorten the hold chains of input paths short of the setup target
# The tile input bits under the mended branch carry chains of a dozen hold
# buffers, put in against the branch's late clock, and keep 170 ps of hold
# at the fast corner once it is mended. Each input path under the setup
# target gives up buffers from the end of its chain, and keeps a fast-corner
# cost of 25 ps a buffer and 20 ps more of hold. The target is 40 ps, not
# the 10 ps of the block's own budget: flat timing counts these inputs from
# the die's mean register and through the top's wire, and read
# tile_inject_flit[333] 55 ps short where this block met it by 6 ps
# (run ring_stop-18), while its chain kept 157 ps of hold. At 60 ps the
# tile inputs kept 56 ps, but the change stage's repairs then left the
# supply drop at the south band's clock buffers at 0.753% against 0.75%
# (run tile_queues-18); at 40 ps they keep 36 ps and the drop is 0.70%
# (run tile_queues-19).
set setup_target 40
set buffer_setup_gain 30
set buffer_hold_cost 25
set removed {}
foreach path [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -path_delay max -corner slow \
    -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set setup_slack [get_property $path slack]
  set hold_slack [get_property [lindex [find_timing_paths -to $end -path_delay min -corner fast] 0] slack]
  set wanted [expr {int(ceil(($setup_target - $setup_slack) / $buffer_setup_gain))}]
  set allowed [expr {int(floor(($hold_slack - $eco_hold_margin - 20) / $buffer_hold_cost))}]
  set pin $end
  set taken 0
  while {$taken < min($wanted, $allowed)} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_name $cell]] || ![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend removed $cell
    incr taken
    set pin [get_pins [get_full_name $cell]/A]
  }
  puts [format "eco: %s at %.1f ps setup and %.1f ps hold gives up %d hold buffers" \
    [get_full_name $end] $setup_slack $hold_slack $taken]
}

if {[llength $removed] > 0} {
  global_route -start_incremental
  remove_buffers $removed
  global_route -end_incremental
  route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  extract_routed
}

# Release the tile inputs that reach no port buffer, so that the repair
# below may buffer their wires. Their first cell is an inverter, which the
# global route stage counts as a buffer, and one such cell 64 um from its
# pin slewed at 0.361 ns at sign-off (run tile_queues-25).
set released 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    unset_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    incr released
  }
}
puts "eco: $released input port nets without a port buffer released"

# Time the inputs' hold 10 ps early through the repairs below. With both
# corners loaded, the port budgets count from the register nearest the mean
# at either corner, which at the fast corner stood 9.6 ps after the mean that
# sign-off counts from alone, so a tile input that this stage read at
# +7.1 ps of hold missed by 0.55 ps at sign-off (run tile_queues-26).
set input_hold_allowance 10
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk scan_en}} {
    lappend timed_inputs $port
  }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -$input_hold_allowance $timed_inputs

# Buffer at its pin each input whose routed wire reaches a load at over 90%
# of the slew limit, so that the repair below can mend the wire behind it
global_route -start_incremental
set slow [buffer_slow_inputs 0.9]
detailed_placement
global_route -end_incremental
puts "eco: $slow slow inputs buffered"
if {$slow > 0} {
  route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  extract_routed
}

# Mend what the extracted wires still miss, in a few rounds of repair and
# routing with a bounded route. Hold is aimed 10 ps past the margin: at
# 4 ps, the marker rounds after the repair left an SRAM write data pin 3.2 ps
# short at the fast corner at sign-off (run tile_queues-25). Slews keep a
# tenth of their limit in hand, since sign-off read ten pins up to 0.361 ns
# where this extraction passed them. One round alone was taken back in
# whole, which left the slews of the detoured nets.
unset_dont_use $hold_cells
set hold_target [expr {$eco_hold_margin + 10}]
repair_routed 3 0 $hold_target $kit_dir/rcx_patterns.rules $eco_route_time_limit \
  [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $dir/drc.rpt] {} [list -slew_margin 10]

# Bring every core point back within reach of a spare set of each type
# (flow/lib/spare_reach.tcl): move sets into free rows of the routed layout
# and route their nets again. This comes after the repairs, so that only
# the spare sets' own nets are routed anew.
global_route -start_incremental
set moved [mend_spare_reach 25.0 3.0]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $moved] > 0} {
  check_placement
  route_detailed $eco_round_time_limit -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  extract_routed
}

# Take up the wires of the nets at the violations that are left and route
# them again, a bounded round at a time. A round that leaves more
# violations is taken back, and the next one tries again from the kept
# wires with twice the time, since a stopped route still lowered its count
# when it was stopped. Three rounds of equal time left 58 violations, the
# third taken back from 111 (run tile_queues-25).
set left [count_markers $dir/markers_0.rpt]
set undone 0
set round_time $eco_round_time_limit
for {set round 1} {$round <= $eco_marker_rounds + 1 && $undone < 2 && $left > 0} {incr round} {
  set names {}
  set file [open $dir/markers_[expr {$round - 1}].rpt]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  close $file

  trial_begin
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detailed $round_time -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set count [count_markers $dir/markers_$round.rpt]
  puts "eco: round $round took up [llength $names] nets, $left violations before, $count after"
  if {$count >= $left} {
    trial_end undo
    incr undone
    set round_time [expr {2 * $round_time}]
    file copy -force $dir/markers_[expr {$round - 1}].rpt $dir/markers_$round.rpt
    continue
  }
  trial_end keep
  set left $count
}

# Repair the slews and hold that the marker rounds left, in trials that are
# kept only if they leave no more router violations and fewer slews over
# the limit. The detours of those rounds took the net of class 0's
# prefetch_head[2] past the limit after the last repair (run tile_queues-26).
# Slews are counted and repaired with the scan enable switching, as at the
# tree, since sign-off reads them so in every mode. Under its case analysis
# this stage saw none of the four that the routed scan enable tree kept at
# the north edge, up to 0.409 ns (run tile_queues-27). Slews keep a fifth
# of the limit in hand, as at global route: with a tenth, the routed scan
# enable net that a BUFx3 drives over 40 fF still read 320.9 ps.
proc count_slews {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
extract_routed
set slews [count_slews]
set hold [worst_slack -min]
puts [format "eco: %d slews over the limit and %.1f ps of hold after the marker rounds" $slews $hold]

# Repeat the repair while it gains, up to three times. Each routed repair
# can leave a new buffer on a detoured wire at the crowded north edge, as
# the first one did on the scan enable tree (run tile_queues-28).
for {set pass 1} {$pass <= 3 && ($slews > 0 || $hold < $eco_hold_margin)} {incr pass} {
  trial_begin
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $hold_target
  }
  detailed_placement
  global_route -end_incremental
  route_detailed $round_time -output_drc $dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set count [count_markers $dir/markers_repair.rpt]
  extract_routed
  set repaired_slews [count_slews]
  puts [format "eco: repair %d leaves %d violations and %d slews over the limit" $pass $count $repaired_slews]
  if {$count > $left || $repaired_slews >= $slews && $slews > 0} {
    trial_end undo
    extract_routed
    break
  }
  trial_end keep
  set left $count
  set slews $repaired_slews
  set hold [worst_slack -min]
}
set_input_delay {*}$outside -min 0 $timed_inputs
check_routed_wiring
check_routed_rules $dir/drc.rpt

# Check and save
check_constrained
check_supplies eco
extract_routed
report_stage eco
report_corners eco
count_cells eco
save_stage eco
