# Hartland-RS

Hartland-RS is a ring stop that joins one compute tile of a training
accelerator to four parallel unidirectional rings of 64 stops. Each ring
carries one 540-bit flit per cycle. A flit that loses its output swaps to an
adjacent ring through a swap buffer or deflects around the loop, and swap
reservations and an injection throttle keep every flit moving. The design is
in ASAP7 at 850 MHz, as four hardened lane partitions (`ring_lane`), one queue
partition (`tile_queues`) with 18 SRAMs and a top level (`ring_stop`).

<img src="doc/images/ring_stop_placed.png" width="90" alt="placed top level">

## Status

Every level is placed at full size with its spare cells. The lane is routed
to GDS and its views, and passes sign-off timing in every mode at every
corner, but not yet routing, DRC, LVS, IR drop or port buffers. The queue
partition has reached global route and the top a trial clock tree and global
route. The design is **not signed off**. Every known miss stands in
`signoff/pending` with its figure, and `runs/runs.rst` has the runs behind
the figures below. Placement figures come from run spares-01 (scripts at
commit 262cdec), routing figures from runs ring_lane-09, tile_queues-04 and
ring_stop-05, and function figures from the commit that this README is part
of.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | placed WNS: lane +0.048 ns, queues -0.057 ns, top +0.030 ns; lane routed: sign-off setup passes | spares-01, ring_lane-09 |
| Hold at FF | 0 ns | lane: sign-off hold passes; others not yet routed | ring_lane-09 |
| Ring flits per cycle | at least 3.99 | 4.00 | bench `+test=workload` |
| Inject flits per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Eject flits per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Mutants caught (all, control) | 85%, 70% | lane 28/30, 19/20; queues 28/30, 19/20; top 28/30, 19/20 (with the directed bench) | CI |
| SLVT share of cells | at most 28% | 6.3% of the design | spares-01 |
| Lane utilization at start | 46% | 46.0% | spares-01 |
| Queue utilization at start | 52% | 52.0% | spares-01 |
| Placed cells | about 110,000 | 85,115 placed; about 94,000 after hold repair | spares-01, ring_lane-09, tile_queues-04 |
| Channels between partitions | at most 12 um | 10.98 um | ring_stop-04 |
| IR drop | 0.75% per partition, 2.25% top | lane 2.63%; a denser grid gives 0.50% but does not route | ring_lane-09 to -11 |
| Spare cells | 2% of cell area, every point within 25 um of each type | lane 2.54%, queues 2.46%, both within 25 um; top 5.32%, 77 um beside the queues | spares-01 |

## Using the repository

You need the sign-off command `signoff` and the tools named in
the [tools page](tools/README.rst), with the ASAP7 kit and OpenROAD flow
scripts installed where `$PDK_ROOT` and `$FLOW_HOME` point.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: function checks of every level (lock, design, bench, mutants), the lane through placement, equivalence of the placed lane, early sign-off of every level and the floorplan check |
| `make` | synthesis, equivalence and placement of every level |
| `make signoff` | every level to GDS and views, the sign-off command on each, and the project's own checks (outside CI) |
| `make model` | the protocol models, outside CI |
| `make reset-check`, `make scan-check LEVEL=NAME` | the four-state reset simulation and the scan shift simulation |

## Documents

- [Hartland-RS specification](doc/specification.rst): the plan, with the pipeline, partitions, clocks and timing budgets
- [Hartland-RS interface](doc/interface.rst): ports, routing rules, registers and resets
- [Hartland-RS floorplan](doc/floorplan.rst): floorplan, pins, power grid and spare cells
- [Hartland-RS integration notes](doc/integration.rst): views, clocks, budgets and scan for chip integration
- [Hartland-RS design review](doc/design_review.rst): the review findings and the runs that cover them
- [Hartland-RS verification](doc/verification.rst): testbench runs, protocol models and the project's own checks
- [Runs](runs/runs.rst): the runs table and records
