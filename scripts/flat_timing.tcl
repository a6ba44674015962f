# Flat timing across the hierarchy

# Read every level and the stitched parasitics
set flat_prefix flat-timing
source scripts/flat_session.tcl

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
