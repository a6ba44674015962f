# Hand-off views of a routed level

set design $::env(DESIGN)
source flow/$design/setup.tcl
set_thread_count $threads
set corner $::env(CORNER)

# Open the final layout at one corner, timed from its tree
load_routed_stage final $corner
extract_routed

# Write the timing view and the parasitics of this corner
set dir [stage_dir final]
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
write_spef $dir/${design}_$corner.spef

# Write the abstract, inside the outline
if {$corner eq "slow"} {
  source flow/partition_lef.tcl
  write_partition_lef $dir/$design.lef
}
