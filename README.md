# Deveron-TDI

Deveron-TDI is the two-dimensional TDI accumulator of a step-stare satellite camera processor. It
takes the frames of a stare on a 32-bit AXI4-Stream pixel stream, maps every source pixel into a
32 x 32 output tile through its frame's motion vector (offset and roll), adds the four bilinear
contributions into a sum plane and a weight plane held in eight two-port SRAM banks, and at the end
of each stack sends sum divided by weight on a 32-bit AXI4-Stream result stream. Motion vectors
and job control sit behind a request and acknowledge register port on a 50 MHz configuration
clock. The block is hardened flat on IHP SG13G2 as the level `tdi` at 133 MHz at the slow corner.

![Routed tdi](doc/layout.png)

The picture shows the handed-off routed layout with its Metal2 to Metal5 wires: four lanes of one
sum bank and one weight bank each against the north and east edges, each with its channel of read,
forward and add logic below it; the ingress, coordinate and weight units and the slots in the west
and south-west; the drain and egress in the south-east. The north-west corner holds only fill.

## Targets

The RTL is frozen at commit 931cd09. The handed-off layout is release 1.1, run G of
`runs/r09_bank_rows.rst`: `make signoff` rebuilt every stage from an empty `build/` at commit
10404cf and ended **SIGNOFF PASS** (28 checks passed), recorded in `runs/signoff.csv`. Only SIGNOFF
PASS from `signoff run signoff/tdi.toml` signs the block off. The project's own checks passed on its
database, the insertion delay included (2.699 ns at the slow corner against 2.7 ns), and the run
ended `make signoff: passed`. The table gives run G's figures. The main branch's flow now builds
the new clock tree of release 1.2, whose targets stand in `signoff/pending` until they are met.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup +0.115 ns, hold +0.035 ns (extracted, sign-off, both modes) | r09 run G (10404cf) |
| Configuration clock | 20 ns | met at every corner | r09 run G (10404cf) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload`, r09 run G (10404cf) |
| Compute insertion delay, slow | at most 2.7 ns | 2.299 to 2.699 ns, mean 2.471 ns (extracted); typical mean 1.554 ns, fast 1.029 ns | `scripts/clock_latency.tcl`, r09 run G (10404cf) |
| Clock-pin slew, typical | at most 150 ps | 143.9 ps at most | sign-off `clocks`, r09 run G (10404cf) |
| Clock fanout | at most 8 | at most 8 cells on every clock net, antenna diodes aside | clock-tree stage audit, r09 run G (10404cf) |
| Static IR drop per rail | at most 2.5% | 0.069% (0.83 mV) on VDD, 0.062% on VSS, each TopMetal1 stripe fed along its length | sign-off `ir`, r09 run G (10404cf) |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.6% behind a local gate | `scripts/gate_coverage.tcl`, r09 run G (10404cf) |
| Idle standard-cell power | at most 15% of full load | 0.9% (0.258 of 29.03 mW) | `scripts/power_ratio`, r09 run G (10404cf) |
| Quarter-load standard-cell power | at most 40% of full load | 36.6% (10.64 of 29.03 mW) | `scripts/power_ratio`, r09 run G (10404cf) |
| Starting utilization, outline | 54%, 1.4:1 | 53.92%, die 1939.68 x 1387.26 um (1.398:1), the locked outline | `floorplan` and sign-off, r09 run G (10404cf) |
| Scan | six chains within one flip-flop | 1,151 and 1,152 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, r09 run G (10404cf) |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, r09 run G (10404cf) |
| Slew, capacitance, antennas | within limits | met | sign-off `electrical`, `antenna`, r09 run G (10404cf) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,549 cells, buffers and ties aside | sign-off `size` (931cd09) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.51%; 30 of 30 and 20 of 20 | sign-off, r09 run G (10404cf) |

Power of the three workloads at the typical corner, from a gate-level simulation of the routed
netlist with typical extracted parasitics (`scripts/power_ratio` on run G's database; estimates, because the
cells and banks have typical models here), in mW:

| Workload | Clock network | Registers | Logic | Leakage | Standard cells | Banks | Total |
|---|---|---|---|---|---|---|---|
| full load (`workload`) | 10.744 | 12.575 | 5.703 | 0.012 | 29.034 | 45.374 | 74.407 |
| quarter load (`quarter`) | 4.961 | 3.935 | 1.730 | 0.012 | 10.637 | 12.130 | 22.767 |
| idle (`idle`) | 0.161 | 0.086 | 0.000 | 0.012 | 0.258 | 0.001 | 0.259 |

## Status

Closed: the specification, interface, review and integration documents; the bit-exact reference
model; the full RTL at 24 slots, frozen at 931cd09; the self-checking testbench with its eleven
runs; coverage and mutants, in CI; the constraints of both modes with every crossing bounded;
synthesis, floorplan, macro and pin placement, power grid, scan stitching, placement, the
production clock tree, routing, the two ECO rounds, GDS and the hand-off views, including a
stand-alone SDC for each mode; the project's own checks, each seen to fail on a bad case; and the
whole sign-off of the handed-off layout, which passes every check: DRC, LVS, gate-level
simulation, equivalence, structure, crossings, clocks, placement, macros, grid, routing, antennas,
slew and capacitance, setup and hold at every corner in both modes, power, IR drop, corners and
parasitics.

Release 1.1 stays the signed-off design. The flow on the main branch has moved on toward release
1.2 (below), whose targets are not all met yet. They stand in `signoff/pending`. Also open, and
listed in the run records: the hold cells have not been counted again by cause since the new tree;
a local gate whose registers lie in several lane channels still drives across the bank rows; the
cause of GRT-0183 (run C) was not found, and the detailed router did not stop with it in runs H
and I.

## Release 1.2, in progress

The tree stage now builds the clock tree that the specification plans, level by level from the
registers up, and orders the scan chains by it (`runs/r10_planned_tree.rst`). Run I, `make
signoff` from an empty `build/` at commit 8711640, ended **SIGNOFF PASS** (28 checks passed), and
the project's own checks passed except `release_targets`, which holds the targets of this release
(`make signoff: failed: own-checks`).
Its layout is not handed off. The figures of release 1.1 come from run G (10404cf) and those of
the new flow from run I (8711640):

| Figure | Release 1.1 (run G) | Run I | Target of 1.2 |
|---|---|---|---|
| Compute insertion delay, latest register, slow, extracted | 2.699 ns | 2.585 ns | at most 2.55 ns, missed |
| The same, mean over the registers | 2.471 ns | 2.174 ns | at most 2.40 ns, met |
| Clock tree: buffers, delay cells, dummy loads | 2,631, 114, 315 | 2,011, 136, 0 | |
| Clock network power, full load, typical (sign-off) | 10.47 mW | 10.06 mW | at most 8.6 mW, missed |
| Standard-cell power, full load, typical (sign-off) | 28.42 mW | 27.91 mW | at most 26.5 mW, missed |
| Hold and shift-hold delay cells, handed-off layout | 1,718 and 1,701 | 1,532 and 748 | at most 1,000, missed |
| Cell area (sign-off) | 867,880 um2 | 843,371 um2 | below 1.1, met |
| Setup at the final stage, before the ECO rounds | -0.397 ns | -0.707 ns | within -0.10 ns, missed |
| Sign-off setup and hold | +0.115 ns, +0.035 ns | +0.170 ns, +0.058 ns | met |
| Clock-pin slew, typical | 143.9 ps | 95.5 ps | at most 150 ps |
| Static IR drop, VDD, stripes fed along their length | 0.069% | 0.072% | at most 2.5% |
| The same, stripes fed by TopMetal2 straps 200 um apart | 0.077% | 0.081% | at most 2.5% |
| Own power check, full load: clock network, standard cells | 10.744 mW, 29.034 mW | 10.282 mW, 28.482 mW | at most 8.6 mW, 26.5 mW, missed |
| Quarter load and idle, share of full-load standard-cell power | 36.6%, 0.9% | 38.1%, 0.8% | at most 40% and 15% |

Run J rebuilt run I's placement with smaller leaves and leaf drivers, the settings that the flow now
uses, through the hand-off views, with a partial sign-off (power, clocks, slack, placement, size;
`runs/r10_planned_tree.rst`). It met the latest-register target (2.488 ns), the final-stage setup
(-0.096 ns) and the area (837,184 um2), and came closer on power: 9.01 mW of clock network and
26.84 mW of standard cells at sign-off. Its 2,341 hold and shift-hold cells still miss the target of
1,000. Run J is not a clean `make signoff`, so it is no release.

With the TopMetal1 stripes fed only where TopMetal2 straps cross them, run G's layout drops 0.077%
on `VDD` at a 200 um strap pitch, and every pitch up to the stripes' length stays within 2.5%
(`scripts/ir_straps`, `runs/r13_ir_straps.rst`, figures in `doc/integration.rst`).

## Releases

A release is named by the commit whose `make signoff` from a clean checkout gave its figures, and
the commit that records them (`runs/releases.rst`). The repository carries its main branch only.

| Release | Built at | Recorded at | Result |
|---|---|---|---|
| 1.1 | 10404cf | 5de8b0a, release bars 05467f8 | run G: SIGNOFF PASS (28), release bars SIGNOFF PASS (30), every own check passed; the signed-off design |
| 1.0 | 91d8f02 | 4f49449, release bars 2015629 | run F: SIGNOFF PASS (28), release bars SIGNOFF PASS (30); the own insertion-delay check failed (2.920 ns against 2.7 ns) |

## Using the repository

You need the installed tools of this machine kind: `signoff` (the project's sign-off command,
which judges every check; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing else is fetched.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model self-test, lock, design, bench, coverage and mutants, the project's own checks on the synthesized netlist, and the flow through placement with its gate, the floorplan check and the early sign-off |
| `make bench` | the eleven testbench runs on the RTL |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan and placement |
| `make cts-trial power-estimate` | the trial clock tree and the placed power estimate |
| `make cts groute droute final eco` | the clock tree, routing, finishing and the two ECO rounds on the routed database (`eco1` on the final stage, `eco` on `eco1`) |
| `make gds views picture` | GDS, hand-off views (LEF, Liberty, netlist, SPEF, SDC) and the layout picture, from the second ECO round's database |
| `make signoff` | the whole rebuild, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks on the handed-off design |
| `make own-checks` | the project's own checks alone: four-state reset, scan shift, gate coverage, clock review, view read-back, insertion delay, power ratios, IR drop under the chip's straps, the targets of release 1.2 and the floorplan check |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs
and their records are in `runs/`.
