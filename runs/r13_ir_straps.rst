Supply drop with the stripes fed at the chip's straps
=====================================================

Sign-off's ``ir`` check holds every TopMetal1 stripe at the supply along its whole length. On run G
it read 0.828 mV on ``VDD`` and 0.741 mV on ``VSS`` (0.069% and 0.062% of 1.2 V), which leaves out
the stripes' own resistance of about 7 ohm over the core height. The chip feeds the stripes only where
its horizontal TopMetal2 straps cross them. This record adds ``scripts/ir_straps``, which solves the
block with sources at those crossings alone, and gives its figures on run G's layout.

Method
------

The script reads run G's routed database (``build/flow/eco/tdi.odb``) and the instance power that
run G's sign-off wrote for its ``ir`` check (``build/signoff/tdi/power/instances.tsv``): 142,099
instances, 72.72 mW from the activity of sign-off's full-load workload at the typical corner. The
table matches the database instance for instance, and the script fails on any instance that is in
one and not the other. Sign-off solved the same database with PDNSim at 1.2 V, as its log shows::

    Net              : VDD
    Total power      : 7.27e-02 W
    Supply voltage   : 1.20e+00 V
    Worstcase IR drop: 8.28e-04 V

It also set the kit's sheet and via resistances of the high-resistance extraction corner (for example
0.135 ohm per square on Metal1, 0.021 on TopMetal1, 20 ohm per Via1 to Via4 cut), where the
platform's technology LEF carries 1.37 ohm per square on Metal1 and 2 ohm per cut. The script sets
the same values.

For each rail, pitch and offset it writes a PDNSim voltage source file with one source per crossing,
at the stripe's centre and the strap's height, 4 um square, and runs
``analyze_power_grid -net VDD -vsrc FILE -voltage_file FILE``. The file takes one line
``x,y,size,volts`` per source, in um and V. PDNSim rejected a first try with three fields
(``[ERROR PSM-0075] Expected four values on line``). The worst drop is read from the voltage file,
which lists every supply terminal of the net. Each pitch is solved with the straps at four offsets
(0, 1/4, 1/2 and 3/4 of the pitch above the stripes' lower end), and the worst is kept. A fifth set
of runs puts one strap per stripe at five heights from the lower to the upper end. Any pitch up to
the span that a rail's stripes share leaves at least one strap on every stripe, and a further
source only lowers the drop in a resistive grid, so the worst of those runs bounds every such pitch.

Results
-------

``scripts/ir_straps build/flow/eco/tdi.odb build/signoff/tdi/power/instances.tsv`` on run G (paths
shortened, three of the 34 solve lines)::

    ir_straps: power .../signoff/tdi/power/instances.tsv, 72.72 mW on 142099 instances
    ir_straps: VDD: 25 TopMetal1 stripes, 4.00 um wide, x = 71.56 to 1885.96 um, all of them over y = 18.68 to 1368.58 um
    ir_straps: VSS: 25 TopMetal1 stripes, 4.00 um wide, x = 33.76 to 1848.16 um, all of them over y = 18.27 to 1368.58 um
    ir_straps: VDD pitch 200 um offset 50 um: 175 crossings, worst 0.923 mV at FILLER_249_2897 (1410.9600, 960.1200)
    ir_straps: VDD one strap at y = 18.68 um: 25 crossings, worst 13.404 mV at FILLER_311_2711 (1323.3600, 1194.4800)
    ir_straps: VDD one strap at y = 1368.58 um: 25 crossings, worst 7.213 mV at clkbuf_1_0_0_u_splat.u_lane_r1c1.newer_clk (1173.5570, 506.9720)
    ir_straps:
    ir_straps: pitch (um)             VDD (mV)  VDD (%)   VSS (mV)  VSS (%)
    ir_straps: 50                        0.838    0.070      0.751    0.063
    ir_straps: 100                       0.854    0.071      0.771    0.064
    ir_straps: 200                       0.923    0.077      0.851    0.071
    ir_straps: one strap per stripe     13.404    1.117     13.531    1.128
    ir_straps:
    ir_straps: VDD: every pitch up to the stripes' span of 1349.90 um keeps the drop within 2.5%
    ir_straps: VSS: every pitch up to the stripes' span of 1350.31 um keeps the drop within 2.5%
    ir_straps: VDD at the promised pitch of 200 um: 0.077% of 1.2 V, limit 2.5%
    ir_straps: VSS at the promised pitch of 200 um: 0.071% of 1.2 V, limit 2.5%
    ir_straps: took 333 s
    ir_straps: PASS

.. list-table:: Worst drop, sign-off against the strap crossings (mV)
   :header-rows: 1

   * - Feed
     - ``VDD``
     - ``VSS``
   * - sign-off, each stripe along its whole length
     - 0.828
     - 0.741
   * - crossings every 4 um
     - 0.828
     - 0.741
   * - straps 200 um apart, worst of four offsets
     - 0.923
     - 0.851
   * - one strap per stripe, at the lower end
     - 13.404
     - 13.531

With straps 200 um apart the stripes add at most 0.11 mV, and with one strap per stripe both rails
stay below half of the specification's 2.5%. The integration notes ask for straps at most 200 um
apart and give these figures. A pitch wider than 1349.90 um is rejected, because a stripe can then
fall between two straps.

What was checked
----------------

* The solver takes the placed sources. It reports
  ``[INFO PSM-0015] Reading location of sources from: .../VDD_200_50.vsrc.`` for every run, a file
  with 1.1 V in the fourth field gave ``Supply voltage : 1.10e+00 V``, and the worst node moves with
  the straps (above). Along the ``VDD`` stripe at x = 1432.36 um (instances within 30 um of it), the
  mean drop with one strap at the lower end grows with the distance from it and with one strap at
  the upper end falls towards it:

  .. list-table::
     :header-rows: 1

     * - Height (um)
       - Strap at the lower end (mV)
       - Strap at the upper end (mV)
     * - 0 to 150
       - 0.90
       - 6.46
     * - 300 to 450
       - 5.32
       - 6.50
     * - 600 to 750
       - 10.05
       - 6.34
     * - 900 to 1050
       - 11.89
       - 4.82
     * - 1200 to 1350
       - 13.08
       - 2.10

* Fed every 4 um, the figures equal sign-off's to the microvolt (``IR_PITCHES='4 10'``: 0.828 and
  0.741 mV at 4 um, 0.829 and 0.743 mV at 10 um).
