=========================
Winneba-ZTU release 1.7
=========================

Release 1.7 adds the deep-history derivative for the mid-range member of the scope family, which places zones up to
twice as far before the trigger point: the 180 MHz block with the function of release 1.4 and the clock gating of
release 1.6, whose four history banks keep the last 1024 segments of each channel on the kit's
``RM_IHPSG13_2P_1024x32_c2_bm_bist``. It builds with ``make GRADE=deep`` from ``rtl/`` with the patches of releases
1.4, 1.6 and 1.7 applied to a copy, and is laid out anew in a die of 1164.48 by 2343.60 um, within the 180 MHz
grade's die area. The three shipped layouts (the 180 MHz and 200 MHz layouts of release 1.4 and the compact
derivative of release 1.6) are unchanged and rebuild byte for byte. From a clean checkout of commit 7c6355d, the
sign-off command gave SIGNOFF PASS for ``ztu_deep`` at its locked limits and for the three shipped layouts (run
signoff-22, ``runs/release_8.rst``), ``make release`` gave SIGNOFF PASS under the release bars for all four (run
release-9), and every project check passed on the derivative and on its bad input but one:
global routing with the released derates, which stays listed in ``tb/pending`` after twenty trials (below).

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
  hub thinned to 70% north of the middle and south mouths during placement, and the clock root at 0.25 of the width.
  Each leaf gate stands at the point of its registers' bounding box nearest its root gate and is held there
  (``runs/deep_clock_tree.rst``). Spare flops are added after the second placement wherever it took registers out of
  reach, each in a shortest scan chain (``runs/deep_spares.rst``). The flow reads wire values fitted to the
  derivative's own extraction, one set for placement (``flow/wire_rc_deep.tcl``) and one for the global routes
  (``flow/wire_rc_deep_routes.tcl``, ``runs/deep_route.rst``), and repairs slew and hold once more on the extracted
  wires after detailed routing.
- Analysis. ``scripts/wire_correlation.py``, ``scripts/route_probe.tcl`` and ``scripts/path_correlation.tcl`` compare
  the flow's wire model with the extraction by layer, by class of net and by clock, from placement and from global
  routes. ``scripts/clock_levels.tcl`` gives the clock path of the latest and earliest sinks level by level, and
  ``scripts/leaf_gate_distance.py`` measures the leaf gates' distance from their registers.
- Continuous integration builds the derivative's final layout in a chain of its own and runs its spare report there.

Figures
=======

