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

The RTL is frozen at commit 931cd09. The handed-off layout is run G of `runs/r09_bank_rows.rst`:
`make signoff` rebuilt every stage from an empty `build/` at commit 10404cf and ended
**SIGNOFF PASS** (28 checks passed), recorded in `runs/signoff.csv`. Only SIGNOFF PASS from
`signoff run signoff/tdi.toml` signs the block off. The project's own checks pass on its database,
the insertion delay included (2.699 ns at the slow corner against 2.7 ns), and the run ended
`make signoff: passed`. `signoff/pending` is empty.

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

Nothing stands in `signoff/pending`. Also open, and listed in the run records: the insertion
delay meets its limit by 1 ps, not the 2.55 ns that the review aimed at; 27 clock nets keep a load
across a bank row; the cause of GRT-0183 in the detailed router's antenna rounds (run C) was not
found; and the IR-drop figure feeds each TopMetal1 stripe along its whole length, so it leaves out
the stripes' own resistance.

## Release 1.1

Release 1.1 is tag `v1.1`, on the commit that records run G: its layout and figures are those of
run G above (`make signoff` from an empty `build/` at 10404cf; the commits after it change only
documents and records). Its whole sign-off ends SIGNOFF PASS, the project's own checks pass on its
database, and `signoff/pending` is empty. The release bars (`signoff run signoff/tdi.toml --release`), run from
this checkout on run G's build, end SIGNOFF PASS as well, with 30 checks passed (the lock and the
record against `runs/signoff.csv` among them; frozen, rebuilt, levels and faults not applicable).

## Release 1.0

Release 1.0 is tag `v1.0`, with the layout of run F (`make signoff` from an empty `build/` at
91d8f02): SIGNOFF PASS with 28 checks passed, and the release bars (`signoff run
signoff/tdi.toml --release`, run from the project's checkout on run F's build) SIGNOFF PASS with 30.
It missed one target of the specification that the project's own check judges: the insertion delay,
2.920 ns at the slow corner against 2.7 ns, which release 1.1 meets. The tag first marked commit
c028f5f, whose layout (run D3, rebuilt as run D4) ended SIGNOFF OPEN on setup.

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
| `make own-checks` | the project's own checks alone: four-state reset, scan shift, gate coverage, clock review, view read-back, insertion delay, power ratios and the floorplan check |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs
and their records are in `runs/`.
