# Partition views for the top

set design $::env(DESIGN)
source flow/$design/setup.tcl
set_thread_count $threads
set corner $::env(CORNER)

# Open the placed partition at one corner
load_stage place $corner
estimate_parasitics -placement

# Write the timing view of this corner
set dir [stage_dir abstract]
write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib

# Write the abstract, inside the outline
if {$corner eq "slow"} {
  source flow/partition_lef.tcl
  write_partition_lef $dir/$design.lef
}
