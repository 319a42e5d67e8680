=========================
Winneba-ZTU release 1.7
=========================

Release 1.7 adds the deep-history derivative for the mid-range member of the scope family, which places zones up to
twice as far before the trigger point: the 180 MHz block with the function of release 1.4 and the clock gating of
release 1.6, whose four history banks keep the last 1024 segments of each channel on the kit's
``RM_IHPSG13_2P_1024x32_c2_bm_bist``. It builds with ``make GRADE=deep`` from ``rtl/`` with the patches of releases
1.4, 1.6 and 1.7 applied to a copy, and is laid out anew in a die of 1164.48 by 2343.60 um, within the 180 MHz
grade's die area. The three shipped layouts (the 180 MHz and 200 MHz layouts of release 1.4 and the compact
derivative of release 1.6) are unchanged and rebuild byte for byte. The sign-off command gave SIGNOFF PASS for ``ztu_deep`` at its locked limits, 32 checks passed (run deep-10 on the
build of commit bcba116, ``runs/deep_signoff.rst``). Three of the project's own targets are not met and stay listed:
``clk_smp`` insertion delay, the reach of four ``clk_q`` spare flops, and global routing with the released derates
(below).

What changed
============

- Specification. The derivative has its own section in the specification and in the interface specification: the
  fill saturating at 1024, the need bound of 1012 with the pass lead argued again (13 addresses at ``k = 1``, growing
  at larger ``k``), passes of up to 1011 reads and the readback they hold off, the 10-bit ``rb_req_addr`` with its one
  new pin ``rb_req_addr[9]``, ``STATUS[26:16]``, ``HIST[9:0]``, an ``ID`` of ``0x5A54_0400 + LEVELS``, and the
  signals that widen. A reviewer who had no part in the plan found fourteen faults before the RTL and the layout
  scripts changed, one of them high (the pass start lost bit 9 of ``j_t`` at ``k = 15``). The design review lists
  them with their fixes.
- RTL, model and bench. ``eco/release_1.7.patch`` is applied after ``eco/release_1.6.patch``. It adds the wrapper
  ``ztu_sram_2p_1024x32`` and carries the depth through the history, readback, zone evaluator, trigger, register
  file and top, and adds directed tests of the deeper history to the bench as sections of existing runs (far zones at
  ``k = 1`` and ``k = 6``, fill saturation and restart, readback of addresses 512 to 1023 and beside a pass of 1011
  reads on each side of E2, the pass against the writer at ``need = 1012``, parity errors in the upper half, the need
  error at 1013 and at ``k = 3`` and 15). ``tb/`` stays at release 1.3.
- Proofs. ``make deep-power-equivalence`` proves each of the five modules that release 1.6 gates equal at every output
  to its ungated copy of the derivative, which ``eco/release_1.7_reference.patch`` makes from release 1.4, and its
  case must be refused. ``make pass-address`` proves by induction that the first pass address is ``(j_t + h_min) mod
  1024`` and the read count ``-h_min`` at every ``k``, and that the trigger hands on bits 28 to 0 of its candidate, on
  the case that no bench can reach (``k = 15``, ``j_t`` of 512 or more); ``make pass-address-case`` must see it
  refuse a copy that drops bit 28.
- Layout. Four floorplan trials showed that the six macros (1851.6 um tall together) cannot stand in the 180 MHz
  outline with routable channels (``runs/deep_floorplan.rst``), so the derivative takes a core of 2384 sites by 614
  rows. Its layout scripts keep the compact derivative's column, channels and keep-outs, with mouths 60 um deep, the
  hub thinned to 70% north of the middle and south mouths during placement, the clock root at 0.25 of the width, the
  leaf gates moved to the centre of their registers and held there, wire values fitted to its own extraction
  (``flow/wire_rc_deep.tcl``), and a slew and hold repair on the extracted wires after detailed routing.
- Analysis. ``scripts/wire_correlation.py`` and ``scripts/path_correlation.tcl`` compare the flow's wire model with
  the extraction by layer, by class of net and by clock, and ``scripts/leaf_gate_distance.py`` measures the leaf
  gates' distance from their registers.

