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
run R9: `make signoff` at commit e68493f on the `build/` of run R8, whose stages up to the final
one have the same inputs and were built from an empty `build/` at 59a7d43. Run R9 ended
**SIGNOFF PASS** (29 checks passed), recorded in `runs/signoff.csv`, and every one of the project's
own checks passed (`make signoff: passed`). It is not a named release: release 1.5 (run R7) is the
last. Only SIGNOFF PASS from `signoff run signoff/tdi.toml` signs the block off. The table gives
run R9's figures.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, slow corner | 7.518 ns | setup +0.093 ns, hold +0.016 ns (extracted, sign-off, both modes) | run R9 (e68493f) |
| Configuration clock | 20 ns | met at every corner | run R9 (e68493f) |
| Stack throughput, 16 frames | at most 17,000 cycles | 16,926 | bench `workload`, run R9 (e68493f) |
| Compute insertion delay, slow | at most 2.7 ns | 1.912 to 2.515 ns, mean 2.226 ns (extracted); typical mean 1.423 ns, fast 0.958 ns | `scripts/clock_latency.tcl`, run R9 (e68493f) |
| Clock-pin slew, typical | at most 150 ps | 98.3 ps at most | sign-off `clocks`, run R9 (e68493f) |
| Clock fanout | at most 8 | at most 8 cells on every clock net, antenna diodes aside | clock-tree stage audit, run R8 (59a7d43) |
| Static IR drop per rail | at most 2.5% | 0.071% (0.854 mV) on the worse rail, each TopMetal1 stripe fed along its length; 0.074% on VDD and 0.078% on VSS with TopMetal2 straps 200 um apart | sign-off `ir` and `scripts/ir_straps`, run R9 (e68493f) |
| Flip-flops behind clock gates | at least 90% | 99.7%, 96.5% behind a local gate (the 116 spare flip-flops, clocks tied, not counted) | `scripts/gate_coverage.tcl`, run R9 (e68493f) |
| Idle standard-cell power | at most 15% of full load | 0.9% (0.246 of 27.286 mW) | `scripts/power_ratio`, run R9 (e68493f) |
| Quarter-load standard-cell power | at most 40% of full load | 38.8% (10.592 of 27.286 mW) | `scripts/power_ratio`, run R9 (e68493f) |
| Starting utilization, outline | 54%, 1.4:1 | the locked outline, die 1939.68 x 1387.26 um (1.398:1), sized at RTL freeze (53.92%); the mended RTL fills it to 53.50%, 0.002 points outside the floorplan check's band, pending | `floorplan` and sign-off, run R9 (e68493f) |
| Scan | six chains within one flip-flop | 1,152 and 1,153 flip-flops, one lockup latch; shift simulation passes | `scripts/scan_shift`, run R9 (e68493f) |
| DRC and LVS | clean | no marker from the kit's deck; LVS matches | sign-off `drc`, `lvs`, run R9 (e68493f) |
| Slew, capacitance, antennas | within limits | met on the routed wires; on the GDS with the banks' metal and gates, no item at or over the kit's limits | sign-off `electrical`, `antenna`; `scripts/antenna_gds`, run R9 (e68493f) |
| Logic cells | about 30,000 at `SLOTS` = 24 | 28,282 cells, buffers and ties aside | sign-off `size`, run R9 (e68493f) |
| Bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% caught | 15 of 15 items; 99.66% and 99.51%; 30 of 30 and 20 of 20 | sign-off, run R9 (e68493f) |

Power of the three workloads at the typical corner, from a gate-level simulation of the routed
netlist with typical extracted parasitics (`scripts/power_ratio` on run R9's database; estimates,
because the cells and banks have typical models here), in mW:

| Workload | Clock network | Registers | Logic | Leakage | Standard cells | Banks | Total |
|---|---|---|---|---|---|---|---|
| full load (`workload`) | 8.912 | 12.596 | 5.763 | 0.016 | 27.286 | 45.374 | 72.659 |
| quarter load (`quarter`) | 4.869 | 3.944 | 1.763 | 0.016 | 10.592 | 12.134 | 22.726 |
| idle (`idle`) | 0.140 | 0.091 | 0.000 | 0.015 | 0.246 | 0.001 | 0.247 |

