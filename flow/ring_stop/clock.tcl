# Ring stop clock tree

# Not built yet. The plan, in order:
# - Build clk and reg_clk apart, each from its south edge port, on M5, with a
#   bound on skew.
# - Balance the leaves at the partitions' clock pins against the insertion
#   delay that their timing views give, so that flat timing across the
#   partition edges sees the skew that the budgets assume.
# - Set ::clock_tree_built, read the constraints again, then repair setup at
#   the slow corner and hold at both.
error "the clock tree stage of $design is not written yet"
