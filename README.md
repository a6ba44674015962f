# Hartland-RS

Hartland-RS is a ring stop that joins one compute tile of a training
accelerator to four parallel unidirectional rings of 64 stops. Each ring
carries one 540-bit flit per cycle. A flit that loses its output swaps to an
adjacent ring through a swap buffer or deflects around the loop, and swap
reservations and an injection throttle keep every flit moving. The design is
in ASAP7 at 850 MHz, as four hardened lane partitions (`ring_lane`), one queue
partition (`tile_queues`) with 18 SRAMs and a top level (`ring_stop`).

## Status

The RTL is frozen (commit 49e9fa8). Every level has been routed to GDS and
put through a whole `signoff run` once, and the design is **not signed off**.
The lane is open only on one item: the equivalence check leaves its spare
flops undecided, a fault of the command for which the project's own proof of
the final netlist stands in. Its figures are recorded in `runs/signoff.csv`.
tile_queues misses setup on its inject heads, IR drop at its header SRAMs,
eight port buffers and eight routing spacings. The top misses setup on one
inject bus bit, IR drop from its bumps, slew at a lane output, routing,
DRC and a short at the west notch wall, and n-well taps in its unfilled
rows, and flat timing misses setup at the lanes' ring-valid inputs. Every
miss stands in `signoff/pending` with its figure, and
`runs/runs.rst` has the runs behind the figures below. Layout figures come
from runs ring_lane-18 (scripts at commit a441ecd), tile_queues-08
(b564227) and ring_stop-11 (c369066). The later commits change only
documents, records, the top's sign-off bumps and the way the layout scripts
call the router's own commands. Rebuilt at commit c2b2e5b, the lane gave
the same layout. Function figures come from the commit that this README is
part of.

| Level | Stage | Setup WNS, TNS (ns) | Hold WNS (ns) | Overflow | Router violations | Cells | Area (um2) | SLVT | IR drop | Sign-off |
|---|---|---|---|---|---|---|---|---|---|---|
| ring_lane | GDS | +0.0387, 0 | +0.0055 | 1,431 tracks within the reserve | 0 | 13,781 | 6,422 die, 1,923 cells | 2.8% | 0.59% | open: equiv (command) |
| tile_queues | GDS | -0.0446, -1.475 | +0.0031 | 1,323 tracks within the reserve | 8 | 28,668 | 28,301 die, 5,644 cells | 13.9% | 2.90% | fail: ir, equiv (command); open: slack, electrical, routing, record |
| ring_stop | GDS | -0.0272, -0.044 | +0.010 by the partitions' views | 1 track | 28, and 3,252 counted against the notch | 22,772 | 129,958 die, 2,127 cells | 4.5% | 11.8% from the bumps | fail: slack, electrical, routing, DRC, LVS, IR, levels; open: record |
| design | | | | | | 106,564 | | 3.7% at placement | | |

Setup is read at the slow corner and hold at the fast one, by the sign-off
command. The top's sign-off times the partitions by their views; flat timing
of the whole die (`make flat-timing`) reads -0.020 ns of setup at the slow
corner, on the lanes' ring-valid inputs, and meets hold at both corners
(+0.006 ns at the fast one, run ring_stop-30).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | lane +0.039 ns, tile_queues -0.045 ns, top -0.027 ns | ring_lane-18, tile_queues-08, ring_stop-11 |
| Hold at FF | 0 ns | lane +0.006 ns, tile_queues +0.003 ns, top +0.010 ns by the partitions' views; flat +0.006 ns | ring_lane-18, tile_queues-08, ring_stop-11, ring_stop-30 |
| Ring flits per cycle | at least 3.99 | 4.00 | bench `+test=workload` |
| Inject flits per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Eject flits per cycle | at least 0.99 | 1.00 | bench `+test=workload` |
| Mutants caught (all, control) | 85%, 70% | lane 28/30, 19/20; queues 28/30, 19/20; top 28/30, 20/20, by the design's own bench | `--only bench,mutants` at commit 7851577 |
| Coverage of lines and branches | 90% | lane 100% and 100%, tile_queues 100% and 100%, top 99.3% and 99.3% | `--only coverage` at commit 7851577 |
| SLVT share of cells | at most 28% | 3.7% of the design at placement | `make slvt-share` |
| Lane utilization at start | 46% | 46.0% | `make check-floorplan` |
| Queue utilization at start | 52% | 52.0% | `make check-floorplan` |
| Placed cells | about 110,000 | 106,564 routed | ring_lane-18, tile_queues-08, ring_stop-11 |
| Channels between partitions | at most 12 um | 10.98 um | ring_stop-11 |
| IR drop | 0.75% per partition, 2.25% top | lane 0.59%, tile_queues 2.90%, top 11.8% from the bumps (4.4% with the M9 straps as ideal sources) | ring_lane-18, tile_queues-08, ring_stop-11 |
| Spare cells | 2% of cell area, every point within 25 um of each type | lane 2.32%, tile_queues 2.28%, top 5.81%, all within 23.9 um | `make spare-coverage SPARE_STAGE=final` |