## Status

Closed: the specification, interface, review and integration documents; the bit-exact reference
model; the full RTL at 24 slots, frozen at 931cd09 and mended at ab9de0f; the self-checking
testbench with its eleven runs, including a case for each mended defect that failed before the
mend; coverage and mutants, in CI; the constraints of both modes with every crossing bounded;
synthesis, floorplan at the locked outline, macro and pin placement, power grid, scan stitching,
placement, the production clock tree, routing, the three ECO rounds, GDS and the hand-off views,
including a stand-alone SDC for each mode and Liberty views written with the clock pins undriven;
the project's own checks, each seen to fail on a bad case; and the whole sign-off of the handed-off
layout, which passes every check: DRC, LVS, gate-level simulation, equivalence, structure,
crossings, clocks, placement, macros, grid, routing, antennas, slew and capacitance, setup and hold
at every corner in both modes, power, IR drop, corners and parasitics. The base layers keep release
1.3's 58 spare groups and 200 pF of decap. Release 1.3's own targets for the latest register
(2.55 ns) and the standard-cell power (no worse than release 1.2) are met. Every routed bank input
and every gate that a bank output drives has a diode beside it, and the project's antenna check on
the GDS, which counts the banks' own metal and gates, passes (`runs/r18_bank_diodes.rst`). A
four-state replay of the reference vectors on the RTL and on the netlists, in CI and in
`make own-checks`, shows an undriven signal that the two-state bench reads as 0.

Open, with its reasons in `signoff/pending` and the run records:

* The floorplan check's starting utilization: 53.50% at the locked outline against 54 +/- 0.5
  (`floorplan_utilization` in the pending list).
* The hold-cell target of release 1.2 (1,000; run R9 has 1,690 and 520), the clock-network power
  target (8.6 mW; own check 8.912 mW, sign-off 8.72 mW) and the standard-cell power target
  (26.5 mW; own check 27.286 mW, sign-off 26.72 mW) stay missed and pending, no worse than release
  1.2.
* Setup at the final stage before the ECO rounds is -0.640 ns (release 1.5: -0.488 ns), from
  drive-1 buffers on the drain's read address into the lane (0, 0) weight bank and on the register
  read decode, nets that the global-route estimate put short (`runs/r18_bank_diodes.rst`). The ECO
  rounds meet setup, with 0.093 ns left at sign-off against release 1.5's 0.150 ns, and hold with
  0.016 ns against 0.050 ns. Keeping such nets short at placement was not tried.
* Eight of the 544 pins that take a diode (bank inputs, and registers behind bank outputs) have
  their nearest diode 21 to 34 um away, beyond the flow's 20 um, where the legalizer found room beside packed registers and decap cells. The GDS
  antenna check passes them. Each ECO round adds another diode for such a pin, so 591 diodes serve
  the 544 pins.
* Not covered by the bench: a clear written just before a short compute reset, which the reset's
  own clear pass hides at the ports, and reads swept around short reset pulses. The clock ratio
  that the register port needs after a reset (`doc/integration.rst`, Clocks) is derived from the
  RTL's sequence and not simulated at other ratios.
* The tree stage still pads branches on placement estimates, and one of its distribution branches
  climbs 470 um above the lane (1, 0) banks and comes back down. The ECO rounds take out the pads
  that routing made late, but the branch itself was not rebuilt.
* A local gate whose registers lie in several lane channels still drives across the bank rows
  (T3 of the design review). The cause of GRT-0183 (run C) was not found; the detailed router did
  not stop with it in runs H to R9. Pricing scan links by the tree's skew (trials S1, S2, T1 and
  T2 of `runs/r15_clock_power.rst`) gave more shift-hold cells, not fewer. The decap fill's effect
  on routed wire was not measured.

## Diodes at the banks: runs R8 and R9

