# Tile queues, synthesis at the 900 MHz grade

# Take the grade's functional constraints
source [file join [file dirname [info script]] tile_queues_900.func.sdc]

# Late inputs
# Synthesis times the tile's valid and eject ready 380 ps later than their
# budget, and the inject selects 100 ps later, so that each meets only the
# last gate of its cone. The layout clocks the ready flags and the hold
# entries' clock gates ahead of the mean, which synthesis does not see, and
# with the budgets alone it merged the valid into the push term ahead of the
# count's adder and the selects into the first gate of the head mux.
set_input_delay {*}$outside -max 950 [get_ports {tile_inject_valid tile_eject_ready}]
set_input_delay {*}$outside -max 340 [get_ports {ctl_inject_pop ctl_inject_class}]
