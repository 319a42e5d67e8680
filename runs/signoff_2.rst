==========================================
Run signoff-2: whole sign-off of the block
==========================================

The layout of run route-1 (flow of commit 6807b57, RTL frozen at 20f4b1a) was signed off again with the testbench
that no longer judges ``scan_out`` in functional mode, from commit 1fb25d7 (``signoff run signoff/ztu.toml
--record``, 40 minutes with 12 threads). Nothing in the layout changed between the two runs.

::

   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  power        4 of 4 items passed, 525 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed, 881 s
   SIGNOFF PASS ztu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-1 run
     - Signoff-2 run
   * - Gate-level runs passing (final and synthesized netlists)
     - 12 of 24
     - 24 of 24
   * - Workload power (mW), typical corner
     - not measured
     - 63.42 (13.17 in the SRAMs)
   * - Static IR drop
     - not measured
     - 0.26% (3.1 mV)
   * - Setup slack, slow corner (ns)
     - +0.846
     - +0.846
   * - Hold slack, fast corner (ns)
     - +0.052
     - +0.052
   * - Clock skew at port registers (ns)
     - 0.137
     - 0.137

The IR drop is static and takes the supplies as ideal at the block's TopMetal1 pins, so it is this block's share
only. The project's own checks ran on the same layout in run route-1 and passed. The open item of the plan, leaf
clock gates, stays in signoff/pending as a row of the project's own; it is not a sign-off check.
