==============================================================
Run signoff-17: first whole sign-off of the compact derivative
==============================================================

Run signoff-17 was the first whole sign-off of the compact derivative, on the layout of trial i of run compact-1, in
the working build folder of commit 054a3c1. The project's own checks and their bad inputs ran on the same layout in
the same hour (``make GRADE=compact`` with the checks of its ``signoff`` target).

The first run had every check but one pass, and no row of ``ztu_compact`` in ``runs/signoff.csv`` to compare with:

::

    PASS  frozen       2 of 2 items passed, 169 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  ir           2 of 2 items passed, 459 s
    PASS  lvs          12 of 12 items passed, 636 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  faults       2 of 2 items passed, 132 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ztu_compact: run once with --record, and commit it
    SIGNOFF FAIL ztu_compact (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

A second whole run with ``--record`` wrote the 18 rows and gave the same figures:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ztu_compact: 31 passed; not applicable: rebuilt, levels, record

The frozen check held the derivative's ports and the edge and order of every pin to the routed 180 MHz layout of
release 1.4. The worst setup path has +0.568 ns and the worst hold path +0.055 ns at the fast corner. The thinnest
hold paths all end at SRAM inputs and scan inputs, as on the 180 MHz layout (own timing at the fast corner, with the
hand-off parasitics):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold slack (ns)
   * - ``u_ts_queue/u_queue/u_macro/A_DIN[3]``
     - +0.049
   * - ``u_history/u_bank3/u_macro/A_DIN[8]``
     - +0.063
   * - ``u_history/record_fields[69]`` scan input
     - +0.068
   * - ``u_ts_queue/u_queue/u_macro/A_ADDR[5]``
     - +0.075
   * - 180 MHz layout, worst: ``u_history/u_bank0/u_macro/A_DIN[9]``
     - +0.060

The worst setup path of each class at the slow corner, from the project's own timing with the hand-off parasitics
(which reads up to 0.07 ns below sign-off), against the routed 180 MHz layout of release 1.4:

.. list-table::
   :header-rows: 1

   * - Class, worst endpoint on the derivative
     - 180 MHz layout (ns)
     - Derivative (ns)
   * - Min-max tree, ``gen_channel[2]`` ``group_max_q[36]``
     - +0.614
     - +0.500
   * - Crossing interpolator, ``gen_channel[2]`` level 0 ``frac[0]``
     - +0.671
     - +0.569
   * - Zone evaluator, ``pre_min[30]``
     - +1.074
     - +0.743
   * - History leaf gate enable, ``gen_record[0]``
     - +1.474
     - +0.837
   * - Segment stream, ``err_seg_drop``
     - +1.855
     - +1.016
   * - Timestamp queue data input ``A_DIN[47]``
     - +1.552
     - +1.186
   * - Register file
     - +0.197 (read-back of ``HOLDOFF`` bit 22 through the spares of release 1.2)
     - +1.473 (leaf gate enable of the template)

Every class has slack, so none needed a fix. Most classes lost 0.1 to 0.8 ns against the 180 MHz layout. The hub's
and the channels' paths lost most, where the cells stand at 60 to 70% of the rows. The register file gained, since
the derivative has the logic of release 1.4 from synthesis and no spare gates on its paths.

The own checks, each also on its bad input:

- Clock tree at the slow corner: insertion 2.18 ns on ``clk_smp``, 2.25 and 2.20 ns on ``clk_seg`` and ``clk_q``,
  skew 0.14, 0.42 and 0.18 ns, and 0.17, 0.14 and 0.39 ns at crossing flops.
- Cross-domain slack: setup +0.743 ns, hold +0.068 ns worst over all groups at both corners.
- Reset and scan enable trees pass in both modes and corners. Idle standard-cell power 9.2% of the workload's.
- Scan flush through all eight chains, reset outputs, the Liberty read-back of both modes at both corners, leaf
  gates, the floorplan check (79 items) with the swapped-pin case, the spare report with its two cases, the abstract
  comparison (order only) with its swapped-pin case, and the pin table.
- The reset's clear of ``trig_en`` into the state register over two ``clk_smp`` periods: setup +4.952 ns at the
  slow corner and hold +0.880 ns at the fast corner.

Two bad inputs needed a second try. The tree case first connected a ``clk_fe`` spare flop to a leaf of
``reset_tree_3``, which is the front end's own tree on this layout, so the check rightly passed it and the case
failed. It now uses ``reset_tree_2``, the ``clk_seg`` tree, and is refused. The spare report's comparison column for the compact
layout first measured the 180 MHz layout of release 1.4, whose spares are partly taken and so fail their own
plan. It is now compared with the routed release 1.1 base, whose spares are all free.