Run signoff-22 from a clean checkout of commit 7c6355d, whose derivative layout equals run deep-14's byte for byte:
sign-off at the slow corner for setup and at the fast corner for hold, both modes, 5% OCV, extracted wires, and the
project's own checks. Run deep-10 is the derivative's first signed-off layout, on the build of commit bcba116. The 180 MHz layout of release 1.4 is run signoff-21's and the compact
derivative of release 1.6 run signoff-20's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz layout, release 1.4
     - Compact derivative, release 1.6
     - Deep-history derivative, run deep-10
     - Deep-history derivative, runs deep-14 and signoff-22
   * - Die
     - 1352.16 × 2018.52 um, 2,729,362 um2
     - 1208.64 × 1803.06 um, 2,179,250 um2
     - 1164.48 × 2343.60 um, 2,729,074 um2
     - the same
   * - History
     - 512 segments per channel
     - 512
     - 1024
     - 1024
   * - Placed cells (without fill), spares
     - 37,618, 1,126
     - 39,448, 907
     - 41,740, 922
     - 41,080, 945
   * - Cell area
     - 649,827 um2
     - 663,544 um2
     - 687,620 um2
     - 680,199 um2
   * - Routed wire
     - 3.12 million um
     - 3.26 million um
     - 3.79 million um
     - 3.73 million um
   * - Setup
     - +0.234 ns
     - +0.426 ns
     - +0.345 ns
     - +0.313 ns, in a crossing interpolator's divider
   * - Hold
     - +0.064 ns
     - +0.055 ns
     - +0.084 ns
     - +0.062 ns, from ``template_high_word[28]`` into the scan data pin of ``seg_data[72]``
   * - Insertion delay ``clk_smp`` / ``clk_seg`` / ``clk_q`` (own check)
     - 2.04 to 2.07 ns
     - 2.43 / 2.42 / 2.42 ns
     - 2.82 / 2.84 / 2.83 ns
     - 2.44 / 2.60 / 2.46 ns
   * - Skew within a domain / at crossing flops (own check)
     - within 0.6 ns
     - 0.42 / 0.42 ns
     - 0.54 / 0.52 ns
     - 0.50 / 0.41 ns
   * - Bank read to ``pass_word``, slow corner
     - not measured
     - +2.28 ns
     - +1.580 ns (7.86 ns in the bank)
     - +1.67 ns (7.86 ns in the bank), against the plan's bound of 0.5 ns
   * - Static IR drop, worst rail
     - within 2.5%
     - 0.28%
     - 0.36%
     - 0.34%
   * - Idle standard-cell power (own estimate)
     - 7.9%
     - 10.0%
     - 10.7%
     - 10.4%
   * - Spare flop farthest from a register of its domain
     - within 300 um
     - within 300 um
     - 327.6 um (4 registers beyond 300 um)
     - 196.4 um
   * - Leaf gates, mean distance from their registers' centre
     - 29.8 um
     - 46.0 um
     - 30.4 um
     - 172.4 um (median 90.9 um), each at the point of its registers' box nearest its root gate
   * - Sign-off
     - SIGNOFF PASS ``ztu_disarm``
     - SIGNOFF PASS ``ztu_compact``
     - SIGNOFF PASS ``ztu_deep``
     - SIGNOFF PASS ``ztu_deep``

Power
-----

Sign-off's per-cell power at the typical corner on the workload, grouped by ``scripts/power_breakdown.py`` with each
layout's power map.

.. list-table:: Full-load power by group (mW)
   :header-rows: 1

   * - Group
     - 180 MHz layout, release 1.4
     - Compact derivative, release 1.6
     - Deep-history derivative, run deep-10
     - Deep-history derivative, runs deep-14 and signoff-22
   * - Clock tree buffers
     - 9.030 (1,133 cells)
     - 8.623 (1,237)
     - 8.740 (1,328)
     - 8.842 (1,387)
   * - Clock gates
     - 0.446 (113)
     - 0.618 (156)
     - 0.631 (156)
     - 0.634 (156)
   * - Registers
     - 24.819
     - 20.332
     - 20.885
     - 20.733
   * - Spare cells
     - 0.540
     - 0.400
     - 0.383
     - 0.448
   * - Logic
     - 7.660
     - 8.654
     - 10.389
     - 9.775
   * - SRAMs
     - 13.166
     - 13.166
     - 18.254
     - 18.254
   * - Total
     - 55.662
     - 51.794
     - 59.282
     - 58.687

The four banks take 18.25 mW, 31% of the total, against 13.14 mW (25%) for the 512-word banks. The workload writes a
record into every bank at almost every ``clk_seg`` edge and seldom reads, and the kit's typical Liberty gives the
1024-word bank 58.92 pJ a write against 42.32 pJ, 39% more, which is the whole rise of 5.09 mW. Their leakage doubles
but stays at 3 uW. The clock tree costs about as much as on the compact derivative, and a little more on run deep-14,
whose tree has 59 more buffers: the leaf gates now stand towards their root gates, so each gated tree spans its whole
group from one side. The logic is 2.1 mW above the 180 MHz layout's, from the hold buffers on the longer wires and
the wider history addresses. On run deep-14 it is 0.6 mW below run deep-10's, since the route stage's repair on the
global routes added half as many buffers (``runs/deep_route.rst``). The spare cells gained 0.07 mW with their 14 added
flops. The plan estimated 57.9 mW.

Routing and wires
-----------------

