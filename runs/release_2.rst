=====================================================
Runs signoff-8 and release-2: release 1.1
=====================================================

A clean checkout of commit d1cbfca, the commit that declares release 1.1, ran ``make signoff`` (run signoff-8) and
then ``make release`` (run release-2) on the same build folder, with 8 threads, which is the Makefile's default.
``signoff/pending`` is empty. The flow rebuilt the layout of run base-1, and its DEF equals that of run signoff-7
byte for byte.

Run signoff-8 gave SIGNOFF PASS, and the project's own checks that follow it in ``make signoff`` all passed: the
leaf gate report, clock insertion and skew, slack per cross-domain group, the reset and scan enable trees, idle
power, the scan flush, the reset outputs, the Liberty read-back of both modes with their refused inputs, and the
spare report on the routed layout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1382 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu: 31 passed; not applicable: frozen, rebuilt, levels
   ...
   PASS worked example: 19 clusters cover the holdoff change
   spare report passed

Run release-2 applied the release bars, under which nothing may be open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 496 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 591 s
   PASS  faults       2 of 2 items passed, 41 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu: 31 passed; not applicable: frozen, rebuilt, levels

At a release of over 10,000 cells the sign-off command leaves the kit's extra DRC rules out. They ran, and passed,
in runs signoff-7 and signoff-8 on the same layout. Every figure of both runs lay within 2% of the record that run signoff-7 wrote, and the main ones are equal to it
(setup +0.686 ns, hold +0.064 ns, 644,400 um2 of cells, 55.61 mW), so the README's figures hold for commit
d1cbfca. Continuous integration (``.ci/run`` on a clean clone of the same commit) passed its 16 steps in 5 minutes
45 seconds.