Revision A1 (the allocator rule and the sticky throttle flag) is a
metal-only change on the routed A0 top that rewires 10 spares and moves no
cell. Its final netlist is proved equal to the A1 RTL, the XOR of every layer
but metal and via against A0 is empty, and sign-off's lock, frozen, equiv and
slack checks pass (run ring_stop_a1-02, on the A1 patch of `eco/`). The
other sign-off checks of A1 have not been run.

The die is 193.968 by 761.400 um less a notch of 58.212 by 304.560 um
(129,958 um2 inside the outline, 147,687 um2 in its bounding box), as the
specification's section on the RTL freeze derives.

<img src="doc/images/ring_lane_routed.png" width="240" alt="routed lane"> <img src="doc/images/tile_queues_routed.png" width="240" alt="routed tile_queues"> <img src="doc/images/ring_stop_routed.png" width="80" alt="routed top">

## Using the repository

You need the sign-off command `signoff` and the tools named in
the [tools page](tools/README.rst), with the ASAP7 kit and OpenROAD flow
scripts installed where `$PDK_ROOT` and `$FLOW_HOME` point.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: function checks of every level (lock, design, bench, mutants, coverage), the lane through placement, equivalence of the placed lane, early sign-off of every level and the floorplan check |
| `make` | synthesis, equivalence and placement of every level |
| `make signoff` | every level to GDS and views, the sign-off command on each, and the project's own checks (`make signoff-own`), outside CI |
| `make model` | the protocol models, outside CI |
| `make views-NAME` | one level to GDS and its hand-off views, each stage redone only when its inputs change |
| `make reset-check`, `make scan-check LEVEL=NAME` | the four-state reset simulation and the scan shift simulation, on the final netlists |
| `make flat-timing` | flat timing of the routed top with every partition's netlist and parasitics |
| `make equivalence-NAME-final` | proof of a level's final netlist against its RTL |
| `make a1-src`, `make a1-bench` | the revision A1 copy of the RTL and testbench, and its testbench runs |
| `make a1`, `make equivalence-ring_stop_a1-final`, `make a1-checks` | revision A1 of the top from A0's final database, its proof against the A1 RTL, and its spare count, XOR against A0 and spare coverage |

## Documents

- [Hartland-RS specification](doc/specification.rst): the plan, with the pipeline, partitions, clocks and timing budgets
- [Hartland-RS interface](doc/interface.rst): ports, routing rules, registers and resets
- [Hartland-RS floorplan](doc/floorplan.rst): floorplan, pins, power grid and spare cells
- [Hartland-RS integration notes](doc/integration.rst): views, clocks, budgets and scan for chip integration
- [Hartland-RS design review](doc/design_review.rst): the review findings and the runs that cover them
- [Hartland-RS verification](doc/verification.rst): testbench runs, protocol models and the project's own checks
- [Runs](runs/runs.rst): the runs table and records
