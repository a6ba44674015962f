# Hartland-RS top level, synthesis at the 900 MHz grade

# Take the grade's functional constraints
source [file join [file dirname [info script]] ring_stop_900.func.sdc]

# Starvation threshold
# Synthesis times the threshold's fan-out into the five starvation counters
# 311 ps shorter than the period, so that their compares are built as
# carry-lookahead logic. With ideal clocks it built them as 13-stage ripple
# chains, and the routed top clocks the threshold register about 95 ps after
# the counters, which left the chain 47 ps short at 1.111 ns.
set_max_delay 800 -from [get_cells -hierarchical {*config_starvation_threshold*}]
