# Stage databases and reports

proc stage_dir {stage} {
  global build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  return $dir
}

# Write the database, a DEF and the netlist of a finished stage
proc save_stage {stage} {
  global design
  set dir [stage_dir $stage]
  write_db $dir/$design.odb
  write_def $dir/$design.def
  write_verilog $dir/$design.v
  puts "save_stage: $dir/$design.odb"
}

# Open the database of an earlier stage, with its Liberty, that of any
# partitions, and the constraints
proc load_stage {stage corners} {
  global design build_dir sdc_file block_libs
  if {![info exists block_libs]} {
    set block_libs {}
  }
  read_kit_liberty $corners $block_libs
  read_db $build_dir/$stage/$design.odb
  read_constraints $sdc_file
  set_kit_rules
}

# Slack, area and the worst paths, to the log and a report file
proc report_stage {stage} {
  set report [stage_dir $stage]/timing.rpt
  report_design_area
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report
  write_failing_paths [stage_dir $stage]/failing_paths.tsv
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "report_stage: $report"
}
