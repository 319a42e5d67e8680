=============================================================
Run disarm-1: the release 1.4 change on both released layouts
=============================================================

This run built the change of release 1.4 (``doc/eco_disarm.rst``) on the released layouts: release 1.2 at 180 MHz
(``build/eco``) and release 1.3 at 200 MHz (``build/g200``). ``make disarm-start`` found both starts equal to the
releases' hashes (``eco/release_1.2.sha256``, ``eco/release_1.3.sha256``). The attempts below were made in scratch
folders with the same scripts, each on the routed start, and judged by the change report and, for the held layers,
by the sign-off command's frozen check alone (``--only frozen``). The kept method was then run by make in
``build/disarm`` and ``build/g200/disarm``.

The patch
=========

The first derivation rebuilt the whole next-state cone of the state register from the spare-kind netlist: 11
spares in 4 clusters on the 200 MHz layout. On the 180 MHz layout the script took the 16 flops of release 1.2 for
new registers and ran out of NAND2. Three changes brought it to one OR2 and two AND2 on both layouts:

.. code-block:: text

   patch: u_trigger/state[0]$_DFF_PP0_ D: old net eco_net_61 AND (u_regfile/cfg_trig_en OR _00519_), checked on the patterns
   patch: u_trigger/state[1]$_DFF_PP0_ D: old net eco_net_63 AND (u_regfile/cfg_trig_en), checked on the patterns
   patch: spares taken: 2 and, 1 or, in 2 clusters

- The flops of an earlier change are named after their registers and compared by their gated next state.
- A point that only clears takes the old net AND a condition, chosen for the fewest spare gates. A first form,
  ``trig_en OR NOT state[0]``, needed a spare inverter on ``state[0]``, whose output net carries Metal5 on the
  180 MHz layout. ``NOT state[1]`` comes from the trigger's own inverter (``_00519_``, ``_03033_``).
- A far load takes a buffer only beside its driver. With the old rule the 180 MHz patch took four buffers up to
  508 um from their drivers.

New nets first took the names ``eco_net_N``, which release 1.2 had used: on the 180 MHz layout the patch joined
the new gates to nets of release 1.2 and the router started from 114 violations. The script now names them
``disarm_net_N`` and fails on a name that the start has.

Keeping the wires, and the held layers
======================================

The release 1.2 method removes the wires of every changed net. Keeping them and letting the router go on from
them gave, on the 200 MHz layout:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Old pieces not kept (``cfg_trig_en``, ``state[0]``, the two data nets, three tie nets)
     - Masks
   * - Wires kept, stubs to lost pins left
     - 0, 1, 10 of 11, 6 of 7, 21 of 29 and more
     - 7
   * - Stubs cut by the project's cut, pins joined during the global route
     - 13 of 40 on ``cfg_trig_en``, 10 of 11 on a data net
     - 7
   * - Pins that join existing nets joined after the global route
     - 0 and 0, and 5 pieces of one tie net beside a cut pin
     - 7

The cut first dropped only pieces with at most one neighbour, which left whole runs of wire behind the cut where
segments meet vias at their joints. It now drops a piece wherever the kept pins stay joined without it, working
outward from the cut.

On the 180 MHz layout the data net of ``state[1]`` reaches the register through a branch with 12.5 um of Metal5 and
two Via4, so the cut must not take the branch's upper part. Changes of Metal5 and Via4 by attempt, from the frozen
check or the change report:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1. Cut below the held layers, the rest left as an open stub
     - the router takes the stub off as a dead end: 4 Metal5 and 8 Via4 shapes
   * - 2. The branch handed to the new net of the pin, cut at the junction
     - 26 routing violations at the start, 18 neighbours moved: 12 Metal5 and 19 Via4 shapes
   * - 3. The condition gate at the driver's end, so that the old net keeps its wire to the pin
     - the router routes that net anew from the new driver: 2 Metal5 and 4 Via4 shapes
   * - 4. The open stub put back after routing
     - 12 to 19 violations against the new wire, which the router had laid where the stub was
   * - 5. The stub's held pieces as a net of their own during routing
     - the sign-off frozen check reads the shapes per net (``disarm_island_1`` new, ``eco_net_63`` gone), and
       ``state[0]`` and ``cfg_trig_en`` took a new Via4 each for their far branches
   * - 6. As 5, with the layer range Metal2 to Metal4 on every changed net
     - ``state[0]``, which has Metal5, is routed anew under its range (frozen: Via4 gone)
   * - 7. As 5, with the fewest-gate condition, so that no net with Metal5 gains a pin
     - frozen check passes on every layer, but the extraction refuses a net with metal that reaches no pin
       (RCX-0577)
   * - 8. The stub kept on its own net and held as special wire of that net during routing
     - frozen check passes, extraction reads it, the router's own check finds only the stub's open ends