Figures
=======

Runs deep-9 and deep-10, two sign-offs of the same layout with equal figures: sign-off at the slow corner for setup and at the fast corner for hold,
both modes, 5% OCV, extracted wires, and the project's own checks. The 180 MHz layout of release 1.4 is run
signoff-21's and the compact derivative of release 1.6 run signoff-20's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz layout, release 1.4
     - Compact derivative, release 1.6
     - Deep-history derivative
   * - Die
     - 1352.16 × 2018.52 um, 2,729,362 um2
     - 1208.64 × 1803.06 um, 2,179,250 um2
     - 1164.48 × 2343.60 um, 2,729,074 um2
   * - History
     - 512 segments per channel
     - 512
     - 1024
   * - Placed cells (without fill), spares
     - 37,618, 1,126
     - 39,448, 907
     - 41,740, 922
   * - Cell area
     - 649,827 um2
     - 663,544 um2
     - 687,620 um2
   * - Routed wire
     - 3.12 million um
     - 3.26 million um
     - 3.79 million um
   * - Setup
     - +0.234 ns
     - +0.426 ns
     - +0.345 ns
   * - Hold
     - +0.064 ns
     - +0.055 ns
     - +0.084 ns, from ``ts_data[44]`` into the scan data pin of a ``clk_fe`` divider register
   * - Insertion delay ``clk_smp`` / ``clk_seg`` / ``clk_q`` (own check)
     - 2.04 to 2.07 ns
     - 2.43 / 2.42 / 2.42 ns
     - 2.82 / 2.84 / 2.83 ns
   * - Skew within a domain / at crossing flops (own check)
     - within 0.6 ns
     - 0.42 / 0.42 ns
     - 0.54 / 0.52 ns
   * - Bank read to ``pass_word``, slow corner
     - not measured
     - +2.28 ns
     - +1.580 ns (7.86 ns in the bank), against the plan's bound of 0.5 ns
   * - Static IR drop, worst rail
     - within 2.5%
     - 0.28%
     - 0.36%
   * - Idle standard-cell power (own estimate)
     - 7.9%
     - 10.0%
     - 10.7%
   * - Leaf gates, mean distance from their registers' centre
     - 29.8 um
     - 46.0 um
     - 30.4 um
   * - Sign-off
     - SIGNOFF PASS ``ztu_disarm``
     - SIGNOFF PASS ``ztu_compact``
     - SIGNOFF PASS ``ztu_deep`` (run deep-10)

Power
-----

Sign-off's per-cell power at the typical corner on the workload, grouped by ``scripts/power_breakdown.py`` with each
layout's power map.

.. list-table:: Full-load power by group (mW)
   :header-rows: 1

   * - Group
     - 180 MHz layout, release 1.4
     - Compact derivative, release 1.6
     - Deep-history derivative
   * - Clock tree buffers
     - 9.030 (1,133 cells)
     - 8.623 (1,237)
     - 8.740 (1,328)
   * - Clock gates
     - 0.446 (113)
     - 0.618 (156)
     - 0.631 (156)
   * - Registers
     - 24.819
     - 20.332
     - 20.885
   * - Spare cells
     - 0.540
     - 0.400
     - 0.383
   * - Logic
     - 7.660
     - 8.654
     - 10.389
   * - SRAMs
     - 13.166
     - 13.166
     - 18.254
   * - Total
     - 55.662
     - 51.794
     - 59.282

The four banks take 18.25 mW, 31% of the total, against 13.14 mW (25%) for the 512-word banks. The workload writes a
record into every bank at almost every ``clk_seg`` edge and seldom reads, and the kit's typical Liberty gives the
1024-word bank 58.92 pJ a write against 42.32 pJ, 39% more, which is the whole rise of 5.09 mW. Their leakage doubles
but stays at 3 uW. The clock tree costs about as much as on the compact derivative: its wire grew by 0.6 mm and its
buffers by 91, mostly in ``clk_seg``, whose tree has three more levels to the banks of the taller column. The logic
rose by 1.7 mW, from about 1,500 hold buffers on the longer wires, 1,037 of them from the hold repair on the
extracted wires, and from the wider history addresses. The plan estimated 57.9 mW; the logic's hold buffers make the
difference.