* The size of the source square barely matters. With one strap at y = 1350 um, squares of 1, 4 and
  10 um gave 7.104 mV on ``VDD`` and a 20 um square 6.973 mV.
* The script fails on bad inputs. With ``tests/cases/ir_straps/hot_bank.sed`` applied to the power
  table (one sum bank at 1 W)::

      ir_straps: power .../case/instances.tsv, 1065.62 mW on 142099 instances
      ir_straps: 200                       40.250    3.354     35.832    2.986
      ir_straps: VDD: widest pitch in the list within 2.5% is 50 um
      ir_straps: VSS: widest pitch in the list within 2.5% is 100 um
      ir_straps: VDD at the promised pitch of 200 um: 3.354% of 1.2 V, limit 2.5%
      ir_straps: VSS at the promised pitch of 200 um: 2.986% of 1.2 V, limit 2.5%
      ir_straps: FAIL

  With ``IR_PITCHES='200 1400'`` it stops before solving, and with a database that does not exist
  before starting OpenROAD::

      ir_straps: at a pitch of 1400 um the straps can miss the VDD stripes, which span only 1349.90 um
      ir_straps: FAIL

      ir_straps: cannot read .../missing/tdi.odb
      ir_straps: FAIL

What was not checked
--------------------

* The offsets and heights are samples. A strap place between them could read slightly worse.
* The resistance of the chip's TopMetal2 straps and TopVia2 cuts, the chip's grid above them,
  dynamic drop and the macros' internal grids are not in the model.
* The power is sign-off's full-load figure (72.72 mW). ``scripts/power_ratio`` reads 74.41 mW on the
  same workload, and the drop grows roughly in proportion.
* The Makefile's own checks do not run the script yet, and it was not run inside ``make signoff``.
