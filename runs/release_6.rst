======================================================================
Runs signoff-18 and release-6: release 1.5 from a clean checkout
======================================================================

Both runs started from a clean clone of commit 050f158 with an empty build folder and the tools of
``tools/README.rst``.

Run signoff-18
==============

``make signoff`` took 51 minutes: 12 to build the three layouts one after the other with 8 threads, and 40 to sign
them off side by side with 5 threads each (the derivative's sign-off and checks took 32 minutes, the 180 MHz
change's 38 and the 200 MHz change's 40). It rebuilt the release 1.1 base, the HOLDOFF change of release 1.2 and the
layout of release 1.3, each equal to its release byte for byte, made the change of release 1.4 on both, and built the
compact derivative:

.. code-block:: text

   7d3ea2f7855e779e  build/final.def              (release 1.1, eco/release_1.1.sha256)
   c72d9b6789d0adf2  build/eco/final.def          (release 1.2, eco/release_1.2.sha256)
   c0cf08b9eb032579  build/g200/final.def         (release 1.3, eco/release_1.3.sha256)
   a36711747ff6e888  build/disarm/final.def       (release 1.4 at 180 MHz, equal to run signoff-16's)
   d1768d92233e68c8  build/g200/disarm/final.def  (release 1.4 at 200 MHz, equal to run signoff-16's)
   458e65b9d304eb7d  build/compact/final.def      (the derivative, equal to run signoff-17's)

The layout scripts changed for the derivative since release 1.4, and the 200 MHz layout, which reads them, still
equals release 1.3. The 180 MHz layout reads the scripts of release 1.2, which ``eco/release_1.2_flow.patch``
recovers from the current ones and ``eco/release_1.2_flow.sha256`` checks. The three sign-off runs:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 467 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       12 of 12 items passed, 189 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 168 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

The project's own checks then passed on each of the three layouts, and every bad input was refused: 19 on the
180 MHz change, 20 on the 200 MHz change and 19 on the derivative (among them its swapped-pin cases of the floorplan
check and the abstract comparison, its two spare report cases, its tree and leaf gate cases, and the reset alignment
proof's wrong phase). The wrong-patch case of ``disarm-cases`` reused the stamps of the build it checks, and its
netlist stages took 4 to 5 seconds, where it had rebuilt the layout stages for about five minutes in run signoff-16.

Every figure of both release 1.4 layouts equals run signoff-16's, and every figure of the derivative equals run
signoff-17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz, release 1.4
     - 200 MHz, release 1.4
     - Compact derivative
   * - Die area
     - 2,729,362 um2
     - 2,729,362 um2
     - 2,179,250 um2
   * - Setup, slow corner
     - +0.234 ns
     - +0.437 ns
     - +0.568 ns
   * - Hold, fast corner
     - +0.064 ns
     - +0.042 ns
     - +0.055 ns
   * - Power at full load, typical corner
     - 55.66 mW
     - 61.42 mW
     - 56.92 mW
   * - Routed wire
     - 2.97 million um
     - 2.93 million um
     - 3.12 million um
   * - Static IR drop
     - 0.28%
     - 0.35%
     - 0.32%
   * - Idle standard-cell power (own check)
     - 7.9%
     - 7.8%
     - 9.2%

Run release-6
=============

``make release`` ran the three sign-off runs under the release bars, side by side in the build folder of run
signoff-18, and took 22 minutes. Nothing could stay open, and nothing did:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 203 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 197 s
   PASS  drc          3 of 3 items passed, 711 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 479 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_compact: 32 passed; not applicable: rebuilt, levels

Not run here: the continuous integration of commit 050f158, which ran on a clean clone of it before these runs
(50 steps passed in 10 minutes 16 seconds, on commit c16983a, whose files differ from 050f158 only in
``runs/signoff.csv``).