Release 1.5 passed the sign-off antenna check, which reads the routed wires alone. On its GDS, with
the banks' own metal and gates counted, the address net of `B_ADDR[7]` of the lane (1, 0) weight
bank reached a ratio of 254 on Metal4 against 200. The bank's wire behind an address pin takes up
to 41% of the limit, and `check_antennas` sees neither that wire nor the gates inside. The flow now
puts a diode beside each routed bank input (clock, enable, address and write data; tied inputs
keep their tie cell) and beside each register input that a bank output drives, 544 pins in all,
and `scripts/antenna_gds` checks the GDS with the banks merged (59a7d43).

Run R8, `make signoff` of 59a7d43 from an empty `build/`, failed sign-off on slack alone (setup
-0.171 ns, hold -0.025 ns). DRC, LVS and the project's GDS antenna check passed. Each ECO round now
buffers slow nets of drivers without a stronger size on failing setup paths, and a third round
times the second round's reroute (e68493f). Run R9 took run R8's final database through the three
rounds and passed (`runs/r18_bank_diodes.rst`):

| Figure | Release 1.5 (run R7, 1e367bd) | Run R9 (e68493f) |
|---|---|---|
| Antenna ratio on the GDS, banks counted, worst | 254 against 200, on the GDS of 6968126, which has release 1.5's layout (the project's check first ran on run R8) | no item at or over the limit |
| Diodes beside bank pins | none placed for them | 591 for 544 pins |
| Setup at the final stage, before the ECO rounds | -0.488 ns | -0.640 ns |
| Sign-off setup and hold | +0.150 ns, +0.050 ns | +0.093 ns, +0.016 ns |
| Compute insertion delay, slow, extracted: latest, mean | 2.492 ns, 2.212 ns | 2.515 ns, 2.226 ns |
| Hold and shift-hold cells | 1,645 and 498 | 1,690 and 520 |
| Standard-cell power, full load (sign-off; own check) | 26.66 mW; 27.239 mW | 26.72 mW; 27.286 mW |
| Cell area (sign-off) | 842,631 um2 | 846,098 um2 |
| Static IR drop, worse rail (sign-off) | 0.097% (1.17 mV) | 0.071% (0.854 mV) |

| File | MD5, run R9 |
|---|---|
| `build/flow/eco/tdi.def` | 3f9435231bf5d3d07bb607ce0a719f17 |
| `build/flow/eco/tdi.gds` | 98ceff8ef3dcb25e25b51dd699a0c8df |

Run R10, `make signoff` of e68493f from an empty `build/` at eight threads, gave the same DEF and
GDS, so `make` rebuilds the handed-off layout from the committed files.Its sign-off also ended SIGNOFF PASS (29 checks passed), with the same
figures in `runs/signoff.csv`; its own checks were not waited for, since run R9's passed on the same
files.

The picture marks the spare groups in red and the decap cells in purple on the handed-off layout:

![Spare groups and decap of run R9](doc/spares.png)

A metal-only change starts from the routed database that `make signoff` rebuilds at e68493f,
`build/flow/eco/tdi.odb`. Check the DEF and GDS checksums against the table above first, then
reconnect the spare cells that the change needs, as the specification's walk-through shows, in a
script of its own on a copy of that database.

## Release 1.5: delay cells taken out above late registers

Release 1.4's layout met the specification's 2.7 ns insertion delay by 11 ps but missed two of
release 1.3's own targets. Its latest register came at 2.689 ns, under three delay cells that the
tree stage had added on placement estimates to a branch that routing made late. Each ECO round now
takes out such cells, from the root down, where no register below them comes earlier than the
clock's earliest register (1e367bd, `runs/r17_delay_cells.rst`). Run R7 ran `make signoff` of
1e367bd from an empty `build/` at eight threads, and its stages up to the final one gave release
1.4's layout again (equal DEF). The first ECO round took out 7 delay cells and enlarged no buffer.
Run R7 ended **SIGNOFF PASS** (28 checks passed) and `make signoff: passed`. Trial E3, the same
ECO rounds on run R6's final database, gave the same layout:

| File | MD5, run R7 and trial E3 |
|---|---|
| `build/flow/eco/tdi.def` | 1ad516de01114127ee3a7e2de338e8b7 |
| `build/flow/eco/tdi.gds` | b9fd7dd3f5e57e52ac408944904cfed8 |

