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
leaves the function as it was.

**The design is signed off as a whole** (run clean-build-02, commit
103c95d). From an empty build folder, one `make signoff` built every level
and revision A1 and gave `SIGNOFF PASS` for ring_lane, tile_queues,
ring_stop and ring_stop_a1. Every one of the project's own checks then
passed: reset-check, flat-timing (+3.3 ps of setup at the slow corner),
a1-margin (331.3 ps), spare coverage of every final layout, check-floorplan,
slvt-share (4.8%), the scan shift of every chain, the equivalence proofs of
the four final netlists, a1-spares (6 and 4), a1-xor (17 layers, every XOR
empty) and A1's spare coverage. `signoff/pending` is empty. That run wrote
the sign-off figures to `runs/signoff.csv` (`--record`). The sign-off
command was then run on the same build with the release bars
(`--release`), and gave the four `SIGNOFF PASS` lines again (29, 29, 30 and
31 checks), the record check among them.

tile_queues' spare reach, the last open item, is closed in its change
stage. After the routed repairs, it moves a nearby spare set into the
free rows nearest to the least covered point and routes the set's nets
again (run tile_queues-21). One set moved, into the gap between two header
SRAMs at the middle of the south edge. Every type then lies within
21.2 um of every point, against 28.9 um before. No other cell moved.
Four earlier trials held sets in place from placement or the clock tree
on. They cost flow setup or flat timing, and none was kept (runs
tile_queues-17 and tile_queues-20).

Since that run the scan chains are rebalanced within the same twelve port
pairs (run scan-01): one chain a lane, and seven chains through the top's
own clk flops into tile_queues, so the longest chain falls from 4,987 to
2,772 flops. Every level was built again to its views, and its scan check,
floorplan check, equivalence proofs, sign-off slack and flat timing pass.
No whole sign-off has been run on these layouts, and revision A1 cannot
yet be derived from the new A0, because its change script no longer finds
the north grant's gate in the resynthesized allocator.

Run outline-01 starts every level's rows one row inside its outline, so
that no shape of any GDS lies past it, and writes the partitions' LEFs
without clipping. On its layouts every GDS passes `make gds-extent`, but
the lane's detailed route no longer closes (1,773 violations left) and the
top misses setup on `tile_inject_valid[0]` in the flow by 44.7 ps, so
those layouts are not signed off ([run record](runs/outline-01.rst)).

Release 1.0 is commit 327273b (its record is `runs/release-1.0.rst`).
Since then the partitions' timing views carry every input check and
feedthrough arc as a table over the input slew, with the derates that the
timer leaves out of a view. tile_queues trims its input hold chains to
40 ps of setup (commit 792506b) and moves spare sets on its routed layout
(commit c1b3104).

The figures in the tables come from run clean-build-02 at commit 103c95d,
whose level runs are named in them. ring_lane's layout and figures are
those of release 1.0 (run ring_lane-24).

| Level | Run | Scripts | Sign-off | Setup WNS at SS (ns) | Hold WNS at FF (ns) | Cells | IR drop | Open |
|---|---|---|---|---|---|---|---|---|
| ring_lane | ring_lane-24 | 103c95d | PASS, 28 checks | +0.0403 | +0.0047 | 13,825 | 0.59% | |
| tile_queues | tile_queues-21 | 103c95d | PASS, 28 checks | +0.0076 | +0.0045 | 32,604 | 0.73% | |
| ring_stop (A0) | ring_stop-31 | 103c95d | PASS, 29 checks | +0.0060 | +0.0083 | 19,043 | 1.14% | |
| ring_stop (A1) | ring_stop_a1-07 | 103c95d | PASS, 30 checks | +0.0018 | +0.0085 | 19,043 | 1.14% | |
| design | | | | | | 106,947 routed, SLVT 7.3% | | |

Setup is read at the slow corner and hold at the fast one, by the sign-off
command. The top's sign-off times the partitions by their views. Flat
timing of the whole die (`make flat-timing`, run clean-build-02) meets
setup and hold in both modes at both corners: setup +0.0033 ns at the slow
corner, on `tile_inject_valid[0]` into tile_queues' class 0 ready flag, and hold
+0.0062 ns at the fast corner. The top's sign-off counts the port budgets
from the mean of the top's own registers, which come about 30 ps before
the partitions' in the flat session, so it reads that tile input with
more setup than flat timing does (floorplan page, section Flat timing).

| Target | Limit | A0 | A1 | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | lane +0.040 ns, tile_queues +0.0076 ns, top +0.0060 ns, flat +0.0033 ns | top +0.0018 ns | ring_lane-24, tile_queues-21, ring_stop-31, ring_stop_a1-07 (clean-build-02) |
| Hold at FF | 0 ns | lane +0.005 ns, tile_queues +0.005 ns, top +0.0083 ns, flat +0.0062 ns | top +0.0085 ns | as above |
| Ring, inject and eject flits per cycle | at least 3.99, 0.99, 0.99 | 4.00, 1.00, 1.00 | the same (A1 bench) | bench `+test=workload` |
| Mutants caught (all, control) | 85%, 70% | lane 28/30, 19/20; queues 28/30, 19/20; top 28/30, 20/20, by the design's own bench | 28/30, 20/20 | whole sign-off runs |
| Coverage of lines and branches | 90% | lane 100% and 100%, tile_queues 100% and 100%, top 99.3% and 99.3% | 99.3% and 99.4% | whole sign-off runs |
| SLVT share of cells | at most 28% | 7.3% of the routed cells (4.8% of the placed) | the same | final cell reports, `make slvt-share` |
| Lane, queue utilization at start | 46%, 52% | 46.0%, 52.0% | the same | `make check-floorplan` |
| Placed cells | about 110,000 | 106,947 routed | the same | final cell reports |
| Channels between partitions | at most 12 um | 10.98 um | the same | ring_stop-31 |
| IR drop | 0.75% per partition, 2.25% top | lane 0.59%, tile_queues 0.73%, top 1.14% | 1.14% | clean-build-02 |
| Spare cells | 2% of cell area, every point within 25 um of each type | lane 2.33% within 14.0 um, tile_queues 2.15% within 21.2 um, top 11.6% within 16.5 um | 11.5% with the 10 used left out, within 23.9 um | `make spare-coverage SPARE_STAGE=final`, `make spare-coverage-ring_stop_a1` |
| Spare gates per A1 change | at most 30 | | allocator rule 6, sticky flag 4 | `make a1-spares` |
| XOR of non-metal layers, A0 against A1 | empty | | 17 layers, every XOR empty | `make a1-xor` |
| A1 grant margin on A0 | 220 ps | 331.3 ps | | `make a1-margin A1_STAGE=final`, clean-build-02 |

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
| `make signoff` | every level's hand-off and revision A1's, the sign-off command on each, and the project's own checks (`make signoff-own`), outside CI; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff`, `make handoff-NAME` | the hand-off of every level and of A1 (`ring_stop_a1`): GDS, LEF, Liberty and parasitics at the slow, typical and fast corners, netlist, and constraints of each mode |
| `make model` | the protocol models, outside CI |
| `make views-NAME` | one level to GDS and its hand-off views, each stage redone only when its inputs change |
| `make gds-extent`, `make gds-extent-NAME` | every layer of each level's final GDS, A1's included, against its outline; fails on any shape or label past it |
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
