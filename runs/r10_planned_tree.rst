The planned clock tree, scan order by the tree, and run I
=========================================================

Release 1.1 (run G of ``r09_bank_rows.rst``) clocks 6,778 flip-flops, 180 local gates and 16 bank
pins through 2,631 tree buffers, 114 delay cells and 315 dummy loads that the tree builder drew in
six binary levels and the tree stage corrected afterwards. Its hold repair added 1,719 hold and
1,701 shift-hold delay cells, its final stage read -0.397 ns of setup before the ECO rounds, and its
latest register arrived at 2.699 ns against the 2.7 ns limit. This record covers the tree stage
that replaced the builder with the structure of the specification's Clock tree section, the scan
order that follows the tree, and the two full runs that judged them: run H (from run G's
placement) and run I (``make signoff`` from an empty ``build/`` at 8711640).

Structure
---------

The tree stage now builds every level itself, from the registers up: a leaf for at most eight
registers of one local gate within one strip, a leaf driver for at most eight leaves, one gate
buffer (or two standing together) beside the drivers, the local gate moved beside it, three
distribution levels and a two-repeater trunk above the gates. The slot gate drives its 96 word
gates through two levels of its own and is fed from the trunk's first repeater. Sinks behind the
root gate alone get a stand-in buffer in the gate's place. The plan was reviewed before it was
built (T1 to T8 of ``doc/design_review.rst``).

