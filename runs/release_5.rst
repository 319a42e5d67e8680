======================================================================
Runs signoff-16 and release-5: release 1.4 from a clean checkout
======================================================================

Both runs started from a clean clone of commit c1a6e53 with an empty build folder and the tools of
``tools/README.rst``.

Run signoff-16
==============

``make signoff`` took 79 minutes with 8 threads. It rebuilt the release 1.1 base, the HOLDOFF change of release
1.2 and the layout of release 1.3, and each equals its release byte for byte:

.. code-block:: text

   7d3ea2f7855e779e  build/final.def          (release 1.1, eco/release_1.1.sha256)
   c72d9b6789d0adf2  build/eco/final.def      (release 1.2, eco/release_1.2.sha256)
   c0cf08b9eb032579  build/g200/final.def     (release 1.3, eco/release_1.3.sha256)

It then made the change of release 1.4 on both, and the changed layouts equal those of runs disarm-1 and
signoff-15 byte for byte (``a3671174...`` at 180 MHz, ``d1768d92...`` at 200 MHz). Each change's whole sign-off:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 159 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       12 of 12 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1591 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

The project's own checks then passed on both changed layouts: leaf gates, clock tree, crossing slack, trees, idle
power, scan flush, reset outputs and Liberty read-back, the change's timing, report, abstract comparison and
spare report, and every bad input of ``check-cases`` and ``disarm-cases`` (39 refusals, none missed). The figures
are in the README and the release note.

The wrong-patch case of ``disarm-cases`` gives its sub-make a stamp folder of its own, so it rebuilt the 200 MHz
layout stages and the 180 MHz stages that the grade's floorplan reads, in place, before its netlist stage. The
hashes above were read after it, so the rebuild changed nothing, but it costs about five minutes.

Run release-5
=============

``make release`` ran both changes' sign-off under the release bars, in the build folder of run signoff-16, and
took 30 minutes. Nothing could stay open, and nothing did:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 177 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-disarm: 32 passed; not applicable: rebuilt, levels

   PASS  frozen       12 of 12 items passed, 172 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200-disarm: 32 passed; not applicable: rebuilt, levels

Not run here: ``make signoff-eco``, ``make signoff-base`` and ``make grade-signoff-grade``, the sign-off runs of
releases 1.2, 1.1 and 1.3, whose layouts the run rebuilt byte for byte; and ``make disarm-equiv`` at 180 MHz,
which ends without an answer (run disarm-1).
