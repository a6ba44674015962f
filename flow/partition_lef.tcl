# Partition LEF for the top

# Block every layer in use over the partition, since the top may route only
# above it. The rows start inside the outline, so the abstract is written as
# the layout gives it, and the views stage checks that every shape lies
# inside the outline.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  puts "partition-lef: $path"
}
