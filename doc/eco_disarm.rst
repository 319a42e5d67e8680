===========================================================
Metal-only change: clearing trig_en ends a holdoff
===========================================================

Release 1.4 lets a write of ``CTRL.trig_en = 0`` end a running holdoff (specification, "Trigger", and interface
specification, "Ending a holdoff"). The change is made in metal only on both released layouts: the 180 MHz layout
of release 1.2 and the 200 MHz layout of release 1.3. It takes spare cells that each layout holds, and no cell is
added, removed, resized or moved. Metal5, Via4 and every layer above them stay as they are, so the change costs at
most seven masks (Metal1 to Metal4 and Via1 to Via3). This note describes how the change is built and checked. The
results are in the run records disarm-1 and signoff-15, and in the release note.

The logic
=========

In ``ztu_trigger`` the holdoff state goes back to arming when the count is 0 or ``cfg_trig_en`` is 0. The counter
and its leaf clock gate are not changed: the gate's enable is low once the state has left the holdoff, so the
counter keeps the rest of its count, and the next decision loads ``HOLDOFF`` afresh. ``trig_armed`` needs
``trig_en`` already, so its function does not change. At gate level only the data inputs of the two state bits
change, and each new function is the old one cleared under a condition::

   state[1] D = old D AND trig_en
   state[0] D = old D AND (trig_en OR NOT state[1])

The second term only matters in the unused code ``2'b11``, which the RTL's default branch also covers.

Sources and start
=================

``rtl/`` and ``tb/`` stay at release 1.3, the frozen design that both layouts are built from. The RTL and bench
changes are ``eco/release_1.4.patch``. ``make disarm-sources`` applies it to copies of ``rtl/``, ``tb/`` and the
grade's design description in ``build/disarm/src`` (``build/g200/disarm/src`` for the grade), and points the
description and the fault patches at the copies. ``make disarm-start`` checks that the start is the released
layout byte for byte: the DEF and database of release 1.2 in ``build/eco`` against ``eco/release_1.2.sha256``,
and those of release 1.3 in ``build/g200`` against ``eco/release_1.3.sha256``. Both are rebuilt by make from
committed files. The 180 MHz start reads the layout scripts of release 1.2, recovered by ``make base``, and the
change itself reads the current ``flow/eco.tcl``.

The patched RTL is synthesized with the whole library, as the reference of equivalence and sign-off, and with the
spare kinds alone for a 5 ns period, as the source of the patch.

Deriving the patch
==================

``scripts/eco_patch.py --second`` compares the start's routed netlist with the spare-kind netlist, as for release
1.2 (``doc/eco.rst``), with these differences for a change on a layout that a change has used before:

- On the 180 MHz layout the flops that release 1.2 took are named after their registers first
  (``--base-record``), so that they pair with the new netlist. Their next state is compared with the gated next
  state of the new registers, and the script fails if it differs.
- A spare is free only while its inputs are tied, a flop by its data input alone.
- A point whose new function only clears (or only sets) the old one becomes the old net AND (or OR) a condition.
  The condition is one register or input of the point's support, or two of them in one gate, either inverted, and
  it is chosen for the fewest spare gates: an inverted term counts an inverter unless an existing net is proved to
  be its complement. On both layouts this takes ``NOT state[1]`` from the inverter that the trigger already has,
  so the change needs one OR2 and two AND2.
- A base net with far new loads gets a spare buffer only where a free one stands beside its driver.
- New nets are named ``disarm_net_N``, and the script fails if such a net exists already.

Cutting and keeping wires
=========================

``scripts/eco_prune.py`` reads the start's DEF and the library LEFs and works out, for every net that loses a pin,
which pieces of its wire must go. The pieces are the path segments, patches and vias of the DEF, with their shapes.
Pieces that land on a lost pin are cut, then every piece behind the cut whose removal leaves the kept pins joined,
working outward from the cut, since pieces overlap one another at joints. A piece on a held layer is never cut. A
branch that reaches a held layer is cut from the kept wire as if no layer were held, and its pieces up to the
held layers, with the pieces that touch them, stay as an open stub of the net. The script writes the kept pieces of
each net (``build/disarm/prune.tcl``), the stubs, and the changed nets that keep wire on held layers.

