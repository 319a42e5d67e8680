===============================
Run route-1: first pass to GDS
===============================

The placed block of run place-1 was taken through clock tree, routing, fill, GDS and the hand-off views with the
flow of commit 6807b57, and then through the whole sign-off run (``signoff run signoff/ztu.toml --record``) and the
project's own checks.

Global routing
--------------

The first global route overflowed by 233 tracks on 227 gcell edges, mostly on Metal2 and some on Metal4. The
overflowing edges lay in columns under the TopMetal1 straps, where the rail via stacks from Metal1 to TopMetal1 were
4 um wide at every row and took the Metal2 to Metal4 tracks of whole columns. Two-cut-wide stacks
(``-max_columns 2``) brought the overflow down to 38 tracks, in a few gcells of the west band and of the hub beside
the middle pin channel, still on Metal2.

Two placement changes were tried and dropped. Routability-driven placement gave the same database byte for byte,
and a density of 0.55 pushed cells into the pin channels and raised the overflow to 882 tracks on the east side.
What worked was the global-routing reserve on Metal2: 45% of its tracks instead of 35% left one gcell over its
derated capacity, at the corner of bank 2 by the middle pin channel, where the macro leaves two Metal4 tracks. The
router now stops when more than 20 gcells overflow, since an edge over its derated capacity still has free tracks.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks, gcell edges)
   * - Full rail via stacks, Metal2 reserve 65%
     - 233 on 227
   * - Two-cut rail via stacks
     - 38 on 37
   * - Placement density 0.55
     - 882 on 315
   * - Metal2 reserve 55%
     - 1 on 1

Detailed routing ended with no violation and no antenna violation, after antenna repair of 97 nets.

Clock tree and timing
---------------------

The tree runs from ``clk_smp`` through the clock mux and the four root gates with about 800 buffers. The project's
clock-tree check on the extracted layout gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
     - Limits (ns)
   * - clk_smp
     - 1.74 to 1.82
     - 0.080
     - 0.72 to 0.76
     - 0.035
     - 2.7, 0.6
   * - clk_seg
     - 1.48 to 1.86
     - 0.377
     - 0.61 to 0.77
     - 0.157
     - 3.2, 0.6
   * - clk_q
     - 1.78 to 1.87
     - 0.083
     - 0.75 to 0.78
     - 0.026
     - 3.2, 0.6

The widest skew between domains at crossing registers is 0.385 ns (``clk_seg`` with ``clk_q``, slow corner), from
the SRAM clock pins, which the tree reaches earlier. Hold repair after the tree inserted 218 buffers, most of them
at SRAM data inputs, and 85 endpoints more after global routing.

Sign-off
--------

The sign-off run (45 minutes with 10 threads) passed lock, design, size, structure, placement, grid, bench, antenna, crossings, equiv, coverage,
parasitics, electrical, slack, corners, macros, exceptions, clocks, constrained, sdc, routing, mutants, rtl and lvs.
Its figures: setup slack +0.846 ns (functional mode, slow corner), hold slack +0.052 ns (fast corner, both
modes), 41,972 placed cells, 663,933 um2 of cells, 55.95% utilization, no router, DRC or LVS error, and a die of
1352.2 x 2018.5 um (2,729,362 um2). Coverage was 99.3% of lines and 99.5% of branches, and the mutant check
caught 26 of 30 and 18 of 20 in control logic. Excerpt of the report:

::

   PASS  slack        42 of 42 items passed, 252 s
   PASS  drc          3 of 3 items passed, 2427 s
   PASS  lvs          12 of 12 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 746 s
   SIGNOFF FAIL ztu (not signed off): 26 passed; failed: gatesim, power, ir, record

It failed gatesim, power and ir on one cause, and record only because its pending row was no longer needed once
the run wrote runs/signoff.csv:

::

   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (4750 errors),
         after: ERROR 850068 ns cycle 138: scan_out 01

The testbench required ``scan_out`` to stay 0, which holds for the RTL, where it is tied low, but not for the
stitched netlist, where it shows the last register of each chain. The interface leaves ``scan_out`` to the chains in
functional mode, so the bench no longer judges it there (commit of the testbench after 6807b57). An earlier trial
run had passed gatesim only because dead buffers still drove nets named ``scan_out``, which the structure check
caught as drivers that can fight, and which scan stitching now removes.

The project's own checks on this layout all passed: insertion delay and skew (above), setup and hold in each
cross-domain path group at both corners (worst setup +1.38 ns, ``clk_smp`` to ``clk_seg``, worst hold +0.087 ns,
``clk_q`` to ``clk_seg`` at the fast corner), idle standard-cell power 5.280 mW against 43.508 mW for the workload
(12.1%, typical corner, slow-corner parasitics, zero-delay activity), the scan flush of all eight chains on
``final.v``, and the four-state reset run.

Not run here: a second whole sign-off run with the corrected bench, which follows as run signoff-2.
