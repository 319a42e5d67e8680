=====================================================
Run spares-1: placing the spare set
=====================================================

The spare stage puts one cluster on the free rows of every 150 um tile that holds rows (93 tiles) after the first
global placement, and the placement stage stitches the chains with the spare flops in. Three placements decided how
the spare flops get their domains. Each went from the floorplan through placement with 8 threads, and each was
judged by the spare report (``make spare-report``) on its placed DEF.

Cause
-----

The first placement (commit 133541a) gave every cluster one flop. Domains were chosen by coverage against the
300 um reach of the specification, and the clusters left over took the majority domain of their tile. Two faults
showed in the report:

- The coverage was computed at the spare stage, before the chains and trees were placed. Placement then moved a
  front-end register, ``u_front_end/u_sample_ctrl/last_block_valid``, 7 um further, to 306.4 um from its nearest
  ``clk_fe`` spare flop.
- Only 19 flops landed on ``clk_q``. The HOLDOFF example of the specification needs 8 ``clk_q`` and 8 ``clk_seg``
  flops, and took 34 clusters, the farthest 479 um from a holdoff register.

::

    FAIL flop reach: every clk_fe, clk_seg and clk_q register within 300 um of a spare flop of its domain
        u_front_end/u_sample_ctrl/last_block_valid$_DFF_PP0_ (clk_fe) is 306.4 um from spare_2_10_flop

Fix
---

- Clusters in tiles that hold at least 20 registers of each of ``clk_seg`` and ``clk_q`` carry a second flop, one
  of each domain, with its ``D`` on the high tie. Every cluster keeps room for it in its row.
- Coverage is chosen against a reach of 250 um, which leaves 50 um for placement. A margin of 20 um, tried in the
  second placement (not committed), still left two front-end registers at 301.6 and 307.0 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Spare flops (clk_fe, clk_seg, clk_q)
     - Farthest register from a spare flop of its domain (um)
     - HOLDOFF example
     - Spare report
   * - 1, commit 133541a
     - 93 (39, 35, 19)
     - 306.4 (clk_fe)
     - 34 clusters, within 479 um
     - FAIL
   * - 2, margin 20 um, not committed
     - 103 (39, 39, 25)
     - 307.0 (clk_fe)
     - 18 clusters, within 288 um
     - FAIL
   * - 3, commit 27f1876
     - 103 (39, 41, 23)
     - 261.2 (clk_fe), 227.0 (clk_seg), 239.5 (clk_q)
     - 20 clusters, within 343 um
     - PASS

In the third placement every logic cell lies within 148.6 um of a cluster (limit 150 um), the 1,126 spares hold
16,159 um2 (2.65% of the cell area), the spare ties drive at most 8 pins, and no spare gate output is loaded. The
report of the layout that follows from it is in run base-1.

Grid
----

Before the stage was written, the grid was compared on release 1.0's placed DEF with a throwaway script (not kept).
The square grid of 9 by 14 tiles gives 93 clusters and leaves every placed cell within 146 um of one. A staggered
grid of the same 150 um reach (clusters 300 um apart in rows 150 um apart, alternate rows offset) gives 64 lattice
points, but the macro column's edges and the channel mouths push 30 or more of them off the rows, and restoring the
reach there took 94 to 105 clusters over the eight offsets tried. So the square grid stayed.

What was not checked
--------------------

The spare report measures distances between cell centres, not routed lengths. No ECO was routed through the spares
in this run, so the 0.25 ns that the specification allows for a detour rests on its estimate.
