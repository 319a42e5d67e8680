=========================
Winneba-ZTU release 1.1
=========================

Release 1.1 is the base for tape-out of the Winneba-ZTU block. It keeps the RTL, outline, pins, macro places,
clocks and limits of release 1.0, and adds what a metal-only ECO on its database needs: spare cells, a timed scan
enable and reset trees of fixed depth. It also adds a shift mode timing model. Release 1.1 is commit d1cbfca, as
signed off in runs signoff-8 and release-2 (``runs/release_2.rst``) from a clean checkout. You rebuild every result
of it with ``make signoff`` and ``make release`` from a clean checkout, given the tools that ``tools/README.rst``
lists and the IHP SG13G2 kit. Release 1.0 stays at commit 138b268 and rebuilds from there.

What changed from 1.0
=====================

- Spare cells. A flow stage (``flow/spares.tcl``) puts one cluster in every 150 um tile of the core that holds
  rows, 93 clusters of 1,126 cells and 16,159 um2 in all: a scan flop, one two-input NAND, NOR, AND, OR, XOR and
  multiplexer, an inverter and a buffer of middle drive, and their ties, with a second flop in the register file
  and trigger region. The spare flops sit in the scan chains on the ungated branch of their domain. The
  specification derives the grid, the mix and the flop domains against one worked example, widening ``HOLDOFF``
  to 24 bits, which fits in 19 clusters within 308 um of the holdoff registers. ``make spare-report`` checks the
  set on the placed layout in CI and on the routed layout after sign-off, and refuses a layout with one cluster
  removed.
- Scan enable. Shift mode holds only ``test_mode`` by case analysis, so ``scan_en`` is timed against ``scan_clk``
  with 10 ns in at every scan flop and clock gate, and the capture paths are timed at ``scan_clk`` too. The flow
  builds a buffer tree of five stages below a port buffer and keeps it as built.
- Reset trees. Each domain reset is distributed by a tree that the flow builds before timing repair and keeps,
  with one free slot at every leaf for an ECO flop. The worst recovery slack rose from +1.088 to +1.973 ns and the
  largest reset arrival fell from 5.86 to 4.46 ns at the slow corner (run trees-1).
- Shift mode timing models ``ztu_shift_slow.lib``, ``ztu_shift_typ.lib`` and ``ztu_shift_fast.lib``, read back
  against the netlist like the functional ones. The 0.1 ns difference in mean register arrival between the sign-off
  run and the read-back is traced: 0.067 ns come from the driving cell on ``clk_smp`` in the sign-off constraints
  and 0.044 ns from the sign-off run's own extraction, whose wires carry about four times the resistance. The
  integration notes give its effect on the models.
- Placement runs in three stages (first placement, spares, placement), and the second placement spreads to 75% of
  the derated routing capacity (run base-1).
- The plan of these changes was reviewed before its scripts were written. Its eight findings are in the design
  review with their fixes.

Figures of both releases
========================

Release 1.0 figures come from run signoff-5 (commit 8f26129). Release 1.1 figures come from run signoff-8 (commit
d1cbfca), which rebuilt the layout of run base-1 byte for byte, and from the project's own checks in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Placed cells
     - about 33,000
     - 36,649
     - 37,618
   * - Cell area
     -
     - 628,218 um2
     - 644,400 um2
   * - Setup slack, slow corner, 5% OCV
     - 0 ns
     - +0.674 ns
     - +0.686 ns
   * - Hold slack, fast corner
     - 0 ns
     - +0.042 ns
     - +0.064 ns
   * - Recovery and removal slack, worst
     - 0 ns
     - +1.088 ns, +0.296 ns
     - +1.973 ns, +0.302 ns
   * - ``scan_en`` setup and hold slack at the scan flops
     - 0 ns
     - not timed
     - +26.958 ns, +0.360 ns
   * - Insertion delay, skew
     - 2.7 ns (``clk_smp``), 3.2 ns, 0.6 ns
     - 1.99 ns, 0.36 ns
     - 2.03 ns, 0.43 ns
   * - Idle standard-cell power
     - 15% of the workload
     - 7.5%
     - 7.9%
   * - Static IR drop
     - 2.5% per rail
     - 0.25%
     - 0.28%
   * - Global routing overflow
     - none
     - none
     - none
   * - Die area
     - 2,730,000 um2
     - 2,729,362 um2
     - 2,729,362 um2
   * - Trigger latency
     - 12 ``clk_smp`` periods
     - 11
     - 11

Known weaknesses
================

- The spare set is 2.65% of the placed cell area, above the usual 1 to 2%, because the 150 um reach needs a
  cluster in 93 tiles and each cluster holds one cell of every kind. No ECO has been routed through the spares, so
  the 0.25 ns that a spare detour may cost rests on an estimate.
- The HOLDOFF example takes clusters up to 308 um from the registers, two tiles away, because the hub's clusters
  hold one ``clk_q`` flop each at most.
- The static IR drop (0.28%) takes the supplies as ideal at the block's TopMetal1 pins. The chip's drop to those
  pins comes on top and must stay within the rest of the 2.5% budget.
- The idle-power figure (7.9%) uses zero-delay activity, so glitch power is left out. The SRAMs' power comes from
  their typical Liberty models and stands outside the ratio.
- Hold slack at the fast corner is +0.064 ns in sign-off and +0.050 ns in the project's own timing of the same
  layout, on a path into bank 0's data input.
- Global routing ends with no gcell over its derated capacity with 4, 6 and 8 threads, but one more draw left one
  gcell at the previous spreading target, so the margin is small.
- Timed with the sign-off run's parasitics, the functional and shift mode models are up to 0.1 ns optimistic at
  the ports (run liberty-readback-2), because the hand-off SPEF carries about a quarter of the wire resistance that
  the sign-off run extracts. Which extraction is right was not settled.
- Mutants that no port can show survive the testbench and are listed with their arguments in ``tb/README.rst``.

What was not run
================

- No ECO through the spares, not even a trial one.
- No ATPG or fault simulation. The scan check shifts a pattern through every chain of the routed netlist.
- No gate-level simulation with back-annotated delays.
- No dynamic IR drop or electromigration analysis.
- No metal fill density check of the block alone.
- No chip-level timing of the block in its neighbours.
