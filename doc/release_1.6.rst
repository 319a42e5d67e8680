=========================
Winneba-ZTU release 1.6
=========================

Release 1.6 lays the compact derivative out again for the supply budget of the low-cost member of the scope family:
its full-load power on the bench's workload falls from 56.92 mW to 51.79 mW at the typical corner, under the goal of
52.5 mW. Its function at the ports is that of release 1.4, cycle for cycle, and its outline, pins, clocks, port budgets
and every other limit are those of release 1.5. The release ships three layouts: the new derivative, and both
changed layouts of release 1.4, whose starts (releases 1.1, 1.2 and 1.3) still rebuild byte for byte. Release 1.5
stays buildable at its commit. Release 1.6 is commit 1fb5e31, as signed off in runs signoff-20, signoff-21 and
release-8 (``runs/release_7.rst``) from clean checkouts on two machines. You rebuild every result with ``make signoff`` and ``make release``, given the tools that
``tools/README.rst`` lists and the IHP SG13G2 kit.

What changed from 1.5
=====================

- RTL. ``eco/release_1.6.patch`` is applied after ``eco/release_1.4.patch`` in the derivative's build. It adds 43
  leaf clock gates, each a ``ztu_clock_gate`` with ``scan_en`` as its test enable, in front of 943 flops that held
  their value or went unread in most cycles: the crossing interpolators' groups, divider stages and level copies,
  the history need, the zone evaluator's counts, and the upper bits of the granule numbers and the timebase. The
  specification ("Power recovery of the compact derivative") lists every group and its enable. ``rtl/`` and ``tb/``
  stay at release 1.3, and the locked bench passes unchanged on the patched RTL and on its netlists.
- Proof. ``make power-equivalence`` proves each of the five patched modules equal to its release 1.4 copy at every
  output in every cycle from reset, unbounded, with every input free, and ``make power-equivalence-case`` must see it
  refuse a copy whose first divider stage ignores a change of level. Both run in CI.
- Layout. The derivative's second placement spreads to 70% of the derated routing estimate instead of 75%, because the
  new logic left one Metal4 gcell of the hub over its capacity. The clock tree and the sizing are built as in
  release 1.5: the tree trials and the sizing recovery of run power-1 were not kept.
- Analysis. ``scripts/power_map.tcl`` names each cell's group, clock branch, level and unit, and
  ``scripts/power_breakdown.py`` breaks a per-cell power file down by them. ``make power-estimate`` gives the own
  estimate of any layout stage from the workload, and the derivative's sign-off runs it on the final layout.
- Plan and review. The specification breaks release 1.5's power down, gives each measure's estimated gain and risks,
  and says how the layouts changed the plan. A reviewer who had no part in the plan worked it before the RTL and the
  flow changed. Five findings, two of them medium, are in the design review with their fixes.

Power
=====

By group and kind
-----------------

Sign-off's per-cell power (runs signoff-18 and signoff-20), grouped by ``scripts/power_breakdown.py``.

.. list-table:: Power at the typical corner on the workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.5
     - Release 1.6
     - Difference
   * - Clock tree buffers (1,158 and 1,237 cells)
     - 9.473
     - 8.623
     - −0.850
   * - Clock gates (113 and 156)
     - 0.446
     - 0.618
     - +0.172
   * - Registers
     - 25.084
     - 20.332
     - −4.752
   * - Spare cells
     - 0.373
     - 0.400
     - +0.027
   * - Logic
     - 8.374
     - 8.654
     - +0.280
   * - SRAMs
     - 13.166
     - 13.166
     - 0
   * - Total
     - 56.916
     - 51.794
     - −5.122 (−9.0%)
   * - Of it internal, switching, leakage
     - 43.846, 13.059, 0.010
     - 38.996, 12.788, 0.010
     - −4.850, −0.271, 0

The registers of ``clk_fe`` fell from 20.88 to 16.59 mW and those of ``clk_seg`` from 3.75 to 3.36 mW. The logic gained
about 1,500 cells, the enables' compares and the buffers of longer wires (3.26 against 3.12 million um routed).

By unit
-------

.. list-table:: Power by the unit that a cell serves, clock buffers apart (mW)
   :header-rows: 1

   * - Unit
     - Release 1.5
     - Release 1.6
   * - Front end
     - 28.248
     - 24.365
   * - History (four banks 13.14)
     - 14.154
     - 14.136
   * - Clock tree
     - 9.473
     - 8.623
   * - Zone evaluator
     - 2.167
     - 1.917
   * - Segment stream
     - 0.689
     - 0.673
   * - Envelope
     - 0.590
     - 0.605
   * - Spare cells
     - 0.373
     - 0.404
   * - Clock generator
     - 0.320
     - 0.288
   * - Trigger
     - 0.300
     - 0.191
   * - Register file
     - 0.235
     - 0.197
   * - Other
     - 0.367
     - 0.395

By measure
----------

Each row is a routed layout with sign-off's power and slack checks (run power-1), in the order applied.

.. list-table::
   :header-rows: 1

   * - Measure
     - Power (mW)
     - Gain (mW)
     - Setup, hold (ns)
   * - Release 1.5
     - 56.92
     -
     - +0.568, +0.055
   * - 1. Crossing interpolator gating (36 gates)
     - 52.46
     - 4.46
     - +0.278, +0.068
   * - 2. History need gating (1 gate)
     - 52.39
     - 0.07
     - +0.563, +0.053
   * - 3. Granule numbers, timebase and evaluation counts (6 gates)
     - 51.79
     - 0.60
     - +0.426, +0.055
   * - 4. Clock tree for power
     - not kept
     - none found within the skew limits
     -
   * - 5. Sizing recovery
     - 51.73, not kept
     - 0.06
     - +0.039, +0.063

