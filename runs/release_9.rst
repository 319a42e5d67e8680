==========================================================================
Runs r18-1 to r18-4, signoff-23 and release-10: the layouts of release 1.8
==========================================================================

Release 1.8 changes the front end's configuration copies and the trigger's arming, so every layout was laid out
again from its patched sources with the scripts in ``flow/``, 8 threads a layout stage, on one machine. Runs r18-1
to r18-4 are the layout trials on the working build, and run signoff-23 is ``make signoff`` from a clean clone.

Layouts
=======

Run r18-1 (commit 3f9d677, with the layout scripts of release 1.7) built the four layouts from the first form of
the patches. Two stages stopped:

- The 200 MHz grade's spares stage refused four ``clk_seg`` registers of the zone evaluator that global placement
  had put at the west edge (x of 18 to 21 um, y of 1276 to 1300 um), beyond 250 um of every cluster that could still
  take a flop. The two clusters in reach, 0_8 and 0_9, each held the only ``clk_q`` flop in reach of 13 and 16
  registers, so no cluster could change domain. A ``clk_seg`` flop of cluster 0_10 lay 271 to 296 um away.
- The deep-history derivative's spare flop stage found six crossing registers of channel 0, 204 to 224 um from a spare
  flop, with no cluster left that had room within 200 um.

Both stages now accept such a register where a spare flop of its domain lies within the 300 um that the layout must
keep, or else give the nearest free cluster a flop, and print it (commit 7f10cd7). The spare report on the final
layout decides. No other layout changed.

Run r18-2 then routed the compact derivative with four gcells one track over its derates, at the upper corner of
its middle channel's mouth (x of 388 to 460 um, y of 1037 to 1073 um), where the column's traffic turns into the
channel beside bank 1. Three trials from placement, each judged at the first global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gcells over
   * - r18-2
     - none
     - 4, at the mouth's upper corner
   * - r18-2a
     - spreading target 0.65, as the deep-history derivative
     - 6, at the same corner
   * - r18-2b
     - the deep-history derivative's thinned hub north of the middle and south mouths
     - 4, three at the corner and one at (385, 1285)
   * - r18-2c
     - mouth blockages 60 um deep
     - placement stopped: the ``clk_seg`` root gate lies under the blockage

The power equivalence proof then refused the compact derivative's crossing unit: with ``scan_en`` free, its level
gate passed every edge and the copy loaded a level that the ungated copy held. The copies' registers now hold on
``cfg_hold`` too (commit 210b9c3). Run r18-3 laid the derivatives out again with that form, and the compact
derivative's global routes came out with no gcell over (0 and 0), so the overflow rule that commit 7f10cd7 had given
it was withdrawn.

On run r18-3 the deep-history derivative's ``clk_smp`` insertion was 2.757 ns on extracted wires, against 2.7 ns. The
latest sink, ``remainder2[9]`` of channel 1's crossing unit at (317, 319) um, sat behind 15 levels, and its branch
took 0.16 to 0.21 ns a level through buffers of drive 2 and 4 (``make deep-clock-levels``). Run r18-4 builds the
derivative's tree from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone (commit 39359b9): 2.59 ns at the tree stage
for 2.78 ns before, and 2.519 ns on extracted wires. Its global routes left 20, 16 and 1 gcells at most two tracks
over, and the detailed router no violation.

.. list-table:: Layouts of run r18-4, equal to run signoff-23's
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Power
     - Cells without fill
     - Spares, share of cell area
   * - 180 MHz grade
     - +0.510 ns
     - +0.056 ns
     - 55.10 mW
     - 38,111
     - 1,140, 2.40%
   * - 200 MHz grade
     - +0.444 ns
     - +0.059 ns
     - 61.26 mW
     - 38,220
     - 1,152, 2.44%
   * - Compact derivative
     - +0.505 ns
     - +0.040 ns
     - 51.04 mW
     - 39,142
     - 909, 2.09%
   * - Deep-history derivative
     - +0.328 ns
     - +0.091 ns
     - 62.08 mW
     - 41,720
     - 949, 2.15%

The figures of the sign-off command's design, bench, size, placement, routing, slack, power, sdc, constrained and
exceptions checks on these layouts were written to ``runs/signoff.csv`` with ``--record`` (commit d955ad3).

Own checks on the new layouts
=============================

The own checks first failed on things that the new layouts moved, each mended in the checks' inputs, not the layout:

- The leaf gate and reset tree reports' cases named spare flops of the earlier layouts; each now names a ``clk_fe``
  spare flop of its own layout.
- The 200 MHz grade's spare report found control tile 5_12 with 26 ``clk_seg`` and 27 ``clk_q`` registers on the
  final layout, which the spares stage, counting after global placement, had not made a control cluster. The report
  of plan 1.3 now counts control tiles on the layout after global placement, as the derivatives' report did.
- The deep-history derivative's layout has no control cluster 1_10, so its spare case takes 1_8.
- The pass address proof's trigger harness lacked the new ``live_seg_whole`` input.

Bench
=====

