=========================================================
Run trees-1: designed reset trees and a timed scan enable
=========================================================

Release 1.0 left the reset nets and ``scan_en`` to the repair steps. Timing repair strung buffers along each reset
net until its recovery checks passed, so the front-end reset reached the channel 0 decimator through 16 stages,
3.6 ns after the synchronizer, and the chains changed with every placement. ``scan_en`` was held by case analysis in
both modes, so the tree that repair built for it was never timed.

The placement stage now builds one tree per reset root after the chains are stitched (``flow/trees.tcl``). It
removes the buffers and inverters that synthesis put on the net, groups the loads by location, seven to a leaf and
eight above, and marks every cell and net of the tree so that later repairs keep it. The ``clk_q`` reset leaves
its mux active high, so its 955 loads of the other sense get a tree with an inverter at the root. The gate that
joins the ``clk_seg`` and ``clk_q`` resets takes both at the roots of their trees. ``scan_en`` gets a port buffer
and a tree built the same way. The shift constraints no longer hold ``scan_en``, so its tree is timed against
``scan_clk`` at every ``SCE`` pin and every gate's test enable.

The figures come from ``make tree-report``, which runs ``scripts/tree_report.tcl`` one mode and corner a session on
the routed layout with that corner's extracted parasitics. The before figures are the release 1.0 layout (route-2)
under the new shift constraints. The after figures are the layout of run base-1.

Scan enable tree: kept or repaired
----------------------------------

The first layout with the designed scan enable tree (commit 27f1876) let repair work on it, as the plan said.
Repair sized its buffers down to ``sg13g2_buf_1`` and added 530 buffers and inverter pairs, so the tree grew to
1,046 cells of 6 to 18 stages. Its hold slack at the fast corner was 0.165 ns at the ``SCE`` pins. The sign-off
run of that layout also failed, because the always-on root gate, which the flow keeps as it is, took ``scan_en``
straight from the port:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The tree is now kept as built, below a kept port buffer that also drives the always-on gate. It holds 760 cells in
exactly 6 stages, and its hold slack at the fast corner is 0.360 ns. No repair was needed.

Reset trees
-----------

Stages count buffers and inverters from the root to each reset pin. Recovery and removal are the worst slack at
the root's reset pins. The latest arrival is the latest reset arrival at those pins at the slow corner, from the
launching ``clk_smp`` edge.

.. list-table:: Slow corner (recovery, latest arrival) and fast corner (removal), ns
   :header-rows: 1

   * - Root
     - Reset pins
     - Stages before, after
     - Recovery before, after
     - Removal before, after
     - Latest arrival before, after
   * - Front end (``_25478_``)
     - 2,327
     - 4 to 16, 4
     - +1.088, +2.558
     - +0.520, +0.536
     - 5.855, 4.205
   * - ``clk_seg`` (``_25361_``)
     - 1,544
     - 4 to 22, 4
     - +1.248, +2.295
     - +0.386, +0.548
     - 5.530, 4.348
   * - ``clk_q`` (``_25359_``)
     - 911
     - 4 to 14, 4
     - +1.110, +2.514
     - +0.414, +0.511
     - 5.441, 3.882
   * - Queue and readback (``_25487_``)
     - 232
     - 2 to 9, 3
     - +1.658, +1.973
     - +0.485, +0.646
     - 5.169, 4.463
   * - Block (``_25388_``)
     - 53
     - 0 to 6, 2
     - +1.810, +3.335
     - +0.296, +0.302
     - 4.628, 3.057

Every tree keeps all its cells and nets marked, and no net of it drives more than eight pins (seven at a leaf). The
eight synchronizer flops on the ``rst_n`` pin are outside the trees (recovery +3.661 ns after, +3.830 before). The
worst recovery path now runs from ``u_reset_sync/q_aligned`` through its mux, the joining gate and the queue and
readback tree to ``u_readback/rb_data[28]``, 2.19 ns after the aligned flop at the slow corner, against 3.60 ns for
the worst front-end path of release 1.0. The report counts the mux and the joining gate among the 5 cells it names.

Scan enable
-----------

.. list-table:: Shift mode, ns
   :header-rows: 1

   * - Figure
     - Before (release 1.0, repaired tree)
     - After (kept tree)
   * - Cells of the tree, stages from the port
     - 890, 2 to 12
     - 760, 6
   * - Setup at ``SCE``, slow
     - +23.436
     - +26.958
   * - Hold at ``SCE``, fast
     - +0.195
     - +0.360
   * - Setup at the gates' test enables, slow
     - +23.427
     - +26.392
   * - Hold at the gates' test enables, fast
     - +0.300
     - +0.360
   * - Capture paths at ``scan_clk``, setup slow and hold fast
     - +29.793, +0.103
     - +29.829, +0.115
   * - Shift paths at ``scan_clk``, setup slow and hold fast
     - +37.541, +0.084
     - +36.571, +0.078

The before column times the release 1.0 layout under the new shift constraints. In release 1.0 itself these paths
were not timed.

Bad input
---------

``make tree-report-case`` runs the report at the slow corner with shift constraints that still hold ``scan_en``.
It fails as it must, on ``scan_en setup at flop SCE: no pin``.

What was not checked
--------------------

The report does not follow a reset through the logic that reads it as data, only to the reset pins. The ``rst_n``
pin's paths have no removal check, because the constraints drop hold on the reset pins.
