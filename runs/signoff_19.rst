============================================================
Run signoff-19: whole sign-off of the release 1.6 derivative
============================================================

Run signoff-19 was the first whole sign-off of the derivative with ``eco/release_1.6.patch``, on the layout of trial
M3 of run power-1, in the working build folder of commit 0c096bf with the Makefile of commit 8db6070. The project's
own checks and their bad inputs ran on the same layout in the same hour (``make GRADE=compact own-checks``).

Every check but one passed. The record check compared the run with release 1.5's figures:

::

    PASS  power        4 of 4 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 545 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 20 items passed, 0 s
            fail cell_area_um2: 6.6354e+05, recorded as 6.4729e+05 (within 1.29e+04)
            fail power_mw: 51.794, recorded as 56.916 (within 1.14)
            fail setup_slack_ns: 0.42573, recorded as 0.56828 (within 0.111)
            fail synth_cells: 28864, recorded as 28298 (within 566)
            fail wire_length_um: 3.2649e+06, recorded as 3.1235e+06 (within 6.25e+04)
    SIGNOFF FAIL ztu_compact (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

A run of the checks that own these figures with ``--record`` (size, placement, routing, slack, power) wrote the
moved figures into ``runs/signoff.csv``, and commit 8db6070 holds them. The goals check passed the power goal
(51.79 mW, at most 52.5 mW) and the die area goal.

The mutants check drew four survivors of 30 (26 caught, 86.7%) and caught 20 of 20 in control logic. None of the
survivors lies in the patch's logic: the four are in ``ztu_sync``, the envelope's start, the stream's busy term and
the zone evaluator's ``seg_hi``, as in earlier draws.

The project's own checks, each also on its bad input:

- Clock tree at the slow corner: insertion 2.43, 2.42 and 2.42 ns on ``clk_smp``, ``clk_seg`` and ``clk_q``, skew
  0.23, 0.42 and 0.21 ns, and 0.21, 0.20 and 0.42 ns at crossing flops.
- Cross-domain slack: setup +0.801 ns, hold +0.085 ns worst over all groups at both corners.
- Leaf gates: 152 (62 on ``clk_fe``, 40 on ``clk_seg``, 50 on ``clk_q``), 4 to 64 loads each, 69.4% of the flops gated.
- Idle standard-cell power 10.0% of the workload's (3.34 of 33.56 mW, own estimate).
- Reset and scan enable trees in both modes and corners, the scan flush through all eight chains, reset outputs,
  the Liberty read-back of both modes at both corners, the floorplan check with its swapped-pin case, the abstract
  comparison (order only) with its swapped-pin case, the pin table, the clear timing of ``trig_en``, the reset
  alignment proof and its case.
- The power equivalence proof of the five patched modules (the crossing interpolator in 94 s, the others in under
  10 s) and its case.
- Spare report on the routed layout: 907 cells in 68 clusters (9 control), 2.12% of the cell area, every cell within
  147.8 um of a cluster, every register within 300 um of a spare flop of its domain; the HOLDOFF change would take
  18 clusters within 373.1 um and the change of release 1.4 cluster 3_7 at 67.5 um.
- Own power estimate of the final layout: 53.23 mW against sign-off's 51.79 mW.

The first run of the own checks stopped at the spare report's control case, which removed the second ``clk_q`` flop of
control cluster 1_7. The new layout's control clusters are 0_11, 1_11, 2_11, 2_7, 3_12, 3_13, 3_6, 3_7 and 4_7, so
the case now takes 3_7, and the report refused it as it must.

.. list-table:: Thinnest hold paths at the fast corner (sign-off)
   :header-rows: 1

   * - Mode
     - Path
     - Slack (ns)
   * - shift
     - ``smp_data[185]`` to ``gen_channel[1]`` ``sample_reg[25]``
     - +0.055
   * - shift
     - ``smp_data[526]`` to ``gen_channel[3]`` ``sample_reg[46]``
     - +0.055
   * - func
     - ``u_ts_queue/write_ptr[5]`` to the queue's ``A_ADDR[5]``
     - +0.070
   * - func
     - ``smp_data[185]`` to ``gen_channel[1]`` ``sample_reg[25]``
     - +0.073
   * - func
     - ``u_envelope/record_range[31]`` to the scan input of ``u_history/record_fields[82]``
     - +0.075

The sample inputs have no delay in their budget's lower bound, so their hold rests on the tree's insertion, which
grew by about 0.2 ns, and on the hold buffers that repair puts in front of the input registers.