Each layout is placed anew, so a measure's gain carries the noise of a new placement, about 0.3 mW between
netlists that differ little. The gain of measure 2 (0.07 mW) lies within it. The plan estimated 4.5 mW for measure
1 and 0.4 mW for the zone start gating, of which the ``min_quad`` part was taken out.

Other figures against release 1.5
=================================

Release 1.5 from run signoff-18, release 1.6 from run signoff-20 unless the row names another run. Setup at the slow
corner, hold at the fast corner, both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup
     - +0.568 ns
     - +0.426 ns
   * - Hold
     - +0.055 ns, into the queue's ``A_DIN[3]``
     - +0.055 ns in shift mode, from ``smp_data[185]``; +0.070 ns in functional mode, into the queue's ``A_ADDR[5]``
   * - Cross-domain setup and hold, worst group (own check)
     - +0.743, +0.068 ns
     - +0.801, +0.085 ns
   * - Insertion delay, ``clk_smp`` / ``clk_seg`` / ``clk_q`` (own check, slow corner)
     - 2.18 / 2.25 / 2.20 ns
     - 2.43 / 2.42 / 2.42 ns
   * - Skew within a domain / at crossing flops (own check)
     - 0.42 / 0.39 ns
     - 0.42 / 0.42 ns
   * - Routed wire
     - 3.12 million um
     - 3.26 million um
   * - Cell area, utilization
     - 647,291 um2, 69.5%
     - 663,544 um2, 70.3%
   * - Placed cells, leaf gates
     - 37,797, 109
     - 39,448, 152 (69.4% of the flops gated)
   * - Idle standard-cell power (own check)
     - 9.2% (3.37 of 36.67 mW)
     - 10.0% (3.34 of 33.56 mW)
   * - Static IR drop, worst rail
     - 0.32% (3.8 mV)
     - 0.28% (3.4 mV)
   * - Global routing overflow, router and DRC violations
     - none
     - none
   * - Die, abstract
     - 2,179,250 um2
     - the same outline, and the same 982 pins and 1,011 pin shapes (``scripts/compare_lef.py`` against release
       1.5's LEF, run signoff-20)
   * - Sign-off
     - SIGNOFF PASS ``ztu_compact``
     - SIGNOFF PASS ``ztu_compact``

Insertion delay rose by 0.17 to 0.25 ns, since the new gates give 943 flops a gate level they did not have and the
tree grew a level on ``clk_fe`` and ``clk_seg``. It stays 0.27 ns under the limit on ``clk_smp``. The thinnest hold
paths are now the sample inputs, timed against ``scan_clk`` in shift mode, and the SRAM address and data inputs in
functional mode, with the scan hops between flops under different leaf gates next.

Routing margin
==============

The new layout closes with the derivative's derates of release 1.5 (50% of Metal2 over the rows, 90% of Metal4 and
Metal5) and with 87.5% of Metal4 and Metal5. With 85% of Metal4 and Metal5 two gcells of the hub overflow, and with the
released layouts' derates (45% and 85%) nine Metal2 gcells of the hub (run power-1). The margin is therefore small,
and Metal2 over the hub's rows binds.

The measures on the other grades
================================

None of the measures changes the released layouts, which stay as they are. On a new base of either grade, laid out
from RTL:

- Measures 1 to 3 apply unchanged, since the RTL, the workload and the clocks are the same. They would save about
  5 mW on the 180 MHz grade, as on the derivative, and about 5.6 mW on the 200 MHz grade, whose clocks run 11% faster.
  The patch is not metal-only: its 43 gates and about 1,500 added logic cells need a new layout.
- The clock tree trials found nothing to carry.
- Sizing recovery gave 0.06 mW for 0.39 ns of setup on the derivative. The 180 MHz layout has +0.234 ns and the
  200 MHz layout +0.437 ns, so it would give less there.

Known weaknesses
================

- Hold at the fast corner is +0.055 ns, on the sample inputs in shift mode, as thin as in release 1.5.
- Insertion delay on ``clk_smp`` is 2.43 ns, 0.27 ns under its limit, against 0.52 ns in release 1.5.
- Global routing closes only with the derivative's derates, and with 87.5% of Metal4 and Metal5 at most.
- The own power estimate follows sign-off's total within 3% (53.23 against 51.79 mW on the final layout), but not by
  group: it reads registers about a third lower and SRAMs half again higher, so it understates register savings.
- A gate of the zone evaluator's ``min_quad`` (0.24 mW) would need an enable behind the whole minimum tree, which
  misses the ``clk_seg`` period. The envelope's record number was not gated, because its module holds the template
  SRAM, which the equivalence proof does not model.
- The weaknesses of release 1.5 stand otherwise, and those of release 1.4 for its two layouts.

What was not run
================

- A simulation of the routed netlists with delays (SDF), ATPG, dynamic IR drop and electromigration, fill density
  and chip-level timing, as for the earlier releases.
- A hand check of the derivative's hand-off parasitics against the sign-off extraction.
- A placement of the derivative in a chip floorplan.
- The measures on a new base of the 180 MHz or 200 MHz grade. Their savings there are estimates.
