=========================
Winneba-ZTU release 1.4
=========================

Release 1.4 lets the host end a holdoff: a write of ``CTRL.trig_en = 0`` ends a running holdoff at the next
``clk_seg`` edge, so a trigger that is stopped and armed again takes a candidate four ``clk_seg`` cycles after the
write of ``trig_en = 1`` instead of up to 186 ms later. Both grades get the change as a metal-only ECO on their
released layouts: the 180 MHz layout of release 1.2 and the 200 MHz layout of release 1.3. No cell is added,
removed, resized or moved, and Metal5 and every layer above it are unchanged, so each change costs seven masks.
Release 1.4 is the commit that the README names, as signed off in runs signoff-16 and release-5
(``runs/release_5.rst``) from a clean checkout. You rebuild every result with ``make signoff`` and ``make release``
from a clean checkout, given the tools that ``tools/README.rst`` lists and the IHP SG13G2 kit. Releases 1.3 (commit
1ad7639), 1.2 (commit 2a8b01e), 1.1 (commit d1cbfca) and 1.0 (commit 138b268) rebuild from their own commits, and
the layouts of 1.2 and 1.3 also rebuild byte for byte from this one, as the starts of the change.

What changed from 1.3
=====================

- Behaviour. In the trigger the holdoff state goes back to arming when the count is 0 or ``trig_en`` is 0. The
  specification ("Trigger") and the interface specification ("Ending a holdoff") give the exact cycle, the cases
  around it and what releases 1.2 and 1.3 do. A ``clk_q`` reset now ends a holdoff too, since it clears ``trig_en``.
- Arrangement. ``rtl/`` and ``tb/`` stay at release 1.3. The RTL and bench change is ``eco/release_1.4.patch``,
  which make applies to copies in the build folder. The new tests run in the bench's ``latency`` run (design
  descriptions allow twelve runs), and alone as ``+test=disarm``. They cover ``trig_en`` cleared and set again in
  mid-holdoff with the next candidate at ``R + 4``, a decision at ``W`` and one due at ``W + 1``, a crossing at
  ``W``, ``run`` written 0, single mode, ``clk_seg`` stopped in idle, and each domain reset alone in mid-holdoff
  with an access in the first cycle after it ends. One test of release 1.3 checked that clearing ``trig_en`` does
  not end a holdoff. Its clear now comes early in the next holdoff, so it still checks that a holdoff longer than
  16 bits runs out exactly, and then expects the outcome of release 1.4. Every other test of release 1.3 passes
  unchanged.
- Method (``doc/eco_disarm.rst``). The patch takes the old data net of each state bit AND a condition, with the
  fewest spare gates. The wires of changed nets are kept but for the pieces to lost pins, pins that join existing
  nets join after the global route, new wire is held to Metal2 to Metal4, and a cut branch that reaches Metal5 stays
  as an open stub held as special wire while the router works.
- Sign-off. ``signoff/ztu_disarm.toml`` (``ztu-disarm``) and ``signoff/ztu_g200_disarm.toml`` (``ztu_g200-disarm``)
  include the grades' locked limits, and their ``[frozen]`` tables hold the cells, clock tree, pins and outline of
  the released layout and the layers Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2. ``make signoff`` and
  ``make release`` now sign off the two changes; ``make signoff-eco``, ``make signoff-base`` and ``make
  grade-signoff-grade`` sign off releases 1.2, 1.1 and 1.3.
- Checks. The change's timing also times the reset's clear of ``trig_en`` into the state register. The change report
  counts the old wire of changed nets as kept, cut or moved. ``make disarm-lef-compare`` holds each changed abstract
  to its release's. Each new check has a bad input in ``make disarm-cases``. The leaf gate report of a change now
  reads the change's netlist, where release 1.2 read the base's.
- CI runs the 180 MHz and the grade's steps side by side and adds the patched sources of both changes with the
  sign-off checks lock, design, bench and mutants.
- Review. The behaviour and the plan were reviewed before the patch was written. Five findings, and two found while
  the bench was written, are in the design review with their fixes.

Cost of each change
===================

From ``make disarm-report`` and the spare report (runs disarm-1 and signoff-16).

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz (on release 1.2)
     - 200 MHz (on release 1.3)
   * - Spares taken
     - 2 AND2, 1 OR2 in clusters 3_6 and 4_7, no buffer
     - 2 AND2, 1 OR2 in clusters 3_8 and 4_8, no buffer
   * - Distance from the state register
     - 389 to 504 um
     - 24 to 53 um
   * - Nets rerouted, with pins left alone
     - 9, none
     - 10, none
   * - New wire
     - 956 um in 3 nets, 1,491 um added to 6 nets of the start
     - 82 um in 3 nets, 130 um added to 7 nets of the start
   * - Old wire of the changed nets
     - 144 pieces: 111 kept, 33 cut, none moved
     - 147 pieces: 116 kept, 29 cut, 2 moved by the router
   * - Masks
     - 7: Metal1 to Metal4, Via1 to Via3
     - 7: Metal1 to Metal4, Via1 to Via3
   * - Registers more than 300 um from a free spare flop of their domain
     - 299, as in release 1.2
     - 0

