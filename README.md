# Hartland-RS

Hartland-RS is a ring stop that joins one compute tile of a training
accelerator to four parallel unidirectional rings of 64 stops. Each ring
carries one 540-bit flit per cycle. A flit that loses its output swaps to an
adjacent ring through a swap buffer or deflects around the loop, and swap
reservations and an injection throttle keep every flit moving. The design is
in ASAP7 at 850 MHz, and from release 1.1 also at a 900 MHz speed grade, as
four hardened lane partitions (`ring_lane`), one queue partition
(`tile_queues`) with 18 SRAMs and a top level (`ring_stop`).

## Status

**Release 1.0** is commit 327273b (its record is `runs/release-1.0.rst`),
an 850 MHz part. Its design was signed off as a whole later, at commit
103c95d (run clean-build-02): one `make signoff` from an empty build folder
gave `SIGNOFF PASS` for ring_lane, tile_queues, ring_stop and ring_stop_a1,
every own check passed, and the release bars passed on the same build. Its
figures are in the second table below.

**Release 1.1 is not named yet, and the repaired design is not yet signed
off at 850 MHz by one run.** It adds the 900 MHz grade (1.111 ns), the
corrections of the release review, and the repairs of three RTL defects (a
`CONTROL` write under traffic, a `STARVATION_THRESHOLD` write, and a read
met by a short core reset; cases RD-1 to RD-3 of the design review), as a
new layout of every level.

Run clean-build-03 built the repaired design from an empty build folder
with `make signoff` at commit 1e40306, and signed it off at 850 MHz on that
build at commit 1b4343f (`make signoff SIGNOFF_GRADES=850`; the record says
why the run was split). ring_lane and tile_queues gave `SIGNOFF PASS`. The
top and A1 passed every check but `record`: the whole stop draws
204.11 mW on this layout against the 214.25 mW that `runs/signoff.csv` held
from run ring_stop-35. The rows now hold this layout's figure, and
`signoff/pending` lists both items until a whole run passes on it. The
project's own checks at 850 MHz all passed in the same run. At 900 MHz the top and A1 miss
output setup on two scan outputs, and were not run whole on this build. All
figures below come from run clean-build-03.

| Level | 850 MHz setup at SS | 900 MHz setup at SS | Hold at FF | State |
|---|---|---|---|---|
| ring_lane | +0.0872 ns | +0.0222 ns | +0.0042 ns | `SIGNOFF PASS` at 850 MHz, 29 checks; 21.3 mW, 0.61% drop |
| tile_queues | +0.1062 ns | +0.0412 ns | +0.0079 ns | `SIGNOFF PASS` at 850 MHz, 29 checks; 102.0 mW, 0.47% drop; four mutants survive without a test |
| ring_stop (A0) | +0.0442 ns | -0.0208 ns | +0.0030 ns | `SIGNOFF FAIL` at 850 MHz on `record` alone (power), 29 checks pass, `levels` and LVS among them; 204.1 mW for the whole stop, 1.05% drop |
| ring_stop (A1) | +0.0450 ns | not run | +0.0030 ns | `SIGNOFF FAIL` at 850 MHz on `record` alone (power), 30 checks pass, `frozen` among them; 8 spares, XOR empty on 17 layers, proved equal to the A1 RTL |
| flat, func | +0.0621 ns | -0.0029 ns | +0.0061 ns | meets at 850 MHz; misses at 900 MHz on the register port's held data into the register file |

Setup and hold at 850 MHz are from the whole runs, and at 900 MHz from
`--only slack` on the same layouts. Flat timing is `make flat-timing`. At
900 MHz every path inside the top meets; the two scan outputs that miss
come from tile_queues' chains 3 and 6, whose last flops lie 200 to 230 um
inside tile_queues from their pins, and the top adds 360 um of wire to its
south edge.

What release 1.1 has so far:

- Constraints, sign-off configurations and timing views for both grades;
  `make signoff` runs the sign-off command on all eight configurations, and
  flat timing and the A1 margin at both grades. The 900 MHz configurations
  run the workload at the grade's period.
- The lane meets the grade with release 1.0's budgets but three, derived
  again in the specification (run ring_lane-27).
- tile_queues stores its flits inverted and takes a kept inject head, so it
  starts at 51.7% on release 1.0's width. With class 0's head registers
  kept west of the class 1 header pair it routes with no violation, and it
  meets setup, hold, the slew limit and the supply drop at both grades
  (runs tile_queues-25 to tile_queues-29).
- The three RTL repairs are in the top alone, each with a test that fails
  on the RTL before it (`control_change`, `starvation_change`,
  `read_reset`), and the register bridge's surviving mutant is caught by
  `held_access`: 30 of 30 and 20 of 20 mutants. The register bridge masks
  `reg_ack` with the register reset, so the gate-level runs from all-ones
  flops pass again (run ring_stop-33).
- The interface page states when the starvation counters and the throttle
  channel see a `CONTROL` change, from which instant the reset table
  counts, and six other rules that it had left open.
- Every level's rows start one row inside its outline, so no shape of any
  GDS lies past it (`make gds-extent`, run outline-01); the partitions'
  LEFs are unclipped and the top has no guard strips.
- Every pin stays where release 1.0 has it (`make pin-check`): the lane
  keeps its second chain's slots free, tile_queues holds its width, and the
  top places its south-edge ports from release 1.0's pin table.
- Scan chains are rebalanced: the longest holds 2,772 flops instead of
  4,987 (run scan-01).
- A1's change takes the north bid from a kept buffer, so it no longer
  depends on how synthesis folds the grant logic, and its route keeps off
  the tracks beside clock wires, which had slowed A0's lane clock root by
  4.3 ps in release 1.0's A1 (run ring_stop_a1-08).
- `make slvt-share` counts the final layouts.

`signoff/pending` lists what is open. `runs/signoff.csv` holds release
1.1's figures for the lane and tile_queues at both grades and for the top
and A1 at 850 MHz (power from run clean-build-03, the rest from run
ring_stop-35 and within 2% of clean-build-03's), and release 1.0's for A1
at 900 MHz.

### Release 1.0

The figures below come from run clean-build-02 at commit 103c95d, whose
level runs are named in them.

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
| `make signoff` | every level's hand-off and revision A1's, the sign-off command on each at both grades (eight configurations, the 850 MHz ones first, one at a time), and the project's own checks (`make signoff-own`), outside CI; `SIGNOFF_GRADES=850` runs one grade and its own checks, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff`, `make handoff-NAME` | the hand-off of every level and of A1 (`ring_stop_a1`): GDS, LEF, Liberty and parasitics at the slow, typical and fast corners, netlist, and constraints of each mode |
| `make model` | the protocol models, outside CI |
| `make views-NAME` | one level to GDS and its hand-off views, each stage redone only when its inputs change |
| `make gds-extent`, `make gds-extent-NAME` | every layer of each level's final GDS, A1's included, against its outline; fails on any shape or label past it |
| `make reset-check`, `make scan-check LEVEL=NAME` | the four-state reset simulation and the scan shift simulation, on the final netlists |
| `make flat-timing` | flat timing of the routed top with every partition's netlist and parasitics, at both grades |
| `make pin-check`, `make gds-extent` | every level's LEF pins against release 1.0's, and every final GDS against its outline |
| `make partition-budgets` | a partition's port budgets measured on the flat die (`BUDGET_PARTITION`) |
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
