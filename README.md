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

**Release 1.0 is commit 327273b.** Every level of revision A0 and revision A1 is signed off
(`SIGNOFF PASS` for ring_lane, tile_queues, ring_stop and ring_stop_a1).
Two of the project's own checks miss and stand in `signoff/pending`, with
the trials made on each: flat timing of the whole die misses setup by
0.055 ns, and tile_queues' final layout has one point 28.9 um from its
nearest spares against 25 um. Both are open; neither is a check of the
sign-off command.

The figures in the tables come from these runs, made stage by stage in one
build folder whose stages are redone when their inputs' content changes,
and each signed off whole with `--record`. A clean clone of commit
327273b, whose scripts are those of the runs below (later commits change
records and documents only), was then built from an empty build folder
with `make handoff` and `make signoff SIGNOFF_FLAGS=--release`, the
recorded figures pulled in before each level's run. It
gave the same DEF for every level and for A1 as the runs below (compared by
checksum) and, with the release bars and the figures compared against
`runs/signoff.csv`:

    SIGNOFF PASS ring_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_queues: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ring_stop: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ring_stop_a1: 31 passed; not applicable: antenna, rebuilt, faults

Its own checks (`make signoff-own`) gave the same results as in the build
folder: reset-check, a1-margin (303.5 ps), check-floorplan, slvt-share
(4.7%), the scan shift of every chain, the equivalence proofs of the four
final netlists, a1-spares (6 and 4), a1-xor (17 layers, every XOR empty)
and A1's spare coverage pass; flat-timing and tile_queues' final spare
coverage fail as listed, so `make signoff` exits 1 after the four
`SIGNOFF PASS` lines.

| Level | Run | Scripts | Sign-off | Setup WNS at SS (ns) | Hold WNS at FF (ns) | Cells | IR drop | Open |
|---|---|---|---|---|---|---|---|---|
| ring_lane | ring_lane-24 | a817d01 | PASS, 29 checks | +0.0403 | +0.0047 | 13,825 | 0.59% | |
| tile_queues | tile_queues-17 | 63319fc | PASS, 28 checks | +0.0047 | +0.0045 | 32,653 | 0.73% | spare coverage at the final layout, 28.9 um at one point (own check) |
| ring_stop (A0) | ring_stop-18 | c9ee003 | PASS, 29 checks | +0.0333 | +0.0059 | 20,081 | 1.11% | flat timing (own check) |
| ring_stop (A1) | ring_stop_a1-05 | c9ee003 | PASS, 30 checks | +0.0333 | +0.0057 | 20,081 | 1.11% | |
| design | | | | | | 108,034 routed, SLVT 6.1% | | |

Setup is read at the slow corner and hold at the fast one, by the sign-off
command. The top's sign-off times the partitions by their views. Flat
timing of the whole die (`make flat-timing`) meets hold in both modes at
both corners and misses setup by 0.055 ns at the slow corner on the
tile input paths into tile_queues' class 0 hold registers (run
ring_stop-18). In one session the budget of a port counts from the late
arrival of a reference register near the mean of all 21,956 registers of
the die (690 ps) and the capture register from its early arrival (606 ps),
with no common-path credit between them, so the 5% derates act on the
whole latency from the clock port rather than on a partition's own.

| Target | Limit | A0 | A1 | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.176 ns | lane +0.040 ns, tile_queues +0.005 ns, top +0.0333 ns | top +0.0333 ns | ring_lane-24, tile_queues-17, ring_stop-18, ring_stop_a1-05 |
| Hold at FF | 0 ns | lane +0.005 ns, tile_queues +0.005 ns, top +0.0059 ns | top +0.0057 ns | as above |
| Ring, inject and eject flits per cycle | at least 3.99, 0.99, 0.99 | 4.00, 1.00, 1.00 | the same (A1 bench) | bench `+test=workload` |
| Mutants caught (all, control) | 85%, 70% | lane 28/30, 19/20; queues 28/30, 19/20; top 28/30, 20/20, by the design's own bench | 28/30, 20/20 | whole sign-off runs |
| Coverage of lines and branches | 90% | lane 100% and 100%, tile_queues 100% and 100%, top 99.3% and 99.3% | 99.3% and 99.4% | whole sign-off runs |
| SLVT share of cells | at most 28% | 6.1% of the routed cells (4.7% of the placed) | the same | final cell reports, `make slvt-share` |
| Lane, queue utilization at start | 46%, 52% | 46.0%, 52.0% | the same | `make check-floorplan` |
| Placed cells | about 110,000 | 108,034 routed | the same | final cell reports |
| Channels between partitions | at most 12 um | 10.98 um | the same | ring_stop-18 |
| IR drop | 0.75% per partition, 2.25% top | lane 0.59%, tile_queues 0.73%, top 1.11% | 1.11% | as above |
| Spare cells | 2% of cell area, every point within 25 um of each type | lane 2.33% within 14.0 um, tile_queues 2.15% within 28.9 um (fails), top 11.2% within 16.5 um | 11.1% with the 10 used left out, within 23.9 um | `make spare-coverage SPARE_STAGE=final`, `make spare-coverage-ring_stop_a1` |
| Spare gates per A1 change | at most 30 | | allocator rule 6, sticky flag 4 | `make a1-spares` |
| XOR of non-metal layers, A0 against A1 | empty | | 17 layers, every XOR empty | `make a1-xor` |
| A1 grant margin on A0 | 220 ps | 303.5 ps | | `make a1-margin A1_STAGE=final`, ring_stop-18 |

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
