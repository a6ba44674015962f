{
  "top": "ring_stop",
  "files": [
    "build/a1/src/rtl/ring_stop_pkg.sv",
    "build/a1/src/rtl/clock_gate.sv",
    "build/a1/src/rtl/keep_buffer.sv",
    "build/a1/src/rtl/sync_level.sv",
    "build/a1/src/rtl/reset_sync.sv",
    "build/a1/src/rtl/flit_memory.sv",
    "build/a1/src/rtl/ring_lane.sv",
    "build/a1/src/rtl/tile_queue.sv",
    "build/a1/src/rtl/tile_queues.sv",
    "build/a1/src/rtl/buffer_occupancy.sv",
    "build/a1/src/rtl/reservation_slot.sv",
    "build/a1/src/rtl/starvation_counter.sv",
    "build/a1/src/rtl/ring_allocator.sv",
    "build/a1/src/rtl/throttle_control.sv",
    "build/a1/src/rtl/register_bridge.sv",
    "build/a1/src/rtl/register_file.sv",
    "build/a1/src/rtl/eject_chain.sv",
    "build/a1/src/rtl/ring_stop.sv"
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
      "build/a1/src/tb/ring_stop_model.sv",
      "build/a1/src/tb/ring_stop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swaps",
      "+test=reserve",
      "+test=eject",
      "+test=inject",
      "+test=throttle",
      "+test=registers",
      "+test=core_reset",
      "+test=register_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=a1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/a1/src/tb/ring_stop_model.sv",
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
