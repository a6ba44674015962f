# Hartland-RS

Hartland-RS is a ring stop that joins one compute tile of a training
accelerator to four parallel unidirectional rings of 64 stops. Each ring
carries one 540-bit flit per cycle. A flit that loses its output swaps to an
adjacent ring through a swap buffer or deflects around the loop, and swap
reservations and an injection throttle keep every flit moving. The design is
in ASAP7 at 850 MHz, as four hardened lane partitions (`ring_lane`), one queue
partition (`tile_queues`) with 18 SRAMs and a top level (`ring_stop`).

## Status

The RTL is frozen (commit 49e9fa8). One later change, commit 6c75e72,
drives the contested south grants of swap buffers 1 and 2 through kept
buffer cells so that the revision A1 change can be wired by metal alone; it
leaves the function as it was. The design is **not signed off**, and no
release has been named. ring_lane is signed off (`SIGNOFF PASS ring_lane:
29 passed`). tile_queues and the top pass their timing, electrical, routing
and LVS checks, and the misses that stand are listed in `signoff/pending`
with their figures and below. Revision A1 is built from A0's routed top by
its metal-only change: 10 spare gates, an empty XOR of every layer but metal
and via, and an equivalence proof against the A1 RTL.

The figures come from these runs, whose layout scripts stand at the commits
named. The hand-off views of every level are written by the static timer
from commit dd44f47 on. The runs were made stage by stage in one build
folder, whose stages are redone when their inputs' content changes; one
whole `make signoff` from an empty build/ has not been run at this commit.

| Level | Run | Scripts | Sign-off | Setup WNS at SS (ns) | Hold WNS at FF (ns) | Cells | IR drop | Open |
|---|---|---|---|---|---|---|---|---|
| ring_lane | ring_lane-24 | a817d01 | PASS, 29 checks | +0.0403 | +0.0047 | 13,825 | 0.59% | |
| tile_queues | tile_queues-16 | 330c5bc | FAIL: clocks (27 passed) | +0.0045 | +0.0062 | 32,710 | 0.73% | port skew 0.073 ns against 0.059 ns on 33 hold registers |
| ring_stop (A0) | ring_stop-16 | 6febbcd | FAIL, 22 passed: ir; open: drc (3 corner spacings), levels, record | +0.0104 | +0.0136 | 19,442 | 2.98% | IR drop in the channel between lanes 1 and 2 |
| ring_stop (A1) | ring_stop_a1-03 | 6febbcd | FAIL: slack, ir; DRC unfinished | -0.067 | +0.0135 | 19,442 | 2.98% | the A1 grant path, 190 ps of spares where A0 keeps 180 ps |
| design | | | | | | 107,452 routed, SLVT 6.6% | | |

Setup is read at the slow corner and hold at the fast one, by the sign-off
command. The top's sign-off times the partitions by their views. Flat
timing of the whole die (`make flat-timing`) meets hold at both corners and misses setup by 0.032 ns at the slow corner on five of the lanes' ring inputs, where the flat session counts the port budgets from the mean arrival over every register of the die (run ring_stop-16).

| Target | Limit | A0 | A1 | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | lane +0.040 ns, tile_queues +0.005 ns, top +0.010 ns | top -0.067 ns | ring_lane-24, tile_queues-16, ring_stop-16, ring_stop_a1-03 |
| Hold at FF | 0 ns | lane +0.005 ns, tile_queues +0.006 ns, top +0.014 ns | top +0.014 ns | as above |
| Ring, inject and eject flits per cycle | at least 3.99, 0.99, 0.99 | 4.00, 1.00, 1.00 | the same (A1 bench) | bench `+test=workload` |
| Mutants caught (all, control) | 85%, 70% | lane 28/30, 19/20; queues 28/30, 19/20; top 28/30, 20/20, by the design's own bench | passes (ring_stop_a1-03) | whole sign-off runs |
| Coverage of lines and branches | 90% | lane 100% and 100%, tile_queues 100% and 100%, top 99.3% and 99.3% | passes (ring_stop_a1-03) | whole sign-off runs |
| SLVT share of cells | at most 28% | 6.6% of the routed cells | the same | final cell reports |
| Lane, queue utilization at start | 46%, 52% | 46.0%, 52.0% | the same | `make check-floorplan` |
| Placed cells | about 110,000 | 107,452 routed | the same | final cell reports |
| Channels between partitions | at most 12 um | 10.98 um | the same | ring_stop-16 |
| IR drop | 0.75% per partition, 2.25% top | lane 0.59%, tile_queues 0.73%, top 2.98% | 2.98% | as above |
| Spare cells | 2% of cell area, every point within 25 um of each type | lane 2.33% within 14.0 um, tile_queues 2.15% within 28.9 um (fails), top 6.24% within 22.1 um | 6.16% with the 10 used left out, fails, up to 33.1 um beside the allocator | `make spare-coverage SPARE_STAGE=final`, `make spare-coverage-ring_stop_a1` |
| Spare gates per A1 change | at most 30 | | allocator rule 6, sticky flag 4 | `make a1-spares` |
| XOR of non-metal layers, A0 against A1 | empty | | 17 layers, every XOR empty | `make a1-xor` |

The die is 193.968 by 761.400 um less a notch of 58.212 by 304.560 um
(129,958 um2 inside the outline, 147,687 um2 in its bounding box), as the
specification's section on the RTL freeze derives. tile_queues is 186.246 by
151.470 um since its inject selects' budget moved to 240 ps.

<img src="doc/images/ring_lane_routed.png" width="240" alt="routed lane"> <img src="doc/images/tile_queues_routed.png" width="240" alt="routed tile_queues"> <img src="doc/images/ring_stop_routed.png" width="80" alt="routed top">

## Using the repository

You need the sign-off command `signoff` and the tools named in
the [tools page](tools/README.rst), with the ASAP7 kit and OpenROAD flow
scripts installed where `$PDK_ROOT` and `$FLOW_HOME` point.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: function checks of every level (lock, design, bench, mutants, coverage), the lane through placement, equivalence of the placed lane, early sign-off of every level and the floorplan check |
| `make` | synthesis, equivalence and placement of every level |
| `make signoff` | every level's hand-off and revision A1's, the sign-off command on each, and the project's own checks (`make signoff-own`), outside CI |
| `make handoff`, `make handoff-NAME` | the hand-off of every level and of A1 (`ring_stop_a1`): GDS, LEF, Liberty and parasitics at the slow, typical and fast corners, netlist, and constraints of each mode |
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
