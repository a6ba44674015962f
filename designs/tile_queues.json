{
  "top": "tile_queues",
  "files": [
    "rtl/ring_stop_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/flit_memory.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_queues.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "ring_stop_tb",
    "files": [
      "rtl/tie_low.sv",
      "rtl/keep_buffer.sv",
      "rtl/sync_level.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_lane.sv",
      "rtl/buffer_occupancy.sv",
      "rtl/reservation_slot.sv",
      "rtl/starvation_counter.sv",
      "rtl/ring_allocator.sv",
      "rtl/throttle_control.sv",
      "rtl/register_bridge.sv",
      "rtl/register_file.sv",
      "rtl/eject_chain.sv",
      "rtl/ring_stop.sv",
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
    ],
    "instance": "dut.u_queues"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/tile_queues/setup.tcl", "sdc": ["constraints/tile_queues.func.sdc"]},
  "goal": {"figure": "bench_inject_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design and Evaluation of Hierarchical Rings with Deflection Routing"]}
}
