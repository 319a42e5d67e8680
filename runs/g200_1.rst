=============================================
Run g200-1: first layout of the 200 MHz grade
=============================================

The first layout of the 200 MHz grade ran the release 1.2 RTL through the layout scripts of release 1.1 at the
grade's constraints, with the spare set of release 1.1 and the pins taken from the 180 MHz floorplan (commit
f94dffc). Synthesis at 5.0 ns gave 28,511 cells, 5,091 of them registers, against 28,312 and 5,075 for the
180 MHz base, and reported the clock met with 0.11 ns to spare by its own estimate. Placement ended at +0.50 ns and
routing at +0.39 ns of setup by the flow's estimate, with no global routing overflow and no routing violation after
the antenna repair.

The sign-off command then ran its slack, clocks and electrical checks on the routed layout (``--only
slack,clocks,electrical``), which all passed. The worst setup paths by class at the slow corner, against the
estimates of the grade's review from the release 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Review's estimate (ns)
     - Run g200-1 (ns)
   * - ``clk_smp`` min-max tree
     - ``gen_channel[3]`` ``sample_reg[131]`` to ``group_max_q[33]``
     - +0.13
     - +0.312
   * - ``clk_fe`` to ``clk_seg`` granule capture
     - ``block_min[0]`` to ``u_zone_eval/gran_min[6]``
     - +0.54
     - +0.636
   * - Zone compare (``clk_q`` to ``clk_seg``)
     - ``cfg_zone_start[1]`` to ``check_live_hit[0]``
     - +0.036
     - +0.638
   * - ``clk_q`` leaf gate enables from the reset synchronizer
     - ``q_aligned`` to ``u_regfile/u_leaf_gate_staged``
     - +0.69
     - +0.967
   * - Register port read
     - ``reg_addr[1]`` to ``reg_rdata[23]``
     - -0.74
     - +1.056
   * - Recovery
     - ``seg_aligned`` to ``u_readback/rb_data[2]``
     - +1.43
     - +1.165

The review's estimates moved the 180 MHz paths to the grade's periods without new synthesis. Synthesis and repair
at the grade's constraints closed the register port read path, which the review had found 0.74 ns short, and the
zone compare paths. The worst path is again the min-max tree of a channel. Hold at the fast corner is +0.060 ns,
into the timestamp queue's data input, against +0.064 ns on the 180 MHz layout. Mean clock arrival at the slow
corner is 2.01 ns on ``clk_smp`` and 2.03 ns on ``clk_seg``, within the 2.3 ns at which the root gates' enables
would fail, skew 0.16 ns and port skew 0.09 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz, release 1.1 (signoff-8)
     - 200 MHz, run g200-1
   * - Setup, slow corner
     - +0.686 ns at 5.555 ns
     - +0.312 ns at 5.0 ns
   * - Hold, fast corner
     - +0.064 ns
     - +0.060 ns
   * - Mean clock arrival, ``clk_smp``, slow corner
     - 2.03 ns
     - 2.01 ns

Not run in this run: the other sign-off checks and the project's own checks. The spare set was then redesigned
(run g200-2), which changes the placement, so the layout of this run is not the grade's final one.
