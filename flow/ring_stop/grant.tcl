# Swap-buffer grant logic that revision A1 changes
#
# Revision A1 gives a contested write port of swap buffers 1 and 2 first to
# a contender whose flit has reached the reservation threshold. Its spare
# gates sit in the grant logic between the contenders' bids and the write
# port, so the A0 top keeps those paths a margin short of the period, and
# scripts/a1_margin.tcl measures what they keep. Both find the logic here.
# A caller gives grant_fail, which reports a fault and stops.

# List the names of timing objects
proc grant_names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort -unique $result]
}

# Find named pins of the lane instances
proc grant_lane_pins {lanes names} {
  set pins {}
  foreach lane $lanes {
    foreach name $names {
      set pin [get_pins -quiet "u_lane$lane/$name"]
      if {[llength $pin] != 1} {
        grant_fail "no pin u_lane$lane/$name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Find the data pins of one buffer's write-port registers
proc grant_write_port_pins {buffer} {
  set pins {}
  foreach register {ctl_buffer_write_head ctl_buffer_write_memory ctl_buffer_write_from_north} {
    set found [get_pins -quiet "u_allocator.$register\\\[$buffer\\\]*/D"]
    if {[llength $found] != 1} {
      grant_fail "no single register u_allocator.$register\[$buffer\]"
    }
    lappend pins $found
  }
  return $pins
}

# A bid is formed from the valid bit and the home-ring bits (the
# destination's low two bits) of a contender, the lane below or the lane
# above, and through the exchange rule from those of the buffer's own lane.
set grant_home_bits {arrival_valid arrival_header[0] arrival_header[1]}

# The contenders' bid pins of a contested buffer, 1 or 2
proc grant_contenders {buffer} {
  global grant_home_bits
  return [grant_lane_pins [list [expr {$buffer - 1}] [expr {$buffer + 1}]] $grant_home_bits]
}

# Every bid pin of a contested buffer, its own lane's included
proc grant_bids {buffer} {
  global grant_home_bits
  return [concat [grant_contenders $buffer] [grant_lane_pins $buffer $grant_home_bits]]
}

# The grant logic of a contested buffer: the output pins of the cells that a
# contender's bid reaches and that feed this buffer's write port and no
# other buffer's
proc grant_logic {buffer} {
  set write_fanin {}
  set elsewhere {}
  foreach other {0 1 2 3} {
    set fanin [grant_names [get_fanin -to [grant_write_port_pins $other] -flat]]
    if {$other == $buffer} {
      set write_fanin $fanin
    } else {
      lappend elsewhere {*}$fanin
    }
  }
  set elsewhere [lsort -unique $elsewhere]
  set reached [grant_names [get_fanout -from [grant_contenders $buffer] -flat]]
  set grant {}
  foreach name $write_fanin {
    if {[lsearch -sorted $reached $name] < 0 || [lsearch -sorted $elsewhere $name] >= 0} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      lappend grant $pin
    }
  }
  if {[llength $grant] == 0} {
    grant_fail "buffer $buffer: no grant logic between the contenders and the write port"
  }
  return $grant
}
