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

The design is placed at every level at full size. It is **not signed off**:
clock trees, routing, GDS and the sign-off runs are the next work, and the
misses that are already known stand in `signoff/pending`. The figures below
come from the placement runs of the scripts at commit 36b451f (see
`runs/runs.rst`) and from the function checks at the commit that this README
is part of.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | lane WNS +0.051 ns, queues -0.025 ns, top -0.126 ns after placement (ideal clocks) | runs: placement |
| Hold at FF | 0 ns | not yet measured | |
| Ring flits per cycle | at least 3.99 | 4.00 | bench, `+test=workload` |
| Inject flits per cycle | at least 0.99 | 1.00 | bench, `+test=workload` |
| Eject flits per cycle | at least 0.99 | 1.00 | bench, `+test=workload` |
| SLVT share of cells | at most 28% | 6.6% | `make slvt-share` after placement |
| Lane utilization at start | 46% | 46.0% (48.5% placed) | `make check-floorplan` |
| Queue utilization at start | 52% | 52.0% (59.4% placed) | `make check-floorplan` |
| Placed cells | about 110,000 | 85,863 before clock tree and hold repair | placement runs |
| IR drop | 0.75% per partition, 2.25% top | not yet measured | |
| Spare cells | 2% of cell area, 25 um coverage | not yet placed | |

## Using the repository

You need the sign-off command `signoff` and the tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 kit and OpenROAD flow
scripts installed where `$PDK_ROOT` and `$FLOW_HOME` point.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: function checks of every level (lock, design, bench, mutants), the lane through placement, equivalence of the placed lane, early sign-off of every level and the floorplan check |
| `make` | synthesis, equivalence and placement of every level |
| `make model` | the protocol models, outside CI |
| `make reset-check`, `make scan-check LEVEL=NAME` | the four-state reset simulation and the scan shift simulation |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the pipeline, partitions, clocks and timing budgets
- [doc/interface.rst](doc/interface.rst): ports, routing rules, registers and resets
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pins and power grid
- [doc/integration.rst](doc/integration.rst): views, clocks, budgets and scan for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and records
