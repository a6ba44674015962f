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

# Repair timing on the routed database with extraction
proc repair_routed {args} {
  repair_routed_timing {*}$args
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
