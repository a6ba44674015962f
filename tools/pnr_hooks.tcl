# Place-and-route hooks

# Build the tree with a bound on skew and on the slew at its sinks
proc build_clock_tree {skew slew} {
  clock_tree_synthesis -max_skew $skew -max_sink_slew $slew
}

# Even out a built tree
proc balance_clock_tree {skew} {
  repair_clock_tree -max_skew $skew
}

# Check that every net is wired and connected
proc check_routed_wiring {} {
  check_wiring
}

# Route what is left after an edit, and return the violations left
proc finish_routing {} {
  return [finish_route]
}

# Repair timing on the routed database in rounds, each extracted with the
# given rules and routed again within the time limit, with options of the
# setup repair if given
proc repair_routed {rounds setup_margin hold_margin rules time_limit route_args {repair_args {}} {design_args {}}} {
  set options {}
  if {[llength $repair_args] > 0} {
    set options [list -repair_args $repair_args]
  }
  if {[llength $design_args] > 0} {
    lappend options -design_args $design_args
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [concat $route_args [list -droute_time_limit $time_limit]] {*}$options
}

# Route in detail, stopping at the time limit in seconds
proc route_detailed {time_limit args} {
  detailed_route {*}$args -droute_time_limit $time_limit
}

# Write the router's violations of the standing wires to a report
proc check_routed_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Name the extraction rules that timing on routed wires uses
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Extract the routed wires for timing
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Start a trial, and keep it or take it back
proc trial_begin {} {
  begin_trial
}

proc trial_end {outcome} {
  if {$outcome eq "keep"} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Write the failing paths of a stage, by register
proc write_failing_paths {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

# Leave out the repair against switching neighbours. No limit asks for it,
# and at the top it buffered every net into or over a partition.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Repair slew, capacitance and fanout on every net, those of ports held by
# case analysis included, such as the scan enable tree
proc repair_all_nets {} {
  repair_design -case_ports
}
