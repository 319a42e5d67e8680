=======================================================================================
Runs signoff-20, release-7, signoff-21 and release-8: release 1.6 from a clean checkout
=======================================================================================

Each run started from a clean clone of commit 1fb5e31 with an empty build folder and the tools of
``tools/README.rst``. Runs signoff-20 and release-7 ran on one machine, runs signoff-21 and release-8 on its
replacement, which started with no build results.

Run signoff-20
==============

``make signoff`` took 40 minutes: the three layouts were built one after the other with 8 threads, and then signed
off side by side with 5 threads each, each followed by its own checks. It rebuilt the release 1.1 base, the HOLDOFF
change of release 1.2 and the layout of release 1.3, each equal to its release byte for byte, made the change of
release 1.4 on both, and built the new derivative (SHA-256, first 16 digits):

.. code-block:: text

   7d3ea2f7855e779e  build/final.def              (release 1.1, eco/release_1.1.sha256)
   c72d9b6789d0adf2  build/eco/final.def          (release 1.2, eco/release_1.2.sha256)
   c0cf08b9eb032579  build/g200/final.def         (release 1.3, eco/release_1.3.sha256)
   a36711747ff6e888  build/disarm/final.def       (release 1.4 at 180 MHz, equal to runs signoff-16 and signoff-18)
   d1768d92233e68c8  build/g200/disarm/final.def  (release 1.4 at 200 MHz, equal to runs signoff-16 and signoff-18)
   5a9bcbf217721739  build/compact/final.def      (the release 1.6 derivative, equal to run signoff-19's)

The layout scripts changed for the derivative since release 1.5 (its second placement's spreading), and the 200 MHz
layout, which reads them, still equals release 1.3. The three sign-off runs:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 235 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       12 of 12 items passed, 190 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       2 of 2 items passed, 205 s
   PASS  power        4 of 4 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

The derivative's goals check passed its power goal (51.79 mW, at most 52.5 mW) with its die area goal. The project's
own checks then passed on each of the three layouts, and every bad input was refused: 19 on the 180 MHz change, 20
on the 200 MHz change and 20 on the derivative, among them the power equivalence proof's defective divider stage.
The power equivalence proof took 83 s on the crossing interpolator and under 5 s on each of the other four modules.

Every figure of both release 1.4 layouts equals runs signoff-16's and signoff-18's, and every figure of the derivative
equals run signoff-19's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz, release 1.4
     - 200 MHz, release 1.4
     - Compact derivative, release 1.6
   * - Die area
     - 2,729,362 um2
     - 2,729,362 um2
     - 2,179,250 um2
   * - Setup, slow corner
     - +0.234 ns
     - +0.437 ns
     - +0.426 ns
   * - Hold, fast corner
     - +0.064 ns
     - +0.042 ns
     - +0.055 ns
   * - Power at full load, typical corner
     - 55.66 mW
     - 61.42 mW
     - 51.79 mW
   * - Routed wire
     - 2.97 million um
     - 2.93 million um
     - 3.26 million um
   * - Cell area
     - 644,400 um2
     - 649,827 um2
     - 663,544 um2
   * - Static IR drop
     - 0.28%
     - 0.35%
     - 0.28%

The derivative's abstract was also compared whole with release 1.5's (``scripts/compare_lef.py`` without
``--order-only``, against the LEF of run signoff-18): the outline, the 982 pins and their 1,011 shapes are equal in
layer, place, direction and use.

Run release-7
=============

``make release`` in the build folder of run signoff-20 was cut off when its machine was replaced. It gave no result,
and its build folder was lost.

Run signoff-21
==============

``make signoff`` again on the new machine, from a new clean clone of commit 1fb5e31, took 82 minutes with exit status
0, half again as long as run signoff-20 on the same thread counts. Every layout's DEF equals run signoff-20's (the six
digests above), so the five layouts rebuilt byte for byte on a second machine. The three sign-off runs ended:

.. code-block:: text

   SIGNOFF PASS ztu-disarm: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS ztu_g200-disarm: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS ztu_compact: 31 passed; not applicable: lock, rebuilt, levels

The lock check did not apply: the new checkout had no reference copy of the locked limits beside it to compare
with. Run release-8 compared them. The record check passed on each layout (20 of 20), so every recorded figure equals
run signoff-20's. The own checks passed on each layout with their bad inputs; their logs were overwritten by the
first start of run release-8, which writes to the same folder, so this run's counts of refused inputs are not kept.

Run release-8
=============

A first start of ``make release`` was stopped by hand after a minute, once the missing lock reference was seen. With
the reference in place, ``make release`` ran the three sign-off runs under the release bars, side by side in the
build folder of run signoff-21, in 38 minutes with exit status 0. Nothing could stay open, and nothing did:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 341 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 909 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 866 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

The derivative's goals check passed its power goal (``power_mw``: 51.794, at most 52.5) and its die area goal
(2.1793 million um2, at most 2.183 million), and its power check took 927 s.

Continuous integration
======================

``.ci/run`` on a clean clone of commit 1fb5e31 on the first machine passed its 52 steps in 10 minutes 22 seconds. On
the replacement machine, on a clean clone of commit 95e688a (which changes only documents and run records), the same
52 steps passed in 18 minutes 6 seconds, within the 20-minute aim but with less margin; the runs above also took half
again as long there as on the first machine.
