=========================================================
Run signoff-13: first whole sign-off of the 200 MHz grade
=========================================================

Run signoff-13 was the first whole sign-off run of the 200 MHz grade, on the layout of run g200-2 in the working
build folder of commit 9560d08, with ``--record``. It wrote the grade's rows of ``runs/signoff.csv``, which commit
1ad7639 holds. The project's own checks and their bad inputs ran on the same layout just before (``make GRADE=200
checks check-cases floorplan-check spare-report-case lef-compare lef-compare-case``), and all passed.

::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 749 s
    PASS  lvs          12 of 12 items passed, 806 s
    PASS  drc          3 of 3 items passed, 1754 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ztu_g200: 31 passed; not applicable: rebuilt, levels, record

The frozen check held the grade's ports, pin shapes, pin order and outline to the routed 180 MHz layout. The worst
setup path at the slow corner moved from the min-max tree (run g200-1) to the zone compare, the class that the
grade's review ranked second:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ns)
     - Path
   * - Setup, slow corner
     - +0.437
     - ``cfg_zone_start[198]`` to ``u_zone_eval/check_live_hit[6]``
   * - Hold, fast corner, both modes
     - +0.042
     - ``u_trigger/cand_sample[27]`` to the timestamp queue's ``A_DIN[33]``
   * - Recovery, slow corner
     - +1.107
     - reset tree to ``u_readback/rb_data[2]``
   * - Removal, fast corner, shift mode
     - +0.135
     - ``rst_n`` to ``u_reset_sync/u_sync_fe/first``
   * - ``u_gate_fe`` enable (clock gating), slow corner, run g200-1
     - +0.970
     - ``drain[0]`` to the root gate

The project's own reports on the same layout:

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - Insertion delay and skew, slow corner
     - 2.045 ns (``clk_smp``), 2.031 and 2.019 ns (``clk_seg``, ``clk_q``), skew 0.419 ns at most
   * - Cross-domain slack, worst group
     - setup +0.431 ns (slow), hold +0.045 ns (fast)
   * - Reset trees, worst recovery and removal
     - +1.089 ns, +1.112 ns
   * - ``scan_en`` in shift mode at scan flops and clock gates
     - setup +26.336 ns, hold +0.955 ns
   * - Idle standard-cell power
     - 7.8% of the workload's
   * - Liberty read-back, both modes, slow and fast
     - within 0.006 ns of the netlist, margin 0.02 ns
   * - Spare report, placed
     - passed, 2.48% of the cell area, HOLDOFF use from 18 clusters within 265 um

The hold margin at the fast corner (+0.042 ns) is 0.022 ns thinner than the 180 MHz layout's, into the same kind
of SRAM data input. Hold does not depend on the period. The flow repairs hold with the same margin as the 180 MHz
flow, and it was not raised for the grade.

Not run: the clean-checkout build of this commit (run signoff-14 followed from commit 1ad7639).
