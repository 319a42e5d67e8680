==========================================================================
Runs signoff-22 and release-9: release 1.7 from a clean checkout
==========================================================================

Both runs started from a clean clone of commit 7c6355d with an empty build folder and the tools of
``tools/README.rst``, on one machine, one after the other; ``make release`` ran in the build folder of run
signoff-22.

Run signoff-22
==============

``make signoff`` took 114 minutes with exit status 0: the layouts were built one after the other with 8 threads, and
then the four were signed off side by side with 4 threads each, each followed by its own checks. It rebuilt the
release 1.1 base, the HOLDOFF change of release 1.2 and the release 1.3 layout, each equal to its release byte for
byte, made the change of release 1.4 on both, rebuilt the compact derivative, and built the deep-history derivative
(SHA-256, first 16 digits):

.. code-block:: text

   7d3ea2f7855e779e  build/final.def              (release 1.1, eco/release_1.1.sha256)
   c72d9b6789d0adf2  build/eco/final.def          (release 1.2, eco/release_1.2.sha256)
   c0cf08b9eb032579  build/g200/final.def         (release 1.3, eco/release_1.3.sha256)
   a36711747ff6e888  build/disarm/final.def       (release 1.4 at 180 MHz, equal to runs signoff-16 to signoff-21)
   d1768d92233e68c8  build/g200/disarm/final.def  (release 1.4 at 200 MHz, equal to runs signoff-16 to signoff-21)
   5a9bcbf217721739  build/compact/final.def      (release 1.6, equal to runs signoff-19 to signoff-21)
   3641f27dbd758d5e  build/deep/final.def         (release 1.7, equal to run deep-14)

The four sign-off runs:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 498 s
   PASS  drc          3 of 3 items passed, 3265 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       12 of 12 items passed, 897 s
   PASS  drc          3 of 3 items passed, 3170 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       2 of 2 items passed, 336 s
   PASS  drc          3 of 3 items passed, 2962 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       3 of 3 items passed, 542 s
   PASS  drc          3 of 3 items passed, 3414 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_deep: 32 passed; not applicable: rebuilt, levels

The derivative's figures equal run deep-14's: setup +0.313 ns, hold +0.062 ns, 58.687 mW at full load, cell area
680,200 um2, 3.728 million um of wire. The record check passed on every layout, so the recorded figures of the three
shipped layouts stand as well. The project's own checks then passed on each layout, and every bad input was refused:
19 on the 180 MHz change, 20 on the 200 MHz change, 20 on the compact derivative and 25 on the deep-history
derivative, among them its clock level report on a layout without a tree, its global-route wire fit without probes
and its pass address proof's dropped bit. The derivative's spare report on its final layout passed with every register
within 196.4 um of a spare flop of its domain, and its clock tree check with 2.436 ns of ``clk_smp`` insertion. One
own row stays open in ``tb/pending``: the derivative's global routing with the released derates
(``runs/deep_route.rst``). Side by side, each layout's sign-off and own checks took 69 to 85 minutes, most of it in the decks
(DRC 49 to 57 minutes), since the machine's 15 cores carried four runs at once.

Run release-9
=============

``make release`` ran the four sign-off runs under the release bars, side by side in the build folder of run
signoff-22, in 61 minutes with exit status 0. Nothing could stay open, and nothing did:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 915 s
   PASS  drc          3 of 3 items passed, 2341 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 828 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_deep: 32 passed; not applicable: rebuilt, levels

The derivative's open row in ``tb/pending`` is a key of the project's own checks, without a colon, which the command
does not judge. The row stays open, and the README says so.

Continuous integration
======================

``.ci/run`` on a clean clone of commit fc6868e passed its 73 steps in 18 minutes 52 seconds, with the sign-off run
deep-14 beside it on the same machine. The commits after it up to 7c6355d change the open row of ``tb/pending``, the
recorded excepted endpoints, the tools notes and run records. On a clean clone of commit 022430b, which adds the
records of run signoff-22, the same 73 steps passed in 58 minutes 46 seconds, run at a lower priority beside the four
sign-off runs of run release-9, three times as long as beside the one sign-off run of commit fc6868e. The chain of the derivative's final layout took its clock
tree, routing and fill in 491 s and its spare report in 47 s, beside the other chains. Two earlier clones failed: one
(commit db53acf) on a race between makes that two chains ran at once, which rebuilt the base's sources under each
other (``FileExistsError: [Errno 17] File exists: 'build/base/rtl'``), mended by writing each content stamp through a
file of its own; the one before it (commit 737caab) also on the derivative's floorplan check, whose chains the added
spare flops had left 650 to 654 flops long (``runs/deep_spares.rst``).
