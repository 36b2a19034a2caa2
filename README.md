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
Only SIGNOFF PASS from `signoff run signoff/tdi.toml` is signed off. The first whole sign-off run
(runs/r06_first_signoff.rst, layout of 21d9474) is open on the rows of `signoff/pending`, so the
block is **not signed off**.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup WNS -1.894 ns, hold -0.503 ns (routed, extracted) | sign-off r06 (21d9474 layout) |
| Compute clock, placed | within 5% (-0.38 ns) | -0.063 ns | `place` (37227c2) |
| Configuration clock | 20 ns | met at every corner | sign-off r06 |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload` (37227c2) |
| Compute insertion delay, slow | at most 2.7 ns | 2.253 to 2.545 ns, late-derated 2.672 ns | `scripts/clock_latency.tcl`, r06 |
| Static IR drop per rail | at most 2.5% | 2.00% (24.0 mV) | sign-off `ir`, r06 |
| Flip-flops behind clock gates | at least 90% | 99.7%, 95.2% behind a local gate | `scripts/gate_coverage.tcl` (37227c2 synthesis; 21d9474 routed) |
| Idle standard-cell power | at most 15% of full load | 0.9% | `scripts/power_ratio`, r06 |
| Quarter-load standard-cell power | at most 40% of full load | **41.7%** (12.34 of 29.57 mW) | `scripts/power_ratio`, r06 |
| Starting utilization, outline | 54%, 1.4:1 | 54.00%, die 1926.24 x 1375.92 um | `floorplan` (37227c2) |
| Scan | six chains within one flip-flop | 1,134 and 1,135 (21d9474), one lockup latch; shift simulation passes | `scripts/scan_shift`, r06 |
| DRC and LVS | clean | 8,579 DRC markers; LVS faults at the bank edges | sign-off r06 |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,068 logic cells, 38,775 with buffers and ties | `synth` (37227c2) |
| Bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 99.6% and 99.0%; 29 of 30 and 20 of 20 | sign-off r06 |

## Status

Closed: the specification, interface and review documents; the bit-exact reference model; the
full RTL at 24 slots; the self-checking testbench with its eleven runs; coverage and mutants; the
constraints of both modes with every crossing bounded; synthesis, floorplan, macro and pin
placement, power grid, scan stitching, placement, the production clock tree, routing, GDS; and
the project's own checks (four-state reset, clock review, insertion delay, gate coverage, power
ratios, scan shift, floorplan check), each seen to fail on a bad case. In the first whole
sign-off run, gate-level simulation, equivalence with the synthesized netlist and with the RTL,
structure, crossings, placement, macros, grid, routing, antennas, power and IR drop pass.

Open, each a row of `signoff/pending` with its figure (runs/r06_first_signoff.rst):

* Setup and hold at the slow corner, clock-pin slew on the drain, and slew and capacitance
  misses. The drain's worst input path was fixed in the RTL at 37227c2, whose layout is not
  routed yet: its clock-tree stage lets `repair_timing` build chains of single-load buffers
  (-1.040 ns) and its global route stopped with GRT-0229 (runs/r05_routing.rst).
* DRC (Metal5 grid spacing and well and implant rules beside the banks) and LVS (Metal1 rails
  touching the banks' edges).
* Quarter-load power at 41.7% against 40%: the ready window keeps the root gate open between
  beats, so half the quarter-load power is clock.
* `scan_out[1..5]` unknown after reset in the four-state simulation (chains end on flip-flops
  without reset), and the floorplan check's chain tracer on the routed database.
* `runs/signoff.csv` is not recorded yet, and RTL freeze is not declared.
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