The release bars (`signoff run signoff/tdi.toml --release` on run R7's build, at the record
commit 9af4402) ended SIGNOFF PASS with 30 checks passed.

| Figure | Release 1.4 (run R6, cbb885e) | Release 1.5 (run R7, 1e367bd) | Target of 1.3 |
|---|---|---|---|
| Compute insertion delay, slow, extracted: latest, mean | 2.689 ns, 2.217 ns | 2.492 ns, 2.212 ns | at most 2.55 and 2.40 ns, met |
| Clock skew at the slow corner | 0.688 ns | 0.484 ns | |
| Clock network power, full load (sign-off; own check) | 8.88 mW; 9.072 mW | 8.66 mW; 8.852 mW | at most 8.6 mW: missed and pending, no worse than release 1.2 (9.204 mW) |
| Standard-cell power, full load (sign-off; own check) | 26.86 mW; 27.439 mW | 26.66 mW; 27.239 mW | at most 26.5 mW: missed and pending, no worse than release 1.2 (27.419 mW, with 0.005 mW of spare and decap leakage allowed) |
| Hold and shift-hold cells | 1,639 and 498 | 1,645 and 498 | at most 1,000: missed and pending, no worse than release 1.2 (2,341) |
| Setup at the final stage, before the ECO rounds | -0.488 ns | -0.488 ns | within -0.10 ns or cause written: cause written |
| Sign-off setup and hold | +0.272 ns, +0.031 ns | +0.150 ns, +0.050 ns | met |
| Cell area without spare and decap cells | 828,335 um2 | 827,898 um2 | within 1% of release 1.2, met |
| Decap | 200.0 pF | 200.0 pF | 200 pF, met |

Earlier releases, their figures and their runs are in `runs/releases.rst` and the run records.

## Releases

A release is named by the commit whose `make signoff` from a clean checkout gave its figures, and
the commit that records them (`runs/releases.rst`). The repository carries its main branch only.

| Release | Built at | Recorded at | Result |
|---|---|---|---|
| 1.5 | 1e367bd | 9af4402, release bars run at 9af4402 | run R7: SIGNOFF PASS (28), release bars SIGNOFF PASS with 30 checks passed, every own check passed; delay cells taken out above late registers; trial E3 gave the same DEF and GDS |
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
| `make ci` | the test command that CI runs: model self-test, lock, design, bench, coverage and mutants, the project's own checks on the RTL and the synthesized netlist with their cases, and the flow through placement with its gate, the floorplan check and the early sign-off |
| `make bench` | the eleven testbench runs on the RTL |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan and placement |
| `make cts-trial power-estimate` | the trial clock tree and the placed power estimate |
| `make cts groute droute final eco` | the clock tree, routing, finishing and the three ECO rounds on the routed database (`eco1` on the final stage, `eco2` on `eco1`, `eco` on `eco2`) |
| `make gds views picture` | GDS, hand-off views (LEF, Liberty, netlist, SPEF, SDC) and the layout pictures (wires, and the spare groups with the decap), from the last ECO round's database |
| `make signoff` | the whole rebuild, the whole sign-off run (recorded in `runs/signoff.csv`) and the project's own checks on the handed-off design |
| `make own-checks` | the project's own checks alone: four-state reset, four-state replay of the reference vectors, scan shift, gate coverage, clock review, view read-back, insertion delay, power ratios, IR drop under the chip's straps, the release targets, the floorplan check, the spare coverage and the antenna ratios on the GDS with the banks' own metal (up to an hour) |
| `make spare-coverage-case` | the spare coverage check on the final database with one group removed, which must fail |
| `scripts/decap_capacitance` | the decap cells' capacitance from the kit's transistor netlist and typical models |
| `scripts/analysis/*.tcl` | hold cells by the pins that they drive, the skew behind them, and a clock-power estimate for comparing trees on one placement (`runs/r12_hold.rst`) |

Each flow stage saves `build/flow/STAGE/tdi.odb` and reruns only when the content of its inputs
changes. Thread counts are pinned to 8. The documents are in `doc/`: the specification
(`spec.rst`), the interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs
and their records are in `runs/`.
