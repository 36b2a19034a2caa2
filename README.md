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

The RTL was frozen at commit 931cd09 and mended at ab9de0f for three defects seen at the ports
(a write served twice across a short compute reset, a restarting frame held by enable = 0, and
`s_axis_tready` dropped without a beat; `runs/r16_port_defects.rst`). The handed-off layout is
release 1.4, run R6: `make signoff` rebuilt every stage from an empty `build/` at commit cbb885e
and ended **SIGNOFF PASS** (28 checks passed), recorded in `runs/signoff.csv`. Run R5, the same
flow at 18a5256 before the new bench cases, gave the same layout. Of the project's own checks,
`scripts/release_targets.tcl` fails: it holds release 1.3's own targets, and the new layout misses
two of them (below), so `make signoff` ends `failed: own-checks`. Every other own check passes.
Only SIGNOFF PASS from `signoff run signoff/tdi.toml` signs the block off. The table gives run
R6's figures.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup +0.272 ns, hold +0.031 ns (extracted, sign-off, both modes) | run R6 (cbb885e) |
| Configuration clock | 20 ns | met at every corner | run R6 (cbb885e) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload`, run R6 (cbb885e) |
| Compute insertion delay, slow | at most 2.7 ns | 2.001 to 2.689 ns, mean 2.217 ns (extracted); typical mean 1.418 ns, fast 0.956 ns | `scripts/clock_latency.tcl`, run R6 (cbb885e) |
| Clock-pin slew, typical | at most 150 ps | 103.5 ps at most | sign-off `clocks`, run R6 (cbb885e) |
| Clock fanout | at most 8 | at most 8 cells on every clock net, antenna diodes aside | clock-tree stage audit, run R6 (cbb885e) |
| Static IR drop per rail | at most 2.5% | 0.074% (0.89 mV) on the worse rail, each TopMetal1 stripe fed along its length; 0.082% on VDD and 0.068% on VSS with TopMetal2 straps 200 um apart | sign-off `ir` and `scripts/ir_straps`, run R6 (cbb885e) |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.5% behind a local gate (the 116 spare flip-flops, clocks tied, not counted) | `scripts/gate_coverage.tcl`, run R6 (cbb885e) |
| Idle standard-cell power | at most 15% of full load | 0.9% (0.247 of 27.439 mW) | `scripts/power_ratio`, run R6 (cbb885e) |
| Quarter-load standard-cell power | at most 40% of full load | 38.9% (10.678 of 27.439 mW) | `scripts/power_ratio`, run R6 (cbb885e) |
| Starting utilization, outline | 54%, 1.4:1 | the locked outline, die 1939.68 x 1387.26 um (1.398:1), sized at RTL freeze (53.92%); the mended RTL fills it to 53.50%, 0.002 points outside the floorplan check's band, pending | `floorplan` and sign-off, run R6 (cbb885e) |
| Scan | six chains within one flip-flop | 1,152 and 1,153 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, run R6 (cbb885e) |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, run R6 (cbb885e) |
| Slew, capacitance, antennas | within limits | met | sign-off `electrical`, `antenna`, run R6 (cbb885e) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,282 cells, buffers and ties aside | sign-off `size`, run R6 (cbb885e) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.51%; 30 of 30 and 20 of 20 | sign-off, run R6 (cbb885e) |

Power of the three workloads at the typical corner, from a gate-level simulation of the routed
netlist with typical extracted parasitics (`scripts/power_ratio` on run R6's database; estimates,
because the cells and banks have typical models here), in mW:

| Workload | Clock network | Registers | Logic | Leakage | Standard cells | Banks | Total |
|---|---|---|---|---|---|---|---|
| full load (`workload`) | 9.072 | 12.598 | 5.753 | 0.016 | 27.439 | 45.374 | 72.813 |
| quarter load (`quarter`) | 4.955 | 3.941 | 1.766 | 0.016 | 10.678 | 12.134 | 22.811 |
| idle (`idle`) | 0.141 | 0.091 | 0.000 | 0.015 | 0.247 | 0.001 | 0.248 |

## Status

Closed: the specification, interface, review and integration documents; the bit-exact reference
model; the full RTL at 24 slots, frozen at 931cd09 and mended at ab9de0f; the self-checking
testbench with its eleven runs, including a case for each mended defect that failed before the
mend; coverage and mutants, in CI; the constraints of both modes with every crossing bounded;
synthesis, floorplan at the locked outline, macro and pin placement, power grid, scan stitching,
placement, the production clock tree, routing, the two ECO rounds, GDS and the hand-off views,
including a stand-alone SDC for each mode and Liberty views written with the clock pins undriven;
the project's own checks, each seen to fail on a bad case; and the whole sign-off of the handed-off
layout, which passes every check: DRC, LVS, gate-level simulation, equivalence, structure,
crossings, clocks, placement, macros, grid, routing, antennas, slew and capacitance, setup and hold
at every corner in both modes, power, IR drop, corners and parasitics. The base layers keep release
1.3's 58 spare groups and 200 pF of decap.

Open, with its reasons in `signoff/pending` and the run records:

* Release 1.3's own targets that the new layout misses, so that `scripts/release_targets.tcl`
  fails: the latest compute register comes at 2.689 ns against the target of 2.55 ns (release
  1.2: 2.488 ns; the specification's limit of 2.7 ns is met, by 11 ps), and the own check's
  standard-cell power at full load is 27.439 mW against release 1.2's 27.419 mW with 0.005 mW of
  spare and decap leakage allowed. The mended RTL maps to a different netlist (39,002 against
  39,433 cells), whose placement gives a tree with long distribution wires above 115 registers
  (`runs/r16_port_defects.rst`). A deeper ECO latency trim (trial E2) brought the latest register
  from 2.767 to 2.616 ns on the ECO's own extraction, and was not taken into this release.
* The floorplan check's starting utilization: 53.50% at the locked outline against 54 +/- 0.5
  (`floorplan_utilization` in the pending list).
* The hold-cell target of release 1.2 (1,000; run R6 has 1,639 and 498) and the clock-network
  power target (8.6 mW; own check 9.072, sign-off 8.88 mW) stay missed and pending, no worse than
  release 1.2.
* Setup at the final stage before the ECO rounds is -0.488 ns; its cause was traced on release
  1.3's layout (`runs/r14_spares.rst`, drive-1 cells driving long nets round a bank row) and was
  not traced again on this one. The ECO rounds meet setup.
* Not covered by the bench: a clear written just before a short compute reset, which the reset's
  own clear pass hides at the ports, and reads swept around short reset pulses. The clock ratio
  that the register port needs after a reset (`doc/integration.rst`, Clocks) is derived from the
  RTL's sequence and not simulated at other ratios.
* A local gate whose registers lie in several lane channels still drives across the bank rows
  (T3 of the design review). The cause of GRT-0183 (run C) was not found; the detailed router did
  not stop with it in runs H to R6. Pricing scan links by the tree's skew (trials S1, S2, T1 and
  T2 of `runs/r15_clock_power.rst`) gave more shift-hold cells, not fewer. The decap fill's effect
  on routed wire was not measured.

## Release 1.4: port defects mended

Release 1.4 rebuilds the layout from the mended RTL with release 1.3's flow, at the outline fixed at
RTL freeze, which the floorplan now takes as a setting (`DIE_OUTLINE`) instead of sizing the core
again. Its Liberty views are written with the clock pins undriven. Run R6 ran `make signoff` of
cbb885e from an empty `build/` at eight threads and ended **SIGNOFF PASS** (28 checks passed). Run R5, the same flow inputs at
18a5256, gave the same layout:

| File | MD5, runs R5 and R6 |
|---|---|
| `build/flow/eco/tdi.def` | 5224320922f180fc64d66987374f6ab1 |
| `build/flow/eco/tdi.gds` | 96d8b9411d4a8c3718958a886fb8ce34 |

The release bars (`signoff run signoff/tdi.toml --release` on run R6's build, at the record commit)
ended SIGNOFF PASS with 30 checks passed. The release-target check failed on two of release 1.3's targets, with the causes
in `runs/r16_port_defects.rst`:

| Figure | Release 1.3 (run R3, e630f15) | Release 1.4 (run R6, cbb885e) | Target of 1.3 |
|---|---|---|---|
| Compute insertion delay, slow, extracted: latest, mean | 2.530 ns, 2.241 ns | 2.689 ns, 2.217 ns | at most 2.55 and 2.40 ns: latest missed |
| Clock network power, full load (sign-off; own check) | 8.52 mW; 8.709 mW | 8.88 mW; 9.072 mW | at most 8.6 mW: missed and pending, no worse than release 1.2 (9.204 mW) |
| Standard-cell power, full load (sign-off; own check) | 26.41 mW; 26.989 mW | 26.86 mW; 27.439 mW | at most 26.5 mW: missed and pending, and worse than release 1.2 (27.419 mW, with 0.005 mW of spare and decap leakage allowed) by 0.015 mW |
| Hold and shift-hold cells | 1,522 and 572 | 1,639 and 498 | at most 1,000: missed and pending, no worse than release 1.2 (2,341) |
| Setup at the final stage, before the ECO rounds | -0.452 ns | -0.488 ns | within -0.10 ns or cause written: cause written on release 1.3 |
| Cell area without spare and decap cells | 832,082 um2 | 828,335 um2 | within 1% of release 1.2, met |
| Decap | 200.0 pF | 200.0 pF | 200 pF, met |

A metal-only change starts from the routed database that `make signoff` rebuilds from the
release's build commit cbb885e, `build/flow/eco/tdi.odb`. Check the DEF and GDS checksums against
the table above first, then reconnect the spare cells that the change needs, as the
specification's walk-through shows, in a script of its own on a copy of that database.

## Release 1.3: spare cells and decap

Release 1.3 adds the specification's Spare cells and engineering changes to the base layers: 58
spare groups of 11 gates and flip-flops with their tie cells, fixed on a 9 x 7 grid right after
global placement, and 6,160 decap cells (200 pF by estimate) placed before detailed routing
(`runs/r14_spares.rst`). Its clock tree builds every buffer above the leaves that drives a single
load as `sg13g2_buf_4`, and the first ECO round may enlarge a tree buffer by one size above a
register later than 2.52 ns (`runs/r15_clock_power.rst`). Runs R3 and R4 ran `make signoff` of
e630f15 from empty `build/` folders side by side at eight threads. Both ended **SIGNOFF PASS**
(28 checks passed) and `make signoff: passed`, with every own check passing, and gave the same
layout:

| File | MD5, runs R3 and R4 |
|---|---|
| `build/flow/eco/tdi.def` | 5917ef8e22353f72f5cb0696181a5901 |
| `build/flow/eco/tdi.gds` | 62a6028601dd2abae75ff7bfc32f2628 |

The release bars (`signoff run signoff/tdi.toml --release` on run R3's build, at the record
commit) ended SIGNOFF PASS with 30 checks passed.

| Figure | Release 1.2 (run M, 4d57d3e) | Release 1.3 (run R3, e630f15) | Target of 1.3 |
|---|---|---|---|
| Spare groups, largest distance from a logic cell | none | 58 groups, 147.7 um | at most 150 um, met |
| Spare gates and flip-flops | none | 638 (2.2% of 28,549 logic cells), and 290 tie cells | about 2%, met |
| Decap fill | none | 6,160 cells, 72,456 um2, 200.0 pF, 4.5 uW leakage at typical | 200 pF, met |
| Compute insertion delay, slow, extracted: latest, mean | 2.488 ns, 2.208 ns | 2.530 ns, 2.241 ns | at most 2.55 and 2.40 ns, met |
| Setup at the final stage, before the ECO rounds | -0.096 ns | -0.452 ns | within -0.10 ns or cause written: cause written |
| Sign-off setup and hold | +0.163 ns, +0.039 ns | +0.235 ns, +0.058 ns | met |
| Hold and shift-hold cells | 1,540 and 801 | 1,522 and 572 | no worse than 1.2, met |
| Clock network power, full load (sign-off; own check) | 9.01 mW; 9.204 mW | 8.52 mW; 8.709 mW | no worse than 1.2, met |
| Standard-cell power, full load (sign-off; own check) | 26.84 mW; 27.419 mW | 26.41 mW; 26.989 mW | no worse than 1.2 but for the spare and decap leakage, met |
| Quarter load and idle, share of full load | 38.5%, 0.8% | 37.8%, 0.9% | at most 40% and 15%, met |
| Cell area (sign-off) with and without the spare cells | 837,184 um2 | 846,815 and 832,082 um2 | without, within 1% of 1.2, met |
| Static IR drop, worse rail | 0.065% | 0.078% | at most 1.0% of the 2.5%, met |
| Clock-pin slew, typical | 99.9 ps | 99.6 ps | at most 150 ps, met |
| Scan | six chains, 1,151 and 1,152 | unchanged, 116 spare flip-flops off the chains | unchanged, met |

The picture marks the spare groups in red and the decap cells in purple on the handed-off layout,
run R6 of release 1.4:

![Spare groups and decap of run R6](doc/spares.png)

Runs P and Q, the same base layers with release 1.2's tree at 7f565c6, passed sign-off but came
out 0.5% above release 1.2 in clock-network power and 0.4% in standard-cell power, in the routes of
the clock nets and the longer scan links. Runs R1 and R2 of a939cca, with the single-load buffers,
passed sign-off too, but put one leaf's registers at 2.586 ns, over the 2.55 ns target; the ECO
change of e630f15 brought them to 2.530 ns.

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

## Releases

A release is named by the commit whose `make signoff` from a clean checkout gave its figures, and
the commit that records them (`runs/releases.rst`). The repository carries its main branch only.

| Release | Built at | Recorded at | Result |
|---|---|---|---|
| 1.4 | cbb885e | d8108fd, release bars run at d8108fd | run R6: SIGNOFF PASS (28), release bars SIGNOFF PASS with 30 checks passed; every own check passed but the release targets (two of release 1.3's missed); the RTL mended for three port defects; run R5 reproduced its DEF and GDS |
| 1.3 | e630f15 | 1f5d0e7, release bars run at 1f5d0e7 | run R3: SIGNOFF PASS (28), release bars SIGNOFF PASS with 30 checks passed, every own check passed, run R4 reproduced its DEF and GDS; spare cells and decap in the base layers; carries the three port defects that release 1.4 mends |
| 1.2 | 4d57d3e | ddff5ee, release bars run at ddff5ee | run M: SIGNOFF PASS (28), release bars SIGNOFF PASS (30), every own check passed, three targets of the release pending |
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
