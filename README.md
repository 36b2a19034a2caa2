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

The RTL is frozen at commit 931cd09. The handed-off layout is release 1.2, run M of
`runs/r12_hold.rst`: `make signoff` rebuilt every stage from an empty `build/` at commit 4d57d3e
and ended **SIGNOFF PASS** (28 checks passed), recorded in `runs/signoff.csv`, and the project's own
checks all passed on its database (`make signoff: passed`). Only SIGNOFF PASS from `signoff run
signoff/tdi.toml` signs the block off. The table gives run M's figures. Three targets that release
1.2 set itself (clock-network and standard-cell power, hold cells) were missed by three attempts
each and stand in `signoff/pending` (below).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup +0.163 ns, hold +0.039 ns (extracted, sign-off, both modes) | run M (4d57d3e) |
| Configuration clock | 20 ns | met at every corner | run M (4d57d3e) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload`, run M (4d57d3e) |
| Compute insertion delay, slow | at most 2.7 ns | 1.986 to 2.488 ns, mean 2.208 ns (extracted); typical mean 1.405 ns, fast 0.941 ns | `scripts/clock_latency.tcl`, run M (4d57d3e) |
| Clock-pin slew, typical | at most 150 ps | 99.9 ps at most | sign-off `clocks`, run M (4d57d3e) |
| Clock fanout | at most 8 | at most 8 cells on every clock net, antenna diodes aside | clock-tree stage audit, run M (4d57d3e) |
| Static IR drop per rail | at most 2.5% | 0.065% (0.78 mV) on the worse rail, each TopMetal1 stripe fed along its length; 0.070% on VDD and 0.074% on VSS with TopMetal2 straps 200 um apart | sign-off `ir` and `scripts/ir_straps`, run M (4d57d3e) |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.6% behind a local gate | `scripts/gate_coverage.tcl`, run M (4d57d3e) |
| Idle standard-cell power | at most 15% of full load | 0.8% (0.230 of 27.42 mW) | `scripts/power_ratio`, run M (4d57d3e) |
| Quarter-load standard-cell power | at most 40% of full load | 38.5% (10.55 of 27.42 mW) | `scripts/power_ratio`, run M (4d57d3e) |
| Starting utilization, outline | 54%, 1.4:1 | 53.92%, die 1939.68 x 1387.26 um (1.398:1), the locked outline | `floorplan` and sign-off, run M (4d57d3e) |
| Scan | six chains within one flip-flop | 1,151 and 1,152 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, run M (4d57d3e) |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, run M (4d57d3e) |
| Slew, capacitance, antennas | within limits | met | sign-off `electrical`, `antenna`, run M (4d57d3e) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,549 cells, buffers and ties aside | sign-off `size`, run M (4d57d3e) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.50%; 30 of 30 and 20 of 20 | sign-off, run M (4d57d3e) |

Power of the three workloads at the typical corner, from a gate-level simulation of the routed
netlist with typical extracted parasitics (`scripts/power_ratio` on run M's database; estimates,
because the cells and banks have typical models here), in mW:

| Workload | Clock network | Registers | Logic | Leakage | Standard cells | Banks | Total |
|---|---|---|---|---|---|---|---|
| full load (`workload`) | 9.204 | 12.573 | 5.631 | 0.011 | 27.419 | 45.374 | 72.793 |
| quarter load (`quarter`) | 4.894 | 3.934 | 1.710 | 0.011 | 10.550 | 12.130 | 22.680 |
| idle (`idle`) | 0.133 | 0.086 | 0.000 | 0.011 | 0.230 | 0.001 | 0.231 |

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

Release 1.2 is the signed-off design. Since then the base layers have gained 58 groups of spare
cells and 200 pF of decap, an own check of spare coverage, and a GDS without time stamps, and two
builds of one commit from empty `build/` folders gave equal DEF and GDS (runs P and Q, below).
Release 1.3 is not named yet: the release-target check failed on power in those runs.

Open, with its reasons in `signoff/pending` and the run
records: three of the release's own targets, missed by three attempts each (clock-network power
9.01 mW against 8.6, standard-cell power 26.84 mW against 26.5, 2,341 hold and shift-hold cells
against 1,000; `runs/r12_hold.rst`); a local gate whose registers lie in several lane channels still
drives across the bank rows; the cause of GRT-0183 (run C) was not found, and the detailed router
did not stop with it in runs H to P. For release 1.3: the clock-network and standard-cell power of
runs P and Q came out 0.5% and 0.4% above release 1.2's, so the release-target check fails and the
release is not named. The tree is the same as release 1.2's at the tree stage (2,142 against 2,143
cells), so the difference arises in routing: at global route the clock nets run 0.5% longer than with
release 1.2's flow, beside 2.3% more other wire, most of it the longer scan links. It was not
traced to single nets. The final stage's setup (-0.501 ns before the ECO rounds, +0.090 ns after)
misses release 1.2's -0.10 ns, with its cause in `runs/r14_spares.rst`. The release bars were not
run for 1.3.

## Release 1.2

The tree stage builds the clock tree that the specification plans, level by level from the
registers up, sizes its leaves and leaf drivers by their reach, and orders the scan chains by it
(`runs/r10_planned_tree.rst`). Run M, `make signoff` from an empty `build/` at commit 4d57d3e,
ended **SIGNOFF PASS** (28 checks passed) and `make signoff: passed`, with every own check passing,
and the release bars (`signoff run signoff/tdi.toml --release` on its build) ended SIGNOFF PASS
with 30.
Run K, the same at 0819875 (the same flow, before the missed targets moved to the pending list),
gave the same figures. Release 1.1's figures come from run G (10404cf), release 1.2's from run M
(4d57d3e):

| Figure | Release 1.1 (run G) | Release 1.2 (run M) | Target of 1.2 |
|---|---|---|---|
| Compute insertion delay, latest register, slow, extracted | 2.699 ns | 2.488 ns | at most 2.55 ns, met |
| The same, mean over the registers | 2.471 ns | 2.208 ns | at most 2.40 ns, met |
| Clock tree on `clk`: buffers, delay cells, dummy loads | 2,631, 114, 315 | 2,092, 24, 0 | |
| Clock network power, full load, typical (sign-off) | 10.47 mW | 9.01 mW | at most 8.6 mW, missed, pending |
| Standard-cell power, full load, typical (sign-off) | 28.42 mW | 26.84 mW | at most 26.5 mW, missed, pending |
| Hold and shift-hold delay cells, handed-off layout | 1,718 and 1,701 | 1,540 and 801 | at most 1,000, missed, pending |
| Cell area (sign-off) | 867,880 um2 | 837,184 um2 | below 1.1, met |
| Setup at the final stage, before the ECO rounds | -0.397 ns | -0.096 ns | within -0.10 ns, met |
| Sign-off setup and hold | +0.115 ns, +0.035 ns | +0.163 ns, +0.039 ns | met |
| Clock-pin slew, typical | 143.9 ps | 99.9 ps | at most 150 ps |
| Static IR drop, worse rail, stripes fed along their length | 0.069% | 0.065% | at most 2.5% |
| The same, VDD, stripes fed by TopMetal2 straps 200 um apart | 0.077% | 0.070% | at most 2.5% |
| Own power check, full load: clock network, standard cells | 10.744 mW, 29.034 mW | 9.204 mW, 27.419 mW | at most 8.6 mW, 26.5 mW, missed, pending |
| Quarter load and idle, share of full-load standard-cell power | 36.6%, 0.9% | 38.5%, 0.8% | at most 40% and 15% |

The missed targets are held by `scripts/release_targets.tcl` no worse than release 1.1 while the
pending list names them. What limits them (`runs/r12_hold.rst`): the distribution levels and
the lane gates' branches run at full activity and make up 6.9 of the 9.0 mW; 1,025 of the 1,716
pins that functional hold cells protect are bank inputs, whose 0.37 ns hold time at the fast corner
the registers ahead of them do not cover; the rest, and the shift-hold cells, come from 0.06 to 0.2 ns
of fast-corner skew between gated groups against the global-route hold margin of 0.15 ns, which is
kept. Clocking the banks 1 ns early removed 700 functional hold cells at global route but cost
0.74 ns of setup there and moved the latest register past its target, so it was not taken.

With the TopMetal1 stripes fed only where TopMetal2 straps cross them, run M's layout drops 0.070%
on VDD and 0.074% on VSS at a 200 um strap pitch, and every pitch up to the stripes' length stays
within 2.5% (`scripts/ir_straps`; method and run G's figures in `runs/r13_ir_straps.rst` and
`doc/integration.rst`).

## Release 1.3 candidate: spare cells and decap

Commit 7f565c6 adds the specification's Spare cells and engineering changes to the base layers:
58 spare groups of 11 gates and flip-flops with their tie cells, fixed on a 9 x 7 grid right after
global placement, and 6,146 decap cells (200 pF by estimate) placed before detailed routing. Runs P
and Q ran `make signoff` of that commit from empty `build/` folders side by side
(`runs/r14_spares.rst`). Both ended **SIGNOFF PASS** (28 checks passed) and every own check passed
but `scripts/release_targets.tcl`, which failed because the clock-network and standard-cell power
came out above release 1.2's. Both gave the same layout:

| File | MD5, runs P and Q |
|---|---|
| `build/flow/eco/tdi.def` | 0ec50860ac7120b612d0d11e0c68bcc7 |
| `build/flow/eco/tdi.gds` | 4c1664f45f4f7fe9a0cd24d60fefbe27 |

| Figure | Release 1.2 (run M, 4d57d3e) | Run P (7f565c6) | Target of 1.3 |
|---|---|---|---|
| Spare groups, largest distance from a logic cell | none | 58 groups, 147.7 um | at most 150 um, met |
| Spare gates and flip-flops | none | 638 (2.2% of 28,549 logic cells), and 290 tie cells | about 2%, met |
| Decap fill | none | 6,146 cells, 72,431 um2, 200.0 pF, 4.5 uW leakage at typical | 200 pF, met |
| Compute insertion delay, slow, extracted: latest, mean (sign-off) | 2.488 ns, 2.208 ns | 2.486 ns, 2.218 ns | at most 2.55 and 2.40 ns, met |
| Setup at the final stage, before the ECO rounds | -0.096 ns | -0.501 ns | within -0.10 ns or cause written: cause written |
| Sign-off setup and hold | +0.163 ns, +0.039 ns | +0.090 ns, +0.055 ns | met |
| Hold and shift-hold cells | 1,540 and 801 | 1,540 and 567 | no worse than 1.2, met |
| Clock network power, full load (sign-off; own check) | 9.01 mW; 9.204 mW | 9.05 mW; 9.255 mW | no worse than 1.2, missed |
| Standard-cell power, full load (sign-off; own check) | 26.84 mW; 27.419 mW | 26.95 mW; 27.520 mW | no worse than 1.2 but for 0.005 mW of spare and decap leakage, missed |
| Quarter load and idle, share of full load | 38.5%, 0.8% | 38.4%, 0.8% | at most 40% and 15%, met |
| Cell area (sign-off) with and without the spare cells | 837,184 um2 | 848,540 and 833,808 um2 | without, within 1% of 1.2, met |
| Static IR drop, worse rail | 0.065% | 0.065% | at most 1.0% of the 2.5%, met |
| Clock-pin slew, typical | 99.9 ps | 113.1 ps | at most 150 ps, met |
| Scan | six chains, 1,151 and 1,152 | unchanged, 116 spare flip-flops off the chains | unchanged, met |

The picture marks the spare groups in red and the decap cells in purple on run P's layout:

![Spare groups and decap of run P](doc/spares.png)

A metal-only change starts from the routed database that `make signoff` rebuilds from the
release's build commit, `build/flow/eco/tdi.odb`. Check the DEF and GDS checksums against the
release's first, then reconnect the spare cells that the change needs, as the specification's
walk-through shows, in a script of its own on a copy of that database. Until release 1.3 is named,
that build commit is 7f565c6, whose checksums are those above.

## Releases

A release is named by the commit whose `make signoff` from a clean checkout gave its figures, and
the commit that records them (`runs/releases.rst`). The repository carries its main branch only.

| Release | Built at | Recorded at | Result |
|---|---|---|---|
| 1.2 | 4d57d3e | ddff5ee, release bars run at ddff5ee | run M: SIGNOFF PASS (28), release bars SIGNOFF PASS (30), every own check passed, three targets of the release pending; the signed-off design |
| 1.1 | 10404cf | 5de8b0a, release bars 05467f8 | run G: SIGNOFF PASS (28), release bars SIGNOFF PASS (30), every own check passed |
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
| `make gds views picture` | GDS, hand-off views (LEF, Liberty, netlist, SPEF, SDC) and the layout pictures (wires, and the spare groups with the decap), from the second ECO round's database |
| `make signoff` | the whole rebuild, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks on the handed-off design |
| `make own-checks` | the project's own checks alone: four-state reset, scan shift, gate coverage, clock review, view read-back, insertion delay, power ratios, IR drop under the chip's straps, the release targets, the floorplan check and the spare coverage |
| `make spare-coverage-case` | the spare coverage check on the final database with one group removed, which must fail |
| `scripts/decap_capacitance` | the decap cells' capacitance from the kit's transistor netlist and typical models |
| `scripts/analysis/*.tcl` | hold cells by the pins that they drive, the skew behind them, and a clock-power estimate for comparing trees on one placement (`runs/r12_hold.rst`) |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs
and their records are in `runs/`.
