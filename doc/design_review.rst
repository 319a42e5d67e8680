=========================
Winneba-ZTU design review
=========================

The plan was reviewed before design work by reviewers who had taken no part in it and had only the statement of
work and the plan. They worked concrete cases through it (area and pins against the floorplan, timing budgets,
the clock and power plans, and the design's own hazards) and reported only faults they could show. A second review
of the fixed plan found six more cases. Every finding below is fixed in the specification, and each names the
testbench run or layout check that covers it. Later changes to the architecture get the same review.

Testbench runs are named by their ``+test`` argument. Layout checks are the floorplan check script, the sign-off
grid and macro checks, and placed timing.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At ``k = 1``, clearing run closes both gates while ``seg_valid`` is high, so the east neighbour takes the
       frozen record every cycle. A readback in stop clocks ``clk_seg`` and writes that record into the history
       being read. On restart the stored sample 100 against a new 900 with a level of 500 gives a false crossing.
     - high
     - Ordered stop: the front end stops first and ``clk_seg`` runs until the history write and the segment buffer
       are empty with ``seg_valid`` low. A run flag on the free branch qualifies capture, and restart starts the
       decimator and the crossing units empty.
     - decimation (stop and restart at ``k = 1`` with a readback during stop), idle
   * - 2
     - With ``rst_seg_n`` alone, the readback port accepts channel 2 address 100 and never answers. A template write
       acknowledged during the reset is lost. With ``rst_q_n`` alone, the queue's read pointer returns to 0 with the
       write pointer at 37, and 35 delivered records go out again.
     - high
     - A port refuses every transfer that would reach logic in reset, whatever its own clock. State shared by two
       domains is cleared by either reset.
     - resets
   * - 3
     - At ``k = 1`` with a must-not zone 100 to 10 segments before the trigger, a candidate 5 segments after idle
       exit is judged on segments from before idle. After ``rst_n`` the history holds power-up data. After ``k``
       changes from 15 to 1 while armed, the window spans about 18 ms instead of 1.1 us.
     - high
     - The history counts segments written since the last reset or gap, and a candidate is ignored until the count
       covers the deepest window before the trigger. Decimation and levels change only while stopped.
     - mixed, resets (a candidate just before and just after the count is reached)
   * - 4
     - Windows on the segment grid: a one-segment must-not window after the trigger covers samples 30 to 61 after a
       crossing at sample 2 of its segment, but 1 to 32 after one at sample 31. The same glitch passes or fails by
       where the edge fell.
     - high
     - Windows count in samples from the trigger's crossing sample, which alone decides the covered pieces and is
       known one stage after the input register. The latency budget is unchanged.
     - decimation (one waveform shifted a sample at a time across a segment edge), latency
   * - 5
     - Rotated upright, the history banks turn their Metal4 supply pins horizontal, parallel to the Metal5 stripes,
       which then cross none of them. The banks have no supply.
     - high
     - Every macro is unrotated (R0 or MX) in an east column of back-to-back pairs facing shared pin channels.
     - floorplan check script, sign-off grid and macro checks
   * - 6
     - A 500-segment pass at ``k = 1`` starts 12 entries ahead of the writer. If readback takes port B every second
       cycle, the writer reaches the pass after about 24 cycles. Reads then return segments 512 newer with good
       parity, and ports A and B meet on one address, which the macro does not handle.
     - medium
     - The pass has strict priority on port B and ``rb_req_ready`` stays low while it runs. A readback of the
       address written in the same cycle waits one cycle.
     - readback_pass (the design asserts that the pass and write addresses never meet)
   * - 7
     - A must-not zone 500 to 401 segments before the trigger with a must zone 0 to 3 after it: the pass reads 100
       segments after the trigger, so the qualifier comes about 97 cycles after the last window closes.
     - medium
     - The 78 ns bound applies to zones after the trigger. With windows before it, the qualifier comes at most 7
       ``clk_seg`` cycles after the later of the last window's close and the end of the pass. A live intersect
       store (4,096 flops, about 260,000 um2) would remove the condition and is not built.
     - mixed (``mixed_latency_margin``), latency
   * - 8
     - At ``k = 1`` a segment has 2,048 positions at 1/64 sample, which needs 11 bits, and ``fine`` has 10.
     - medium
     - ``fine`` is the position at 1/64 sample shifted right by ``k``.
     - decimation (readback of crossings at known positions, ``k = 1`` and larger)
   * - 9
     - A falling trigger with a 5-sample positive glitch in one block: the encoder reports the rising crossing at
       sample 4, the trigger rejects it by slope, and the falling edge at sample 9 is never a candidate.
     - medium
     - Transitions are masked by the level's slope before the priority encoder. The history records level 0 with
       its slope.
     - latency (falling slope with a pulse shorter than a block)
   * - 10
     - 5,600 scan flops at 63.5 um2 already take 355,600 um2, and the other cells bring the total to about 616,000
       um2, above the first estimate of 470,000.
     - medium
     - The core estimate becomes about 1346 by 2018 um, and the floorplan is given in fractions of the width.
     - first synthesis (outline recomputed), floorplan check script (utilization and aspect)
   * - 11
     - The clock root between two upright banks had at most 72 um, all inside the banks' 40 um halos.
     - medium
     - The root sits in the hub at mid-height near the ``clk_smp`` pin.
     - floorplan check script, placed timing (insertion delay and skew)
   * - 12
     - One restoring step takes about 1.5 ns and a ``clk_smp`` stage leaves about 4.45 ns, so three stages hold
       five steps with the pair select and subtractions, one short.
     - medium
     - The fraction arrives four stages after the sample position, off the qualifier's path. History and timestamp
       take it one cycle later.
     - placed timing (slow corner), latency

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A domain reset asserted alone near a ``clk_smp`` edge clears the run state inside a root gate's setup window,
       so the gate can clip a pulse. ``rst_seg_n`` changes SRAM controls at an edge of a running domain.
     - high
     - Domain resets assert and release synchronously on the free branch. Only ``rst_n`` asserts asynchronously.
     - resets, and the sign-off slack check, which times recovery and removal of the synchronized resets at
       both corners
   * - 2
     - At ``k = 3`` a window ending inside a segment waits for the segment to close, and the qualifier comes after
       100.5 ns, above 78 ns.
     - high
     - The live zone compare works on granules of two blocks at every ``k``, so latency does not depend on ``k``.
     - latency (``k = 3``, window ending in a segment's first cycle)
   * - 3
     - With ``seg_ready`` low, segments are lost with no defined outcome and no way to find them.
     - medium
     - The newest whole segment is dropped with a sticky error, and the new port ``seg_num`` (counted like
       ``trig_seg``) shows the gap.
     - backpressure
   * - 4
     - A stop in mid-evaluation or ``rst_smp_n`` leaves a gap in the samples, and a trigger is qualified on windows
       that span it.
     - high
     - Any invalid granule cancels the candidate with its zone, envelope and pass state and restarts the history
       fill. ``rst_smp_n`` makes a gap.
     - resets, decimation (stop)
   * - 5
     - The front-end clock stops with samples still in its pipeline.
     - medium
     - Each block carries a valid bit, the front-end gate closes only after a drain of 15 cycles, and restart
       starts empty.
     - decimation (stop and restart), idle
   * - 6
     - A crossing between two blocks (at ``i = 0``) has no consistent time or segment.
     - medium
     - ``T = (p - 1) * 64 + frac`` with ``p = 16*B + i``, borrowing from the block number. Every unit places the
       crossing in the segment of its later sample, and ``fine`` counts from the sample before the segment.
     - decimation, latency

Leaf clock gate review
======================

The plan for the leaf clock gates was reviewed in the same way before its RTL was written. The failing cases
below refer to the plan as reviewed, in which one gate could drive up to 137 flops.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The granule control of ``ztu_sample_ctrl`` (137 flops) behind one gate needs at least 18 buffers under the
       library's fanout limit of 8 and the tree builder's clusters of 8, so two buffer levels sit under the gate.
       At the slow corner that adds 0.76 to 0.84 ns, against 0.54 to 0.60 ns for 31 flops under one level. The
       balanced tree then moves every ``clk_smp`` sink to about 2.6 ns before wire delay, 0.1 ns inside the
       2.7 ns limit, and every enable loses about 0.9 to 1.1 ns instead of the planned 0.75 ns.
     - medium
     - Every leaf group holds at most 64 flops, so exactly one buffer level sits under each gate (about 0.55 to
       0.6 ns). The granule control is split into its three stages, the history and envelope records, the pass
       window, the stream output and skid entry and the queue output are split as the specification lists. The
       leaf gate report shows 4 to 64 flops a gate on the synthesized netlist.
     - clock tree check of run route-2 (insertion at most 1.99 ns at the slow corner), clocks check of sign-off
   * - 2
     - A gate that drives 10 flops or fewer gets no tree from the tree builder, and one that drives 9 or 10 flops
       directly breaks the fanout limit of 8. In the plan 30 of 98 gates drove 4 to 10 flops. In the RTL as built
       31 of 109 do.
     - high
     - The tree builder puts a buffer level under every gate, also under the smallest ones (none of the 109 drives
       a register directly in run route-2). The clock tree stage fails if a clock gate drives a register directly
       or more than eight loads.
     - clock tree stage of the flow, clocks and electrical checks of sign-off
   * - 3
     - A planned testbench item asked that forcing each enable to 1 be caught. For ``u_leaf_gate_read`` and
       ``u_leaf_gate_check`` that gives back the behaviour without leaf gates. For the history and envelope
       records, ``sum_start``, ``pass_rd_addr``, ``reads_left``, ``hold_count`` and ``base_seg`` a spurious load
       can be shown never to reach an output, and for ``time_hi`` and the template request it almost never does.
       Those mutants are equivalent and would always survive.
     - medium
     - Enable mutants drop one OR term of an enable or force it to 0. Forcing to 1 is kept only where a spurious
       load is visible (counters, pointers, configuration registers, ``hist_fill``, ``entry``, the candidate,
       ``template_staged`` and the queue staging).
     - mutants check of sign-off, random-start netlist runs of sign-off (reset terms of the enables)
   * - 4
     - The leaf gate and its buffer level add about 0.6 to 0.76 ns of clock path that a launching and a capturing
       register in different domains do not share. With 5% OCV that is about 0.08 ns of setup pessimism at the
       slow corner and 0.03 ns of hold at the fast corner on cross-domain paths.
     - low
     - The specification states the pessimism, and the flow keeps its 0.1 ns hold margin.
     - slack check of sign-off (setup and hold at both corners with OCV)

Spare cells, scan enable and reset tree review
==============================================

The plan for the base of release 1.1 (spare cells, a scan enable timed in shift mode and designed reset trees)
was reviewed before its scripts were written, by a reviewer who had no part in it and had the statement of work,
the change request and the specification. The reviewer recomputed the figures from the placed and routed layout of
release 1.0. The scan enable section held. The spare and reset sections were fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each cluster tied all 29 spare inputs to one ``sg13g2_tielo``, against the kit's fanout limit of 8, so every
       cluster would fail the fanout check of sign-off.
     - high
     - Two low ties of eight loads each and one high tie per cluster. The second flop of a cluster takes its
       ``D`` from the high tie.
     - spare report (tie fanout), electrical check of sign-off
   * - 2
     - Synthesis leaves the ``clk_q`` reset mux active high, and 955 of its 957 loads take it through 79 single
       inverters. A tree of buffers would have ended at those inverters, and repair could still restring the
       911 reset pins behind them.
     - high
     - The tree builder removes buffers and inverters alike, keeps the polarity each load needs and builds one
       tree for each sense, the inverted one with an inverter at its root.
     - tree report of run base-1 (stages and loads per root), equivalence check of sign-off
   * - 3
     - The queue and readback reset joins the ``clk_seg`` and ``clk_q`` resets in one gate. As a leaf load of both
       trees it would sit 8 stages from the muxes, and it also drives the enables of 8 leaf clock gates, whose
       estimated arrival of 4.5 ns left no margin. The plan's 1 ns for four stages also left out the 1.9 mm root
       nets.
     - high
     - The joining gate takes both resets at the roots of their trees, and its output gets a tree of its own. The
       plan now budgets about 2.5 ns with the wire.
     - tree report of run base-1 (recovery, removal and arrival per root), slack check of sign-off
   * - 4
     - With one flop of one domain per cluster, the eight nearest clusters hold only 6 ``clk_q`` flops, and the
       HOLDOFF change needs 10 to 11 clusters up to 364 um away.
     - medium
     - Clusters in tiles with at least 20 registers of both ``clk_seg`` and ``clk_q`` carry a second flop, one of
       each. The example takes 19 clusters within 308 um in run base-1.
     - spare report (worked example)
   * - 5
     - Choosing flop domains by majority leaves 11 ``clk_free`` and 3 ``clk_q`` registers more than 300 um from
       a spare flop of their domain, and gives one spare flop to ``clk_free``.
     - medium
     - Domains are chosen by coverage against a 250 um reach, with 50 um left for placement, and ``clk_free``
       gets no spare, with its reason in the specification.
     - spare report (flop reach)
   * - 6
     - The set of 93 clusters of 17 cells was 4.5% of the cell area, against about 1 to 2%, and was shown as
       1.7% only by dividing by the row area.
     - medium
     - Clusters shrink to one cell of each kind and the ties (12 cells, 2.65% of the cell area with the second
       flops). A staggered grid of the same reach needs as many clusters, because the macro column cuts most
       tiles, so the set stays above 2%. The specification gives both shares.
     - spare report (share of cell area)
   * - 7
     - Every leaf of the planned reset trees drove exactly 8 loads, so an ECO flop could not take its reset from
       a leaf without breaking the fanout limit or adding a buffer to a kept tree.
     - medium
     - Reset tree leaves drive at most seven loads, so every leaf has one free slot.
     - tree report of run base-1 (largest fanout per tree)
   * - 8
     - The plan named no sign-off allowances for the unloaded spare outputs and the constant spare flops, its
       report would pass a layout with one of 53 clusters removed, and the chain figures were those of release
       1.0.
     - medium
     - The report requires a complete cluster in every tile with rows, so removing any cluster fails it (kept
       as a make case). The specification gives the chain lengths with the spares and the equivalence argument.
       The sign-off run needed no allowance (run signoff-7).
     - spare report case, sign-off run signoff-7

HOLDOFF change review
=====================

The plan for the metal-only change of release 1.2 (``doc/eco.rst`` before its scripts) was reviewed by a reviewer
who had no part in it and had the statement of work, the change request, the plan and the routed layout of release
1.1. The reviewer recomputed cones, distances and fanouts on that layout. The plan was fixed as below before the
scripts were written, and items 3, 6 and 10 met the cases that were foreseen.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Random signatures almost never put address 5 on ``reg_addr`` during a read, so the read-back of bits 23 to
       16 would not be found as changed, and a read multiplexer net could match an old one by chance.
     - high
     - A point is changed where its cone in the new netlist reads a new register, as well as where signatures
       differ. Two pattern groups draw each bus as a small word, so address decodes are hit. A cut whose support
       has 22 variables or fewer is proved by truth table. A larger one needs 16 ones and zeros, and rests on the
       equivalence checks.
     - patch log of run eco-3 (all cuts proved exactly), equiv and rtl of sign-off
   * - 2
     - Cones copied from the spare-kind netlist cut only at register outputs, because 2-input gates rarely share
       nets with the base's complex cells. ``reg_rdata[16]`` alone took 155 gates, and the first derivation 700.
     - high
     - A point that one new register bit changes becomes its old net OR (the bit AND the difference), with the
       difference matched to a base net (the HOLDOFF read select). Synthesis buffers are dropped. The patch has
       89 gates before fan-out buffers, with 24 MUX2 as the worked example planned.
     - patch log and change report of run eco-3
   * - 3
     - Spares, their ties and the reset trees are kept, so the database refuses the edits (ODB-0369 to 0373).
     - high
     - ``flow/eco.tcl`` lifts the flag of each edited cell and net, and sets it again after routing, because the
       router also leaves kept nets unrouted. The stage fails on any of those messages.
     - log of the change stage, tree report (kept trees)
   * - 4
     - The spare report and the tree report fail every taken spare, and flop reach cannot hold once 16 flops are
       taken.
     - high
     - Both reports, and the leaf gate report, read the change record. Taken spares are checked against it, free
       ones as before, and reach and coverage become figures of the free set.
     - ``spare-report-eco-case``, ``tree-report-eco-case``, the leaf gate case, the checks of ``make signoff``
   * - 5
     - Edits made before incremental routing starts are not seen by the router, which also moves neighbours, so
       nets rerouted exceed the nets whose pins change.
     - medium
     - Incremental mode opens before the edits. Nets rerouted and the layers changed come from a comparison of
       the two DEFs, which lists the neighbours that the router moved.
     - change report (``make eco-report``)
   * - 6
     - Each register's gate enable had one load, and eight hold multiplexers would take it to nine, over 300 um.
     - high
     - New loads go in groups of at most four behind a spare buffer. A base net that keeps its own loads and gets
       new ones more than 80 um away is buffered beside its driver. Every path through the change is timed at
       both corners.
     - ``make eco-timing`` of runs eco-1 to eco-3, electrical check of sign-off
   * - 7
     - The taken flops keep their spare names, so the checks cannot pair them with the RTL registers, and a held
       flop on the free clock does not match a flop behind a clock gate.
     - high
     - The output net of each taken flop gets its register's name. The own proof reads a copy with the flops
       renamed and compares clock gates as enables.
     - equiv and rtl of sign-off. The own proof (``make eco-equiv``) ends inconclusive and is listed as a miss.
   * - 8
     - The base can drift from release 1.1: another thread count, later edits of scripts, or a wrong patch.
     - medium
     - Layout stages always run with 8 threads. The recovered sources are checked against the release's hashes,
       and ``base-check`` compares the DEF, the database and the netlist with those of run base-1.
     - ``base-check`` in ``make signoff``, ``base-case`` in CI
   * - 9
     - A second configuration named after the base, a shared record and fault patches on the new RTL would break
       the lock, record and fault checks of the base.
     - medium
     - The change is judged by ``signoff/ztu_eco.toml`` (name ``ztu-eco``). ``signoff/ztu.toml`` judges the base
       from its own sources and fault patches, which ``make base`` writes.
     - lock check of both configurations, CI
   * - 10
     - The spares hold no diode, so rerouted nets could break the antenna rules with no cure.
     - medium
     - The change is routed without the router's antenna cure, then repaired with metal bridges alone and routed
       again. The stage fails on any violation left and on any added cell.
     - log of the change stage, antenna check of sign-off
   * - 11
     - Hold at the fast corner is +0.064 ns in the base, and the new flops are clocked from the free branch.
     - medium
     - Every path through the change is timed at both corners before sign-off.
     - ``make eco-timing``, slack and clocks checks of sign-off
   * - 12
     - With ``scan_en`` held at 0, scan enable nets and tie nets look constant, and a delay cell's output equals
       its input, so any of them could become a cut.
     - medium
     - Cuts exclude nets that change with ``scan_en``, constants, tie and delay cell outputs, kept trees, clock
       nets and spares. Constants of the patch come from the cluster's own ties.
     - tree report, spare report (tie fanout)
   * - 13
     - The frozen clock tree might count the re-driven enable of the trigger's holdoff clock gate.
     - low
     - Left as planned. Sign-off's frozen check passed with no ``except``.
     - frozen check of runs signoff-9 and signoff-10
   * - 14
     - Two taken flops shared one nearest free reset leaf.
     - low
     - Leaves are assigned jointly with their free slots, by the function of the reset net, and the tree report
       checks the domain and the limit of 8 loads.
     - tree report of ``make signoff``
   * - 15
     - The plan said nothing of tests, run times, ``trig_en`` (which does not end a holdoff), a netlist guard,
       dead logic and the spares left.
     - medium
     - The bench gained three sections and the specification the exact end of a holdoff. The change report fails
       on any added, removed or moved cell. The old nets that the change leaves without loads are counted, and
       the release note gives the spares left.
     - bench runs ``latency``, ``resets``, ``regport``, change report, ``doc/release_1.2.rst``

200 MHz grade review
====================

The plan of the 200 MHz grade (clocks, budgets, constraints, flow and spare set, before any layout script was
changed) was reviewed by a reviewer who had no part in it and had the statement of work, the specification, the
plan, the grade's limits and the sign-off timing of releases 1.1 and 1.2. The reviewer moved every reported path
to the grade's periods, each by the change of its own period, and worked the cases that the plan listed first:
the worst 180 MHz path, the phase outputs, the insertion delay bound, the numbers that carry the period and the
fast-corner hold. Of these, only the numbers that carry the period are a fault. The worst path (+0.13 ns), the
phase outputs (+1.45 ns, 1.40 of the 2.85 ns used, the phase flops clocked 0.01 to 0.03 ns ahead of the mean),
the recovery paths (+1.43 ns), the pulse widths (2.44 ns of flop high phase against 0.08 needed) and the SRAM
paths (+0.48 ns or more) hold at 5.0 ns, and hold is a same-edge check that the period does not enter. The
findings below were fixed in the plan before the layout scripts changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The register port read path keeps its 12 ns outside the block, so it loses the whole 2.22 ns of the
       ``clk_q`` period. ``reg_addr[8]`` to ``reg_rdata[23]`` had +1.483 ns at 22.22 ns on release 1.1 and used
       8.14 ns where the grade leaves 7.4 ns, so -0.74 ns, with 17 read data bits negative. The plan ranked the
       front end first.
     - high
     - The register port read path is the grade's first timing risk. Synthesis and repair see the grade's
       constraints, which carry the unchanged budget, and the path is read by class at placement and after
       routing. The interface answers on the edge that first samples the request, so no cycle can be added.
     - runs g200-1 (read path by class, +1.056 ns) and signoff-14
   * - 2
     - Paths on 10 ns lose 1.11 ns, not 0.555. The zone evaluator's compare paths, ``cfg_zone_start[1]`` to
       ``check_live_hit[0]`` (+1.146 to +0.036 ns), ``gran_valid`` to ``check_hist_hit[3]`` (+0.108 ns) and
       ``cfg_k[0]`` to ``check_hist_hit[5]`` (+0.121 ns), come before the plan's second risk.
     - medium
     - The compare paths are the second risk, read by class after routing. The routed change of release 1.2
       moved them by 0.03 to 0.05 ns, so they need that margin after routing.
     - runs g200-1 (+0.638 ns) and signoff-14 (+0.437 ns, the grade's worst path)
   * - 3
     - The root gates' enables come from ``clk_free`` leaves and are captured at the root, so every 0.1 ns of
       insertion below the root costs 0.105 ns of their slack. ``drain[1]`` to ``u_gate_fe`` has +0.509 ns at
       5.0 ns and fails above about 2.3 ns of insertion, well inside the 2.7 ns limit.
     - medium
     - The grade's tree is built by the same commands as that of release 1.1 (2.03 ns) and reaches 2.05 ns, and
       the clock gating checks of sign-off time these enables in every run. ``u_gate_fe``'s enable has +0.970 ns
       in run g200-1.
     - runs g200-1 and signoff-14 (gating slack), clock tree report
   * - 4
     - The spare plan claims that a detour of 0.25 ns fits the ``clk_seg`` and ``clk_q`` logic. The routed change
       of release 1.2 cost 1.25 ns on ``reg_rdata[22]`` and 4.5 ns on the holdoff borrow, which would be -1.98 and
       -0.76 ns at the grade's periods, and no domain of the grade keeps 0.25 ns in reserve.
     - medium
     - The specification states the measured cost of the change of release 1.2 and that a metal-only change on
       the grade needs its own timing closure. No reserve is claimed.
     - specification, spare cells
   * - 5
     - Figures that carry the 180 MHz period stand in the specification and the integration notes (4.45 ns a
       stage, the latency in ns, 0.67 ns of spare slack, the recovery budget, the history pass lead, the enable
       paths) and in the reset output bench (5.555 ns).
     - low
     - The grade's constraints derive both bounds from the period. The specification gives both grades' figures
       in one table, and the reset output bench takes the period from the design file.
     - specification, grade constraints, reset output check

Release 1.4 change review
=========================

The behaviour of release 1.4 (a write of ``trig_en = 0`` ends a holdoff, in the specification and the interface
specification) and the plan of its metal-only change were reviewed before the patch was written, by a reviewer
who had no part in them and had the statement of work, the specification, the plan and both released layouts. The
reviewer worked the cases that the plan listed first: the counter behind its own leaf gate, the crossing of
``trig_en`` from ``clk_q`` to ``clk_seg`` at both grades, the free spares near the holdoff logic, room on Metal1 to
Metal4 in the hub, and the nets that gain or lose a load. Two more faults in the specification were found while the
bench was written from it (6 and 7).

Cases that held: the counter needs no clear, since the holdoff state is entered only by a decision, which reloads
the count at the same edge, and no register reads the count. The first ``clk_seg`` edge to see the new value is
``W + 1`` at both grades, one ``clk_seg`` period after the write (11.11 and 10.0 ns). Within 50 um of the state
register Metal4 is 61 to 67% used, Metal2 39 to 50% and Metal3 about 14%. The gate form matches the patched RTL
in all four state codes, the state flops keep their own scan multiplexers, and the rows of the case table for a
decision at ``W``, a decision due at ``W + 1``, 0 then 1 at port speed, ``run`` written 0, single mode and the
``R + 4`` rule hold against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - On the 180 MHz layout the net that drives ``state[1]`` (``eco_net_63``, made by release 1.2) reaches the
       register through a branch of 150.5 um that serves that pin alone and holds 12.5 um of Metal5 and two Via4.
       Cutting the branch, as the plan says, changes Metal5 and Via4, so the change costs nine masks and fails its
       ``[frozen]`` layers. ``state[1]``'s output net carries 73.9 um of Metal5 as well.
     - high
     - The branch is cut from the kept wire below the held layers, and its pieces up to them stay as an open
       stub of the net, held as special wire while the router works. The condition takes ``NOT state[1]`` from the
       existing inverter (``_00519_``, ``_03033_``), so the output nets of the state register gain no load.
     - runs disarm-1 and signoff-15 (frozen layers)
   * - 2
     - On the 180 MHz layout no free AND2, OR2, NAND2, NOR2, MUX2 or buffer lies within 300 um of the state
       register, only 3 INV and 7 XOR2. The nearest usable gates are 352 to 384 um away, and the nearest free buffer
       508 um, so each state data path gains about 700 um of wire and a buffer beside a far driver cannot be had.
     - medium
     - The patch takes one OR2 and two AND2 from clusters 4_7 and 3_6 and no buffer. A buffer for far loads is
       taken only where one stands beside the driver. The state data paths are timed on the routed change at both
       corners.
     - runs disarm-1 and signoff-15 (change timing)
   * - 3
     - The case "a 0 overwritten with 1 while ``clk_seg`` is stopped in idle ends nothing" cannot happen: every
       accepted register write wakes ``clk_seg`` for at least three edges, which all see ``trig_en = 0``, and the
       earliest write of 1 comes two ``clk_q`` edges later.
     - medium
     - The specification and the interface say that the write wakes ``clk_seg``, so the holdoff ends at ``W + 1``
       also in idle.
     - bench, test ``latency`` part ``stopped``
   * - 4
     - A ``clk_q`` reset alone in idle does not end the holdoff when the first write after the release sets
       ``trig_en``: the reset wakes nothing, so no ``clk_seg`` edge sees the cleared ``trig_en``, and the trigger
       stays blind for the rest of the count.
     - medium
     - Stated as an exception in both documents, with the advice to write another register, or ``CTRL`` with
       ``trig_en = 0``, before arming. Adding the reset to the wake of ``clk_seg`` would take gates on the free
       clock's enable logic and was not done.
     - bench, test ``latency`` parts ``idle_reset`` and ``idle_write``; known weakness in the release note
   * - 5
     - The clear of ``cfg_trig_en`` by a ``clk_q`` reset reaches the state register through the new gates, and no
       timing run looks through a register's clear pin.
     - low
     - The change's own timing turns the clear arcs on and times the path from the reset register through the
       clear pin to the state register, with the two ``clk_smp`` periods that the reset register's enable gives.
     - ``make disarm-timing``, runs disarm-1 and signoff-15
   * - 6
     - A readback request after a ``clk_q`` release also wakes ``clk_seg``, so the exception of case 4 holds only
       when the first access of any kind is the write that sets ``trig_en``.
     - low
     - The interface row names every access that wakes ``clk_seg``.
     - bench, test ``latency`` part ``idle_reset``
   * - 7
     - "A ``HOLDOFF`` value written during a holdoff applies from the next decision" cannot happen from release
       1.4: ``HOLDOFF`` is refused while ``trig_en`` is 1, and writing ``trig_en = 0`` ends the holdoff.
     - low
     - The interface keeps the sentence for releases 1.2 and 1.3 only.
     - interface specification, "Holdoff"

Compact derivative review
=========================

The plan of the compact derivative (outline, floorplan, pins, power grid and spare set, before any layout script was
changed) was reviewed by a reviewer who had no part in it and had the statement of work, the specification with the
plan, the macro and cell views and the layouts of release 1.4. The reviewer worked the cases that the plan listed
first: where the hub goes beside the column, the wire from the lanes to the hub and from the hub to the macro pins,
the pin channels, the sample pins and their input budget, the hub's routing demand, static IR drop, the spare grid
and the clock root. The outline arithmetic (79.84% of the released die), the wire from the hub to the farthest
data pins (1,400 and 1,511 um, against 1,558 and 1,725 um on the 180 MHz layout), the lanes-to-hub paths, the
sample pins (two Metal3 tracks apart at least, input buffers within 37 um of their pins), the channel mouths
(about 300 nets through about 750 tracks), the spare share (at most 2.5%), static IR drop (about 4 mV against 30 mV)
and the clock root (366 um from ``clk_smp``, shorter wires to every SRAM clock pin) held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan sized the lane band from 150,000 um2 of front-end cells, which are only its flops and clock gates.
       Traced through the netlist to the registers they feed, the front end holds about 260,600 um2 placed and
       276,000 um2 routed. At 55% the band is then about 282 um wide, and the hub beside the banks 179 um and
       beside the template 78 um, not 240, 220 and 120 um.
     - high
     - The specification gives the band and hub widths from the whole front end. The floorplan script reports the
       rows and their density, and the placed densities by region are read in the run record.
     - run compact-1 (densities by region)
   * - 2
     - The plan's densities are averages over rows the placer leaves empty. The logic west of the banks already
       stands at 53% on the 180 MHz layout and would rise to about 67%, and the middle pin channel from 45% to
       about 75%. Scaled from the routes of release 1.0, the turns into the channels would need 22 to 23 of 20
       derated tracks, and the plan named no trial.
     - high
     - The flow was judged at global routing before any detailed routing. The first trial overflowed 139 gcells,
       all but 15 of them in the 12 um strip east of the column. An east corridor of two gcells, channels sized by
       load, keep-out bands beside the bank pairs and derates of 50% on Metal2 over the rows and 10% on Metal4 and
       Metal5 brought it to none, and detailed routing is clean.
     - run compact-1 (overflow by trial), sign-off routing
   * - 3
     - Snapping the banks to the routing grid makes equal channels 194.8, 187.2 and 178.9 um tall, not about 192,
       and the loads differ: the middle channel holds 45% of the channel cells. The script's only stop, a channel
       under 117.8 um, cannot fire.
     - medium
     - The derivative's channels take 29%, 45% and 26% of the free height, 173.2, 259.2 and 135.7 um once the
       banks are on the grid. The script prints every channel, and the floorplan check holds each to 10 rows
       between the halos.
     - floorplan check (``make GRADE=compact floorplan-check``)
   * - 4
     - The 8 by 12 spare grid reaches 148.5 um from a tile's centre, and a cluster stands up to 3.4 um off it, so
       a cell can lie 151.9 um from its cluster.
     - medium
     - The derivative's grid is the fewest tiles that reach no more than 140 um from the centre, 8 by 14, because
       its channels leave some tiles only a strip of rows far from the centre. The spare report holds every logic
       cell to 150 um.
     - spare report (``make GRADE=compact spare-report``)
   * - 5
     - The statement of work's starting utilization of 53% cannot hold with the die goal: at 53% the core would be
       2,582,764 um2 and the die about 97% of the released one. The derivative starts at 64.7%.
     - medium
     - The specification states that the die area goal replaces the 53% starting utilization for the derivative,
       and why. The floorplan check holds the derivative to its own outline.
     - specification, Compact derivative; floorplan check
   * - 6
     - The plan put the sample pins over the whole west edge at a 2.78 um pitch. They stand in four packed groups,
       at least two Metal3 tracks apart, and the mapping scales them by 0.892 about the south edge, from 262.5 to
       1634.2 um. The script pushes pins apart to two tracks rather than stopping.
     - low
     - The specification describes the pins as they are placed.
     - floorplan check (pin edges and order)
   * - 7
     - The widths beside the column already excluded the halo, and the clock root stands inside the hub, not at its
       west edge.
     - low
     - Reworded.
     - specification
   * - 8
     - The derivative had no sign-off configuration, and the plan did not say what its frozen check compares.
     - low
     - ``signoff/ztu_compact.toml`` keeps the ports and the pin order (edge and order) of the 180 MHz layout of
       release 1.4. Positions and outline are the derivative's own, and the abstract comparison holds edge, order,
       layer and size.
     - sign-off frozen check, ``make GRADE=compact lef-compare``

Power recovery review
=====================

The power-recovery plan of release 1.6 (breakdown, measures, estimated gains and risks, before any RTL or layout
script was changed) was reviewed by a reviewer who had no part in it and had the statement of work, the
specification with the plan, the RTL that the plan changes, and the per-cell power, workload activity and power map
of the release 1.5 derivative. The reviewer walked the crossing pipeline edge by edge (first and second block of a
granule, ``first_frac``, back-to-back crossings in channel 3, ``pair_valid`` after a gap, a front-end reset alone, a
random start and four-state runs, decimation changes) and found the group, divider, level and ``min_quad`` gating
exact at the ports. The plan's flop counts and power figures matched the data, every new group lies within 4 to 64
flops, and hold at the gate pins, the fraction's setup, insertion and skew held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The group gates' enable ``group_found[g]`` was argued against the sample selection, but a gate's clock
       arrives about 0.6 ns before its flops' and the gating check asks up to 0.25 ns. The enable then has 0.45 to
       0.65 ns less than ``group_after_q``, which could leave it at -0.05 to +0.15 ns. Without the 16 group gates,
       measure 1 gives about 2.0 mW and the plan misses 52.5 mW.
     - medium
     - The enable paths were timed at the tree stage before the layout went on: the worst group gate enable had
       +0.528 ns at the slow corner, against +0.553 ns at ``group_after_q``. The specification lists the enable
       paths.
     - run power-1 (tree stage), sign-off setup
   * - 2
     - The plan did not define the enable of the gate of ``min_start`` and ``hist_need``. Comparing ``min_start``
       alone leaves ``hist_need`` one load behind (a start of -100 at k = 1 gives a need of 0, not 5) and misses a
       change of k (3 to 1 keeps a need of 2, not 5), so the trigger arms at the wrong edge.
     - medium
     - The enable compares the next values of ``min_start``, ``hist_need`` and ``need_error`` with the registers,
       the need from the present ``min_start`` and ``cfg_k``.
     - ``make power-equivalence`` (zone evaluator, ``cfg_k`` free)
   * - 3
     - Measure 1's 4.7 mW needs about 0.9 mW from the leaf buffers behind the new gates, which the plan did not
       state. Channel 3 keeps its gates open at 81 to 97% of edges and gives back about 0.1 mW. Measure 3's upper
       bound exceeded the whole tree excess over the 180 MHz layout. The total is about 51.4 to 51.6 mW, a margin
       of about 0.9 mW.
     - low
     - The specification states the tree share and the margin, and caps measure 3.
     - own estimate at the tree stage, sign-off power
   * - 4
     - The added cells are about 5,000 um2, 0.77% of the routed cell area, not 0.05%, and there are 38 new gates,
       not 40.
     - low
     - Corrected in the specification.
     - global routing of each trial, spare report
   * - 5
     - With 5.7 to 6.2 mW saved in standard cells, the idle ratio is 10.9 to 11.1%, not 10.5%.
     - low
     - Corrected in the specification.
     - idle power check on the new layout

Deep-history derivative review
==============================

The plan of the deep-history derivative (its function, read path, outline trials, floorplan, pins and estimates, in
the specification and the interface specification, before any RTL, bench or layout script was changed) was reviewed
by a reviewer who had no part in it and had the statement of work, both specifications, the floorplan trial record,
the RTL of release 1.3 with the patches of releases 1.4 and 1.6, and the kit's views of the new bank. The reviewer
found the need bound, the reach of 16,176 × 2^k samples, the pass length, the address wrap, the qualifier rule, the
read path arithmetic, the macro sizes, the outline and the spare grid sound, and the fourteen faults below. The
specification was corrected before the RTL and the layout scripts were changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pass start address comes from ``trig_sample = cand_sample[27:0]`` shifted by ``k + 4``. At ``k = 15`` that
       leaves 9 bits of ``j_t``: with ``j_t = 700`` and ``h_min = -1`` the pass reads address 187, a segment 93 ms
       older, instead of 699. Widening ``trig_addr`` alone does not help, and ``oldest`` must be added whole.
     - high
     - ``trig_sample`` takes ``cand_sample[28:0]``. The specification lists every signal that widens.
     - Formal property of the zone evaluator on the first pass address with ``k`` and the trigger position free, which
       no bench run can reach
   * - 2
     - The channel heights were the shares before the banks snap to the routing grid. Snapped, the south channel is
       106.9 um, below the floorplan check's two halos and ten rows (117.8 um).
     - medium
     - Shares of 28%, 44% and 28%, which snap to 130.5, 201.6 and 121.3 um. The east pin range follows the snapped
       middle channel.
     - ``make GRADE=deep floorplan-check``
   * - 3
     - The plan kept the released routing derates on the strength of the compact derivative, which closed only with
       50% of Metal2 and 90% of Metal4 and Metal5.
     - medium
     - The route stage decides, and the run record gives the overflow and the margin with the released derates.
     - Route stage of the first layouts
   * - 4
     - Insertion delay was estimated against the 180 MHz layout, not the compact derivative with the leaf gates of
       release 1.6 (2.43 ns), whose farthest registers are 270 um nearer the root.
     - medium
     - The estimate starts from 2.43 ns and expects about 2.55 ns.
     - Own insertion check and sign-off
   * - 5
     - A fallback stage after ``pass_word`` leaves the bank-to-``pass_word`` path as it is unless the register stands
       beside the bank, and the readback would need one more cycle.
     - medium
     - The fallback places ``pass_word`` beside each bank first, and states the readback and qualifier cost.
     - Sign-off setup on the bank read paths
   * - 6
     - The plan named no bench test, no owner of the bench change and no reference for the power equivalence, while
       the bench fixes the depth at 512, the pass limit at 500 and a 9-bit readback address.
     - medium
     - A verification section lists the derivative's tests, the formal property and the equivalence reference.
     - The derivative's bench, proofs and mutants
   * - 7
     - "A request taken before or as a pass starts is served after it ends" is not what the RTL does: a request that
       reaches the history before the pass's read enable is read at once.
     - medium
     - Both specifications give the rule in ``clk_seg`` edges from the capture.
     - Readback bench test with the request on either side of E2
   * - 8
     - The derivative cannot take the 180 MHz layout's slot, and the plan did not say which goal replaces the aspect
       and starting utilization, or what the west neighbour must change.
     - medium
     - The specification says so and gives the starting utilization and the west edge's span.
     - Floorplan check
   * - 9
     - The north and east groups were said to keep scaled spacing that two-track minimum pitch cannot give, and
       "beside ``rb_req_addr[8]``" allowed either side.
     - low
     - The pin table gives the placed ranges and puts ``rb_req_addr[9]`` west of ``rb_req_addr[8]``.
     - Floorplan check's pin order and added pin, sign-off's frozen pin order
   * - 10
     - The pass-against-writer argument used upper bounds as if they were lower bounds. In the RTL the lead is 13
       addresses, not 10.
     - low
     - The argument is restated with the RTL's edges.
     - The history's assertion in the bench's longest pass
   * - 11
     - At ``k = 15`` a 1024-segment record lasts one ``clk_seg`` cycle more than the largest holdoff.
     - low
     - The specification states it and keeps ``HOLDOFF`` at 24 bits.
     - Arithmetic
   * - 12
     - Die area, SRAM power rise, the account of the power difference, the spare count and the longest pass of 512
       segments were off.
     - low
     - Corrected.
     - Power estimate and spare report of the routed layout
   * - 13
     - Four scripts named only the 512-word bank, so the own timing checks and the power breakdown would miss the new
       banks.
     - low
     - The scripts take the banks' master from the layout plan.
     - ``make GRADE=deep own-checks``
   * - 14
     - ``ID`` did not tell the derivative from the other layouts, and a driver that masks ``STATUS[25:16]`` reads a full
       history as 0.
     - low
     - ``ID`` reads ``0x5A54_0400 + LEVELS`` on the derivative.
     - Register bench test on the derivative
