# Hartland-RS top level, functional mode, 900 MHz speed grade

# Take the 850 MHz constraints with the grade's core period
set core_period 1111
source [file join [file dirname [info script]] ring_stop.func.sdc]
