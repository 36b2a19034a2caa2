========
Releases
========

A release is named by the commit whose ``make signoff`` from a clean checkout, with an empty
``build/``, gave its layout and figures, and by the commit that records them. A release never
changes once it is named. A later fix is a new release. The repository carries its main branch
only, so a release is rebuilt by checking out its build commit and running ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - Release
     - Built at
     - Recorded at
     - Result
   * - 1.0
     - 91d8f02
     - 4f49449, release bars 2015629
     - Run F. SIGNOFF PASS with 28 checks passed, and the release bars SIGNOFF PASS with 30. The
       project's own insertion-delay check failed (2.920 ns at the slow corner against 2.7 ns).
   * - 1.1
     - 10404cf
     - 5de8b0a, release bars 05467f8
     - Run G (``r09_bank_rows.rst``). SIGNOFF PASS with 28 checks passed, the release bars SIGNOFF
       PASS with 30, and every own check passed (insertion delay 2.699 ns against 2.7 ns).
       ``make signoff`` of c61443a from a fresh checkout reproduced it to the figure.
   * - 1.2
     - 4d57d3e
     - ddff5ee, release bars run at ddff5ee
     - Run M (``r12_hold.rst``). SIGNOFF PASS with 28 checks passed, the release bars SIGNOFF PASS
       with 30 (lock and record included), and every own check passed. Three targets of the
       release (clock-network and standard-cell power, hold cells) were missed by three attempts
       each and stand in ``signoff/pending``, no worse than release 1.1. Run K, ``make signoff`` of
       0819875 with the same flow, gave the same layout (equal DEF) and figures, but its sign-off
       stayed open on the two power goals, which then still stood in ``signoff/tdi.toml``.

   * - 1.3
     - e630f15
     - 1f5d0e7, release bars run at 1f5d0e7
     - Run R3 (``r15_clock_power.rst``). SIGNOFF PASS with 28 checks passed, the release bars
       SIGNOFF PASS with 30 checks passed, and every own check passed. Run R4, ``make signoff`` of the same commit in a second
       checkout from an empty ``build/``, gave the same DEF (5917ef8e22353f72f5cb0696181a5901) and GDS
       (62a6028601dd2abae75ff7bfc32f2628). The base layers hold 58 spare groups and 200.0 pF of decap. The hold-cell
       target of release 1.2 is still missed; the clock-network and standard-cell power targets are
       met by sign-off's figures but not by the own check's, and all three stay in
       ``signoff/pending``.
   * - 1.4
     - cbb885e
     - d8108fd, release bars run at d8108fd
     - Run R6 (``r16_port_defects.rst``), the RTL mended for three port defects. SIGNOFF PASS with
       28 checks passed, and the release bars SIGNOFF PASS with 30 checks passed. Every own check
       passed but the release-target check, which failed on two of release 1.3's targets, the latest register (2.689 ns against 2.55 ns) and the own
       check's standard-cell power (27.439 mW against release 1.2's 27.419 mW), so ``make signoff``
       ended ``failed: own-checks``. It is named all the same, because release 1.3 carries the port
       defects and this is the only layout of the mended RTL. Run R5, ``make signoff`` of 18a5256
       with the same flow inputs, gave the same DEF (5224320922f180fc64d66987374f6ab1) and GDS
       (96d8b9411d4a8c3718958a886fb8ce34).
   * - 1.5
     - 1e367bd
     - 9af4402, release bars run at 9af4402
     - Run R7 (``r17_delay_cells.rst``). SIGNOFF PASS with 28 checks passed, the release bars SIGNOFF PASS with 30 checks passed, and
       every own check passed. Each ECO round takes out the tree's delay cells above registers
       later than 2.52 ns, and the latest register came at 2.492 ns against release 1.3's target of
       2.55 ns. Trial E3, the same ECO rounds on run R6's final database, gave the same DEF
       (1ad516de01114127ee3a7e2de338e8b7) and GDS (b9fd7dd3f5e57e52ac408944904cfed8).

Commit 7f565c6 (spare groups and decap) was built twice from empty ``build/`` folders, runs P and Q
(``r14_spares.rst``), with equal DEF and GDS and SIGNOFF PASS with 28 checks passed. It is not a
release, because the project's release-target check failed on the clock-network and standard-cell
power, which came out above release 1.2's. Commit a939cca (single-load tree buffers) was built
twice, runs R1 and R2, with equal DEF and GDS and SIGNOFF PASS with 28 checks passed. It is not a
release either: the release-target check failed on the latest register (2.586 ns against 2.55 ns).
