{
  "top": "ring_stop",
  "files": [
    "rtl/ring_stop_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_low.sv",
    "rtl/keep_buffer.sv",
    "rtl/sync_level.sv",
    "rtl/reset_sync.sv",
    "rtl/flit_memory.sv",
    "rtl/ring_lane.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_queues.sv",
    "rtl/buffer_occupancy.sv",
    "rtl/reservation_slot.sv",
    "rtl/starvation_counter.sv",
    "rtl/ring_allocator.sv",
    "rtl/throttle_control.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/eject_chain.sv",
    "rtl/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_stop_tb",
    "files": [
      "tb/ring_stop_model.sv",
      "tb/ring_stop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swaps",
      "+test=reserve",
      "+test=lapse",
      "+test=eject",
      "+test=inject",
      "+test=throttle",
      "+test=registers",
      "+test=core_reset",
      "+test=register_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ring_stop_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "ring_lane",
    "tile_queues"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_stop/setup.tcl",
    "sdc": [
      "constraints/ring_stop.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Evaluation of Hierarchical Rings with Deflection Routing"
    ]
  }
}
