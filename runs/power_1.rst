============================================================
Run power-1: power recovery trials of the compact derivative
============================================================

Release 1.5's derivative used 56.92 mW on the workload at the typical corner (run signoff-18). Each trial below was
synthesized from its patch, laid out to the routed database, and judged by sign-off's slack and power checks alone
(``signoff run ... --only slack,power``, each with its own output folder). Ideas for the clock tree were judged at
the tree stage by the own estimate (``make power-estimate``), which simulates the workload on that stage's netlist
and reads the wires estimated from placement. A whole trial to sign-off's power takes about six minutes on eight
threads.

Own estimate against sign-off
=============================

On the routed release 1.5 derivative the own estimate gave 56.33 mW against sign-off's 56.92 mW, 1% lower in total,
but not group by group: registers 17.0 against 25.1 mW, SRAMs 19.7 against 13.2 mW, logic 8.41 against 8.37 mW. The
per-pin activity differs. A level copy in channel 1 is high in 96% of the own run and never in sign-off's, and a
flop's clock pin power depends on its output state. At the tree stage the own estimate of patch 1 fell by 3.54 mW
(56.54 to 53.00 mW), and sign-off's routed figure by 5.16 mW. The own estimate therefore ranks layouts and measures
correctly but understates savings in registers by about a third, and its tree-stage figures move by up to 0.5 mW
between placements of equal netlists.

Trials
======

.. list-table:: Routed trials, sign-off power and slack (setup at the slow corner, hold at the fast corner)
   :header-rows: 1
   :widths: 6 44 10 10 10 20

   * - Trial
     - Change from release 1.5
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Outcome
   * - 1
     - Patch 1: crossing groups, divider stages and level copies, ``min_quad`` and the history need gated
     - 51.76
     -
     -
     - Under the goal
   * - 2
     - Trial 1 with sizing recovery to 0.05 ns after the tree's setup repair
     - 51.49
     - −0.362
     -
     - The ``min_quad`` gate's enable, behind the whole minimum tree from ``cfg_zone_enable[6]``, missed
   * - 3
     - Patch 2 (no ``min_quad`` gate), recovery to 0.2 ns
     - 52.18
     - +0.304
     - +0.056
     - 0.32 mW of margin only
   * - 4
     - Patch 2, recovery to 0.05 ns
     - 52.16
     - +0.213
     - +0.060
     - Recovery gains nothing measurable
   * - 5
     - Patch 3: the upper bits of the granule numbers, the timebase and the zone evaluator's counts gated as well
     -
     -
     -
     - Stopped at global routing: one Metal4 gcell of the hub over its capacity by one track
   * - 6
     - Patch 3, second placement spread to 70% of the routing estimate, recovery to 0.05 ns
     - 51.75
     - −0.171
     - +0.054
     - ``u_trigger/gran_found`` to ``u_zone_eval/check_hist_hit[4]`` missed
   * - 7
     - As trial 6, recovery to 0.2 ns
     - 51.73
     - +0.039
     - +0.063
     - Met, with 0.04 ns of setup left
   * - M1
     - Patch 3's crossing interpolator part alone, spread 70%, no recovery
     - 52.46
     - +0.278
     - +0.068
     - Measure 1
   * - M2
     - M1 and the history need gate
     - 52.39
     - +0.563
     - +0.053
     - Measure 2
   * - M3
     - Patch 3 whole, spread 70%, no recovery
     - 51.79
     - +0.426
     - +0.055
     - Measure 3. Kept: the layout of release 1.6

Sizing recovery gave 0.27 mW in trial 2 and 0.06 mW in trial 7 against M3, while it took 0.39 ns of setup at
sign-off, since the flow's estimated wires read the hub's paths up to 0.4 ns better than extraction does. It was
not kept. The zone evaluator's gate of ``min_quad`` would save 0.24 mW, but any enable that follows the tree's
output ends a full ``clk_seg`` period behind the zone settings, so that gate was taken out.

While patch 3 was written, the equivalence proof refused a first version of the timebase gate with a counterexample
after three ``clk_q`` edges: its upper bits added 1 at every edge that reached them, and the test enable opens the
gate at any edge. They now add the low bits' carry themselves. A first version also gated the envelope's record
number, whose module holds the template SRAM, which the proof's model cannot hold. That gate was left out.

Clock tree
==========

.. list-table:: Tree trials on patch 1's placement, own estimate at the tree stage
   :header-rows: 1
   :widths: 40 15 45

   * - Tree
     - Power (mW)
     - Outcome
   * - As the flow builds it (skew bound 0.35 ns)
     - 53.00
     - Insertion 2.23 ns at most, skew 0.14 / 0.39 / 0.16 ns
   * - Without ``sg13g2_buf_16`` and without the skew bound
     - 52.40
     - ``clk_seg`` skew 0.87 ns (limit 0.6): the template's clock pin arrived 0.9 ns early
   * - Sink clusters of at most 40 um, without the skew bound
     - 53.78
     - 2,602 buffers instead of 1,197
   * - Without ``sg13g2_buf_16``, skew bound 0.35 ns, with recovery
     - 53.14
     - 0.40 mW above the same flow with ``sg13g2_buf_16``
   * - Skew bound 0.45 ns, with recovery
     - 53.01
     - 0.27 mW above the bound of 0.35 ns

Most of the tree's power is in its leaf level: on ``clk_fe`` 308 leaf buffers and 21 mm of leaf wire take 3.2 of
6.1 mW (own estimate), and a leaf buffer may drive no more than eight flops. No trial lowered the tree's power within
the skew limits, so the tree is built as in release 1.5.

Routing margin
==============

.. list-table:: First global routing of the release 1.6 netlist under other derates
   :header-rows: 1

   * - Metal2 over the rows / Metal4 and Metal5
     - Gcells over capacity
   * - 50% / 90% (the derivative's)
     - 0
   * - 50% / 87.5%
     - 0
   * - 50% / 85%
     - 2 in the hub (one Metal2, one Metal4)
   * - 45% / 85% (the released layouts')
     - 9 Metal2 gcells in the hub, from (324, 1036) to (446, 1202) um

The derivative does not close with the released derates. Its margin is Metal4 and Metal5 at 87.5% of their tracks,
and none on Metal2 over the hub's rows.

Not checked in this run: the other sign-off checks, which run signoff-19 ran on the kept layout.
