# Tile queues clock tree

# Not built yet. The plan, in order:
# - Take the SRAMs' clock pins off the net before the tree and hang them on
#   the register tree after it, so that the SRAMs are not clocked early from
#   a macro tree of their own and hold into them needs fewer buffers.
# - Build the tree on M5 (set_wire_rc -clock -layer M5 is already set) with a
#   bound on skew, and leave the clock gates' branches to the builder.
# - Set ::clock_tree_built, read the constraints again so that the port
#   budgets count from the tree's mean arrival, then repair setup at the slow
#   corner and hold at both, with about 50 ps of hold kept on SRAM inputs.
error "the clock tree stage of $design is not written yet"
