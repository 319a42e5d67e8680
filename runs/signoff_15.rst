===================================================================
Run signoff-15: first whole sign-off of the release 1.4 change
===================================================================

Run signoff-15 was the first whole sign-off of the release 1.4 change on both layouts of run disarm-1, in the
working build folder of commit 44ee777 (the configurations' ``layout`` variable, added in that commit, does not
move any figure). The project's own checks and their bad inputs ran on the same layouts in the same hour.

180 MHz (``signoff/ztu_disarm.toml``)
=====================================

The first run had every check but one pass and no row of ``ztu-disarm`` in ``runs/signoff.csv`` to compare with:

::

    PASS  frozen       12 of 12 items passed, 187 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 741 s
    PASS  lvs          12 of 12 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1742 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ztu-disarm: run once with --record, and commit it
    SIGNOFF FAIL ztu-disarm (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

A second run with ``--record`` and ``--only`` over the checks that give the recorded figures wrote the row. Its
goals check failed, because the frozen check that gives the cell counts was not among those run, and that run
judges nothing else. The frozen check held Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged,
with the ports, pins, pin order, outline, clock tree and base layers of release 1.2.

200 MHz (``signoff/ztu_g200_disarm.toml``)
==========================================

::

    PASS  frozen       12 of 12 items passed, 182 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  lvs          12 of 12 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 788 s
    PASS  drc          3 of 3 items passed, 1579 s
    PASS  faults       2 of 2 items passed, 128 s
    SIGNOFF PASS ztu_g200-disarm: 31 passed; not applicable: rebuilt, levels, record

It ran with ``--record`` and wrote the grade's rows.

Figures against the releases
============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz, release 1.2 (signoff-14)
     - 180 MHz, change
     - 200 MHz, release 1.3 (signoff-14)
     - 200 MHz, change
   * - Setup, slow corner (ns)
     - +0.241
     - +0.234
     - +0.437
     - +0.437
   * - Hold, fast corner (ns)
     - +0.064
     - +0.064
     - +0.042
     - +0.042
   * - Nets rerouted against the start
     - 316 (against release 1.1)
     - 9
     - not a change
     - 10
   * - Cells added, removed, resized, moved
     - 0
     - 0
     - not a change
     - 0
   * - Idle standard-cell power (own check)
     - 7.9%
     - 7.9%
     - 7.8%
     - 7.8%

The setup path that lost 7 ps at 180 MHz is the read-back of ``HOLDOFF`` bit 22, whose spare gates of release 1.2
lie beside the new wires. The new connections' own slacks are in run disarm-1.

Own checks
==========

On each changed layout, with the patched RTL and bench (``CHECK_RTL``, ``CHECK_BENCH_FILES``) and the record of the
spares taken so far: leaf gates, clock tree at both corners, crossing slack, reset and scan enable trees, idle
power, scan flush of every chain, reset outputs and the Liberty read-back of both modes passed, and every case of
``check-cases`` was refused as expected. The change's timing, report, abstract comparison and cases (``make
disarm-timing disarm-report disarm-lef-compare disarm-cases``) passed. The spare report passed on both, with the
180 MHz layout's taken spares held to the merged record of releases 1.2 and 1.4 (143 spares).
