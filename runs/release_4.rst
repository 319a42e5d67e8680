=====================================================
Runs signoff-14 and release-4: release 1.3
=====================================================

A clean checkout of commit 1ad7639, with an empty build folder, ran ``make signoff`` (run signoff-14) and then
``make release`` (run release-4) on the same build folder, with 8 threads. ``tb/pending`` is empty.

180 MHz grade
=============

The flow recovered the sources and the layout scripts of the release, rebuilt the base, and ``make base-check``
found its DEF, database and synthesized netlist equal to those of run base-1:

.. code-block:: text

   base sources: 28 files equal the release's
   release layout scripts: 17 files equal the release's, in build/base/flow
   build/final.def: OK
   build/final.odb: OK
   build/synth/ztu.v: OK

The routed DEF, database and netlist of the HOLDOFF change equal those of run eco-3 byte for byte (SHA-256
``c72d9b67...`` for the DEF), so every figure of the change's sign-off equals that of runs signoff-10 and signoff-11,
and the record check passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-eco: 32 passed; not applicable: rebuilt, levels

The project's own checks on the change with its record all passed, as in run signoff-11: leaf gates, clock
insertion and skew, slack per cross-domain group, the reset and scan enable trees, idle power, the scan flush, the
reset outputs, the Liberty read-back of both modes with their refused inputs, the change's timing, report and bad
inputs, and the spare report with 140 spares taken and 986 free.

200 MHz grade
=============

The grade's make then built its own layout in ``build/g200``, taking its pins from the 180 MHz floorplan. Its
DEF, database and synthesized netlist equal those of run signoff-13 byte for byte (SHA-256 ``c0cf08b9...`` for the
DEF), so its figures equal that run's, and the record check compared them with the rows that run wrote:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 175 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  faults       2 of 2 items passed, 98 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200: 32 passed; not applicable: rebuilt, levels

The project's own checks on the grade all passed, and each refused its bad input:

.. code-block:: text

   clk_smp            2367     1.896     2.045     2.045    2.70   0.149    0.60  PASS
   clk_seg            1698     1.612     2.031     2.031    3.20   0.419    0.60  PASS
   clk_q              1108     1.870     2.019     2.019    3.20   0.149    0.60  PASS
   Idle standard-cell power is 7.8% of the workload's (limit 15%).
   pass g200_leaf_gate_eco_wrong_domain: refused as expected
   pass g200_tree_reset_wrong_domain: refused as expected
   PASS same floorplan pins: 980 pins in the same places, on the same layers
   PASS same power grid: 41232 grid shapes equal build/g200/pdn.def and build/pdn.def
   the spare report refuses control cluster 3_8 without its second clk_q flop: control cluster 3_8 (40 clk_seg and 54 clk_q registers) lacks flop_3
   PASS pin shapes: 1015 shapes with the same layers, places, directions and uses
   the abstract comparison refuses a moved pin: FAIL pin shapes
   Spare area: 15230.1 um2 of 649821.9 um2 of standard cells (2.34%), 0.99% of the free rows

They were the leaf gates, clock insertion and skew, slack per cross-domain group (setup +0.431 ns, hold +0.045 ns),
the reset and scan enable trees, idle power, the scan flush, the reset outputs, the Liberty read-back of both modes,
each check on its bad input, the floorplan check against the 180 MHz floorplan and grid, the spare report on the
routed layout beside the routed 180 MHz layout with its two bad inputs, and the abstract comparison with its bad
input. The whole ``make signoff`` took 73 minutes.

Release bars
============

Run release-4 applied the release bars, under which nothing may be open, to both grades' layouts in the same build
folder. It took 29 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu-eco: 32 passed; not applicable: rebuilt, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ztu_g200: 32 passed; not applicable: rebuilt, levels

Not run here: ``make signoff-base`` (the release 1.1 base's own sign-off), whose layout this run rebuilt and held to
run base-1 by hash.

Continuous integration
======================

``.ci/run`` on a clean clone of commit 1ad7639 passed all 32 steps in 11 min 58 s, 19 of the 180 MHz grade and 13 of
the 200 MHz grade.
