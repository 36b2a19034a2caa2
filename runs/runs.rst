Runs
====

One row for each flow run that decided something. Timing is at the slow corner for setup and
the worse of both corners for hold, in ns, from the stage's own report (both corners loaded, 5%
derates; ideal clocks before the tree, placement or global-route parasitics after it, and
extracted parasitics from the final stage on). Area is placed standard-cell area, or sign-off's
cell area for a signed-off layout. A dash marks a figure the run did not produce. The figures of
each whole sign-off run are in ``signoff.csv``, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slot count
     - 5094132
     - synthesis, 8 to 24 slots
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_slot_count.rst
   * - first placement
     - 1977536
     - placement
     - -1.434
     - -245.4
     - -0.372
     - -
     - -
     - 597,473
     - r02_first_placement.rst
   * - trial tree
     - RTL between 1977536 and 413bd20
     - trial clock tree
     - -0.087
     - -
     - -0.49
     - -
     - -
     - -
     - r03_clock_tree.rst
   * - pipelined RTL with drain operand stage
     - 37227c2
     - placement
     - -0.063
     - -0.167
     - -0.398
     - -
     - -
     - 737,942
     - r02_first_placement.rst
   * - production tree
     - 21d9474
     - clock tree
     - +0.042
     - 0
     - +0.089
     - -
     - -
     - -
     - r03_clock_tree.rst
   * - first global route
     - 21d9474
     - global route
     - -1.027
     - -11.60
     - -0.046
     - 0
     - -
     - -
     - r05_routing.rst
   * - global route, buffer chains bypassed
     - 21d9474
     - detailed route, stalled near 110 markers
     - -0.124
     - -0.695
     - +0.056
     - 0
     - 110 router markers
     - -
     - r05_routing.rst
   * - drain operand stage
     - 37227c2
     - clock tree
     - -1.040
     - -1.239
     - +0.088
     - -
     - -
     - 737,942
     - r05_routing.rst
   * - first whole sign-off
     - 21d9474 layout, routing stages of c7d4233 in revision
     - GDS and sign-off
     - -1.894
     - -51.59
     - -0.503
     - 0
     - 8,579 (KLayout deck), 0 router
     - 810,882
     - r06_first_signoff.rst
   * - frozen RTL, slot gate tapped, antennas repaired last (run A)
     - 931cd09 RTL, flow of 15b908a
     - GDS and sign-off
     - -0.492
     - -5.614
     - +0.016
     - 0
     - 0 (KLayout deck), 0 router
     - 854,440
     - r07_frozen_rtl.rst
   * - antennas repaired first, leaf buffers moved (run B)
     - adfc6b5
     - final
     - -0.446
     - -5.068
     - +0.033
     - 0
     - 0 router
     - -
     - r07_frozen_rtl.rst
   * - run B with the ECO round, handed off
     - 1e2b02f (ECO round), RTL of 931cd09
     - ECO, GDS and sign-off
     - -0.037
     - -0.037
     - +0.032
     - 0
     - 0 (KLayout deck), 0 router
     - 860,771
     - r07_frozen_rtl.rst
   * - global-route hold margin 0.05 ns (run C)
     - 1e2b02f
     - detailed route, stopped with GRT-0183
     - -0.176
     - -0.270
     - +0.050
     - 0
     - -
     - -
     - r07_frozen_rtl.rst
   * - subtrees built from the registers up below every local gate, builder's root
     - not committed (r08)
     - global route, 4 threads
     - -0.932
     - -10.53
     - +0.054
     - 0
     - -
     - -
     - r08_closure.rst
   * - subtrees built from the registers up below every gate, root included
     - not committed (r08)
     - global route
     - -0.423
     - -6.466
     - +0.048
     - 0
     - -
     - -
     - r08_closure.rst
   * - subtrees built from the registers up below every gate, root included: final
     - not committed (r08)
     - final, 4 threads
     - -0.953
     - -10.76
     - -0.000
     - 0
     - 0 router
     - -
     - r08_closure.rst
   * - run D, rebuilt from an empty build/ by make signoff: global route
     - 770157a
     - global route
     - -0.289
     - -2.580
     - +0.141
     - 0
     - -
     - -
     - r08_closure.rst
   * - run D, rebuilt from an empty build/ by make signoff: final stage
     - 770157a
     - final
     - -0.307
     - -2.436
     - +0.004
     - 0
     - 0 router
     - -
     - r08_closure.rst
   * - run D with the ECO round of 7f5225e
     - 7f5225e (ECO round), stages of 6bbf439
     - ECO, GDS and sign-off
     - +0.014
     - 0
     - +0.060
     - 0
     - 0 (KLayout deck), 0 router
     - -
     - r08_closure.rst
   * - run D2, ECO round of c6d2af1
     - c6d2af1 (ECO round), stages of 6bbf439
     - ECO, GDS and sign-off
     - -0.261
     - -0.382
     - +0.057
     - 0
     - 0 (KLayout deck), 0 router
     - -
     - r08_closure.rst
   * - run D3, ECO round of fc2a73b, handed off
     - fc2a73b (ECO round), stages of 6bbf439
     - ECO, GDS and sign-off
     - -0.050
     - -0.050
     - +0.054
     - 0
     - 0 (KLayout deck), 0 router
     - 867,280
     - r08_closure.rst
   * - run D4, rebuilt from an empty build/ by make signoff at release 1.0's commit
     - c028f5f
     - ECO, GDS and sign-off
     - -0.050
     - -0.050
     - +0.054
     - 0
     - 0 (KLayout deck), 0 router
     - 867,280
     - r09_bank_rows.rst
   * - X1, tree buffers and leaf groups kept on their side of the bank rows, from run D's placement
     - 8f3d7c7 without the dummy-load move
     - final
     - -0.741
     - -6.135
     - +0.024
     - 0
     - 0 router
     - -
     - r09_bank_rows.rst
   * - X1, both ECO rounds
     - 8f3d7c7 without the dummy-load move
     - ECO
     - +0.206
     - 0
     - +0.041
     - 0
     - 0 router
     - -
     - r09_bank_rows.rst
   * - run E, rebuilt from an empty build/ by make signoff: global route
     - 8f3d7c7
     - global route
     - -0.185
     - -0.759
     - +0.142
     - 0
     - -
     - -
     - r09_bank_rows.rst
   * - run E: final stage
     - 8f3d7c7
     - final
     - -0.397
     - -4.150
     - +0.032
     - 0
     - 0 router
     - -
     - r09_bank_rows.rst
   * - run E: both ECO rounds and sign-off
     - 8f3d7c7 (pending list of ce7c38a)
     - ECO, GDS and sign-off
     - +0.103
     - 0
     - +0.036
     - 0
     - 0 (KLayout deck), 0 router
     - 867,490
     - r09_bank_rows.rst
   * - X4, late clock branches strengthened in the ECO round, on run E's final stage
     - ad48d3d
     - first ECO round
     - -0.912
     - -
     - -0.073
     - 0
     - 0 router
     - -
     - r09_bank_rows.rst
   * - run F, rebuilt from an empty build/ by make signoff, handed off
     - 91d8f02
     - ECO, GDS and sign-off
     - +0.137
     - 0
     - +0.036
     - 0
     - 0 (KLayout deck), 0 router
     - 867,485
     - r09_bank_rows.rst
   * - X5, the few tree buffers that gain most strengthened in the first ECO round, on run F's final stage
     - 10404cf
     - ECO and views
     - +0.115
     - 0
     - +0.031
     - 0
     - 0 router
     - -
     - r09_bank_rows.rst
   * - run G, rebuilt from an empty build/ by make signoff, handed off
     - 10404cf
     - ECO, GDS and sign-off
     - +0.115
     - 0
     - +0.035
     - 0
     - 0 (KLayout deck), 0 router
     - 867,880
     - r09_bank_rows.rst
   * - run H, planned tree on run G's placement, leaf-by-leaf scan order
     - 446af63
     - final stage (ECO rounds stopped)
     - -0.655
     - -8.809
     - -0.063
     - 0
     - 0 router
     - -
     - r10_planned_tree.rst
   * - run I, planned tree with fitted clock-wire parasitics, from an empty build/ by make signoff
     - 8711640
     - ECO, GDS and sign-off
     - +0.170
     - 0
     - +0.058
     - 0
     - 0 (KLayout deck), 0 router
     - 843,371
     - r10_planned_tree.rst
   * - run J, run I's placement with smaller leaves and drivers (partial sign-off)
     - 8da5ee3 and two settings
     - ECO, views, sign-off power, clocks, slack
     - +0.163
     - 0
     - +0.039
     - 0
     - 0 router
     - 837,184
     - r10_planned_tree.rst
   * - run K, the flow of run J from an empty build/ by make signoff
     - 0819875
     - ECO, GDS and sign-off (goals open)
     - +0.163
     - 0
     - +0.039
     - 0
     - 0 (KLayout deck), 0 router
     - 837,184
     - r12_hold.rst
   * - trial L1, banks on leaves of their own 0.5 ns ahead, small cells above one or two loads
     - 0819875 and r12_bank_clock.patch (first form)
     - global route
     - -0.260
     - -1.472
     - +0.063
     - 0
     - -
     - -
     - r12_hold.rst
   * - trial L2, L1 with bank leaves on the middle level and corrected delay steps
     - 0819875 and r12_bank_clock.patch
     - global route
     - -0.196
     - -0.609
     - +0.017
     - 0
     - -
     - -
     - r12_hold.rst
   * - trial T3, groups balanced to within 0.05 ns
     - 4d57d3e, CTS_SPREAD=0.05
     - global route
     - -0.209
     - -0.932
     - +0.135
     - 0
     - -
     - -
     - r12_hold.rst
   * - trial T4, L2 with banks 1.0 ns ahead and groups within 0.05 ns
     - 0819875 and r12_bank_clock.patch, CTS_SPREAD=0.05 CTS_BANK_ADVANCE=1.0
     - global route
     - -0.931
     - -3.331
     - +0.072
     - 0
     - -
     - -
     - r12_hold.rst
   * - run M, release 1.2, from an empty build/ by make signoff, handed off
     - 4d57d3e
     - ECO, GDS and sign-off
     - +0.163
     - 0
     - +0.039
     - 0
     - 0 (KLayout deck), 0 router
     - 837,184
     - r12_hold.rst
   * - run N, spare groups fixed before global placement and decap fill, make signoff
     - 9e26659 with the plan's review changes
     - ECO, GDS and sign-off (goals failed: mean arrival 2.405 ns)
     - +0.117
     - 0
     - +0.033
     - 0
     - 0 (KLayout deck), 0 router
     - 853,232
     - r14_spares.rst
   * - trial S1, scan links priced by the fast-corner skew, capture earlier by 0.02 ns as one gate
     - run N's placement
     - global route
     - -0.377
     - -1.661
     - +0.137
     - 0
     - -
     - -
     - r14_spares.rst
   * - trial S2, scan links priced 25 um unless the capture clock is over 0.03 ns later
     - run N's placement
     - global route
     - -0.347
     - -0.643
     - +0.145
     - 0
     - -
     - -
     - r14_spares.rst
   * - trial S3, 250 um for a scan pair on two local gates
     - run N's placement
     - global route
     - -0.619
     - -1.457
     - +0.146
     - 0
     - -
     - -
     - r14_spares.rst
   * - trial A, spare groups fixed after global placement
     - 7f565c6's flow on release 1.2's synthesis
     - tree stage
     - +0.017
     - 0
     - +0.011
     - -
     - -
     - -
     - r14_spares.rst
   * - run P, candidate for release 1.3, from an empty build/ by make signoff (release_targets failed on power)
     - 7f565c6
     - ECO, GDS and sign-off
     - +0.090
     - 0
     - +0.055
     - 0
     - 0 (KLayout deck), 0 router
     - 848,540
     - r14_spares.rst
   * - run Q, the same as run P in a second checkout, side by side with it, equal DEF and GDS
     - 7f565c6
     - ECO, GDS and sign-off
     - +0.090
     - 0
     - +0.055
     - 0
     - 0 (KLayout deck), 0 router
     - 848,540
     - r14_spares.rst
   * - trial M0, release 1.2's flow from its global placement, for the tree
     - 4d57d3e
     - global route
     - -0.193
     - -0.193
     - +0.004
     - 0
     - -
     - -
     - r14_spares.rst
   * - trial B, groups placed after detailed placement clear of registers and clock gates
     - 7f565c6's flow with the groups moved to the placement stage
     - tree stage
     - -0.009
     - -0.009
     - +0.046
     - -
     - -
     - -
     - r14_spares.rst
   * - trials T1 and T2, scan links priced by a fitted curve of the tree-stage skew
     - run P's placement
     - global route
     - -0.190 and -0.194
     - -0.765 and -0.247
     - +0.005 and +0.030
     - 0
     - -
     - -
     - r15_clock_power.rst
   * - trial C1, single-load tree buffers above the leaves as sg13g2_buf_4
     - run P's placement
     - global route
     - -0.230
     - -0.284
     - +0.018
     - 0
     - -
     - -
     - r15_clock_power.rst
   * - runs R1 and R2, make signoff side by side (release_targets failed: latest register 2.586 ns)
     - a939cca
     - ECO, GDS and sign-off
     - +0.174
     - 0
     - +0.050
     - 0
     - 0 (KLayout deck), 0 router
     - 846,808
     - r15_clock_power.rst
   * - trial E1, run R1's final stage through the ECO rounds with the latency trim by one size
     - e630f15's ECO on run R1's final stage
     - ECO and views
     - +0.235
     - 0
     - +0.042
     - -
     - -
     - -
     - r15_clock_power.rst
   * - run R3, release 1.3, make signoff from an empty build/
     - e630f15
     - ECO, GDS and sign-off
     - +0.235
     - 0
     - +0.058
     - 0
     - 0 (KLayout deck), 0 router
     - 846,815
     - r15_clock_power.rst
   * - run R4, the same as run R3 in a second checkout, side by side with it, equal DEF and GDS
     - e630f15
     - ECO, GDS and sign-off
     - +0.235
     - 0
     - +0.058
     - 0
     - 0 (KLayout deck), 0 router
     - 846,815
     - r15_clock_power.rst

   * - run R5, first start, mended RTL with the die sized again, stopped for the die
     - ab9de0f
     - global placement (die 1932.00 x 1379.70 um)
     - -
     - -
     - -
     - -
     - -
     - -
     - r16_port_defects.rst
   * - run R5, mended RTL at the locked outline, bench before its new cases
     - 18a5256
     - ECO, GDS and sign-off
     - +0.272
     - 0
     - +0.031
     - 0
     - 0 (KLayout deck), 0 router
     - 843,068
     - r16_port_defects.rst
   * - trial E2, deeper ECO latency trim on run R5's final stage
     - 18a5256 with flow/eco.tcl changed
     - second ECO round (own report)
     - +0.198
     - 0
     - +0.020
     - -
     - 0 router
     - -
     - r16_port_defects.rst
   * - run R6, release 1.4
     - cbb885e
     - ECO, GDS and sign-off
     - +0.272
     - 0
     - +0.031
     - 0
     - 0 (KLayout deck), 0 router
     - 843,068
     - r16_port_defects.rst
   * - trial E3, delay cells taken out above late registers, on run R6's final stage
     - e14d230 with the flow/eco.tcl of 1e367bd
     - ECO, GDS, views and sign-off of timing, layout, equivalence and LVS
     - +0.150
     - 0
     - +0.050
     - 0
     - 0 router
     - 842,631
     - r17_delay_cells.rst
   * - run R7, release 1.5
     - 1e367bd
     - ECO, GDS and sign-off
     - +0.150
     - 0
     - +0.050
     - 0
     - 0 (KLayout deck), 0 router
     - 842,631
     - r17_delay_cells.rst
   * - run R8, diodes at the banks
     - 59a7d43
     - ECO, GDS and sign-off
     - -0.171
     - -0.177
     - -0.025
     - 0
     - 0 (KLayout deck), 0 router
     - 845,935
     - r18_bank_diodes.rst
   * - run R9, slow nets buffered and a third ECO round, on run R8's build
     - e68493f
     - ECO, GDS and sign-off
     - +0.093
     - 0
     - +0.016
     - 0
     - 0 (KLayout deck), 0 router
     - 846,098
     - r18_bank_diodes.rst
