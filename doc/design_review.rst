=========================
Deveron-TDI design review
=========================

Before design work the plan was reviewed against the requirements by working concrete cases through
it. Every finding below has a failing case that can be shown, and its fix is now part of the
specification. R1 to R9 come from the first review, and C1 to C3 from a second reading of the plan.
Later changes to the architecture get the same review and add rows here. T1 to T8 come from the
review of the planned clock tree (the specification's Clock tree section), which had only the
requirements and that plan to work from. S1 to S13 come from the review of the plan for spare
cells, decap fill and exact rebuilds (the specification's Spare cells and engineering changes
section, with its Floorplan section), which had the requirements and that plan alone. After the
review the groups moved from before global placement to just after it, for the reason that the
specification gives, which changes none of the findings.

The covering runs are testbench runs (``+test=NAME``), flow stages and the project's own scripts.
Items marked planned are checks on layout databases that do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a registered ``m_axis_tready`` the egress learns of a transfer one cycle late. It must then
       repeat the beat, drop it when ready falls for a cycle, or send one beat every two cycles, which
       makes a stack about 17,430 cycles against the 17,000 goal.
     - high
     - ``m_axis_tready`` is the one port input not registered at its pin. It drives the load enables
       of the output register and its skid entry, and the drain stalls on the skid entry's valid bit.
     - ``workload`` (``stack_cycles`` with the sink always ready), ``stalls`` (one-cycle and long
       stalls, every beat checked once)
   * - R2
     - A compute reset clears the read-data hold register while the configuration side loads
       ``reg_rdata`` from it, or a configuration reset clears the request fields while the compute side
       performs the access, so a write to slot 5 ``cos`` lands in slot 1.
     - high
     - The crossing data registers have no reset. The compute reset reaches the configuration side
       through a bridge that blocks ``reg_ack``, and the request is served again after the reset. A
       request already sampled completes on the compute side after a configuration reset.
     - ``compute_reset``, ``config_reset`` (each reset alone at many offsets of a read and a write,
       with an access in the first cycle after)
   * - R3
     - A last frame that writes nothing (slot 30 with 24 slots, a header with ``s_axis_tlast``, or all
       pixels outside the tile) never starts a drain keyed to its last write, so busy stays set and the
       stream stops.
     - high
     - The drain starts when the last frame has ended at the ingress and its last pixel slot, or an end
       token, has passed the write stage, whatever its bank enables.
     - ``framing`` (bad slot, header-only and outside-tile last frames)
   * - R4
     - With two register writes on an idle block, the root gate closes once the first access is done
       and strands the acknowledge, so the second write hangs. With one stack followed by idle, the
       gate closes while the dividers still hold a row of the tile.
     - high
     - The root gate stays enabled while the synchronized request or acknowledge is high and while any
       pipeline, drain or egress stage holds an item.
     - ``registers`` (back-to-back writes while idle), ``idle`` (one stack then idle, all 512 beats
       checked)
   * - R5
     - With back-to-back stacks at full rate, the next stack's first pixel reaches bank (0, 0) address
       0 within a cycle of the drain's read and clear of that entry. Its sum then mixes with the
       previous stack or meets the clear unforwarded.
     - high
     - The ingress drops ``s_axis_tready`` after the last beat of a last frame and raises it only at
       the stack hand-off. Flush, drain start and hand-off cost 14 cycles a stack in the sustained run.
     - ``workload`` (different pixels in successive stacks, every tile bit-exact against the model)
   * - R6
     - With the root gate closed, the only ``s_axis_tvalid`` register is in the gated ingress, so the
       sequencer never sees a header and the source waits forever. Taking the raw pin instead leaves
       about 2 ns for a path from the west pin to the root gate.
     - high
     - A free-running ``s_axis_tvalid`` register beside the west pin feeds the sequencer. Waking costs
       two cycles.
     - ``idle`` (a job after 20,000 idle cycles). The quarter-load run's gaps stay within the
       17-cycle ready window, so it no longer wakes the block between beats.
   * - R7
     - Chains stitched by location leave the ``cfg_clk`` flip-flops at the acknowledge synchronizer's
       first stage, which then feeds both the second stage and the lockup latch, and the crossings
       check fails after layout.
     - medium
     - Each synchronizer's stages stay adjacent and in order within a chain, a chain leaves a
       synchronizer only from its last stage, and no chain ends on a first stage.
     - the scan stitching, which keeps each synchronizer's stages adjacent and in order and stops with
       an error otherwise, and its chain report (``build/flow/place/chains.txt``).
       ``scripts/scan_shift`` shifts through all six chains of the placed and the clock-tree netlists
       without a mismatch. The crossings check of sign-off passes in both modes on the handed-off
       routed layout (run G, ``runs/r09_bank_rows.rst``).
   * - R8
     - At a quarter load the root gate stays open. With 10% of about 4,900 flip-flops behind the root
       gate alone, their clock pins and the always-running tree cost about 35 of 152 pJ a cycle at both
       loads, which gives about 42% against the 40% target.
     - medium
     - Aim at 95% of flip-flops behind a local gate and hold the always-running clock to 15% of
       full-load standard-cell power.
     - ``quarter`` and ``idle`` give the activity. ``scripts/gate_coverage.tcl`` counts 95.2% of
       6,806 flip-flops behind a local gate on the synthesized netlist (commit 413bd20), and
       ``scripts/power_ratio`` gives the idle and quarter-load ratios. On the handed-off routed layout
       96.6% of 6,925 flip-flops are behind a local gate, and quarter-load power is 36.6% of full load
       (run G, ``runs/r09_bank_rows.rst``).
   * - R9
     - With the root gate in the south-west, the farthest sinks in lane (0, 0) are about 2.4 mm away.
       With repeaters every 200 um the insertion delay comes to about 2.7 ns, and about 3.0 ns with the
       spread along the lane, against the 2.7 ns limit.
     - medium
     - The ``clk`` pin, root gate and sequencer sit at the middle of the south edge, the tree has a
       stage-by-stage budget of 2.4 ns with repeaters about 340 um apart, and the trunk may use
       TopMetal1 with a non-default rule.
     - the production clock tree (``make cts``), measured at every corner by
       ``scripts/clock_latency.tcl``, which passes with parasitics estimated from placement. On the
       handed-off routed layout, with extracted parasitics, it passes: 2.699 ns at the slow corner at
       most, within the limit by 1 ps rather than the 2.55 ns aimed at, and a mean of 2.471 ns
       (run G, ``runs/r09_bank_rows.rst``).
   * - C1
     - A result stall at the end of a drain holds the last read's data in the read-data registers. If
       the next stack were let in at the final clear write alone, its first reads would overwrite that
       data and the tile's last output beat would be wrong.
     - high
     - Stack hand-off waits for both the final clear write and the last read leaving the read-data
       registers.
     - ``stalls`` (stall at the end of a drain, next tile checked)
   * - C2
     - After a compute reset in mid-frame the source goes on with the frame, and the ingress decodes
       the next pixel beat as a header, opening a stack with a random slot and origin.
     - high
     - Headers carry a marker in bit 31 that pixel beats keep at 0. After a reset or clear the ingress
       discards beats until a header with the marker and the first flag.
     - ``compute_reset`` (reset in mid-frame at many offsets, then a stack checked bit-exact)
   * - C3
     - The compute reset dropped ``reg_ack`` asynchronously, so the requester and the port could sample
       it differently near a ``cfg_clk`` edge and disagree on whether the access completed.
     - medium
     - The configuration-side bridge synchronizes both edges of ``rst_n``, so ``reg_ack`` changes only
       at a ``cfg_clk`` edge. The compute reset itself is not delayed, because an acknowledge in the two
       cycles before the bridge blocks it can only complete an access that the compute side finished
       before its reset.
     - ``compute_reset`` (reset at every offset of a read and a write, with an access in the first
       cycle after)
   * - T1
     - The slot gate drives at least two ``sg13g2_buf_16`` (31.8 fF with no wire), about 0.30 ns
       against 0.19 to 0.22 ns for a first-level distribution buffer, and more if the gate sits at
       the centroid of two buffers 260 um apart. The slot registers then set the latest sink, and
       balancing delays every other group toward them.
     - high
     - The slot gate's upper buffers stand together beside the gate, and the slot gate is fed from
       the trunk's first repeater, one stage ahead of the main distribution. The word gates' long
       middle wires are not repeated.
     - tree stage report (``cts.log``, group latencies), run I (``r10_planned_tree.rst``)
   * - T2
     - ``sg13g2_slgcp_1`` reaches 150 ps at 21 fF. A local gate with two gate buffers 332 um apart
       sees 64 fF, and a single ``sg13g2_buf_8`` gate buffer for the 364-register group sees
       200 fF, above its reach.
     - high
     - Each local gate drives one gate buffer, or two standing together, beside the centroid of its
       leaf drivers, and the gate is moved beside them. The gate buffer is ``sg13g2_buf_16`` when
       its leaf drivers span more than 500 um. The first trunk repeater stands beside the root gate.
       Cloning a gate for a very wide group was not done.
     - tree stage report and sign-off ``electrical``, run I
   * - T3
     - A pipeline stage of the splat engine has registers in several lane channels, so its gate
       buffer drives across bank rows.
     - medium
     - Open. Leaves and leaf drivers never group two strips, but a gate buffer does, and its wire
       goes round the banks. Cloning the gate once per channel is the fix. It was not made when
       release 1.3 placed the base layers anew, which changed only the spare groups, the decap fill
       and the scan order.
     - ``straddling`` count in the tree stage report, runs I and P
   * - T4
     - Free-running leaves placed beside the port buffer would drive registers up to 970 um away.
     - medium
     - No change needed. The free-running leaves are placed beside their own registers, in groups
       within one strip, with the delay cells ahead of them.
     - tree stage report, sign-off ``clocks`` (clock-pin slew), run I
   * - T5
     - A stand-in ``sg13g2_buf_8`` is 0.05 to 0.09 ns faster than the local gate it replaces, which
       the balance below ``CTS_SPREAD`` never trims. Early bank clocks cut write setup at the banks.
     - low
     - The balance delays every group more than 0.03 ns under the target, stand-ins included, so
       the residue is at most 0.03 ns. An always-enabled clock gate as stand-in was not used, because
       it would count its registers as gated.
     - tree stage report (group latencies), sign-off ``timing``, run I
   * - T6
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8`` leaves in one group differ by 35 to 44 ps at the slow
       corner, a skew inside a group that group balancing cannot remove.
     - low
     - Accepted as part of the spread within a group. The scan order and hold repair see it.
     - sign-off ``timing`` (hold), run I
   * - T7
     - The budget table added up to 2.22 ns while the text planned a 2.40 ns mean and a 2.55 ns
       latest register.
     - low
     - The specification gives the mean as the table's total with its allowance, and the latest
       register as the mean plus ``CTS_SPREAD`` and the spread within a group.
     - own check ``release_targets``, run I
   * - T8
     - No core lies east of the weight banks, so a wire between the east ends of two channels goes
       through the 30 um gap between the bank columns, not round the east end.
     - low
     - The tree stage computes the passages from the banks' own positions, so the missing east
       passage is never used. The specification no longer names it.
     - ``bank_rows`` in ``flow/cts.tcl``, run I
   * - S1
     - Grid points 7.94 um west of the bank block's edge are not moved, so a 67.2 um group centred
       there would cover the sum banks of three lanes by 25.66 um.
     - high
     - Each group takes the free row place nearest its point whose whole length is clear of the
       keep-outs and the fixed cells (``flow/spares.tcl``). The plan now says so.
     - global placement stage, sign-off ``placement``, own check ``spare_coverage``, runs N, P, Q, R3 and R4
   * - S2
     - The plan gave the block the whole 2.5% static drop from its TopMetal1 pins, so any drop in
       the chip's grid above them breaks the limit.
     - high
     - The block takes 1.0% and leaves 1.5% to the chip. ``signoff/tdi.toml`` holds the
       ``ir_drop_pct`` figure to 1.0% as a goal.
     - sign-off ``ir`` and goals, runs P, Q, R3 and R4
   * - S3
     - KLayout writes the time into the GDS, so two writes of one layout have different checksums.
     - high
     - ``flow/gds.py`` writes the GDS without time stamps.
     - GDS and DEF checksums of runs P and Q, and of runs R3 and R4
   * - S4
     - In the example change, a count compared with 15 after the load flags beat 16 j + 14, and an
       OR on the port path takes 1.27 ns, past the 3.4 ns output budget.
     - medium
     - The change ORs into the data input of the output register's last flag, and the count's value
       while a beat is loaded is that beat's column. The cell list was recounted.
     - plan only, as the change itself comes later
   * - S5
     - The example's option bit has no stated clock domain, and the register port is on
       ``cfg_clk``.
     - medium
     - The plan states that the control register is in ``u_regs`` on ``clk``, behind the crossing,
       so the bit needs no synchronizer.
     - plan only, as the change itself comes later
   * - S6
     - A spare flip-flop that is not ``dont_touch`` is removed by ``eliminate_dead_logic``.
     - medium
     - None in the flow, which never runs that command. The coverage check fails when a group lacks
       any cell of its mix, so a removed flip-flop shows.
     - own check ``spare_coverage`` (116 flip-flops at every stage of run N)
   * - S7
     - Tie-clocked flip-flops show as unclocked register pins in ``check_setup``, the gating count
       leaves them out, and a flip-flop used by a change stays off the chains.
     - medium
     - Sign-off's ``constrained`` check passed with them, so no entry is needed. The gating check
       gives its figure with and without the spares. The plan says that a change stitches each
       flip-flop that it uses into a chain.
     - sign-off ``constrained``, own check ``gate_coverage``, runs N, P, Q, R3 and R4
   * - S8
     - The platform's filler list holds decap cells, which would put 3.1 nF beside routed pins.
     - medium
     - No change needed. ``FILL_CELLS`` in ``flow/route.mk`` names filler cells alone.
     - sign-off ``drc``, runs N, P, Q, R3 and R4
   * - S9
     - The flow's ECO rounds add and move cells, so they are not metal-only, and the decap fill
       takes the room that repair needs beside the busiest logic.
     - medium
     - The plan says that the ECO rounds are the last steps of the base layers, before the masks,
       and that a change after the masks reconnects spare cells only. The rounds keep the decap
       cells and place their own cells around them.
     - ECO stage reports, sign-off ``slack``, runs N, P, Q, R3 and R4
   * - S10
     - The exact rebuild depends on the tool and kit versions, which the plan did not record.
     - medium
     - Each release records the versions of OpenROAD, Yosys, KLayout and the signoff command.
     - ``runs/r14_spares.rst`` (runs P and Q), ``runs/r15_clock_power.rst`` (runs R3 and R4)
   * - S11
     - A bank blocks 37 rows (139.86 um), so a lane is 230.58 um high, the bank block 922 um and
       the southern band 427 um, not 911 and 431.
     - low
     - The floorplan's figures are corrected. The grid and the groups were computed from the
       database, so they do not change.
     - own check ``check_floorplan``
   * - S12
     - Cell rows in the 30 um gap between the bank columns would lie 210 um from any group.
     - low
     - No change needed. Each lane's keep-out covers the gap, and its rows are removed
       (``flow/macros.tcl``).
     - own check ``check_floorplan`` (keep-outs)
   * - S13
     - 200 pF of decap alone would droop about 48% while supplying one cycle's 188 pF of switched
       charge, so the plan's reason for the amount does not hold.
     - low
     - The plan gives 200 pF as a fill amount of that order, not a droop margin.
     - plan only
