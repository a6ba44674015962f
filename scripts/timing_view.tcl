# Timing view of a routed level

foreach name {FLOW_HOME DESIGN CORNER NETLIST SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing-view: $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set vt_flavours {L R SL}
source flow/lib/kit.tcl

# Read the cells, the SRAMs and the partitions' views of this corner
set extra {}
if {[info exists ::env(BLOCK_LIBS)] && $::env(BLOCK_LIBS) ne ""} {
  dict set extra $corner $::env(BLOCK_LIBS)
}
read_kit_liberty $corner $extra
read_verilog $::env(NETLIST)
if {![link_design $design]} {
  puts "timing-view: $design does not link"
  exit 1
}

# Annotate the routed wires, and stop on any loaded driver left without them
read_spef $::env(SPEF)
source scripts/annotation.tcl
check_annotation timing-view

# Time from the built tree and write the view
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A view holds one value for each setup and hold check and each feedthrough
# arc, taken at the input slew of its session. A partition's view is
# therefore written once for each slew in VIEW_SLEWS, with every data input
# switching at that slew, and scripts/slew_views.py joins the copies into
# tables over the input slew, so that the top times each partition input at
# the slew that its own wire gives. Written at an ideal edge alone,
# tile_queues' view read 60 ps less delay into tile_inject_flit[333] than
# flat timing, where a BUFx2 of the top drove the pin at 145 ps (run
# ring_stop-18). The top level's own view keeps its constraints' drivers.
#
# The timer writes each check without the derates, although the top applies
# them to the view's arcs only: the same input read 41 ps of setup less from
# the view than from the partition's own session at one slew. Each copy
# therefore gets a file of the checks as that session reads them with the
# derates, from the required times at the inputs: with each input launched
# at the clock's edge and no uncertainty, which the top adds itself, setup is
# the period less the input's setup slack, and hold is the input's hold slack
# negated. Without the derates these equalled the timer's own checks on
# every input of tile_queues (0.0005 ps at most). Paths from inputs to
# outputs are left out, since the view carries them as arcs.
proc write_input_checks {file} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    puts "timing-view: input checks need one clock, the constraints define [llength $clocks]"
    exit 1
  }
  set period [get_property [lindex $clocks 0] period]
  set out [open $file w]
  puts $out "pin\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
  foreach port [all_inputs -no_clocks] {
    set row [list [get_full_name $port]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {abs($slack) > 1e6} {
        lappend row none
      } elseif {[string match slack_max* $property]} {
        lappend row [format %.5f [expr {$period - $slack}]]
      } else {
        lappend row [format %.5f [expr {-$slack}]]
      }
    }
    puts $out [join $row \t]
  }
  close $out
}

if {[info exists ::env(VIEW_SLEWS)] && $::env(VIEW_SLEWS) ne ""} {
  foreach slew $::env(VIEW_SLEWS) {
    if {![string is double -strict $slew] || $slew < 0} {
      puts "timing-view: '$slew' in VIEW_SLEWS is not a slew in ps"
      exit 1
    }
    set_input_transition $slew [all_inputs -no_clocks]
    write_timing_model -library_name ${design}_$corner $::env(OUTPUT).slew$slew
    puts "timing-view: wrote $::env(OUTPUT).slew$slew, data inputs at $slew ps"
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_input_delay 0 -clock [all_clocks] [all_inputs -no_clocks]
  set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
  foreach slew $::env(VIEW_SLEWS) {
    set_input_transition $slew [all_inputs -no_clocks]
    write_input_checks $::env(OUTPUT).slew$slew.checks
    puts "timing-view: wrote $::env(OUTPUT).slew$slew.checks, derated checks at $slew ps"
  }
} else {
  write_timing_model -library_name ${design}_$corner $::env(OUTPUT)
  puts "timing-view: wrote $::env(OUTPUT)"
}
exit 0