The grade's redesigned spare set served the change from the two clusters next to the state register. On the
180 MHz layout the HOLDOFF change of release 1.2 had used every usable gate within 300 um of it.

Figures against the releases
============================

Release columns from run signoff-14, change columns from run signoff-16 (the same layouts as runs disarm-1 and
signoff-15).

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz, release 1.2
     - 180 MHz, release 1.4
     - 200 MHz, release 1.3
     - 200 MHz, release 1.4
   * - Setup, slow corner, whole block
     - +0.241 ns
     - +0.234 ns
     - +0.437 ns
     - +0.437 ns
   * - Hold, fast corner, whole block
     - +0.064 ns
     - +0.064 ns
     - +0.042 ns
     - +0.042 ns
   * - Through the change, setup at slow and hold at fast (own timing)
     - +0.204 ns, +0.140 ns (HOLDOFF change)
     - +2.061 ns, +0.478 ns
     - none
     - +5.359 ns, +0.267 ns
   * - Reset's clear of ``trig_en`` into the state register, setup and hold (own timing)
     - not timed
     - +2.658 ns, +1.035 ns
     - not timed
     - +4.127 ns, +0.835 ns
   * - Cells added, removed, resized, moved
     - 0, against release 1.1
     - 0
     - a layout of its own
     - 0
   * - Idle standard-cell power (limit 15%)
     - 7.9%
     - 7.9%
     - 7.8%
     - 7.8%
   * - Coverage of lines and branches, mutants (all, control)
     - 99.4%, 99.5%; 26 of 30, 20 of 20
     - 99.4%, 99.5%; 26 of 30, 20 of 20
     - 99.4%, 99.5%; 26 of 30, 20 of 20
     - 99.4%, 99.5%; 26 of 30, 20 of 20
   * - Sign-off
     - SIGNOFF PASS ``ztu-eco``
     - SIGNOFF PASS ``ztu-disarm``
     - SIGNOFF PASS ``ztu_g200``
     - SIGNOFF PASS ``ztu_g200-disarm``

Clock insertion, skew, IR drop, outline and pins are those of the releases, since the cells, the clock tree and the
upper layers are unchanged.

Known weaknesses
================

- The project's own proof of the 180 MHz patch before routing (``make disarm-equiv``) ends without an answer, as
  that of release 1.2 does: the checker relates no register for the flops that release 1.2 holds through a
  multiplexer on a clock that passes the test clock multiplexer. A study found no setting that decides it without
  weakening the comparison. The sign-off command's equivalence check on the patched layout before routing
  (``make disarm-equiv-signoff``) decides it and refuses a wrong patch, and the whole sign-off proves the routed
  change. On the 200 MHz layout the project's proof decides.
- If ``clk_seg`` is stopped in idle during a ``clk_q`` reset and the host's first access after the release is a
  write that sets ``trig_en``, the holdoff runs on with the rest of its count. The interface specification gives the
  rule and the way round it; making the reset wake ``clk_seg`` would take gates on the free clock's enable logic.
- On the 180 MHz layout the gates stand 389 to 504 um from the state register, because release 1.2 took the spares
  near it. The old data net of ``state[1]`` keeps an open stub of 150 um, with its Metal5 piece, that ends where the
  register's pin was, so that Metal5 stays unchanged.
- The reset's clear of ``trig_en`` into the state register is timed by the project's own script with two
  ``clk_smp`` periods, from the reset register's enable. The sign-off command does not time paths through clear pins.
- On the 200 MHz layout the router moved two pieces of a tie net by one track beside a pin that the change cut.
- The bench does not follow a write of ``trig_en = 0`` that lands after it has judged a candidate with a history
  pass or the envelope, and it finds the stop of ``clk_seg`` only to within the 40 cycles of its status polls. The
  new tests keep clear of both (``tb/README.rst`` in the patched bench).
- The wrong-patch case of ``make disarm-cases`` gives its sub-make a stamp folder of its own, so it rebuilds the
  200 MHz layout stages, and the 180 MHz stages that the grade's floorplan reads, in place before its netlist stage.
  The rebuild is byte for byte (run signoff-16 read the releases' hashes after it) but costs about five minutes.
- The weaknesses of releases 1.2 and 1.3 stand: the 200 MHz grade's hold of +0.042 ns, no setup reserve on the
  grade, the 180 MHz set's 299 registers beyond 300 um of a free spare flop, and the nine masks of the HOLDOFF change.

What was not run
================

- A simulation of the routed netlists with delays (SDF), ATPG, dynamic IR drop and electromigration, fill density
  and chip-level timing.
- A hand check of the changed layouts' hand-off parasitics.
- The project's own proof of the 180 MHz patch with a decided answer.