The bench of the patches was run in the simulator on the sources of releases 1.4, 1.6 and 1.7 with only the bench
changed, and on those of release 1.8, seed 1 (``resets`` and ``mixed`` also seeds 2 to 9 on the 180 MHz sources):

.. code-block:: text

   release 1.4 RTL, resets   BENCH FAIL (33 errors)
       segment 2187 sent but some of its blocks were never valid
       last segment taken after rst_q_n is 545, expected 546
       rb_data 84df7c35 for channel 0 address 168, expected 061f7c35 (segment 4264)
   release 1.4 RTL, mixed    BENCH FAIL (33 errors)
       trig_seg 2544, expected 2545
       ztu_envelope.sv:316 concurrent assertion failed
       0 trig_valid pulses with the envelope on
   release 1.4 RTL, latency  BENCH FAIL (1 error)
   release 1.6 and 1.7 RTL   resets, mixed and latency fail the same way (32 to 39 errors)
   release 1.8 RTL           all twelve runs pass on each layout's sources

Reset clears
============

``make reset-clear-timing`` on the four layouts, slow corner, worst setup slack per reset register and capture
(ns; the fast corner meets every path):

.. list-table::
   :header-rows: 1

   * - Reset, capture
     - 180 MHz grade
     - 200 MHz grade
     - Compact derivative
     - Deep-history derivative
   * - ``q_aligned``, ``clk_free`` (``seg_on``)
     - +0.024
     - -0.599
     - -0.337
     - -0.282
   * - ``q_aligned``, ``clk_fe``
     - +1.293
     - +0.519
     - -0.003
     - -0.590
   * - ``q_aligned``, ``clk_seg``
     - -0.126
     - -0.994
     - -0.691
     - -0.116
   * - ``seg_aligned``, ``clk_free`` (``seg_on``)
     - -0.014
     - -0.600
     - -0.416
     - -0.462
   * - ``seg_aligned``, ``clk_seg``
     - -0.006
     - -0.268
     - -1.094
     - -0.543
   * - front-end chain, ``clk_free`` (``seg_on``)
     - -0.777
     - -0.322
     - -0.277
     - -0.709
   * - front-end chain, ``clk_fe`` (leaf gate enables)
     - -0.522
     - -0.800
     - -1.759
     - -1.639
   * - front-end chain, ``clk_seg``
     - -0.524
     - -1.158
     - -0.947
     - -1.387
   * - Clear of ``CTRL.run`` into ``run_sync`` and the drain counter
     - +2.554
     - +1.506
     - +2.243
     - +2.250

The front end drains as specified on every layout. The misses stay open in ``tb/pending``; the check runs apart
from ``make signoff``, which it would stop, and its case (2 pF on ``cfg_run``, -5.94 ns on ``run_sync``) runs in
every layout's own checks.

Run signoff-23
==============

``make signoff`` from a clean clone of commit d955ad3 with an empty build folder took 50 minutes with exit status 0.
It built the floorplan of release 1.1 and the four layouts one after the other, each equal byte for byte to run
r18-4's (SHA-256, first 16 digits):

.. code-block:: text

   776c8d0ade89c114  build/final.def           (180 MHz grade)
   cbf46950ef8938df  build/g200/final.def      (200 MHz grade)
   ed7a21115de87e62  build/compact/final.def   (compact derivative)
   8447b3d97ef78f41  build/deep/final.def      (deep-history derivative)

and then signed them off side by side with 4 threads each, each followed by its own checks:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 185 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       4 of 4 items passed, 351 s
   PASS  drc          3 of 3 items passed, 1540 s
   SIGNOFF PASS ztu_g200: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       2 of 2 items passed, 122 s
   PASS  drc          3 of 3 items passed, 1474 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       3 of 3 items passed, 316 s
   PASS  drc          3 of 3 items passed, 1716 s
   SIGNOFF PASS ztu_deep: 32 passed; not applicable: rebuilt, levels

   == 180 passed in 1996 s
   == 200 passed in 2028 s
   == compact passed in 2151 s
   == deep passed in 2482 s

The own checks passed on each layout and refused their bad inputs, 18, 19, 21 and 26 of them, among them
``reset_clear_late_run`` on every layout. Sign-off's figures: IR drop 0.30%, 0.29%, 0.29% and 0.48%; lines and
branches covered 99.4% and 99.5% on the grades and 99.4% and 99.3% on the derivatives; mutants caught 26 of 30 and
20 of 20 of the control logic on each.

Run release-10
==============

``make release`` in the build folder of run signoff-23 took 28 minutes with exit status 0: the four sign-off runs
under the release bars, side by side with 4 threads each.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ztu_g200: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ztu_deep: 32 passed; not applicable: rebuilt, levels

Continuous integration
======================

``.ci/run`` on a clean clone of commit 5d5a2fd passed its 70 steps in about 10 minutes, beside the record runs on
the same machine, and on a clean clone of commit a8bf74d its 70 steps in 27 minutes, at low priority beside run
release-10.

Not run
=======

SDF simulation, ATPG, dynamic IR and EM, placement in a chip floorplan, and a new design review. The reset clears'
misses were not mended.