``runs/deep_route.rst`` records the trials of floorplan and placement against the released derates and the
global-route wire values, and ``runs/deep_wires.rst`` the correlation of the placement's wire model with the
extraction. With the fitted values the placement estimate's mean error over the worst 50 paths of each clock is
within 0.09 ns, against 0.16 to 0.27 ns optimistic with the kit's values. The global-route estimate was 0.1 to 0.3 ns
pessimistic on average with those values, because it prices capacitance on 12.8% more length than it routes and
counts the kit's 2 ohm a via. With its own fitted values (14.7 ohm a via) its mean error is within 0.11 ns, and the
route stage's repair on the global routes fell from 855 to 388 buffers on the same clock tree stage.

Clock tree
----------

``runs/deep_clock_tree.rst`` reads the tree of run deep-10 level by level. Its 2.82 ns on ``clk_smp`` were 2.67 ns
of cell delay over 16 levels and 0.15 ns of wire. Leaf gates at the centre of registers spread over the die sent the
clock out to the centre and back, and the tree builder padded every other branch to the longest loop, the earliest
sink included, which took 2.3 ns over 4.5 mm of tree for 540 um of distance. With each leaf gate at the point of its
registers' box nearest its root gate, the ``clk_smp`` insertion delay is 2.44 ns and every domain's longest branch
is 0.24 ns shorter.

Hold
----

The thinnest hold paths at the fast corner are scan data hops between neighbouring registers of different clock
branches: ``template_high_word[28]`` of ``clk_q`` into ``seg_data[72]`` of ``clk_seg`` (+0.062 ns, the same in both
modes), the queue's ``ts_data[37]`` into its staging register (+0.068 ns), and a decimator's ``rec_fine[4]`` into a
history record register (+0.072 ns). Each feeds a neighbour with almost no wire, so the margin goes to the skew
between the two branches. The route stage repairs hold with 0.1 ns in hand on the
global routes and again on the extracted wires, which leaves these paths between 0.06 and 0.08 ns.

Targets that are not met
========================

- Global routing with the released derates: 17 gcells at most two tracks over at the first global route of the final
  layout, 38 one track over after repair, and 3 after the last repair; best trial 3 gcells. Over twenty trials of
  floorplan, placement and derates moved the overflow without removing it, and the global-route wire values, which
  halved the repair, did not lower it either (``runs/deep_route.rst``). The route stage goes on to detailed routing
  with gcells at most two tracks over, which stay within their physical tracks, and the router ends with no
  violation. This stands as an open row of the project's own checks in ``tb/pending``.

The ``clk_smp`` insertion delay (2.82 ns on run deep-10) and the reach of four ``clk_q`` spare flops (327.6 um) were
open on the first layout and are met on run deep-14.

Known weaknesses
================

- The layout is at the edge of its routing capacity: any change to the netlist, the placement or the spares moved the
  overflow between 2 and 139 gcells in the trials, and joining 14 spare flops to other chain hops took it from 14 to
  17 gcells at the first route, so a metal-only change on this layout has little room.
- The die is 2.01 times as tall as it is wide and does not fit the 180 MHz grade's slot; the chip floorplan and the
  capture block on the west must follow its shape (specification, "Deep-history derivative").
- The spare flops added after placement keep 100 um for later moves, which is not a bound: the hold repairs moved
  registers up to 196 um afterwards. The spare report on the final layout decides, in continuous integration too.
- The global-route values leave clock nets 22% high in capacitance, and nets under 30 um 8% low. The worst
  ``clk_q`` paths at placement stay up to 0.96 ns pessimistic, on the register port.
- The layout holds 1,771 hold buffers, 1,229 of them from the repair on the extracted wires with 0.1 ns in hand.
  Sign-off's per-cell power gives them 0.67 mW on the workload at the typical corner, their own cells only.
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
- The two further changes of the clock tree that its reading suggests (a trunk to sub-roots north and south, and
  root gates fed without the tree builder's padding), since the first met the limit.
