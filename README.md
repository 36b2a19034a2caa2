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

The RTL is frozen at commit 931cd09. The outline that 54% starting utilization gives on it is a die
of 1939.68 x 1387.26 um with a core of 1899.36 x 1349.46 um (53.92%). Figures come from the runs
named in the table. The handed-off layout is run B of `runs/r07_frozen_rtl.rst`, finished by the
ECO round of commit 1e2b02f; its whole sign-off run is recorded in `runs/signoff.csv`. Only SIGNOFF
PASS from `signoff run signoff/tdi.toml` is signed off. That run ends in SIGNOFF OPEN (28 checks
passed, slack and clocks open on the rows of `signoff/pending`), so the block is **not signed
off**.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup **-0.037 ns** on one endpoint, hold +0.050 ns (extracted, sign-off) | r07 run B with ECO (1e2b02f) |
| Configuration clock | 20 ns | met at every corner | r07 run B with ECO (1e2b02f) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload` (931cd09) |
| Compute insertion delay, slow | at most 2.7 ns | 2.258 to **2.867 ns**, mean 2.440 ns (extracted) | `scripts/clock_latency.tcl`, r07 run B with ECO |
| Clock-pin slew, typical | at most 150 ps | **200.7 ps** on 4 of 6,910 pins | sign-off `clocks`, r07 run B with ECO |
| Static IR drop per rail | at most 2.5% | 0.059% (0.71 mV) | sign-off `ir`, r07 run B with ECO |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.6% behind a local gate | `scripts/gate_coverage.tcl`, r07 run B with ECO |
| Idle standard-cell power | at most 15% of full load | 0.9% (0.258 of 29.07 mW) | `scripts/power_ratio`, r07 run B with ECO |
| Quarter-load standard-cell power | at most 40% of full load | 37.0% (10.76 of 29.07 mW) | `scripts/power_ratio`, r07 run B with ECO |
| Starting utilization, outline | 54%, 1.4:1 | 53.92%, die 1939.68 x 1387.26 um (1.398:1) | `floorplan` (931cd09) |
| Scan | six chains within one flip-flop | 1,151 and 1,152 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, r07 run B with ECO |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, r07 run B with ECO |
| Slew, capacitance, antennas | within limits | met | sign-off `electrical`, `antenna`, r07 run B with ECO |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,549 cells, buffers and ties aside | sign-off `size` (931cd09) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.01%; 29 of 30 and 20 of 20 | sign-off, r07 run B with ECO |

## Status

Closed: the specification, interface and review documents; the bit-exact reference model; the
full RTL at 24 slots, frozen at 931cd09; the self-checking testbench with its eleven runs;
coverage and mutants, in CI; the constraints of both modes with every crossing bounded;
synthesis, floorplan, macro and pin placement, power grid, scan stitching, placement, the
production clock tree, routing, the ECO round, GDS and the hand-off views; and the project's own
checks, each seen to fail on a bad case. In the whole sign-off run of the handed-off layout,
DRC, LVS, gate-level simulation, equivalence, structure, crossings, placement, macros, grid,
routing, antennas, slew and capacitance, power, IR drop, corners, parasitics and the record pass,
as do the power ratios, gate coverage, scan shift, four-state reset and floorplan checks.

Open, each a row of `signoff/pending` with its figure (`runs/r07_frozen_rtl.rst`):

* Setup at the slow corner misses by 0.037 ns on `u_regs.read_data[19]`, through a delay cell that
  the global-route hold repair put on that path.
* Four clock pins at 200.7 ps of slew at the typical corner, and the insertion delay of 2.867 ns at
  one of them, behind a leaf buffer copy that legalization moved 150 um from one of its registers.
  The other 6,906 clock pins are within both limits.

Also open, and listed in the run record: the detailed router's antenna rounds stopped with
GRT-0183 on a layout built with a global-route hold margin of 0.05 ns; some clock leaf nets
exceed the library's fanout limit of 8 (up to 17), which sign-off's electrical check does not
flag; and the handed-off ECO round ran at 6 threads while the flow pins 8, so a rebuild may route
its 148 nets differently. One mutant survives: `u_splat.end2_q` without its reset is overwritten
at the first gated edge inside every compute reset and changes no output that the specification
fixes.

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
| `make signoff` | the whole rebuild, the whole sign-off run and the project's own checks on the handed-off design |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`). Runs
and their records are in `runs/`.
