Diodes at the banks
===================

Release 1.5's layout passed the sign-off antenna check, which reads the routed wires alone. On its
GDS, with the banks' own metal and gates counted, one net broke the kit's antenna rule: net17993
(``u_splat.u_lane_r1c0.u_weight.u_macro/B_ADDR[7]``) reached a cumulative ratio of 254 on Metal4
against 200. This record covers the fix, the antenna check on the GDS that now stands beside the
sign-off one, and runs R8 and R9.

Cause
-----

``check_antennas`` sees neither the wire behind a bank pin nor the gates inside the bank. The bank
LEF rates that wire at up to ``ANTENNAMAXAREACAR 82.44`` on Metal2 for an address pin, 41% of the
limit, so a routed net that stays under the limit in ``check_antennas`` can break it on the GDS, and
the router's repair does not see it. A new route moves such a fault to another net.

Fix
---

``flow/diodes.tcl`` gives every routed bank input, and every gate that a bank output drives, a
``sg13g2_antennanp`` within ``MACRO_DIODE_RANGE`` (20 um) of the pin (59a7d43). That is 352 bank
inputs (clock, enable, address and write data) and 192 register inputs behind the read data. A
tied input keeps only its tie cell, which ``repair_tie_fanout`` puts within 5 um and which joins
the pin on Metal2, the pin's own layer. The global-route stage adds the diodes before its first
route, and again after its timing repairs for pins that the repairs moved onto new nets. Each ECO
round adds any that its own repairs need.

``scripts/antenna_gds`` runs a run-time copy of the kit's antenna deck in which a diode or a driver
protects a gate only from the layer at which its metal joins the gate, on the GDS with the banks
merged. It fails on an item more than 10% over its rule's limit, on items of the other rules and on
a report that it cannot read. ``tests/cases/antenna_gds/run`` draws a gate of 0.2 um2 on a Metal1
plate of 100 um2, which fails at a ratio of 500, and the same gate with a diode, which passes.

Run R8
------

Run R8 ran ``make signoff`` of 59a7d43 from an empty ``build/`` at eight threads, on a new machine
of the same kind. Its stages up to placement have release 1.5's inputs. The global-route stage placed 544
diodes before its first route and 25 after its repairs, with no overflow. Detailed routing ended
with no router violation and no antenna violation. The setup at the final stage was -0.640 ns
(release 1.5: -0.488 ns), and the two ECO rounds left setup at -0.171 ns and hold at -0.022 ns::

    bank pins 544, 11 without a diode within 20 um, nearest diode at most 19.8 um away
    slow  setup WNS   -0.252 ns before,   -0.171 ns after
    fast  hold  WNS   -0.115 ns before,   -0.022 ns after
    SIGNOFF FAIL tdi (not signed off): 28 passed; failed: slack

Every other sign-off check passed, DRC and LVS with the diodes among them. The setup miss ended in
a ``sg13g2_xnor2_1`` that drove a 0.14 pF wire to ``u_drain.g_stage[2].u_stage.even_remainder[9]``,
163 um away, at 1.74 ns of slew. That cell has no stronger size, and the rounds repair setup by
resizing alone. The hold misses were at ``B_DIN[17]`` and ``B_DIN[31]`` of the lane (1, 0) sum bank,
after the second round's reroute.

The antenna check on run R8's GDS passed. Two gates of one net at (829.5, 280.3) um came at 200.3
on Metal4 and above, within the 10%; no bank pin was listed.

Each ECO round now first buffers, beside its driver, every net on a failing setup path whose driver
has no stronger size and whose load slew is over ``ECO_SPLIT_SLEW`` (1.0 ns), while every net is
still timed on its extraction, and a third round (``eco2``) times the second round's reroute
(e68493f). Called after the setup repair, as first written, the split found nothing in the third
round, though that round opened on the 0.14 pF wire.

Run R9
------

Run R9 ran ``make signoff`` of e68493f at eight threads on run R8's ``build/``. Its inputs up to the
final stage are those of 59a7d43, so only the ECO rounds, GDS, views and checks ran again:

.. list-table::
   :header-rows: 1

   * - Round
     - Slow setup, before and after (ns)
     - Fast hold, before and after (ns)
     - Change
   * - ``eco1``
     - -0.640, +0.105
     - -0.002, -0.100
     - 4 slow nets buffered, 7 tree delay cells taken out, 416 nets routed again
   * - ``eco2``
     - +0.105, +0.007
     - -0.100, -0.012
     - 1 tree delay cell taken out, 108 nets routed again
   * - ``eco``
     - +0.007, +0.093
     - -0.012, +0.032
     - hold repair, 63 nets routed again

Run R9 ended ``SIGNOFF PASS tdi: 29 passed``, and every own check passed::

    clock_latency: slow     2.226   1.912   2.515   0.603     2.641
    power_ratio: workload    8.912    12.596    5.763    0.016   27.286   45.374   72.659   100.0%
    release_targets: hold and shift-hold delay cells in the handed-off layout         2210  target at most 1000  missed, pending as hold_cell_target, no worse than release 1.2 (2341)
    release_targets: PASS
    antenna_gds: 0 items, 0 over the allowance, 0 within it, worst 0% of its limit
    antenna_gds: PASS

Sign-off setup is +0.093 ns and hold +0.016 ns (release 1.5: +0.150 and +0.050 ns). The 544 pins
carry 591 diodes, because each round adds one again for a pin whose nearest diode the legalizer put
beyond 20 um. Eight such pins remain, at 21.0 to 34.4 um, six of them on the lane (1, 0) sum bank,
whose rows are packed with the registers behind its read data and with decap cells.

Run R10
-------

Run R10 ran ``make signoff`` of e68493f from an empty ``build/`` at eight threads. Every stage's
report matched run R8's up to the final stage and run R9's after it, and the handed-off files are
equal::

    3f9435231bf5d3d07bb607ce0a719f17  build/flow/eco/tdi.def
    98ceff8ef3dcb25e25b51dd699a0c8df  build/flow/eco/tdi.gds

Its sign-off run ended ``SIGNOFF PASS tdi: 29 passed`` and wrote the same figures to
``runs/signoff.csv`` as run R9. Its own checks were not waited for, because run R9's passed on the
same DEF, GDS and views (the SPEF files differ only in their date line).

Final-stage setup
-----------------

The final stage reads -0.640 ns of setup (release 1.5: -0.488 ns). Its worst path now runs from
``u_drain.read_active_q`` to ``A_ADDR[2]`` of the lane (0, 0) weight bank, through two
``sg13g2_buf_1`` on nets of 0.31 and 0.18 pF (1.45 and 1.01 ns), with the register read decode of
``runs/r14_spares.rst`` next (``u_regs.read_data[9]``, -0.43 ns). Both are drive-1 cells on nets
that the global-route estimate put short, and the first ECO round mends them by resizing.

Not done
--------

The GDS antenna
check takes about 25 minutes at four threads, so CI runs only its drawn cases. The diodes were not
placed before global placement, which could keep the rows beside the bank pins free for them.
