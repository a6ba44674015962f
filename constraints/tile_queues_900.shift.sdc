# Tile queues, scan shift, 900 MHz speed grade

# Shift runs at 100 MHz in both grades, so take the 850 MHz constraints
source [file join [file dirname [info script]] tile_queues.shift.sdc]
