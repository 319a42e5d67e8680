=========================
Winneba-ZTU release 1.5
=========================

Release 1.5 adds the compact derivative: the 180 MHz block with the function of release 1.4, laid out anew from RTL
in 79.8% of the released die, for the smaller trigger-unit slot of the low-cost member of the scope family. Its ports,
their behaviour, clocks, port budgets and latency are those of the 180 MHz layout of release 1.4, and every pin keeps
its edge and its order along the edge. The release ships three layouts: the derivative, and both changed layouts of
release 1.4, whose starts (releases 1.1, 1.2 and 1.3) still rebuild byte for byte. Release 1.5 is the commit that the
README names, as signed off in runs signoff-18 and release-6 (``runs/release_6.rst``) from a clean checkout. You
rebuild every result with ``make signoff`` and ``make release``, given the tools that ``tools/README.rst`` lists and
the IHP SG13G2 kit.

What changed from 1.4
=====================

- Layout. ``make GRADE=compact`` builds the derivative in ``build/compact`` from ``rtl/`` with
  ``eco/release_1.4.patch`` applied to a copy there, as the changes of release 1.4 are. No RTL change beyond that
  patch was needed. The layout scripts in ``flow/`` take the derivative's plan from ``ZTU_PLAN=compact``: its outline,
  channels sized by load, an east routing corridor, keep-out bands along the macro column, the routing derates, pins
  mapped in their order from the 180 MHz floorplan, and a spare grid and flop rule for the outline. The 200 MHz
  layout, which reads the same scripts, rebuilds byte for byte.
- Plan and review. The specification ("Compact derivative") derives the outline and gives the floorplan and its
  reasons. A reviewer who had no part in the plan worked it before the flow changed. Eight findings, two of them
  high, are in the design review with their fixes. The die area goal replaces the statement of work's starting
  utilization of 53% for the derivative, since no outline can meet both.
- Sign-off. ``signoff/ztu_compact.toml`` (``ztu_compact``) includes the locked limits of the derivative and keeps the
  ports and pin order of the 180 MHz layout of release 1.4 by its frozen check. ``make signoff`` and ``make release``
  now build the three layouts one after the other and sign them off side by side, and ``make signoff-release-1.4``
  signs off release 1.4 alone.
- Checks. The floorplan check, the spare report and the abstract comparison take the derivative's plan. The
  comparison holds the derivative's abstract to the 180 MHz one in pins, edges, order, layers and shape sizes, and
  the floorplan check holds the pin order to the 180 MHz floorplan. Each of these has a bad input of the derivative.
  ``make GRADE=compact clear-timing`` times the reset's clear of ``trig_en`` into the trigger's state register on the
  derivative with the timing script of the release 1.4 change, whose bad input runs in ``make disarm-cases``.
- Proof. ``make reset-alignment`` proves on the RTL that the ``clk_q`` and ``clk_seg`` resets change only at a
  ``clk_smp`` edge that is also a ``clk_q`` edge, which is the reason for the two ``clk_smp`` periods that the clear
  of ``trig_en`` is timed with. ``make reset-alignment-case`` must see it fail on a copy that loads the ``clk_q`` reset
  at the wrong divider count (specification, "Resets").
- Release 1.4 findings. The wrong-patch case of ``make disarm-cases`` now reuses the stamps of the build it checks,
  so it no longer rebuilds the 200 MHz layout stages. The moved-pin cases of ``make lef-compare-case`` and ``make
  disarm-cases`` moved the pin's direction line instead of its shape, because their pattern also matched
  ``DIRECTION``. They were refused, but for the wrong reason. They now move the shape.
- CI adds the derivative's chain: its flow through placement with the layout checks and equivalence, the early
  sign-off run, the floorplan check with its swapped-pin case, the spare report with its cases, the sign-off checks
  lock, design and bench on its sources, and the reset alignment proof with its bad input.

Area saved
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz layout
     - Compact derivative
     - Saved
   * - Die
     - 1352.16 × 2018.52 um, 2,729,362 um2
     - 1208.64 × 1803.06 um, 2,179,250 um2
     - 550,112 um2 (20.2%)
   * - Core
     - 1332.00 × 1995.84 um, 2,658,459 um2
     - 1188.48 × 1780.38 um, 2,115,946 um2
     - 542,513 um2 (20.4%)
   * - Starting utilization, cells and macros over the core
     - 51.4%
     - 64.6%
     -
   * - Utilization with the routed cells
     - 55.2% (644,400 um2)
     - 69.5% (647,291 um2)
     -
   * - Rows outside macros, halos and keep-outs
     - 1,576,841 um2
     - 1,018,002 um2
     - 558,839 um2
   * - Local density in the rows, floorplan and routed cells
     - 34.4%, 40.9%
     - 53.4%, 63.6%
     -

