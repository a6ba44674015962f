# Tile queues port buffers

# Put a buffer at the pin of each input port whose wire reaches a load at
# more than the given share of the slew limit, and return their number. The
# port's own net stays held, and the repairs can then buffer and size the
# long wire behind the new cell, which they cannot do on a port's net.
proc buffer_slow_inputs {share} {
  global buffer_master input_slew_limit
  set buffered 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $share * $input_slew_limit} {
      continue
    }
    # just inside the die from the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [[block] getDieArea]
    set inset [dbu 1.0]
    set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset)}]
    set port [get_ports [$bterm getName]]
    unset_dont_touch [get_nets -of_objects $port]
    insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $port] \
      -location [list [microns $x] [microns $y]] -buffer_name slow_input -net_name slow_input_net
    set_dont_touch [get_nets -of_objects $port]
    puts [format "ports: %s reaches a load at %.0f ps, buffered at its pin" [$bterm getName] $worst]
    incr buffered
  }
  return $buffered
}
