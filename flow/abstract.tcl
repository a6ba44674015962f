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

# Block every layer up to M6 over the partition, since the top may route
# only M7 above it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