The die is 0.8% under the goal of 2,183,000 um2. One more row would have put it 819 um2 over.

Figures against the 180 MHz layout
==================================

180 MHz column from run signoff-16 (release 1.4, commit c1a6e53), derivative from run signoff-18 unless the row names
another run. Both at the slow corner for setup and the fast corner for hold, with the same limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz layout, release 1.4
     - Compact derivative
   * - Setup, whole block, both modes
     - +0.234 ns
     - +0.568 ns
   * - Hold, whole block, both modes
     - +0.064 ns
     - +0.055 ns, into the timestamp queue's ``A_DIN[3]``
   * - Insertion delay, ``clk_smp`` / ``clk_seg`` / ``clk_q`` (own check, slow corner)
     - 2.04 / 2.07 / 2.07 ns
     - 2.18 / 2.25 / 2.20 ns
   * - Skew within a domain, at crossing flops (own check)
     - 0.43 ns worst
     - 0.42 ns (``clk_seg``), 0.39 ns (``clk_seg`` to ``clk_q``)
   * - Full-load power, typical corner, from the workload (sign-off)
     - 55.66 mW
     - 56.92 mW
   * - Standard cells at full load and in idle (own check, typical corner)
     - 35.36 mW, 2.78 mW (7.9%)
     - 36.67 mW, 3.37 mW (9.2%)
   * - Total routed wire
     - 2.97 million um
     - 3.12 million um
   * - Static IR drop, worst rail
     - 0.28% (3.4 mV)
     - 0.32% (3.8 mV)
   * - Cells placed, of them logic
     - 37,618, 27,087
     - 37,797, 27,087
   * - Spare cells, clusters, share of the cell area
     - 1,126 in 93 clusters, 2.51%
     - 887 in 68 clusters (8 control), 2.10%
   * - Clusters that serve the HOLDOFF change, and the change of release 1.4
     - 30 within 433 um; 2 within 75 um (before release 1.2 took them)
     - 18 within 264 um; 1 within 57 um
   * - Global routing overflow, router and DRC violations
     - none
     - none
   * - Sign-off
     - SIGNOFF PASS ``ztu-disarm``
     - SIGNOFF PASS ``ztu_compact``

The derivative's worst setup path has more slack than the 180 MHz layout's, because the 180 MHz layout's worst path
runs through spare gates of its metal-only changes. Full-load power is 2.3% higher and the wire 5% longer, although
the die is a fifth smaller. The keep-outs along the macro column and the east corridor make nets between the pin
channels go round, and the clock tree is 0.13 to 0.18 ns deeper. Where the extra wire lies was not measured.

Known weaknesses
================

- Hold at the fast corner is +0.055 ns, into the SRAMs' data and address inputs and the scan inputs of flops in the
  history and envelope units. The 180 MHz layout has +0.064 ns and the 200 MHz one +0.042 ns, into the same kind of
  pins.
- The routed wire, the clock tree depth and the idle power of the combinational logic (1.75 mW against 1.20 mW) are
  higher than on the 180 MHz layout. Their causes were not traced.
- Global routing is clean with derates of 50% on Metal2 over the rows and 10% on Metal4 and Metal5, against 45% and
  15% on the released layouts. With the released derates a few gcells overflowed by one track (run compact-1). The
  margin is small, and any change to the floorplan is judged at global routing again.
- The pin channels hold their cells at 68 to 71% of their rows, against 46% in the hub beside the banks.
- The spare report judges control tiles on the layout after global placement, where the flow chooses them, because
  one tile crossed the threshold during placement.
- The weaknesses of release 1.4 stand for its two layouts (``doc/release_1.4.rst``), but for the wrong-patch case,
  which now reuses the build's stamps.

What was not run
================

- A simulation of the routed netlists with delays (SDF), ATPG, dynamic IR drop and electromigration, fill density
  and chip-level timing, as for the earlier releases.
- A hand check of the derivative's hand-off parasitics against the sign-off extraction.
- A placement of the derivative in a chip floorplan.
