# Flat timing across the hierarchy

# Inputs from the environment
foreach name {FLOW_HOME CORNER MODE SDC TOP TOP_NETLIST TOP_SPEF BLOCKS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-timing: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set report $::env(REPORT)
set vt_flavours {L R SL}
source flow/lib/kit.tcl

# Stop on any input file that is missing
proc need_file {file} {
  if {![file readable $file]} {
    puts "flat-timing: $file is missing"
    exit 1
  }
  return $file
}

# Read the cells, the SRAMs and every level's routed netlist
read_kit_liberty $corner
set modules {}
foreach entry $::env(BLOCKS) {
  lassign [split $entry :] module netlist
  lappend modules $module
  read_verilog [need_file $netlist]
}
read_verilog [need_file $::env(TOP_NETLIST)]
if {![link_design $::env(TOP)]} {
  puts "flat-timing: $::env(TOP) does not link"
  exit 1
}
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $modules} {
    lappend instances [get_full_name $cell]
  }
}
if {[llength $instances] == 0} {
  puts "flat-timing: no partition instance found in $::env(TOP)"
  exit 1
}
puts "flat-timing: partition instances [join $instances {, }]"

# Read the parasitics of the whole die, in which every net that crosses a
# partition's edge is one net
read_spef [need_file $::env(TOP_SPEF)]

# Constrain from the built tree
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC)]
set_propagated_clock [all_clocks]

# Stop on any driven net that lacks parasitics
source scripts/annotation.tcl
set unannotated [check_annotation flat-timing]

# Report both checks in ns and the worst paths
with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  puts "flat-timing: the time unit is not 1 ps"
  exit 1
}
set setup [expr {[worst_slack -max] / 1000.0}]
set hold [expr {[worst_slack -min] / 1000.0}]
set setup_total [expr {[total_negative_slack -max] / 1000.0}]
set hold_total [expr {[total_negative_slack -min] / 1000.0}]
set file [open $report w]
puts $file "flat timing of $::env(TOP), mode $::env(MODE), corner $corner"
puts $file "partition instances: [join $instances {, }]"
puts $file "drivers without parasitics: $unannotated, all without a load"
puts $file [format "setup WNS %.4f ns, TNS %.4f ns" $setup $setup_total]
puts $file [format "hold WNS %.4f ns, TNS %.4f ns" $hold $hold_total]
close $file

# Region of a path's end: a port group, a partition copy, or the top
proc path_region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane[0-9]|u_queues)/} $name -> instance]} {
    return $instance
  }
  if {[get_property $pin is_port]} {
    regexp {^([a-z]+_[a-z]+)} $name -> group
    return $group
  }
  return top
}

# Tabulate the worst slack of each class of path, from start region to end
# region, over the worst path to every endpoint within CLASS_SLACK_PS of the
# worst
proc report_classes {delay file} {
  set limit [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 100}]
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack] {
    set start [path_region [get_property $path startpoint]]
    set end [path_region [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class "$start -> $end"
    if {![dict exists $classes $class]} {
      dict set classes $class [list $slack 0 [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    if {$slack < 0} {
      dict set classes $class [lreplace [dict get $classes $class] 1 1 \
        [expr {[lindex [dict get $classes $class] 1] + 1}]]
    }
  }
  puts $file "worst $delay slack by class, endpoints within $limit ps:"
  puts $file [format "  %-30s %10s %8s  %s" class "slack ps" missing "worst path"]
  dict for {class entry} $classes {
    lassign $entry slack missing start end
    puts $file [format "  %-30s %10.1f %8d  %s to %s" $class $slack $missing $start $end]
  }
}

set file [open $report a]
report_classes max $file
report_classes min $file
close $file
report_checks -path_delay max -group_path_count 5 -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -digits 4 >> $report
puts [format "flat-timing: %s %s setup %.4f ns (TNS %.4f), hold %.4f ns (TNS %.4f)" \
  $::env(MODE) $corner $setup $setup_total $hold $hold_total]
exit 0
