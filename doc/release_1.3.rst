=========================
Winneba-ZTU release 1.3
=========================

Release 1.3 adds a 200 MHz speed grade of the block for the 3.2 GS/s converter of the scope family. The grade is a
layout of its own, from the RTL of release 1.2, in which the 24-bit holdoff is ordinary logic. It drops into the
place of the 180 MHz layout: the outline, pins, pin order, macros and power grid are the same. The 180 MHz layout of
release 1.2 is unchanged and rebuilds byte for byte from this release. Release 1.3 is commit 1ad7639, as signed off
in runs signoff-14 and release-4 (``runs/release_4.rst``) from a clean checkout, where ``make signoff`` signed off both
grades. You rebuild every result with ``make signoff`` and ``make release`` from a clean checkout, given the tools
that ``tools/README.rst`` lists and the IHP SG13G2 kit. Releases 1.2 (commit 2a8b01e), 1.1 (commit d1cbfca) and 1.0
(commit 138b268) rebuild from their own commits.

What changed from 1.2
=====================

- The 200 MHz grade. ``make GRADE=200`` builds it in ``build/g200`` from ``design_g200.json`` (``clk_smp`` at
  5.0 ns) and ``constraints/ztu_g200_func.sdc``, with the same layout scripts and thread count as the 180 MHz
  grade. Shift mode keeps its constraints. The specification gives both grades' clocks, budgets and latency in one
  table (Speed grades), and the integration notes say what differs for the chip.
- Sign-off of the grade. ``signoff/ztu_g200.toml`` includes the grade's limits and holds the grade's ports, pin
  shapes, pin order and outline to the 180 MHz layout with a ``[frozen]`` table. ``make signoff`` and ``make
  release`` now run the 180 MHz sign-off and then the grade's, each with the project's own checks.
- Pins and floorplan. The grade's floorplan takes every pin from the 180 MHz floorplan, and the floorplan check
  compares both floorplans and power grids shape for shape. ``make GRADE=200 lef-compare`` compares both abstracts.
- Spare cells. The grade's set is redesigned from the first use of the 180 MHz set (specification, Spare cells):
  two ``sg13g2_buf_4`` and no XOR2 in every cluster, four flops and more gates in 9 control clusters among the
  register file and trigger, and other flops only where coverage needs them. The spare report judges each grade by
  its own plan and sets the grade's set beside release 1.1's.
- The 180 MHz build. Its layout scripts are now recovered from ``eco/release_1.2_flow.patch`` into
  ``build/base/flow`` and checked against the release's hashes, as its RTL is, so that ``flow/`` can serve the grade.
- Checks. The reset output bench takes the period from the design file, and the leaf gate and tree reports have ECO
  cases of the grade's own spares. The CI run adds the grade's flow through placement, its early sign-off run, its
  floorplan check and spare report, and the sign-off checks lock, design and bench at 5.0 ns.
- The pending list moved from ``signoff/`` to ``tb/``, where the locked bench keeps its own.
- The plan of the grade was reviewed before the layout scripts changed. Its five findings are in the design review
  with their fixes.

Figures of both grades
======================

Both columns come from run signoff-14, ``make signoff`` from a clean checkout of commit 1ad7639. The 180 MHz layout is the
release 1.2 layout of run eco-3, equal to it byte for byte, so its figures equal those of run signoff-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 180 MHz grade (release 1.2 layout)
     - 200 MHz grade
   * - ``clk_smp`` period
     -
     - 5.555 ns
     - 5.0 ns
   * - Placed cells, spares among them
     - about 33,000
     - 37,618, 1,126
     - 37,986, 1,128
   * - Cell area
     -
     - 644,400 um2
     - 649,827 um2
   * - Setup slack, slow corner, 5% OCV
     - 0 ns
     - +0.241 ns
     - +0.437 ns
   * - Hold slack, fast corner
     - 0 ns
     - +0.064 ns
     - +0.042 ns
   * - Recovery and removal slack, worst
     - 0 ns
     - +1.974 ns, +0.323 ns
     - +1.107 ns, +0.135 ns
   * - Insertion delay, ``clk_smp`` / divided clocks, skew
     - 2.7 / 3.2 ns, 0.6 ns
     - 2.04 / 2.07 ns, 0.43 ns
     - 2.05 / 2.03 ns, 0.42 ns
   * - Idle standard-cell power
     - 15% of the workload
     - 7.9%
     - 7.8%
   * - Static IR drop
     - 2.5% per rail
     - 0.28%
     - 0.35%
   * - Workload power, typical corner
     -
     - 55.7 mW
     - 61.4 mW
   * - Trigger latency
     - 12 ``clk_smp`` periods
     - 11 (61.1 ns)
     - 11 (55.0 ns)
   * - Spare share of the cell area, routed
     - 2.65% placed (release 1.1)
     - 2.5%
     - 2.34%
   * - DRC, LVS, routing and antenna violations
     - none
     - none
     - none

The grade's worst setup path is a zone compare (``cfg_zone_start`` to ``check_live_hit``), the class that the
grade's review ranked second. Its first layout (run g200-1) had the front end's min-max tree worst at +0.312 ns,
and the register port read path, which the review had found 0.74 ns short before resynthesis, at +1.056 ns. The
runs are described in ``runs/g200_1.rst``, ``runs/g200_2.rst``, ``runs/signoff_13.rst`` and
``runs/release_4.rst``.

Known weaknesses
================

- The grade's hold slack at the fast corner is +0.042 ns, into the timestamp queue's data input, the thinnest margin
  of either grade. The flow's hold margin was not raised for the grade.
- The grade's setup margin is +0.437 ns. A metal-only change on the grade has no reserve, because the change of
  release 1.2 cost 1.25 ns on one read path and 4.5 ns on the holdoff borrow, and needs its own timing closure.
- The grade's root gate enables fail above about 2.3 ns of insertion delay at 5.0 ns, inside the 2.7 ns limit. The
  tree reaches 2.05 ns. The clock gating checks of sign-off time these enables.
- The grade's spare flops stand only where coverage needs them, so 1,166 registers lie between 150 and 300 um from
  a spare flop of their domain (392 on release 1.1). Each grade's spares serve only its own layout.
- The spare share (2.48% placed) is still above the usual 1 to 2%, because the 150 um reach needs a cluster in 93
  tiles.
- The weaknesses of release 1.2 stand for the 180 MHz layout: the setup margin of +0.241 ns through spare gates,
  few spares left near the register file and trigger, the inconclusive pre-route proof of the patch (``make
  eco-equiv``), nine masks for the change, and a ``trig_en`` that does not end a holdoff (168 ms at most in the
  grade).
- The static IR drop takes the supplies as ideal at the block's TopMetal1 pins, and the idle-power figure uses
  zero-delay activity with the SRAMs outside the ratio.
- Mutants that no port can show survive and are listed in ``tb/README.rst``. The grade runs the same bench and
  draw, with the same survivors.

What was not run
================

- No ATPG or fault simulation. The scan check shifts a pattern through every chain of each grade.
- No gate-level simulation with back-annotated delays.
- No dynamic IR drop or electromigration analysis.
- No metal fill density check of the block alone.
- No chip-level timing of either grade in its neighbours.
- No metal-only change on the grade. Its spare set is judged by the report against the use of release 1.2, not by
  a routed change.
- The hand-off parasitics of the grade were not checked by hand against the sign-off extraction, as those of
  release 1.2 were. The grade's views come from the same scripts.