Routing and wires
-----------------

``runs/deep_route.rst`` records the trials of floorplan and placement against the released derates, and
``runs/deep_wires.rst`` the correlation of the wire model with the extraction, the leaf gates and the clock tree.
With the fitted wire values the placement estimate's mean error over the worst 50 paths of each clock is within
0.09 ns, against 0.16 to 0.27 ns optimistic with the kit's values, and the worst extracted setup slack rose from
-0.114 ns to +0.271 ns on the same netlist and floorplan.

Hold
----

The thinnest hold paths at the fast corner are scan data hops between neighbouring registers of different branches
(``ts_data[44]`` of ``clk_q`` into a ``clk_fe`` divider register, +0.084 ns; the queue's ``ts_data[32]`` into its staging
register, +0.090 ns) and the envelope's capture-to-check transfers in ``clk_seg`` (+0.087 ns). Each is a register
feeding its neighbour with almost no wire, so the margin goes to the clock skew between the two branches. The
route stage repairs hold with 0.1 ns in hand on the global routes and again on the extracted wires, which leaves
these hops just above 0.08 ns.


Targets that are not met
========================

- Insertion delay on ``clk_smp``: 2.818 ns against 2.7 ns. The tree of the 2,321 um tall core reaches registers
  1,160 um from its root, and its shortest branch already takes 2.3 ns. Three different settings of the tree were
  tried (root moved east, longer buffer distance, a skew bound of 0.45 ns); the last met the insertion limit within
  5 ps but broke the skew limits of ``clk_seg`` and of its crossings with ``clk_q`` (``runs/deep_wires.rst``).
- Spare flop reach: four ``clk_q`` registers of the register file's template address lie up to 327.6 um from a
  ``clk_q`` spare flop, against 300 um. They move towards the template after the spares are chosen. Choosing the
  spare flops within 200 um instead of 250 um took the clk_fe and clk_seg registers inside 300 um and left these four.
- Global routing with the released derates: 18 gcells one track over at the first global route of the final layout,
  32 at most two tracks over after repair, and 1 after the last repair; best trial 3 gcells. Over twenty trials of
  floorplan, placement and derates moved the overflow without removing it (``runs/deep_route.rst``). The route
  stage goes on to detailed routing with gcells at most two tracks over, which stay within their physical tracks,
  and the router ends with no violation.

These three stand as open rows of the project's own checks in ``tb/pending``.

Known weaknesses
================

- The layout is at the edge of its routing capacity: any change to the netlist, the placement or the spares moved the
  overflow between 2 and 139 gcells in the trials, so a metal-only change on this layout has little room.
- The die is 2.01 times as tall as it is wide and does not fit the 180 MHz grade's slot; the chip floorplan and the
  capture block on the west must follow its shape (specification, "Deep-history derivative").
- The fitted wire values make the global-route estimate 0.1 to 0.3 ns pessimistic and the register port's paths up to
  1 ns pessimistic, which costs repair buffers there.
- About 1,500 hold buffers, 1,037 of them from the repair on the extracted wires with 0.1 ns in hand, cost about
  1.7 mW.
- The proof of the pass start address takes ``h_min`` from the earliest enabled start and argues the shift's
  monotonicity in a comment, and links its two parts by an assumption (``tb/README.rst`` in the derivative's sources).
- The weaknesses of release 1.6 stand for the derivative's gating, and those of release 1.4 for its function.

What was not run
================

- A simulation of the routed netlist with delays (SDF), ATPG, dynamic IR drop and electromigration, fill density and
  chip-level timing, as for the earlier releases.
- A placement of the derivative in a chip floorplan, and the capture block's longer west edge.
- The bench's far zones at ``k = 15`` with trigger segments of 512 or more, which need 93 ms of traffic; the proof of
  the pass start address covers them.
- A whole ``make signoff`` of the four layouts side by side. The three shipped layouts were rebuilt with the new
  layout scripts and compared by their DEFs, which are equal to release 1.6's byte for byte.
