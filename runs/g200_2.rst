=====================================
Run g200-2: the grade's own spare set
=====================================

Run g200-1 placed the spare set of release 1.1 in the grade. That set's first use, the HOLDOFF change of release
1.2, took its flops and multiplexers from clusters up to 752 um away, because the register file and trigger region
held one or two flops and one MUX2 per cluster, and it took 30 buffers, more than any other kind. Run g200-2 (commit
63bc83a) places the grade's own set (specification, Spare cells): base clusters with two ``sg13g2_buf_4`` and no
XOR2, control clusters with four flops in the 9 tiles that hold at least 20 ``clk_seg`` and 20 ``clk_q``
registers, and flops elsewhere only where a register would otherwise be more than 250 um from a spare flop of its
domain.

A first draw with one ``sg13g2_buf_4`` per base cluster served the HOLDOFF change's use from 25 clusters within
364 um, and every kind but the buffers from 18 clusters within 267 um. The second buffer, placed with the coverage
flops again, brought the figure to 18 clusters within 265 um for 1,148 um2 more. The spare report measured both grades' placed layouts in one run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 set
     - Grade's set, run g200-2
   * - Spare cells, area
     - 1,126, 16,159 um2
     - 1,128, 15,230 um2
   * - Share of the placed cell area
     - 2.65%
     - 2.48%
   * - Spare flops
     - 103
     - 72
   * - Largest distance, logic cell to cluster
     - 147.6 um
     - 148.7 um
   * - Registers beyond 150 um of a spare flop of their domain
     - 392
     - 1,166
   * - Registers beyond 300 um of a spare flop of their domain
     - 0
     - 0
   * - HOLDOFF change served from the nearest clusters
     - 30 clusters within 433 um
     - 18 clusters within 265 um

The new set did not cost closure. By the flow's own figures, routing ended at +0.63 ns of setup and +0.06 ns of
hold, against +0.39 and +0.05 ns in run g200-1, with no global routing overflow and no routing violation. The report
refuses the placed layout less cluster 3_7 and less the second ``clk_q`` flop of control cluster 3_8, and the 180 MHz
layout still passes the report by its own plan and rebuilds byte for byte (``make finish base-check``).

The drop in spare flops moves many registers from within 150 um of a spare flop to between 150 and 300 um. A change
in the lanes therefore takes its flop from farther away than on release 1.1, which the front end's ``clk_smp`` paths
could not afford at 5.0 ns in any case.
