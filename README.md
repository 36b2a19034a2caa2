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

The RTL is frozen at commit 931cd09. The handed-off layout is run D3 of `runs/r08_closure.rst`:
`make signoff` rebuilt every stage to the final one from an empty `build/` at commit 6bbf439, and
the ECO round of commit fc2a73b finished it (the commits between change only the ECO round, so the
earlier stages are those that fc2a73b rebuilds). Its whole sign-off run is recorded in
`runs/signoff.csv`. Only SIGNOFF PASS from `signoff run signoff/tdi.toml` signs the block off. That
run ends SIGNOFF OPEN (27 checks passed, slack open): setup at the slow corner is 0.050 ns short on
one endpoint, and the project's insertion-delay check fails, so the block is **not signed off**.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup **-0.050 ns** on 1 of 14,339 endpoints, hold +0.054 ns (extracted, sign-off) | r08 run D3 (fc2a73b) |
| Configuration clock | 20 ns | met at every corner | r08 run D3 (fc2a73b) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload`, r08 run D3 (fc2a73b) |
| Compute insertion delay, slow | at most 2.7 ns | 2.293 to **2.886 ns**, mean 2.475 ns (extracted); typical mean 1.567 ns, fast 1.046 ns | `scripts/clock_latency.tcl`, r08 run D3 (fc2a73b) |
| Clock-pin slew, typical | at most 150 ps | met on all 6,910 pins | sign-off `clocks`, r08 run D3 (fc2a73b) |
| Clock fanout | at most 8 | at most 8 cells on every clock net, antenna diodes aside | clock-tree stage audit, r08 run D (770157a) |
| Static IR drop per rail | at most 2.5% | 0.073% (0.88 mV) on VDD, 0.055% on VSS, each TopMetal1 stripe fed along its length | sign-off `ir`, r08 run D3 (fc2a73b) |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.6% behind a local gate | `scripts/gate_coverage.tcl`, r08 run D3 (fc2a73b) |
| Idle standard-cell power | at most 15% of full load | 0.9% (0.259 of 29.03 mW) | `scripts/power_ratio`, r08 run D3 (fc2a73b) |
| Quarter-load standard-cell power | at most 40% of full load | 37.0% (10.74 of 29.03 mW) | `scripts/power_ratio`, r08 run D3 (fc2a73b) |
| Starting utilization, outline | 54%, 1.4:1 | 53.92%, die 1939.68 x 1387.26 um (1.398:1), the locked outline | `floorplan` and sign-off, r08 run D (770157a) |
| Scan | six chains within one flip-flop | 1,151 and 1,152 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, r08 run D3 (fc2a73b) |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, r08 run D3 (fc2a73b) |
| Slew, capacitance, antennas | within limits | met | sign-off `electrical`, `antenna`, r08 run D3 (fc2a73b) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,549 cells, buffers and ties aside | sign-off `size` (931cd09) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.51%; 30 of 30 and 20 of 20 | sign-off, r08 run D3 (fc2a73b) |

Power of the three workloads at the typical corner, from a gate-level simulation of the routed
netlist with typical extracted parasitics (`scripts/power_ratio`, run D3; estimates, because the
cells and banks have typical models here), in mW:

| Workload | Clock network | Registers | Logic | Leakage | Standard cells | Banks | Total |
|---|---|---|---|---|---|---|---|
| full load (`workload`) | 10.733 | 12.591 | 5.698 | 0.012 | 29.034 | 45.374 | 74.407 |
| quarter load (`quarter`) | 5.052 | 3.935 | 1.742 | 0.012 | 10.740 | 12.130 | 22.870 |
| idle (`idle`) | 0.162 | 0.086 | 0.000 | 0.012 | 0.259 | 0.001 | 0.260 |

## Status

Closed: the specification, interface, review and integration documents; the bit-exact reference
model; the full RTL at 24 slots, frozen at 931cd09; the self-checking testbench with its eleven
runs, which now also catches the last mutant; coverage and mutants, in CI; the constraints of both
modes with every crossing bounded; synthesis, floorplan, macro and pin placement, power grid, scan
stitching, placement, the production clock tree, routing, the ECO round, GDS and the hand-off
views, including a stand-alone SDC for each mode; and the project's own checks, each seen to fail
on a bad case. In the whole sign-off run of the handed-off layout every check passes but setup:
DRC, LVS, gate-level simulation, equivalence, structure, crossings, clocks, placement, macros,
grid, routing, antennas, slew and capacitance, power, IR drop, corners and parasitics.

Open, each a row of `signoff/pending` with its figure (`runs/r08_closure.rst`):

* Setup at the slow corner misses by 0.050 ns on one endpoint,
  `u_splat.u_lane_r1c0.sum_newer_q[29]`, after three ECO rounds on the rebuild.
* The compute clock's insertion delay reaches 2.886 ns at the slow corner against 2.7 ns (mean
  2.475 ns), at registers behind leaves whose wires cross a lane's banks (`scripts/clock_latency.tcl`).

Also open, and listed in the run record: the clock tree is the builder's, whose leaves under a
slot word reach up to 358 um (trees built from the registers up bounded them to 138 um but lost
their balance at global route and read -0.953 ns of setup once extracted); the last setup miss runs
through a lane's accumulate adder, from a register behind two balancing delay cells and through a
hold cell that the ECO round kept;
the cause of GRT-0183 in the detailed router's antenna rounds (run C) was not found; the handed-off
layout comes from a clean rebuild at 6bbf439 whose ECO round was run again at fc2a73b, not from one
clean `make signoff` at fc2a73b; and the IR-drop figure feeds each TopMetal1 stripe along its whole
length, so it leaves out the stripes' own resistance.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, with the figures of run D3 above (layout of fc2a73b). It is
released **not signed off**: `signoff run signoff/tdi.toml` ends SIGNOFF OPEN on setup. The release
bars (`--release`), under which nothing may be open, were not run. Setup was attempted at its cause three times (hold
cells kept off tight paths at global route, delay cells made smaller in the ECO round, and setup
aimed at 0.3 ns ahead of the ECO round's reroute), and its best figure is the -0.050 ns above.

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
| `make cts groute droute final eco` | the clock tree, routing, finishing and the ECO round on the routed database |
| `make gds views picture` | GDS, hand-off views (LEF, Liberty, netlist, SPEF, SDC) and the layout picture, from the ECO round's database |
| `make signoff` | the whole rebuild, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks on the handed-off design |
| `make own-checks` | the project's own checks alone: four-state reset, scan shift, gate coverage, clock review, view read-back, insertion delay, power ratios and the floorplan check |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs
and their records are in `runs/`.
