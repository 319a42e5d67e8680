=======================================================
Run base-1: the base layout of release 1.1
=======================================================

Run base-1 is the layout that the flow of commit f58977c builds with 8 threads: the release 1.0 netlist and
outline, 93 spare clusters (run spares-1), kept reset and scan enable trees (run trees-1), and the shift constraints
without case analysis on ``scan_en``. Its whole sign-off run is signoff-7, and the project's own checks ran on the
same layout (``make checks``, ``make spare-report`` on the placed and the routed DEF). This record gives the one
decision that the full layout forced, and the figures before and after.

Global routing margin
---------------------

The first full layout with kept trees stopped at the routing stage with one gcell over its derated capacity, in the
hub at (489.6, 1173.6) um between the spare clusters of tiles 3_7 and 3_8:

::

    violation type: Vertical congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (489.6000, 1173.6000) - (496.8000, 1180.8000) on Layer -
    Error: route.tcl, 29 global routing overflows in 1 gcells, see build/congestion.rpt

The same flow with 4 threads, which draws another placement, ended with none. The spares and the trees add about
2,700 cells after the first placement, and the second placement spread to 80% of the derated routing capacity,
the target that run route-2 set for the netlist without them. At 75% the first global route ended with no gcell
over capacity with 4, 6 and 8 threads, and setup at the routing stage was +0.72 ns. The second placement now
aims at 75%.

Figures before and after
------------------------

Before is release 1.0 (run signoff-5, commit 8f26129, and the own checks of run views-2; recovery and removal from
the tree report on that layout). After is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (base-1, signoff-7)
   * - Placed cells
     - 36,649
     - 37,618
   * - Cell area (um2)
     - 628,218
     - 644,400
   * - Spare cells
     - none
     - 1,126 in 93 clusters, 16,159 um2
   * - Setup slack, slow corner, 5% OCV (ns)
     - +0.674
     - +0.686
   * - Hold slack, fast corner (ns)
     - +0.042
     - +0.064
   * - Worst recovery and removal slack (ns)
     - +1.088 (slow), +0.296 (fast)
     - +1.973 (slow), +0.302 (fast)
   * - Largest reset arrival, slow corner (ns)
     - 5.855
     - 4.463
   * - Insertion delay, slow corner (ns)
     - 1.99 at most
     - 2.03 at most
   * - Skew within a domain and at crossings, slow corner (ns)
     - 0.36 at most
     - 0.43 at most (``clk_seg`` to ``clk_q``, the history bank's read clock being the earliest sink)
   * - Idle standard-cell power, typical corner
     - 7.5% (2.60 of 34.55 mW)
     - 7.9% (2.77 of 35.31 mW), spare flops clocked
   * - Power of the workload, sign-off (mW)
     - 54.82
     - 55.61
   * - Static IR drop
     - 0.25%
     - 0.28% (3.4 mV)
   * - Global routing, gcells over derated capacity
     - none
     - none
   * - Wire length (m)
     - 2.75
     - 2.92
   * - Timed endpoints, sign-off
     - 31,889
     - 37,386 (``scan_en`` and the capture paths timed in shift mode)

The worst cross-domain path groups give setup +1.119 ns (``clk_smp`` to ``clk_seg``, slow) and hold +0.078 ns
(``clk_seg`` to ``clk_q``, fast) in ``make crossing-slack``, against +1.081 and +0.074 ns in release 1.0. Over all
paths the same report gives hold +0.050 ns at the fast corner, on the path from ``u_history/record_fields[9]`` into
bank 0's data input. The sign-off run, with its own extraction, gives +0.064 ns as the block's worst hold slack.

The Liberty read-back agrees within 0.007 ns at all 956 functional and 979 shift mode ports at both corners, with
nothing beyond the 0.02 ns margin. The scan flush passes through all eight chains of 647 or 648 flops, and the reset
output check passes.

Sign-off
--------

::

    PASS  structure    6 of 6 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    7 of 7 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        42 of 42 items passed, 274 s
    PASS  drc          3 of 3 items passed, 1504 s
    SIGNOFF PASS ztu: 30 passed; not applicable: frozen, rebuilt, levels, record

The run recorded its figures in ``runs/signoff.csv`` (``--record``), so the record check had nothing to compare.
The structure, equivalence and crossing checks passed with the spares in and no allowance.

What was not run
----------------

No ECO was routed through the spares. The idle-power figure is zero-delay and leaves out glitch power, and the
IR drop takes the supplies as ideal at the TopMetal1 pins, as in release 1.0.
