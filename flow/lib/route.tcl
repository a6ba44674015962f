# Routing procedures

# Open a stage behind the clock tree, with the port budgets counted from the
# tree and the wires estimated as the extractor will see them
proc load_routed_stage {stage corners} {
  global kit_dir
  set ::clock_tree_built 1
  load_stage $stage $corners
  set_propagated_clock [all_clocks]
  use_extraction_rules $kit_dir/rcx_patterns.rules
}

# Extract the routed wires at every corner
proc extract_routed {} {
  global kit_dir
  extract_for_timing $kit_dir/rcx_patterns.rules
}