Trial builds on run G's placed database, each judged by the tree stage's estimates before any
routing (slow corner, ns; delay cells include the free-running branches'):

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Tree buffers
     - Latest as built
     - Mean, balanced
     - Latest, balanced
     - Delay cells
   * - 1
     - first version, leaf span 120 um
     - about 4,240
     - 3.608
     - 3.436
     - 3.601
     - 597
   * - 3
     - groups packed by count, leaf span 400 um
     - about 2,020
     - 2.606
     - 2.446
     - 2.604
     - 351
   * - 5
     - upper level together at the trunk's end, balance from the root down
     - about 2,020
     - 2.528
     - 2.370
     - 2.526
     - 267
   * - 11
     - repeaters on wires into the middle level over 350 um
     - about 2,030
     - 2.475
     - 2.324
     - 2.480
     - 228
   * - 14
     - fitted clock-wire parasitics, gate buffers ``sg13g2_buf_16`` over 300 um, upper fanout 4
     - 2,011
     - 2.316
     - 2.176
     - 2.328
     - 136

Build 1 packed registers by span, and the slot words, whose 32 bits lie over 900 x 300 um beside
the read-out multiplexers, fell into groups of one and two. Builds 3 to 11 found the slow stages
by the delay of each level (build 5: middle-level wire 0.19 ns on average and up to 0.41 ns, at
the end of 800 um wires from the upper level).

Parasitics of long clock wires
------------------------------

Run H (build 5's tree, routed and extracted) put the egress registers 0.27 ns earlier than the
tree stage had estimated, and the output ports failed hold by 0.063 ns against the reference
register. The platform's clock-wire figure (2.49 ohm/um) overstates the resistance of the long
distribution wires, which are routed on the upper metals, so the tree balanced long branches
against delays that routing removes. Fitted against run H's extracted arrivals (6,778 registers,
extracted minus estimated):

.. list-table::
   :header-rows: 1

   * - Clock wire (slow corner)
     - Slow mean
     - Slow spread (sd)
     - Fast mean
     - Fast spread (sd)
   * - 2.49 ohm/um, 0.145 fF/um (platform)
     - -0.031
     - 0.166
     - -0.211
     - 0.129
   * - 0.50 ohm/um, 0.22 fF/um (``CLOCK_WIRE_RC``)
     - -0.018
     - 0.080
     - +0.034
     - 0.035

The remaining spread is largest (+0.26 ns) on a stand-in cluster of lane (1, 1) whose wires cross a
bank row, which the estimate does not see. Stand-in clusters now stay within one strip.

Scan order
----------

Walking each chain leaf by leaf (run H) cut the shift-hold cells at global route from 1,666 to 226,
but made the scan wire 2.5 times longer. One flip-flop, ``u_splat.u_lane_r1c0.weight_data[1]``,
then drove 0.37 pF with a 2.3 ns slew and missed setup by 0.61 ns. The order now starts from the
stitched one and moves flip-flops next to a neighbour under the same gate only where no new link
exceeds 150 um (wire 1.26 times the stitched length on the tree stage's estimates).

Run I
-----

``make signoff`` of 8711640 from an empty ``build/`` (8 threads, 35 minutes to the hand-off views and 62 minutes with the sign-off run):

::

    cts     clk slow latency mean 2.168 ns, 2.005 to 2.315 over 6778 registers
    groute  cells 44176, of which 1532 hold buffers and 748 delay cells at scan data pins, 35981 um2
    final   slow setup WNS -0.707 ns  TNS -14.446 ns
    eco1    slow setup WNS -0.707 ns before, 0.170 ns after
    eco     nothing to repair on eco1: the database passes unchanged
    SIGNOFF PASS tdi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    clock_latency: slow     2.174   1.990   2.585   0.595     2.714

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (release 1.1)
     - Run I
     - Target of release 1.2
   * - Latest compute register, slow, extracted (ns)
     - 2.699
     - 2.585
     - at most 2.55, missed
   * - Mean over the registers (ns)
     - 2.471
     - 2.174
     - at most 2.40, met
   * - Tree buffers, delay cells, dummy loads
     - 2,631, 114, 315
     - 2,011, 136, 0
     -
   * - Clock network power, full load, typical (sign-off, mW)
     - 10.47
     - 10.06
     - at most 8.6, missed
   * - Standard-cell power, full load, typical (sign-off, mW)
     - 28.42
     - 27.91
     - at most 26.5, missed
   * - Hold and shift-hold delay cells, handed-off layout
     - 1,718 and 1,701
     - 1,532 and 748
     - at most 1,000 in all, missed
   * - Cell area, sign-off (um2)
     - 867,880
     - 843,371
     - below run G, met
   * - Setup at the final stage, before the ECO rounds (ns)
     - -0.397
     - -0.707
     - within -0.10, missed
   * - Sign-off setup and hold (ns)
     - +0.115, +0.035
     - +0.170, +0.058
     -
   * - Clock-pin slew, typical (ps)
     - 143.9
     - 95.5
     - at most 150
   * - Static IR drop, VDD
     - 0.069%
     - 0.072%
     - at most 2.5%
   * - The same, stripes fed by TopMetal2 straps 200 um apart (``scripts/ir_straps``)
     - 0.077%
     - 0.081%
     - at most 2.5%
   * - Own power check, full load, typical: clock network, standard cells (mW)
     - 10.744, 29.034
     - 10.282, 28.482
     - at most 8.6, 26.5
   * - Quarter load and idle, share of full-load standard-cell power
     - 36.6%, 0.9%
     - 38.1%, 0.8%
     - at most 40% and 15%

Causes of what was missed:

* Clock power. 1,123 of the 1,301 leaves are ``sg13g2_buf_8``, because most groups of eight span
  more than 60 um, and 232 of 415 leaf drivers and 141 of 199 gate buffers are ``sg13g2_buf_16``.
  The buffers' input capacitance is what the smaller tree saves, and the choice of cell gave most
  of it back. Sizing leaves by their load rather than their span is the next step.
* Latest register. ``u_splat.u_lane_r1c1.write2_addr_q[0]`` at 2.585 ns, against 2.315 ns at the
  tree stage; the extracted spread (0.595 ns) is larger than the estimated one (0.31 ns), so some
  branches still cross bank rows or carry long wires that the estimate misses.
* Final-stage setup. The worst paths (``u_splat.u_lane_r1c0.read1_q`` to the drain's clear gate
  enable and counter, -0.71 ns) run from the lanes to the drain through cells of drive 1 on
  0.14 to 0.29 pF of routed wire. The local gate's clock pin comes 0.5 ns ahead of its registers,
  which the enable path also pays. The first ECO round rerouted 247 nets and closed setup.
* Hold cells. Each ``hold*`` cell of run I's handed-off database was followed, through chains of
  them, to the pins that it finally drives, as in ``r08_closure.rst``: 1,356 drive functional logic
  only, 166 bank inputs and 10 scan data pins; 1,523 of all 1,532 are ``sg13g2_dlygate4sd3_1``. The
  748 ``shift_hold`` cells sit ahead of scan data pins alone. Of the functional cells' register
  loads, the drain holds the most (260, against 65 in the ingress and 53 in the weight unit). The
  skew between the launching and capturing gate groups of each path was not measured, so how much of
  the functional repair the tree still causes, and how much the global-route margin of 0.15 ns, is
  not known.

Run J: smaller leaves and drivers
---------------------------------

Run I's clock network took 10.06 mW, because most leaves and many drivers came out as the larger
cell. A ``sg13g2_buf_4`` leaf reaches about 70 fF within the clock-pin slew limit, which is eight
registers and about 140 um of wire, so run J raised the leaf's small span from 60 to 140 um and the
drivers' and gate buffers' from 300 to 500 um (``CTS_LEAF_SMALL_SPAN``, ``CTS_DRIVER_SMALL_SPAN``).
It started from run I's placement at 8da5ee3 with these two settings on make's command line, built
the tree, routing, both ECO rounds and the hand-off views, and ran sign-off's power, clocks, slack,
placement and size checks and the project's insertion-delay check (a partial run, not a release):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run J
     - Target of release 1.2
   * - Leaves ``sg13g2_buf_4`` / ``sg13g2_buf_8``
     - 178 / 1,123
     - 590 / 711
     -
   * - Leaf drivers and gate buffers ``sg13g2_buf_16``
     - 373
     - 209
     -
   * - Clock network power, sign-off (mW)
     - 10.06
     - 9.01
     - at most 8.6, missed
   * - Standard-cell power, sign-off (mW)
     - 27.91
     - 26.84
     - at most 26.5, missed
   * - Latest register, slow, extracted (ns)
     - 2.585
     - 2.488
     - at most 2.55, met
   * - Mean over the registers (ns)
     - 2.174
     - 2.208
     - at most 2.40, met
   * - Setup at the final stage (ns)
     - -0.707
     - -0.096
     - within -0.10, met
   * - Hold and shift-hold delay cells
     - 1,532 and 748
     - 1,540 and 801
     - at most 1,000, missed
   * - Cell area, sign-off (um2)
     - 843,371
     - 837,184
     - below 867,880, met
   * - Sign-off setup, hold (ns); clock-pin slew (ps)
     - +0.170, +0.058; 95.5
     - +0.163, +0.039; 99.9
     -

The two settings are now the flow's own, so a ``make signoff`` from a clean checkout of the
commit that records this run builds run J's tree from run I's placement. Run K, ``make signoff`` of
0819875 from an empty ``build/`` (88 minutes at 8 threads), gave run J's figures exactly: 1,539
hold and 801 shift-hold cells at global route, final-stage setup -0.096 ns, 9.01 mW and 26.84 mW
(``r12_hold.rst``). The final-stage setup of
runs I and J differs by 0.6 ns on the same placement and nearly the same tree, so that figure is
sensitive to the routing of a few lane-to-drain nets and one run meeting it shows little.

Run I's ``make signoff`` ended ``make signoff: failed: own-checks``: every own check passed except
``release_targets``, which holds the five targets missed above. Not run in this record: the skew
behind each remaining functional hold cell. GRT-0183 did not stop the detailed router in runs H and
I, so its cause was not looked for again.