Attempt 8 is the method kept. Both layouts then change Metal1 to Metal4 and Via1 to Via3 only:

.. code-block:: text

   180 MHz (make disarm-report)
   Cells: 121419, added 0, removed 0, changed in master or place 0
   Spares taken: 3 in 2 clusters: and 2, or 1 (clusters 3_6 and 4_7)
   Nets rerouted: 9, of which 0 have pins that the change left alone
   Layers whose shapes changed: Metal1 19, Via1 19, Metal2 101, Via2 41, Metal3 92, Via3 39, Metal4 31
   Old wire of the changed nets: 144 pieces, 111 kept, 33 cut to lost pins, 0 moved by the router
   New nets: 3, 956 um of wire; longest disarm_net_3, 545 um

   200 MHz (make GRADE=200 disarm-report)
   Cells: 120955, added 0, removed 0, changed in master or place 0
   Spares taken: 3 in 2 clusters: and 2, or 1 (clusters 3_8 and 4_8)
   Nets rerouted: 10, of which 0 have pins that the change left alone
   Layers whose shapes changed: Metal1 19, Via1 19, Metal2 49, Via2 21, Metal3 31, Via3 10, Metal4 5
   Old wire of the changed nets: 147 pieces, 116 kept, 29 cut to lost pins, 2 moved by the router
   New nets: 3, 82 um of wire; longest disarm_net_3, 52 um

The two pieces moved on the 200 MHz layout belong to a tie net (``spare_4_8_low_0``), whose jog the router moved
by one track beside the AND2 input that left it. The route and its wiring check take 9 to 11 s a layout.

Equivalence and timing
======================

``make GRADE=200 disarm-equiv`` proved the patched netlist equal to the patched RTL in under a minute, and refused
the wrong patch (the OR2 fed from ``cfg_run``) as not equivalent. On the 180 MHz layout the proof ended without an
answer after 360 s, as the proof of release 1.2 does: the checker pairs no relation for ``hold_count[16]`` to
``[23]`` and ``cfg_holdoff[16]`` to ``[23]``, whose spare flops hold through a multiplexer on a clock that passes
the test clock multiplexer. A separate study of that proof found no setting that decides it without weakening
the comparison (hints, clock gates as cells or as enables, named resets, the test clock multiplexer as a box,
``test_mode`` held). The sign-off command's equivalence check on the patched DEF before routing passed on both
layouts in 23 to 25 s and failed on the wrong patch.

Timing of the change on its extracted parasitics (``make disarm-timing``):

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz
     - 200 MHz
   * - Worst setup through the change, slow corner
     - +2.061 ns (``state[0]`` D)
     - +5.359 ns (``state[0]`` D)
   * - Worst hold through the change, fast corner
     - +0.478 ns
     - +0.267 ns
   * - Clear of ``cfg_trig_en`` into the state register, setup at slow, hold at fast
     - +2.658 ns, +1.035 ns
     - +4.127 ns, +0.835 ns
   * - Worst of the block, setup at slow, hold at fast
     - +0.197 ns, +0.060 ns
     - +0.431 ns, +0.045 ns

The clear path first read -2.050 ns on the 200 MHz layout, because the timing session gave it one ``clk_smp``
period from the reset register to the state register. That register loads only at a ``clk_q`` edge, and the next
``clk_seg`` edge is two ``clk_smp`` periods later, which the session now applies to this path alone. The new
connections hold at the fast corner with 0.27 ns or more, and the 200 MHz grade's thinnest hold path (+0.045 ns,
0.042 ns in release 1.3) does not pass through them.

What was not run here: a simulation of the routed netlists with delays, and the project's own proof of the 180 MHz
patch with a decided answer.