``flow/eco.tcl`` then works on the start's routed database in this order:

1. Open incremental global routing and apply the patch. A pin that joins an existing net leaves its old net at
   once but joins only after the global route, which would otherwise plan that net anew and take off parts of its
   wire. New nets are joined at once.
2. Give every changed net that has no wire on held layers the layer range Metal2 to Metal4. A net with wire outside
   its range would be routed anew, so nets that keep Metal5 get no range.
3. Close the global route, then rebuild the wires of the nets that lose pins from their kept pieces, join the
   waiting pins and apply the layer range to the joined nets.
4. Draw the open stubs as special wire of their nets, which the router neither moves nor takes off as dead ends.
5. Route in detail. The router goes on from the wires that are left and moves only the changed nets. Antenna
   violations would be cured with metal bridges alone. The stage fails on any routing violation or antenna
   violation left, and on any open, dead end or ring that the wiring check finds.
6. Put the stubs back into their nets' wires and check the routes again, where only the stubs' open ends may stand
   out.

The stage also fails if the cell count differs from the start's or a changed net with two pins or more has no
wire. ``make disarm-netlist`` writes the patched netlist and DEF before routing.

On the 180 MHz layout the old data net of ``state[1]`` (``eco_net_63``, made by release 1.2) reaches the register
over Metal5, and its branch to that pin is the one that keeps an open stub. Run disarm-1 lists the attempts that
led to this method.

Reports and checks
==================

- ``make disarm-equiv`` proves the patched netlist before routing equal to the patched RTL with the project's
  equivalence checker. It decides on the 200 MHz layout. On the 180 MHz layout it ends without an answer, as the
  release 1.2 proof does, because the flops of release 1.2 hold their value through a multiplexer on a clock that
  passes the test clock multiplexer, and the checker then does not take the RTL's leaf gates as enables. There,
  ``make disarm-equiv-signoff`` stands in: the sign-off command's equivalence check on the patched DEF before
  routing, which decides on both layouts.
- ``make disarm-timing`` times the worst setup and hold path through every new pin at the slow and fast corners,
  one corner a session, on the change's extracted parasitics. It also times the clear of ``cfg_trig_en`` by a
  ``clk_q`` reset through the new gates into the state register, with the clear arcs turned on, from the reset
  register ``u_reset_sync/q_aligned``. That register loads only at a ``clk_q`` edge, which is also a ``clk_seg``
  edge, so the path is given two ``clk_smp`` periods in that session only.
- ``make disarm-report`` compares the two DEFs: cells, spares taken by cluster and kind, nets rerouted, the layers
  whose shapes changed and the new nets' wire.
- ``make disarm-lef-compare`` holds the change's abstract to its released one in outline and pins.
- The spare report, the tree report and the leaf gate report read the record of every spare taken so far (on the
  180 MHz layout, release 1.2's record with the edits of this change merged in, ``record_all.json``).
- ``make disarm-cases`` shows the change report refusing a start with one cell moved, the timing refusing a pin
  that the layout lacks, the cut refusing an edit of a cell that the layout lacks, the abstract comparison refusing
  a pin moved by a track, and both equivalence checks refusing a patch that feeds the OR2 from ``cfg_run`` with a
  decided answer (the project's own checker on the 200 MHz layout only).

Sign-off
========

``signoff/ztu_disarm.toml`` (name ``ztu-disarm``) and ``signoff/ztu_g200_disarm.toml`` (name ``ztu_g200-disarm``)
judge the change. Each includes its grade's locked limits unchanged, names the patched sources and the netlist
synthesized from them, and has a ``[frozen]`` table with the released DEF as start, keeping ports, pins, pin order,
outline, clock tree and base layers, and the layers Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its
goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` to 0 and record
``nets_rerouted``.

``make signoff`` builds the release 1.1 base, the HOLDOFF change of release 1.2 and this change at 180 MHz, and
the release 1.3 layout and this change at 200 MHz. It signs off both changes and runs the project's own checks on
each, each on its bad input as well. ``make release`` runs both changes' sign-off under the release bars.
``make signoff-eco`` and ``make signoff-base`` sign off release 1.2 and the release 1.1 base, and ``make
grade-signoff-grade`` and ``make grade-release-grade`` the layout of release 1.3.
