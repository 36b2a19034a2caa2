# Deveron-TDI

Deveron-TDI is the two-dimensional TDI accumulator of a step-stare satellite camera processor. It
takes the frames of a stare on a 32-bit AXI4-Stream pixel stream, maps every source pixel into a
32 x 32 output tile through its frame's motion vector (offset and roll), adds the four bilinear
contributions into a sum plane and a weight plane held in eight two-port SRAM banks, and at the end
of each stack sends sum divided by weight on a 32-bit AXI4-Stream result stream. Motion vectors
and job control sit behind a request and acknowledge register port on a 50 MHz configuration
clock. The block is hardened flat on IHP SG13G2 as the level `tdi` at 133 MHz at the slow corner.

![Placed tdi](doc/layout.png)

The picture shows the placed design: four lanes of one sum bank and one weight bank each against
the north and east edges, each with its channel of read, forward and add logic below it; the
ingress, coordinate and weight units in the west; the drain and egress in the south-east.

## Targets

Figures come from the runs named in the table; a commit marks the RTL and scripts they ran on.
Only SIGNOFF PASS from `signoff run signoff/tdi.toml` is signed off, and no whole sign-off run has
completed yet, so the block is **not signed off**.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup WNS -0.063 ns placed; -0.124 ns after global route; -1.040 ns after the tree at 37227c2 | `place` (37227c2), `groute` (21d9474), `cts` (37227c2) |
| Configuration clock | 20 ns | met in every placed and routed report | same |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload` (37227c2) |
| Compute insertion delay, slow | at most 2.7 ns | 2.27 to 2.56 ns (placement parasitics) | `cts`, `scripts/clock_latency.tcl` (37227c2) |
| Flip-flops behind clock gates | at least 90% | 99.7%, of which 95.2% behind a local gate | `scripts/gate_coverage.tcl` on the synthesized netlist (37227c2) |
| Idle standard-cell power | at most 15% of full load | 0.8% (estimate, trial tree) | `scripts/power_ratio`, runs/r04 (413bd20 in progress) |
| Quarter-load standard-cell power | at most 40% of full load | 37.8% (estimate, trial tree) | same |
| Static IR drop per rail | at most 2.5% | not measured yet | |
| Starting utilization, outline | 54%, 1.4:1 | 54.00%, die 1926.24 x 1375.92 um | `floorplan` (37227c2) |
| Scan | six chains within one flip-flop | 1,150 and 1,151 flip-flops, one lockup latch; `scripts/scan_shift` passes | `scan` (37227c2 chains; shift simulation at 21d9474) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,068 logic cells, 38,775 with buffers and ties | `synth` (37227c2) |
| Bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 99.6% and 98.4%; 29 of 30 and 20 of 20 | signoff `bench`, `coverage`, `mutants` (40ebb32) |

## Status

Closed: the specification, interface and review documents; the bit-exact reference model; the
full RTL at 24 slots; the self-checking testbench with its eleven runs; coverage and mutants; the
constraints of both modes with every crossing bounded; synthesis, floorplan, macro and pin
placement, power grid, scan stitching and placement with their CI gate; the production clock
tree; the project's own checks (four-state reset, clock review, insertion delay, gate coverage,
power ratios, scan shift, floorplan check), each seen to fail on a bad case. The early sign-off
passes lock, sdc, constrained and exceptions on the placed database.

Open, in `signoff/pending` where the command judges them:

* Detailed routing has not converged: about 110 Metal2 spacing markers remain on the layout of
  21d9474, so there is no final database, GDS or hand-off view yet, and no whole sign-off run.
  DRC, LVS, antennas, power, IR drop and extracted timing are therefore unmeasured.
* Setup after the clock tree at 37227c2 is -1.040 ns, caused by chains of single-load buffers
  that `repair_timing` builds in the tree stage; the global-route stage of that layout stops
  with GRT-0229 in its incremental route (runs/r05_routing.rst).
* The idle and quarter-load power ratios are estimates on the trial tree with placement
  parasitics; the always-running clock share inferred from them (about 17%) is above the
  specification's 15% budget, while the quarter-load target itself is met by 2.2 points.
* RTL freeze is not declared yet.
* One mutant survives: `u_splat.end2_q` without its reset is overwritten at the first gated edge
  inside every compute reset and changes no output that the specification fixes.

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
| `make cts groute droute final gds views` | the clock tree, routing, finishing, GDS and hand-off views |
| `make signoff` | the whole sign-off run and the project's own checks on the routed design |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`). Runs
and their records are in `runs/`.
