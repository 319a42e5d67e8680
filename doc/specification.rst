==========================
Winneba-ZTU specification
==========================

Winneba-ZTU is the zone and envelope trigger unit of a four-channel oscilloscope acquisition chip. At every cycle
of the 180 MHz sample clock it takes sixteen 10-bit samples per channel from the ADC capture block, reduces them
to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies trigger
candidates against eight time-voltage zones and a stored envelope. Qualified triggers leave as a pulse on the
east edge and as timestamp records on the north edge, where the host can also read the history and set up the
block through a register port.

The block is one flat level (top module ``ztu``) in IHP SG13G2, signed off at the slow corner (1.08 V, 125 C)
with 5% OCV, and at the fast corner for hold. It holds about 33,000 placed cells and six SRAM macros. A single
level keeps the three functional clocks in one tree and every crossing between them in one timing run.

The ports, registers and transfer rules are given in the Winneba-ZTU interface specification. This document
gives the design behind them.

The block comes in two speed grades with the same RTL, ports, outline, pins and macros: 180 MHz for a 2.88 GS/s
converter and 200 MHz for a 3.2 GS/s converter. Each has a layout of its own. Figures in this document are those of
the 180 MHz grade, except under Speed grades, which gives both.


Function
========

Time and numbering
------------------

A 38-bit count ``C`` of ``clk_smp`` cycles runs from the block reset on and never stops. Its two low bits are the
clock divider and the rest is the 36-bit timebase on ``clk_q``. Everything the block reports is placed on this
count:

- A *block* is the 16 samples of one channel that enter in one ``clk_smp`` cycle. Its number ``B`` is the value of
  ``C`` while it is held in the input register.
- Sample ``i`` of block ``B`` has the position ``p = 16*B + i``.
- A *granule* is the two blocks ``2m`` and ``2m + 1``. The live trigger path works on one granule per ``clk_seg``
  cycle at every decimation.
- With decimation ``k`` (1 to 15) segment ``j`` holds blocks ``j*2^k`` to ``(j + 1)*2^k - 1``, so ``j = B >> k``.
  Segments are aligned to the count and close at a fixed ``clk_seg`` phase. At ``k = 1`` a segment is one granule,
  which gives one segment per channel per ``clk_seg`` cycle.

Each block carries a valid bit. A block is valid when the front end was running and out of reset as it took the
block. An invalid block is a gap. Only complete segments (every block valid) become records, and the first
complete segment after a gap is marked as the first.

Front end
---------

Each channel (``ztu_channel``) holds an input register, a min-max tree, ``LEVELS`` crossing units and a
decimator. ``ztu_sample_ctrl`` carries the valid bit, the block number and the granule and segment position flags
once for all four channels.

The decimation and the levels are kept in local copies beside their users: ``decim_k`` in ``ztu_sample_ctrl``, and
``level_q`` and ``slope_q`` in each crossing unit. A copy loads from the register file only while the front end
holds no valid block (``fe_busy`` low). The register file accepts ``DECIM`` and ``LEVEL`` only while the front end
is stopped, but a ``clk_q`` reset clears them at once. Blocks still in flight then keep the decimation and levels
that they started with, so their records are numbered with that ``k``, and a segment cut short is never emitted.

The min-max tree (``ztu_minmax_tree``) reduces the 16 samples to one min/max pair in two pipeline stages of two
compare levels each (16 samples to 4 pairs to 1 pair).

A crossing unit (``ztu_crossing``) compares one level ``L`` against all 16 samples and the previous block's last
sample. Between positions ``p - 1`` and ``p`` a rising crossing has ``s[p-1] < L`` and ``s[p] >= L``, and a
falling crossing has ``s[p-1] >= L`` and ``s[p] < L``. The transitions are masked by the level's selected slope
before a priority encoder takes the first one (smallest ``p``), so a short pulse of the other slope cannot hide the
edge that matters. The previous block's last sample takes part only when that block is valid, so no crossing is
ever found across a gap. The unit then selects the pair ``s[p-1]``, ``s[p]`` and divides:

``frac = min(63, floor(64 * num / den))``

with ``num = L - s[p-1]``, ``den = s[p] - s[p-1]`` for rising and ``num = s[p-1] - L``, ``den = s[p-1] - s[p]``
for falling. ``den`` is never 0. The saturation covers ``s[p] = L`` on a rising edge, where the quotient would be
64. The crossing time in 1/64 sample is ``T = (p - 1) * 64 + frac``, which borrows from the block number when
``i = 0``. A crossing belongs to the block, granule and segment of its later sample ``p`` in every unit.

The first stage (comparators, slope mask, priority encoder and pair select) is registered at the second edge after
the sample. The subtractions, six restoring divide steps and the saturation are spread over the next four stages,
so the fraction is registered at the sixth edge. It goes only to the timestamp and the history, never to the
qualifier's path.

The decimator (``ztu_decimator``) merges the tree output of ``2^k`` blocks into a segment's min and max. Its input
is delayed to line up with the fraction, so that a record carries the segment's min and max, the level-0 crossing
flag and the fine position together. A record is emitted as a single pulse when a complete segment closes.

The front end presents three groups of outputs, all ``clk_fe`` registers read by ``clk_seg`` flops:

.. list-table::
   :header-rows: 1

   * - Group
     - Content
     - Taken by ``clk_seg``
   * - Live
     - Per granule: valid, granule number, min and max per channel, first and last granule of its segment, min and
       max of the segment's earlier granules, first masked crossing and its position ``16*b + i`` per channel and
       level
     - At the fourth edge after the granule's second block was on the pins
   * - Late
     - The same granule's crossings with their fraction
     - Exactly two ``clk_seg`` edges after the live outputs
   * - Record
     - Per complete segment: first flag, segment number, min and max, level-0 crossing flag and fine position per
       channel
     - One ``clk_seg`` edge per record

A ``clk_seg`` edge comes every second ``clk_smp`` edge, so each value is held through the ``clk_smp`` cycle that
ends at the ``clk_seg`` edge meant to take it, and a record pulse is seen by exactly one ``clk_seg`` edge.

History
-------

``ztu_history`` holds four two-port banks, one per channel, each keeping the last 512 complete segments at
address ``j mod 512``. Port A writes every record. Port B serves the history pass and the readback port. The word
is ``{parity, fine[9:0], cross, max[9:0], min[9:0]}``:

- ``cross`` is set when the segment holds a level-0 crossing of level 0's slope.
- ``fine = ((p - 16*j*2^k) * 64 + frac) >> k`` for the first such crossing. It counts from the last sample before
  the segment. A segment at ``k = 1`` is 32 samples, or 2,048 positions at 1/64 sample, which would need 11 bits.
  The shift by ``k`` keeps the field at 10 bits for every ``k``, with a unit of ``2^k / 64`` sample.
- ``parity`` is the XOR of the other 31 bits, inverted while ``CTRL.parity_invert`` is 1 so that the checks can be
  tested.

The history counts the segments written since the last gap or ``clk_seg`` reset (the *fill*, saturating at 512).
It restarts at 1 on a record marked first and at 0 on a gap or reset. The front end takes a new decimation or
level only while it holds no valid block, so a gap comes before the first block that uses it, and the fill
restarts after every such change.

Trigger
-------

``ztu_trigger`` arms when ``CTRL.run`` and ``CTRL.trig_en`` are 1, the history fill covers ``need`` (below),
``need`` is at most 500, the timestamp queue is not full, the holdoff has elapsed and no evaluation is
running. After a trigger that qualifies while ``CTRL.single`` is 1, it also waits until ``trig_en`` is written 0
and then 1. While armed, the first crossing of the channel and level selected in ``TRIG_SRC`` in a valid granule,
whose segment has been valid from its first granule on, is a candidate.
Its granule ``m_t``, position ``p_t``, segment ``j_t = (p_t >> 4) >> k`` and, two cycles later, its fraction are
kept. One evaluation runs at a time.

Each zone of ``ztu_zone_eval`` has an enable, a must or must-not mode, a channel, a band ``low`` to ``high`` and
a window from ``start`` to ``end``, signed offsets in samples from ``p_t``. Because the window counts from the
crossing's sample and not from the segment grid, the same waveform passes or fails the same way wherever its edge
falls within a segment. Segment and granule edges lie on whole samples, so ``p_t`` alone decides which pieces a
window covers, and ``p_t`` is known one stage after the input register. The window is split into three parts:

- Live granules ``m_t + r`` for ``r >= 0``. With ``q_t = p_t mod 32``, ``r_s = (q_t + start) >>> 5`` and
  ``r_e = (q_t + end) >>> 5``, granule ``r`` is in the window for ``r_s <= r <= r_e``.
- The earlier granules of the trigger segment (``k > 1`` only). With ``g`` the trigger granule's index in its
  segment, they are compared as one piece, with the min and max the front end keeps for them, when the window
  meets granules ``-g`` to ``-1``.
- Segments before the trigger segment. With ``phase = p_t - 16*2^k*j_t``, ``h_s = (phase + start) >>> (k + 4)``
  and ``h_e = min((phase + end) >>> (k + 4), -1)``, segments ``j_t + h`` for ``h_s <= h <= h_e`` are read from
  the history.

A piece hits when ``min <= high`` and ``max >= low`` on the zone's channel. A zone is done when its live window
has passed (``r > r_e``, or at once when ``r_e < 0``) and the pass has finished. Disabled zones are done and
satisfied. Working on granules keeps the decision independent of ``k``. A zone compare that waited for the whole
segment would give, at ``k = 3`` with a window ending in a segment's first block, about 100 ns of latency.

The history pass reads all four banks at one address per ``clk_seg`` cycle, oldest first, from ``j_t + h_min`` to
``j_t - 1``, where ``h_min`` is the smallest ``h_s`` of the enabled zones. It starts only after the trigger, has
strict priority on port B, and holds the readback port off while it runs. Each zone compares its channel's word
whenever ``h`` lies in its own range. Every word the pass reads is checked for parity, and an error rejects the
candidate. The history must hold the pass's segments, so the trigger arms only when the fill reaches

``need = max over enabled zones with start < 0 of ((-start + 16*2^k - 1) >> (k + 4)) + 1``

and refuses to arm (with a sticky error) when ``need`` exceeds 500. The limit keeps the pass ahead of the writer,
as derived under sizes and margins.

``ztu_envelope`` checks the segments ``j_t`` to ``j_t + len - 1`` from the record outputs against template entries
0 to ``len - 1`` in the channels of its mask. Entry ``e`` holds an 8-bit upper and lower limit per channel, and a
segment violates when ``max[9:2] > upper`` or ``min[9:2] < lower``. The template is single-port, so each entry is
prefetched one cycle ahead and read once per ``clk_seg`` cycle.

The decision is made when every zone is done and the envelope (when enabled) has checked its last segment. The
trigger qualifies when every zone is satisfied (a must zone hit, a must-not zone not hit), the envelope saw no
violation and the pass found no parity error. It then pulses ``trig_valid`` with ``trig_seg = j_t``, pushes the
timestamp into the queue and counts the trigger. A rejected candidate is counted as rejected.

Every decision, qualified or rejected, starts a holdoff. The 24-bit counter ``hold_count`` loads ``HOLDOFF`` at the
decision edge and counts down once per ``clk_seg`` cycle, and the trigger arms again at the edge after the count
has reached 0. A holdoff can therefore span a whole record at the coarsest decimation, as derived under sizes and
margins. A new ``HOLDOFF`` value is loaded only at the next decision. A ``clk_seg`` reset clears the count.

From release 1.4 a holdoff also ends when the trigger sees ``CTRL.trig_en`` at 0. The state machine leaves its
holdoff state for the arming state at the first ``clk_seg`` edge of such a cycle, whatever the count holds. The
counter and its clock gate are left as they are, so the counter stops with the rest of its count, and the next
decision loads ``HOLDOFF`` afresh. The trigger then arms under the usual rules, which need ``trig_en`` to be written
1 again. In releases 1.2 and 1.3 the count ran on through a ``trig_en`` of 0, so that a trigger stopped and
re-armed by the host stayed blind for up to 186 ms.

.. list-table:: Events during a holdoff
   :header-rows: 1

   * - Event
     - Releases 1.2 and 1.3
     - Release 1.4
   * - ``trig_en`` written 0
     - The count runs on
     - The holdoff ends at the first ``clk_seg`` edge after the write
   * - ``clk_q`` reset alone
     - The count runs on, ``CTRL`` clears
     - ``CTRL`` clears, and the holdoff ends at the first ``clk_seg`` edge that sees ``trig_en`` at 0
   * - ``run`` written 0, ``trig_en`` still 1
     - The count runs on while ``clk_seg`` runs and stops with it in idle
     - The same
   * - ``clk_seg`` reset
     - The holdoff ends
     - The same

The trigger reads ``trig_en`` only at ``clk_seg`` edges. Every accepted register write wakes ``clk_seg`` for at
least three edges, so a write of ``trig_en = 0`` is always seen, also in idle. A ``clk_q`` reset wakes nothing,
so in idle the trigger sees the cleared ``trig_en`` only at the edges that the first access after the release
brings. When that access is a write that sets ``trig_en`` to 1, the holdoff runs on with the rest of its count,
and a single-trigger state stays set. The interface specification gives the exact cycle at which crossings are
taken again.

Any gap during the evaluation cancels the candidate with its zone, envelope and pass state, and restarts the
history fill, so no trigger is qualified on windows that span missing samples. Writing ``trig_en`` or ``run`` to 0
and a ``clk_seg`` reset cancel it too.

Timestamps and queue
--------------------

The timestamp is ``T mod 2^48`` of the candidate's crossing, which is ``B*1024 + (i - 1)*64 + frac`` and fills
the queue's 48-bit width exactly. ``ztu_ts_queue`` keeps the timestamps in a single-port memory of 256 entries on
``clk_seg``. A trigger write wins the port, and the read that refills the ``clk_q`` output register waits for a free cycle.
The output register adds a 16-bit sequence number, counted from 0 since the queue was last cleared, and offers
``{sequence, timestamp}`` on the timestamp port. The queue holds at most 256 undelivered records, the one offered
on the port included, and the trigger does not arm while 256 wait, so every qualified trigger has its entry.

Other units
-----------

``ztu_seg_stream`` sends each record with its segment number through a two-entry buffer. When the buffer is full
and nothing leaves, the newest record is dropped with a sticky error, and the gap in ``seg_num`` shows where.
``ztu_readback`` serves one history read at a time on ``clk_q``. A read of the address that port A writes in the
same cycle waits one cycle, because the macro has no conflict handling. ``ztu_regfile`` holds the configuration,
the timebase and the status, refuses writes that would change the configuration of running logic, and reaches
the template through the envelope.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ztu_front_end``
     - ``clk_fe``
     - ``ztu_sample_ctrl`` and four ``ztu_channel`` (input register, ``ztu_minmax_tree``, ``LEVELS`` ×
       ``ztu_crossing``, ``ztu_decimator``)
   * - ``ztu_history``
     - ``clk_seg``
     - Four banks, write address, parity, fill, port B arbitration
   * - ``ztu_zone_eval``
     - ``clk_seg``
     - Eight zones, window bounds, live and history compare, history pass, intersect state
   * - ``ztu_envelope``
     - ``clk_seg``
     - Template, prefetch and compare, template access for the register port
   * - ``ztu_trigger``
     - ``clk_seg``
     - Arming, candidate, holdoff, decision, qualifier, timestamp
   * - ``ztu_ts_queue``
     - ``clk_seg``, ``clk_q``
     - Timestamp queue and record port
   * - ``ztu_seg_stream``
     - ``clk_seg``
     - Segment stream with its two-entry buffer
   * - ``ztu_readback``
     - ``clk_q``
     - History readback port
   * - ``ztu_regfile``
     - ``clk_q``
     - Register port, configuration, status, timebase
   * - ``ztu_clock_gen``, ``ztu_reset_sync``
     - free branch
     - Clock mux, divider, root gates, phase ports, run control, reset synchronizers

SRAMs, clock gates, the clock mux and the synchronizers sit behind wrappers (``ztu_sram_2p_512x32``,
``ztu_sram_1p_512x64``, ``ztu_sram_1p_256x48``, ``ztu_clock_gate``, ``ztu_clock_mux``, ``ztu_sync``).

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - History banks 0 to 3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - Port A writes, port B reads, both on ``clk_seg``
   * - Template
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Envelope limits
   * - Timestamp queue
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Qualified trigger timestamps

A read takes 6.4 to 6.7 ns at the slow corner, longer than a ``clk_smp`` period, so every SRAM is clocked by
``clk_seg`` and its read data goes straight into a register. ``A_DLY`` and ``B_DLY`` are tied high and the BIST
inputs are inactive.


Pipeline and latency
====================

Edges are counted in ``clk_smp`` periods from the start of the cycle that carries a sample on the pins, so edge 1
is the input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Front end
     - ``clk_seg`` side
   * - 1
     - Input register, valid bit, block number
     -
   * - 2
     - Tree stage 1, crossing stage 1 (position known)
     -
   * - 3
     - Tree stage 2, divide stage 1
     -
   * - 4
     - Divide stage 2
     - Live granule captured (second block)
   * - 5
     - Divide stage 3
     -
   * - 6
     - Fraction registered
     - Zone compare registered
   * - 8
     -
     - Intersect state and decision, late outputs captured
   * - 10
     -
     - ``trig_valid`` launched

When the last window sample lies in a granule's first block, the granule is captured one period later and
``trig_valid`` launches at edge 11. The statement of work allows 78 ns from the cycle carrying that sample to the
qualifier at the port. The 5.0 ns output budget leaves ``11.11 - 5.0 = 6.11`` ns from a ``clk_seg`` launch to
the pin, so a launch at edge ``n`` reaches the port at ``5.555 * n + 6.11`` ns:

.. list-table::
   :header-rows: 1

   * - Launch edge
     - At the port
     - Margin to 77.78 ns
   * - 10 (second block)
     - 61.7 ns
     - 16.1 ns
   * - 11 (first block)
     - 67.2 ns
     - 10.5 ns
   * - 12 (locked limit)
     - 72.8 ns
     - 5.0 ns
   * - 13
     - 78.3 ns
     - exceeded

The bound holds at every ``k``, because the zone compare works on granules. It covers zones after the trigger
point, as the statement of work does. Windows before the trigger are served by the history pass, which cannot
start before the trigger and reads one segment per ``clk_seg`` cycle. With such windows the qualifier comes at
most 7 ``clk_seg`` cycles after the later of the last window's close and the end of the pass, so the 78 ns bound
holds whenever the last window closes at least as many segments after the trigger as the pass is long. A live
store of every zone's intersect bit for 512 segments would remove this condition, but it takes 4,096 flops (about
260,000 um2, over 40% of the logic), so it is not built.


Clocking
========

``clk_smp`` enters on the west edge and passes the test clock mux (``ztu_clock_mux``, ``test_mode`` selects
``scan_clk``) to the clock root. Four root gates (``ztu_clock_gate`` around ``sg13g2_slgcp_1``, test enable from
``scan_en``) sit together at the root in ``u_clock_gen`` and drive four branches:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Loads
   * - ``u_gate_fe``
     - ``clk_fe`` (gated ``clk_smp``)
     - ``fe_on``
     - Front end
   * - ``u_gate_seg``
     - ``clk_seg``
     - ``div[0]`` and ``seg_on``
     - Zone, envelope, trigger, history, segment stream, queue pointers, all six SRAMs
   * - ``u_gate_q``
     - ``clk_q``
     - ``div == 3``
     - Register file, timebase, readback, queue output register
   * - ``u_gate_free``
     - ``clk_free``
     - tied on, kept by the flow
     - Divider, phase ports, run control, reset synchronizers

The divider ``div`` is a 2-bit counter on ``clk_free``, reset only by the block reset, so the divided clocks keep
their phase to ``clk_smp`` through idle and through every domain reset. ``clk_seg`` rises at the ``clk_smp`` edge
that ends a cycle with ``div`` odd, and ``clk_q`` at the edge that ends a cycle with ``div = 3``. Each is a pulse
of one ``clk_smp`` high phase, described as generated clocks on the gate outputs with ``-edges {1 2 5}``
(``clk_seg``) and ``-edges {1 2 9}`` (``clk_q``). ``clk_fe`` is ``clk_smp`` propagated through its gate.

Every branch passes exactly one root gate of the same cell, so the tree builder balances the four branches as one
tree and the divided clocks match ``clk_smp`` at every crossing. The leaf gates below them are balanced in the same
tree, as described under leaf clock gates. All paths among the three functional clocks are timed
as synchronous, with no exception. A path that ends on a ``clk_smp`` register, or starts on one, has one
``clk_smp`` period whichever clock is at the other end. Paths between ``clk_seg`` and ``clk_q`` have 11.11 ns.

A ``clk_q`` register is seen by two ``clk_seg`` edges. Requests from ``clk_q`` to ``clk_seg`` (template access,
readback) are therefore held levels with a four-phase handshake, and the queue's ``clk_seg`` side takes each
``clk_q`` event once.

The phase ports ``seg_phase`` (east) and ``reg_phase`` (north) are separate flops on ``clk_free`` loaded with the
next value of ``div``, so each shows the phase of the current cycle. The neighbours on the east and north edges
use them to align their own enables to ``clk_seg`` and ``clk_q``. Two copies let each sit next to its pins.

Leaf clock gates
----------------

Below the root gates, every group of registers that loads on one enable and holds its value in most cycles gets
its own leaf gate (``ztu_clock_gate``, test enable ``scan_en``). Every leaf gate instance is named
``u_leaf_gate_*``. The gated registers lose their hold multiplexer and load their data input at every edge the
gate passes. A group needs at least four flops. A gate is 30.8 um2, about two hold multiplexers of the netlist (a
``sg13g2_a22oi_1`` with an inverter, about 16 um2 each), and its clock pin (4.6 fF) loads the branch like nearly
two flops (2.75 fF each), so a group of one to three flops would save little area or clock power once the gate's
share of the tree is counted. The free branch gets no leaf gate, because it holds the clock control itself.

A group holds at most 64 flops, so that exactly one level of clock buffers sits under every gate (eight flops to a
buffer, eight buffers to a gate). Where one enable loads more, the registers are split among gates with the same
enable: the granule control into its three stages, the history record into its number and the fields of each
channel, the envelope record into number and range, the window into its two edges, the stream output and skid
entry into halves, and the queue output into record and count.

Each enable below is ORed with the inverted reset that clears its group (``rst_n`` of the front end, which is
``rst_fe_sync_n``, ``rst_seg_sync_n``, ``rst_q_sync_n``, or ``clear_n`` and ``port_rst_n``, which are both of the
last two, where either domain reset clears the group). The flops keep their asynchronous clear, so silicon does not
need the term. Simulation from a random start state does, for the reason given for the root gates. It also keeps a
gate's output known in four-state simulation while the block is in reset. Where an enable has more than one term,
the RTL names it with a ``*_load`` signal, which the table gives before its expression.

Counts are for ``LEVELS = 1``. The gate stands in the module that holds its registers, and ``c``, ``n`` and ``z``
run over the channels, levels and zones.

.. list-table:: Leaf gate groups
   :header-rows: 1

   * - Group
     - Module, gate
     - Registers
     - Enable
     - Domain
     - Flops
   * - Live granule
     - ``ztu_sample_ctrl``, ``u_leaf_gate_live``
     - ``live_valid``, ``live_gran``, ``live_seg_first``, ``live_seg_last``
     - ``phase_odd``
     - ``clk_fe``
     - 40
   * - Granule accumulation
     - ``ztu_sample_ctrl``, ``u_leaf_gate_accumulate``
     - ``acc_valid``, ``acc_gran``, ``acc_seg_first``, ``acc_seg_last``, ``seg_complete``
     - ``phase_odd``
     - ``clk_fe``
     - 41
   * - Granule record
     - ``ztu_sample_ctrl``, ``u_leaf_gate_record``
     - ``rec_valid``, ``rec_first``, ``rec_num``, ``rec_gran_first``, ``rec_gran_index``, ``rec_gran_valid``, ``fresh``
     - ``phase_odd``
     - ``clk_fe``
     - 56
   * - Lane, odd phase
     - ``ztu_channel`` ``c``, ``u_leaf_gate_odd``
     - ``first_found``, ``first_index``, ``first_frac`` per level, ``held_min``, ``held_max`` of the decimator
     - ``phase_odd``
     - ``clk_fe``
     - 4 × 31
   * - Lane, even phase
     - ``ztu_channel`` ``c``, ``u_leaf_gate_even``
     - ``first_min``, ``first_max``, ``live_found``, ``live_pos``, ``delay_found``, ``delay_pos``, ``late_value`` per level, ``rec_cross`` of the decimator
     - ``!phase_odd``
     - ``clk_fe``
     - 4 × 39
   * - Segment minimum
     - ``ztu_decimator`` ``c``, ``u_leaf_gate_min``
     - ``rec_min``
     - ``min_load``: ``phase_odd && (acc_seg_first || held_min < rec_min)``
     - ``clk_fe``
     - 4 × 10
   * - Segment maximum
     - ``ztu_decimator`` ``c``, ``u_leaf_gate_max``
     - ``rec_max``
     - ``max_load``: ``phase_odd && (acc_seg_first || held_max > rec_max)``
     - ``clk_fe``
     - 4 × 10
   * - Segment fine position
     - ``ztu_decimator`` ``c``, ``u_leaf_gate_fine``
     - ``rec_fine``
     - ``fine_load``: ``!phase_odd && (rec_gran_first || !rec_cross)``
     - ``clk_fe``
     - 4 × 10
   * - History record number
     - ``ztu_history``, ``u_leaf_gate_record_num``
     - ``record_num``
     - ``rec_valid``
     - ``clk_seg``
     - 9
   * - History record fields
     - ``ztu_history``, ``gen_record[c].u_leaf_gate_record``
     - ``record_fields`` of channel ``c``
     - ``rec_valid``
     - ``clk_seg``
     - 4 × 31
   * - History write address
     - ``ztu_history``, ``u_leaf_gate_write``
     - ``hist_wr_addr``
     - ``write_en``
     - ``clk_seg``
     - 9
   * - History fill
     - ``ztu_history``, ``u_leaf_gate_fill``
     - ``hist_fill``
     - ``fill_load``: ``!live_valid || (record_valid && (record_first || (!wait_first && hist_fill != 512)))``
     - ``clk_seg``
     - 10
   * - Pass words
     - ``ztu_history``, ``gen_word[c].u_leaf_gate_word``
     - ``pass_word`` of bank ``c``
     - ``bank_loaded[c]``
     - ``clk_seg``
     - 4 × 32
   * - Readback word
     - ``ztu_history``, ``u_leaf_gate_readback``
     - ``rb_word``
     - ``readback_load``: ``rb_state == RB_LOAD``
     - ``clk_seg``
     - 32
   * - Window carries
     - ``ztu_zone_eval``, ``u_leaf_gate_carry``
     - ``start_carry``, ``end_carry``
     - ``eval_start``
     - ``clk_seg``
     - 16
   * - Pass start
     - ``ztu_zone_eval``, ``u_leaf_gate_start``
     - ``sum_start``
     - ``start_load``: ``eval_start && !eval_cancel``
     - ``clk_seg``
     - 33
   * - Pass address
     - ``ztu_zone_eval``, ``u_leaf_gate_address``
     - ``pass_rd_addr``, ``reads_left``
     - ``address_load``: ``!eval_cancel && !eval_start && (setup || pass_rd_en)``
     - ``clk_seg``
     - 19
   * - Window low edge
     - ``ztu_zone_eval``, ``u_leaf_gate_window_low``
     - ``seg_lo``
     - ``window_load``: ``setup || word_valid``
     - ``clk_seg``
     - 33
   * - Window high edge
     - ``ztu_zone_eval``, ``u_leaf_gate_window_high``
     - ``seg_hi``
     - ``window_load``
     - ``clk_seg``
     - 33
   * - Envelope record number
     - ``ztu_envelope``, ``u_leaf_gate_record_num``
     - ``record_num``
     - ``rec_valid``
     - ``clk_seg``
     - 37
   * - Envelope record range
     - ``ztu_envelope``, ``u_leaf_gate_record_range``
     - ``record_range``
     - ``rec_valid``
     - ``clk_seg``
     - 64
   * - Envelope base
     - ``ztu_envelope``, ``u_leaf_gate_base``
     - ``base_seg``
     - ``base_load``: ``env_start && !env_cancel``
     - ``clk_seg``
     - 37
   * - Template entry
     - ``ztu_envelope``, ``u_leaf_gate_entry``
     - ``entry``
     - ``entry_load``: ``env_cancel || take``
     - ``clk_seg``
     - 9
   * - Template limits
     - ``ztu_envelope``, ``u_leaf_gate_limits``
     - ``limits``
     - ``memory_loaded``
     - ``clk_seg``
     - 64
   * - Envelope capture
     - ``ztu_envelope``, ``u_leaf_gate_capture``
     - ``capture_range``
     - ``take``
     - ``clk_seg``
     - 64
   * - Envelope check
     - ``ztu_envelope``, ``u_leaf_gate_check``
     - ``check_range``
     - ``capture_taken`` (a flop loaded with ``take``)
     - ``clk_seg``
     - 64
   * - Candidate
     - ``ztu_trigger``, ``u_leaf_gate_candidate``
     - ``cand_sample``
     - ``eval_start``
     - ``clk_seg``
     - 42
   * - Candidate fraction
     - ``ztu_trigger``, ``u_leaf_gate_fraction``
     - ``cand_frac``
     - ``frac_wait``
     - ``clk_seg``
     - 6
   * - Holdoff count
     - ``ztu_trigger``, ``u_leaf_gate_holdoff``
     - ``hold_count``
     - ``holdoff_load``: ``decide || (state == TRIG_HOLDING && hold_count != 0)``
     - ``clk_seg``
     - 24
   * - Qualifier segment
     - ``ztu_trigger``, ``u_leaf_gate_qualifier``
     - ``trig_seg``
     - ``qualified``
     - ``clk_seg``
     - 16
   * - Qualified count
     - ``ztu_trigger``, ``u_leaf_gate_qualified``
     - ``trig_qualified_count``
     - ``qualified``
     - ``clk_seg``
     - 32
   * - Rejected count
     - ``ztu_trigger``, ``u_leaf_gate_rejected``
     - ``trig_rejected_count``
     - ``rejected``: ``decide && !qualified``
     - ``clk_seg``
     - 32
   * - Queue write pointer
     - ``ztu_ts_queue``, ``u_leaf_gate_write``
     - ``write_ptr``
     - ``push``
     - ``clk_seg``
     - 9
   * - Queue read pointer
     - ``ztu_ts_queue``, ``u_leaf_gate_read``
     - ``read_ptr``
     - ``read_issue``
     - ``clk_seg``
     - 9
   * - Queue staging
     - ``ztu_ts_queue``, ``u_leaf_gate_staged``
     - ``staged``, ``load_toggle``
     - ``read_pending``
     - ``clk_seg``
     - 49
   * - Stream output, low half
     - ``ztu_seg_stream``, ``u_leaf_gate_output_low``
     - ``seg_data[39:0]``
     - ``output_load``: ``pop ? (skid_valid || rec_valid) : (rec_valid && !seg_valid)``
     - ``clk_seg``
     - 40
   * - Stream output, high half
     - ``ztu_seg_stream``, ``u_leaf_gate_output_high``
     - ``seg_data[79:40]``, ``seg_num``
     - ``output_load``
     - ``clk_seg``
     - 56
   * - Skid entry, low half
     - ``ztu_seg_stream``, ``u_leaf_gate_skid_low``
     - ``skid_data[39:0]``
     - ``skid_load``: ``rec_valid && (pop ? skid_valid : (seg_valid && !skid_valid))``
     - ``clk_seg``
     - 40
   * - Skid entry, high half
     - ``ztu_seg_stream``, ``u_leaf_gate_skid_high``
     - ``skid_data[79:40]``, ``skid_num``
     - ``skid_load``
     - ``clk_seg``
     - 56
   * - Queue output
     - ``ztu_ts_queue``, ``u_leaf_gate_output``
     - ``ts_data``
     - ``take``
     - ``clk_q``
     - 64
   * - Queue output count
     - ``ztu_ts_queue``, ``u_leaf_gate_count``
     - ``take_count``
     - ``take``
     - ``clk_q``
     - 16
   * - Readback request
     - ``ztu_readback``, ``u_leaf_gate_request``
     - ``rb_chan``, ``rb_addr``
     - ``accept``
     - ``clk_q``
     - 11
   * - Readback data
     - ``ztu_readback``, ``u_leaf_gate_data``
     - ``rb_data``
     - ``data_load``: ``answer && !accept``
     - ``clk_q``
     - 32
   * - ``CTRL``
     - ``ztu_regfile``, ``u_leaf_gate_ctrl``
     - ``cfg_run``, ``cfg_trig_en``, ``cfg_single``, ``cfg_parity_invert``
     - ``ctrl_load``: ``write_ok && reg_addr == ADDR_CTRL``
     - ``clk_q``
     - 4
   * - ``DECIM``
     - ``ztu_regfile``, ``u_leaf_gate_decim``
     - ``cfg_k``
     - ``decim_load``: ``write_ok && reg_addr == ADDR_DECIM``
     - ``clk_q``
     - 4
   * - ``HOLDOFF``
     - ``ztu_regfile``, ``u_leaf_gate_holdoff``
     - ``cfg_holdoff``
     - ``holdoff_load``: ``write_ok && reg_addr == ADDR_HOLDOFF``
     - ``clk_q``
     - 24
   * - ``TRIG_SRC``
     - ``ztu_regfile``, ``u_leaf_gate_source``
     - ``cfg_trig_chan``, ``cfg_trig_level``
     - ``source_load``: ``write_ok && reg_addr == ADDR_TRIG_SRC``
     - ``clk_q``
     - 4
   * - ``ENV_CTRL``
     - ``ztu_regfile``, ``u_leaf_gate_envelope``
     - ``cfg_env_enable``, ``cfg_env_mask``, ``cfg_env_len_m1``
     - ``envelope_load``: ``write_ok && reg_addr == ADDR_ENV_CTRL``
     - ``clk_q``
     - 14
   * - Level ``n``
     - ``ztu_regfile``, ``gen_level[n].u_leaf_gate_level``
     - ``cfg_level``, ``cfg_slope`` of level ``n``
     - ``level_load``: ``write_ok && level_sel && level_chan * LEVELS + level_num == n``
     - ``clk_q``
     - 4 × 11
   * - Zone ``z`` mode
     - ``ztu_regfile``, ``gen_zone[z].u_leaf_gate_mode``
     - ``cfg_zone_enable``, ``cfg_zone_must_not``, ``cfg_zone_chan`` of zone ``z``
     - ``field_load[0]``: ``write_ok && zone_sel && zone_num == z && zone_field == 0``
     - ``clk_q``
     - 8 × 4
   * - Zone ``z`` band
     - ``ztu_regfile``, ``gen_zone[z].u_leaf_gate_band``
     - ``cfg_zone_low``, ``cfg_zone_high`` of zone ``z``
     - ``field_load[1]``, with ``zone_field == 1``
     - ``clk_q``
     - 8 × 20
   * - Zone ``z`` start
     - ``ztu_regfile``, ``gen_zone[z].u_leaf_gate_start``
     - ``cfg_zone_start`` of zone ``z``
     - ``field_load[2]``, with ``zone_field == 2``
     - ``clk_q``
     - 8 × 32
   * - Zone ``z`` end
     - ``ztu_regfile``, ``gen_zone[z].u_leaf_gate_end``
     - ``cfg_zone_end`` of zone ``z``
     - ``field_load[3]``, with ``zone_field == 3``
     - ``clk_q``
     - 8 × 32
   * - Template low word
     - ``ztu_regfile``, ``u_leaf_gate_staged``
     - ``template_staged``
     - ``staged_load``: ``write_ok && template_sel && !template_high``
     - ``clk_q``
     - 32
   * - Template request
     - ``ztu_regfile``, ``u_leaf_gate_template``
     - ``tmpl_we``, ``tmpl_addr``, ``template_high_word``
     - ``template_go``
     - ``clk_q``
     - 42
   * - Read data
     - ``ztu_regfile``, ``u_leaf_gate_read``
     - ``reg_rdata``
     - ``read_load || read_held`` (``read_held`` is a flop loaded with ``read_load``)
     - ``clk_q``
     - 32
   * - Timebase high bits
     - ``ztu_regfile``, ``u_leaf_gate_time``
     - ``time_hi``
     - ``time_load``: ``take && !reg_we && reg_addr == ADDR_TIME_LO``
     - ``clk_q``
     - 4

The register addresses ``ADDR_CTRL`` to ``ADDR_ENV_CTRL`` lie outside the level, zone and template ranges, so
``write_ok`` with the address compare is exactly the condition of the write. ``read_load`` is the condition under
which ``reg_rdata`` takes read data (a read in ``PORT_IDLE``, or a template read answered in ``PORT_TEMPLATE``).
Because ``reg_rdata`` returns to 0 in the cycle after, the gate also opens in that cycle. ``check_range`` follows
``capture_range`` one cycle late, so its gate opens one cycle after ``take``. With ``LEVELS = 3`` the even-phase
lane group would hold 75 flops, so a build at that size must split it by level first.

The leaf gate report (``make leaf-gates``) on the synthesized netlist of this RTL, with the 24-bit ``HOLDOFF``,
finds every gate in its domain, with its test enable from ``scan_en``:

.. list-table:: Leaf gates and gated flops per domain, synthesized netlist
   :header-rows: 1

   * - Domain
     - Flops
     - Leaf gates
     - Gated flops
     - Share
   * - ``clk_fe``
     - 2,327
     - 23
     - 537
     - 23.1%
   * - ``clk_seg``
     - 1,657
     - 37
     - 1,192
     - 71.9%
   * - ``clk_q``
     - 1,085
     - 49
     - 1,031
     - 95.0%
   * - ``clk_free``
     - 22
     - 0
     - 0
     - 0%
   * - Block
     - 5,091
     - 109
     - 2,760
     - 54.2%

A gate drives 4 to 64 flops. Synthesis keeps 29 of the 33 ``sum_start`` flops, which is why ``clk_seg`` holds
four gated flops fewer than the table of groups. The count includes the two enable flops ``capture_taken`` and
``read_held``. The late crossing registers ``late_found`` and ``late_pos`` of each level had no load and are no
longer in the RTL. The front end stays mostly ungated, because its input register, min-max tree and crossing
pipeline (1,790 flops) load at every ``clk_fe`` edge. Its gated groups load at every second edge, and the
decimator's segment minimum and maximum hold through most granules of a segment at ``k`` above 1. Other registers
that load at every edge stay ungated as well, among them the zone evaluator's granule capture and settings tree,
the compare registers, the trigger's granule capture and the timebase.

Each leaf gate is placed among the flops it drives and is a sink of its branch's tree. The tree builder builds a
subtree below each gate and adds delay above the ungated registers of the same branch, so that every register of
a domain sees the same insertion delay, gated or not, and the divided clocks still match ``clk_smp`` at every
crossing. A gated register thus passes two gates of the same cell, and an ungated one passes its root gate and
buffers of equal delay. In run route-2 the insertion delay at the slow corner is 1.63 to 1.99 ns in every domain,
inside 2.7 ns on ``clk_smp`` and 3.2 ns on the divided clocks, and the registers of a domain, and the crossing
registers of two domains, lie within 0.36 ns of each other, inside 0.6 ns. Without the leaf gates the insertion was
1.82 to 1.87 ns.

The added insertion also adds clock path that a launching and a capturing register do not share. With 5% OCV,
about 0.6 ns more unshared insertion at the slow corner costs about 0.06 to 0.08 ns of setup on cross-domain
paths, and about 0.03 ns of hold at the fast corner. The flow keeps its 0.1 ns hold margin for this reason.

Every enable is checked at its gate's GATE pin against the rising edge at its CLK pin (clock gating setup and
hold, inferred from the cell). The gate's clock arrives before the registers' by its own delay and its buffer
level, about 0.6 ns, and the setup check asks up to 0.25 ns, so an enable has about 0.85 ns less than a register
path with the same launch and capture edges. No multicycle path or other exception is added. Every path keeps the
period that the rules above give it:

.. list-table:: Enable paths
   :header-rows: 1

   * - Enable source
     - Launching clock
     - Gate clock
     - Period in the timer
     - Left for the enable
   * - ``phase_odd`` (``div[0]`` on the free branch)
     - ``clk_smp``
     - ``clk_fe``
     - 5.555 ns
     - about 4.5 ns
   * - Synchronized domain resets (free branch)
     - ``clk_smp``
     - every domain
     - 5.555 ns
     - about 4.4 ns
   * - Decimator compares, ``rec_gran_first``, ``rec_cross``
     - ``clk_fe``
     - ``clk_fe``
     - 5.555 ns
     - about 4.5 ns, of which the 10-bit compare takes about 1 ns
   * - ``rec_valid``, ``live_valid``
     - ``clk_fe``
     - ``clk_seg``
     - 5.555 ns
     - about 4.4 ns
   * - ``seg_ready`` (port)
     - ``clk_seg``
     - ``clk_seg``
     - 5.8 ns left inside the block
     - about 4.9 ns
   * - ``clk_seg`` registers, ``cfg_run``, ``cfg_trig_en``, ``cfg_env_enable`` (``clk_q``)
     - ``clk_seg``, ``clk_q``
     - ``clk_seg``
     - 11.11 ns
     - about 9.9 ns
   * - ``rb_done``, ``load_toggle``
     - ``clk_seg``
     - ``clk_q``
     - 11.11 ns
     - about 9.6 ns
   * - ``reg_*`` (port)
     - ``clk_q``
     - ``clk_q``
     - 9.6 ns left inside the block
     - about 8.7 ns
   * - ``ts_ready``, ``rb_req_valid`` (ports), ``clk_q`` registers
     - ``clk_q``
     - ``clk_q``
     - 11.6 ns left inside the block, or 22.22 ns
     - about 10.7 ns or more

The tightest are ``phase_odd``, which reaches the gates of all four lanes from the clock root, and ``rec_valid``,
which reaches the history and envelope gates in the hub and the stream gates at the east edge. Both replace paths
of the same period that reached 537 and 426 multiplexer selects. In run route-2 the worst setup slack between
``clk_smp`` and ``clk_seg`` is +1.25 ns at the slow corner, and every enable meets its gate. Hold at a gate needs no repair in the usual case, because its clock
comes early and every enable is launched at a register or a port timed from the registers' mean clock arrival.

A gate's flops keep their asynchronous clear, so a closed gate never blocks a reset. No gated register has a
synchronous reset. The synchronous cancels (``eval_cancel``, ``env_cancel``), the clear of ``hist_fill`` on a gap and the
return of ``reg_rdata`` to 0 are loads, and their conditions are part of the enables above.

The leaf gates sit below the root gates and none sits on the free branch, so the root gate enables, the drain
counter and the phase ports work exactly as before. The busy and request terms that hold ``clk_seg`` on are read
from registers that change exactly as they did without leaf gates, so idle entry and exit take the same cycles. In
idle the front-end and ``clk_seg`` branches are stopped at their root gates, and with the register port quiet every
leaf gate of ``clk_q`` is closed, so of the ``clk_q`` branch only the timebase, the handshake and status flops (54
flops) and the 49 gate clock pins toggle.

In scan shift ``scan_en`` opens every leaf gate like the root gates, so the chains and their order do not change.
The gates hold no scan flop. In capture the gates follow their functional enables, so the enable logic is tested
like other logic.

Synthesis of the release 1.1 RTL gave 28,312 cells and 1,292,910 um2 (macros included), against 33,821 cells and
1,336,958 um2 without leaf gates, both with the same script and constraints. The die outline stays frozen, so the
utilization falls. With the typical library and parasitics and the activity of the workload and idle runs, the
leaf gates take the workload's standard-cell power from 42.8 to 34.5 mW and the idle power from 5.2 to 2.6 mW,
which is 7.5% of the workload (runs views-1 and route-2, recorded in run gating-1).


Resets
======

``ztu_reset_sync`` runs on ``clk_free`` and holds four two-flop chains (``ztu_sync``), all cleared asynchronously
by the ``rst_n`` pin. The block chain has its input tied high. The front-end, ``clk_seg`` and ``clk_q`` chains
sample ``rst_smp_n``, ``rst_seg_n`` and ``rst_q_n``. So ``rst_n`` asserts everything at once, and every domain
reset asserts and releases synchronously to ``clk_smp``. The ``clk_seg`` and ``clk_q`` resets are further
registered at ``clk_q`` edges only, so that the port flops they clear change right after a ``clk_q`` edge, within
their budgets, and a ``clk_q`` port drops its ready at the same edge as the domain behind it enters reset. An asynchronous domain reset near a ``clk_smp`` edge could
clear the run state inside a root gate's setup window and clip a clock pulse, or change SRAM controls at an edge
of a domain that keeps running. In test mode a bypass mux replaces each output with the ``rst_n`` pin.

From release 1.4 a ``clk_q`` reset clears ``CTRL.trig_en``, which ends a holdoff, so the clear reaches the trigger's
state register on ``clk_seg``. That path is timed over two ``clk_smp`` periods, because the register that releases
the reset changes only at a ``clk_smp`` edge that is also a ``clk_q`` edge, and the next ``clk_seg`` edge comes two
``clk_smp`` periods later. ``make reset-alignment`` proves this on the RTL of ``ztu_clock_gen`` and
``ztu_reset_sync``: both registered resets change only at a ``clk_smp`` rising edge at which ``clk_q`` also rises,
apart from their asynchronous clear by the block reset, a ``clk_seg`` reset change falls on a ``clk_seg`` edge unless
that branch is stopped, and no ``clk_seg`` edge comes at the first ``clk_smp`` edge after a ``clk_q`` reset change.
``clk_q`` and ``clk_seg`` come from a model of the root gate cell (a latch and an AND), not from an assumption. Only
``test_mode`` and ``scan_en`` are held at 0, every other input is free and every register starts in any state. The
proof is unbounded (PDR) and takes about a second. It has no delays, so skew between the branches is left to the clock
tree limits. ``make reset-alignment-case`` makes the ``clk_q`` reset load at divider count 2 in a copy, and passes only
when the proof fails there with a counterexample.

.. list-table:: What a domain reset alone does
   :header-rows: 1

   * - Reset
     - Resets
     - Effect on the rest
   * - ``rst_smp_n``
     - Front end
     - A gap: a running evaluation is cancelled and the history fill restarts
   * - ``rst_seg_n``
     - History pointers and fill, zones, envelope, trigger, segment stream, queue
     - Records and queued timestamps are lost, readback and template access are refused
   * - ``rst_q_n``
     - Configuration (to reset values, so ``run = 0`` and the block stops in order), readback, queue
     - Timebase and divider keep running
   * - ``rst_n``
     - Everything, divider and timebase included
     -

State shared by ``clk_seg`` and ``clk_q`` (the queue, a readback in flight) is cleared by either reset. A unit
that must know another domain is in reset reads that domain's synchronized reset as a level, which is timed like
any ``clk_smp`` signal. No port accepts a transfer that would reach logic in reset. The interface specification
gives what each port does during and after each reset.

Reset distribution
------------------

Each domain reset is distributed by a buffer tree that the flow builds after the scan chains are stitched and
before any timing repair. The tree is kept as built: its buffers and nets are marked so that later repairs neither
resize, remove nor add cells in it. Without it, timing repair strings buffers along the reset nets until the
recovery checks just pass. In release 1.0 the front-end reset reached the channel 0 decimator through 18 buffers in
series, 3.6 ns after the synchronizer, and that chain changed with every placement.

A tree starts at the net that a bypass mux drives and ends at every load of that net, which is mostly ``RESET_B``
pins. Buffers and inverters that synthesis put on the net are removed first, and each load keeps the polarity it
needs. Synthesis may give the mux the inverted sense (the ``clk_q`` reset leaves its mux active high), so the loads
are split by polarity, and the group that needs the other sense gets a tree whose root stage is an inverter. The
loads are split by location into groups of at most seven, and a buffer drives each group. One of the kit's eight
fanout slots stays free at every leaf, so that an ECO flop can take its reset there with a metal change. The leaf
buffers are split again into groups of eight, and so on up to a single root buffer next to the mux. Every load is
therefore the same number of stages from the mux.

The queue and readback state is cleared by either the ``clk_seg`` or the ``clk_q`` reset, which synthesis joins in
one gate. That gate takes both resets at the roots of their trees, not at a leaf, and its output gets a tree of its
own. So its loads are one gate and one tree from the muxes, instead of two trees deep.

.. list-table:: Reset trees of release 1.1
   :header-rows: 1

   * - Reset
     - Loads (reset pins and logic)
     - Leaf buffers
     - Stages
   * - ``rst_fe_sync_n``
     - 2,341
     - 335
     - 4
   * - ``rst_seg_sync_n``
     - 1,553, and 11 of the inverted sense
     - 222 and 2
     - 4, and 2 for the inverted loads
   * - ``rst_q_sync_n`` (active high after its mux)
     - 955 of the inverted sense, and 1
     - 137 and 1
     - 4 with an inverter at the root, and 1
   * - ``clk_seg`` or ``clk_q`` reset (queue and readback state)
     - 239
     - 35
     - 3
   * - ``rst_free_sync_n``
     - 56
     - 8
     - 2

Leaf buffers are ``sg13g2_buf_2``, which drive seven pins within about 100 um. Each level up doubles the drive
(``sg13g2_buf_4``, ``sg13g2_buf_8``), and the root is ``sg13g2_buf_16`` or ``sg13g2_inv_16``, because its loads
span the domain. The placer places the tree's cells with the rest after the tree is built, so each sits near its
group. The root nets run up to about 1.9 mm across a domain. With that wire a tree of four stages and the mux take
about 2.5 ns at the slow corner, which leaves about 2 ns of the 5.555 ns recovery budget after the synchronizer's
clock-to-output. The ``rst_n`` pin still reaches the eight synchronizer flops directly.


Idle entry and exit
===================

Idle means ``clk_smp`` running, the trigger disarmed and the ports quiet. The run control sits on ``clk_free``:

- ``run_sync`` takes ``CTRL.run`` and tags blocks as valid as they enter the input register.
- ``fe_on`` is ``run_sync`` or a drain counter that loads 15 when ``run_sync`` falls and counts down. It enables
  the front-end gate.
- ``seg_on`` (a flop) is ``fe_on``, or front-end work in flight, or ``clk_seg`` work in flight (a record, the
  segment buffer, ``seg_valid`` high, a history or queue write), or a request from ``clk_q`` (a readback, a
  template access, a queue refill, or any accepted register write, which also carries an error clear or a change
  of ``trig_en`` to ``clk_seg``). ``clk_seg`` is enabled by ``div[0]`` and ``seg_on``.

Stopping is ordered. When ``run`` clears, blocks become invalid, the segment being built is abandoned, and the
front end runs 15 more cycles, which is longer than its pipeline, so that it holds no valid block when its gate
closes. ``clk_seg`` then runs until the last record has been written to the history and has left the segment
buffer with ``seg_valid`` low. If the clocks stopped together, ``seg_valid`` would stay high with a frozen record,
and a neighbour following ``seg_phase`` would take it again every cycle.

On restart the front end starts empty. The first blocks are valid, the previous sample is marked invalid so that
no crossing is taken across the gap, and the first complete segment holds only new samples. A ``clk_seg`` clock
started for a readback in idle sees no record, so nothing is written into the history that is being read.

In idle only the clock root, ``clk_free`` with the divider, the phase ports and the synchronizers, and the
``clk_q`` branch (register file and timebase) toggle. Standard-cell power in idle must be at most 15% of the
workload's. ``clk_q`` keeps running so that the timebase never stops and the host can always reach the block.


Floorplan
=========

The outline was derived once, from the netlist of the first RTL freeze at ``LEVELS = 1``, before the leaf clock
gates, and is frozen from then on.
That netlist held 587,300 um2 of cells, each flop counted at its scan twin's size, and 823,600 um2 of macros. A
starting utilization of 53% (cells and macros over the core) and a height of 1.5 times the width give

``width = sqrt((cell area + macro area) / 0.53 / 1.5) = 1332.2 um``, ``height = 1.5 * width``

The width is rounded down to whole sites (2775 of 0.48 um, 1332.0 um) and the height to whole rows (528 of
3.78 um, 1995.84 um). A margin of 21 sites (10.08 um) on the west and east and 3 rows (11.34 um) on the south and
north holds the pins, so the die is 1352.16 by 2018.52 um (2,729,362 um2). The floorplan script builds this core
for every netlist and reports the utilization that results, and the floorplan check holds the die and core to
these figures.

Positions are given as fractions of the width so that they follow the outline.

Regions
-------

- The four channel lanes fill a west band about a quarter of the width, channel 0 at the north, each beside its
  160 sample pins. The front end's 640-bit bus and its 64 level comparators (128 at two levels) stay inside this band.
- The six macros stand unrotated (R0 or MX) in one column flush with the east edge, from about half the width
  eastward (the template, the widest, from 0.42 of the width).
- The hub between the band and the column holds the zone, envelope, trigger, history and register logic. Each
  macro's interface registers sit in its pin channel.
- The clock root (the mux and the four root gates) sits in the hub's west part at mid-height, near the
  ``clk_smp`` pin and clear of every halo.

.. list-table:: Macro column, north to south
   :header-rows: 1

   * - Macro
     - Size (um)
     - Orientation
     - Signal pins face
   * - Timestamp queue
     - 596.48 × 118.78
     - R0
     - south
   * - Pin channel 1
     -
     -
     - queue, bank 0
   * - History bank 0
     - 685.49 × 219.77
     - MX
     - north
   * - History bank 1
     - 685.49 × 219.77
     - R0
     - south
   * - Pin channel 2
     -
     -
     - bank 1, bank 2
   * - History bank 2
     - 685.49 × 219.77
     - MX
     - north
   * - History bank 3
     - 685.49 × 219.77
     - R0
     - south
   * - Pin channel 3
     -
     -
     - bank 3, template
   * - Template
     - 784.48 × 191.34
     - MX
     - north

The macros stack to 1189 um and the back-to-back pairs keep at least two rows between them, so the three pin
channels share the rest of the core's height. Each channel serves the two macros that face it. The column's west
edge and each bank's pin edge lie on the 7.2 um grid of global routing, because a gcell that a macro edge cuts
keeps only a sliver of its tracks. Each bank is moved down to that grid by less than a gcell from its place in the
stack, so the channels are 266.2, 259.2 and 250.9 um tall from north to south, above the 250 um the plan asks
for. Every macro keeps a halo of 40 um. A soft blockage 30 um deep keeps cells out of each channel's mouth and
reaches 40 um past the channel on both sides, where the traffic along the column turns in. The macros keep their
Metal4 supply pins upright, so the horizontal Metal5 stripes cross every one of them.

No layer over the macros carries vertical signals, so every net between the channels, and between the hub and a
channel, runs up the west side of the column. Global routing keeps a reserve of 55% of Metal2 and 50% of Metal3
over the cell rows for pin access, and none in the halos, which hold no pins. Placement spreads the cells until
its routing estimate is at 80% of the derated capacity, which leaves room for the clock tree and the repair
buffers. The routing stage stops on any gcell over its derated capacity.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Place
   * - West
     - ``smp_data``, ``clk_smp``
     - 641
     - Channel ``c`` in the ``c``-th quarter of the height from the north, ``clk_smp`` at mid-height. Pitch about
       3.1 um.
   * - East
     - ``seg_*``, ``trig_*``, ``seg_phase``
     - 117
     - At the mouth of pin channel 2, where the segment buffer and trigger outputs sit
   * - North
     - ``reg_*``, ``reg_phase``, ``ts_*``, ``rb_*``
     - 199
     - West of the queue
   * - South
     - ``scan_*``, ``test_mode``, ``rst_*``
     - 23
     - West of the template

The standard cells take about a third of the area the macros and their halos leave, so the hub and pin channels
have room for the interface registers and for the buffering that the long hub-to-east paths need.


Power grid
==========

The grid uses Metal1 rails along the cell rows, horizontal Metal5 stripes and vertical TopMetal1 stripes. The
TopMetal1 stripes are the block's supply pins (``VDD`` and ``VSS``). A macro grid of Metal5 stripes over each
SRAM connects to its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, the first two on ``VDD``). Signals
use Metal1 to Metal5, and TopMetal2 stays empty for the chip.

Static IR drop is at most 2.5% per rail. The chip's grid feeds the block's TopMetal1 pins, and its drop to them
adds to the block's own, so the 2.5% is the block's share, counted from its pins. At the typical 1.2 V supply at
which the drop is checked it is 30 mV on ``VDD`` and 30 mV on ``VSS``.


Test
====

Full scan replaces every flop with its scan twin (the ``sg13g2_sdfrbp_1`` family). After global placement the
flops are stitched by location into eight chains, with lengths within one flop of each other,
from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` is buffered as a tree. No chain ends on a synchronizer's first
stage, so that stage keeps a single short load. The SRAMs are not in the chains.

``test_mode`` selects ``scan_clk`` at the clock mux and bypasses the reset synchronizers, so that ``rst_n`` reaches
every flop directly. The root gates and the leaf gates take ``scan_en`` as test enable, so every branch and every
gated group shifts. Synthesis infers no clock gate behind the test clock mux and the root gates, so the leaf gates
are written into the RTL through ``ztu_clock_gate``, as described under leaf clock gates. With the 103 spare flops the eight chains hold 647
or 648 flops each and shift in about 26 us at 25 MHz. In shift mode every port is timed against ``scan_clk`` with 10 ns in and out.

Scan enable
-----------

``scan_en`` reaches the ``SCE`` pin of every scan flop, spares included, and the test enable of the 4 root and 109
leaf clock gates, 5,291 pins in all. Like the resets, it is distributed by a buffer tree that the flow builds after
stitching, from a port buffer (``sg13g2_buf_8``) down, in groups of at most eight by location. With 5,291 loads the
tree has ``ceil(log8(5291)) = 5`` stages below the port buffer. The always-on root gate, which the flow keeps as it
is, takes ``scan_en`` from the port buffer. The tree is kept as built, like the reset trees. Left to repair, it was
rebuilt into 6 to 18 stages of small buffers and inverter pairs, because repair treats its loads like any other.

In shift mode only ``test_mode`` is held by case analysis. ``scan_en`` is an input like the others, timed against
``scan_clk`` with 10 ns in and 0 ns minimum, so its tree is checked for setup and hold at every ``SCE`` pin and at
every gate's test enable at both corners. With ``scan_en`` free, the functional paths between flops are also timed
at ``scan_clk``, as the capture cycle after a shift. At 40 ns these have large setup slack, and their hold checks
are those of the functional mode with one clock. In functional mode ``scan_en`` stays held at 0.

The hold check at the ``SCE`` pins counts from the mean clock arrival at the registers, so the tree must be slower
than the spread of the registers' clock arrivals around that mean (0.36 ns in release 1.0). Six stages take about
0.5 ns at the fast corner. The root gates see ``scan_clk`` earlier than the registers do, so their test enables
have more hold margin and less setup margin than the flops, with 40 ns in hand.

Spare cells
===========

A set of spare cells lets logic be changed after tape-out by a metal-only ECO. The spares are placed in clusters on
a regular grid over the standard-cell rows of every region: the four lanes, the hub, the register and timestamp
region below the queue, and the pin channels beside the macro column.

Grid
----

A spare gate is useful only if the net it joins is close. No logic cell may be more than 150 um from its nearest
cluster, measured as a route runs (x plus y). A single spare gate then adds at most 300 um of route, out and
back, which is about 52 fF and 0.25 ns through a gate of the smallest drive at the slow corner. A real change costs
more, because its gates come from several clusters. The HOLDOFF change of release 1.2 cost 1.25 ns on the read-back
of ``reg_rdata[22]`` and 4.5 ns on the holdoff counter's borrow, and needed closure of its own (``doc/eco.rst``). At
the 200 MHz grade's periods no domain keeps such a reserve, so a metal-only change there is timed and closed as a
change of its own. The farthest point of a rectangular tile lies half its width
plus half its height from the centre, so tiles of at most 150 um in each direction, with the cluster at the centre,
keep every cell within 150 um. The core is split into 9 columns and 14 rows of tiles (148.0 by 142.6 um), and any
point of a tile is at most 145.3 um from its centre.

Every tile that holds rows gets one cluster, placed on the free rows (outside the macros, their halos and the
channel mouths' blockages) nearest the centroid of the tile's free rows. Release 1.0's floorplan gives 93 such
tiles, and its placed cells lie at most 146 um from the nearest cluster. A staggered grid of the same reach needs
as many clusters, because the macro column's edges cut most of its tiles.

Contents
--------

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - Scan flop, the design's own flop
   * - ``sg13g2_mux2_1``
     - 1
     - Multiplexer, also a hold loop for a flop on an ungated clock
   * - ``sg13g2_xor2_1``
     - 1
     - Counters, comparators, parity
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - General logic
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
     - Inversion and repeating, middle drive
   * - ``sg13g2_tielo``
     - 2
     - Tie the 16 low inputs, eight to a cell
   * - ``sg13g2_tiehi``
     - 1
     - Tie the flop's ``RESET_B``

A cluster holds 12 cells and 166.9 um2, which is one cell of each kind that common fixes need and the ties that the
kit's fanout limit of eight asks for. Where a tile holds at least 20 registers of each of ``clk_seg`` and ``clk_q``
(the register file and trigger region of the hub), the cluster carries a second flop, one of each domain, because
control changes there usually need new state in both. That second flop takes its ``D`` from the high tie. Each
cluster keeps room for the second flop in its row. On the layout of release 1.1 the 93 clusters hold 1,126 cells
(103 flops) and 16,159 um2, which is 2.65% of the placed cell area (2.5% after the clock tree and routing) and 1.0%
of the 1,576,841 um2 of rows. With a cluster in
every tile of 150 um, no smaller set holds every kind, so the set lies above the usual 1 to 2%.

Every spare input is tied: the gates' inputs and the flop's ``D`` to the cluster's ``sg13g2_tielo`` cells, and the
flop's ``RESET_B`` to its ``sg13g2_tiehi``. No gate output is loaded. The spare flops are scan flops in the chains,
with ``SCE`` on ``scan_en`` and ``SCD`` and ``Q`` in the chain like any other flop, so a flop that an ECO takes keeps
its scan connection, and its ``Q`` loads only the next flop's ``SCD``. Its clock is the ungated branch of its domain
(``clk_fe``, ``clk_seg`` or ``clk_q`` straight from the root gate, never from a leaf gate), so an ECO needs no clock
change. Where a flop must hold its value, a spare multiplexer closes the loop. The chains are stitched after the
spares are placed, so the eight chains hold 647 or 648 flops, within one flop of each other. Every spare
instance is named ``spare_<column>_<row>_<kind>``, with the tile's column counted from the west, its row from the
south, and the kinds ``flop``, ``flop_1``, ``mux``, ``xor``, ``nand``, ``nor``, ``and``, ``or``, ``inv``, ``buf``,
``tielo_0``, ``tielo_1`` and ``tiehi``.

The other flops' domains are chosen by coverage. Every ``clk_fe``, ``clk_seg`` and ``clk_q`` register must have a
spare flop of its domain within 300 um (two tiles). Clusters are given domains one at a time, each time the cluster
and domain that bring the most uncovered registers within 250 um, which leaves 50 um for placement to move the
registers after the spares are placed. The clusters left over take the domain with the most registers in their
tile. The 22 registers on ``clk_free`` (divider, phase ports, run control and reset
synchronizers) get no spare, because a change there alters the clocking and is no metal fix.

Worked example
--------------

Widening ``HOLDOFF`` from 16 to 24 bits adds 8 bits to the register (``cfg_holdoff``, ``clk_q``) and 8 to the
holdoff counter (``hold_count``, ``clk_seg``). Both sit in the hub at mid-height, within about 120 by 330 um of each
other. Mapped to the spare kinds, the change needs:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Gates
   * - Register bits 23 to 16: load on a write to ``HOLDOFF``, hold otherwise
     - 8 ``clk_q``
     - 8 MUX2
   * - Read-back of bits 23 to 16 into the read multiplexer
     -
     - 8 MUX2 or 8 AND2 and 8 OR2, 2 NAND2 or NOR2 for the address select
   * - Counter bits 23 to 16: load at a decision, count down with the borrow from bit 15, hold otherwise
     - 8 ``clk_seg``
     - 8 MUX2, 8 XOR2, 8 NOR2 and 8 INV for the borrow chain
   * - Zero test of bits 23 to 16 into the holdoff state
     -
     - 4 NOR2, 2 NAND2, 1 AND2

The flops decide the size of the example. Taking clusters in order of distance from the holdoff registers until 8
``clk_q`` and 8 ``clk_seg`` flops are found gives 19 clusters on the placed layout of release 1.1, all within 308 um
of a holdoff register, which hold 19 of each gate kind. The
24 multiplexer functions take the 19 MUX2 cells and 5 more built from AND2, OR2 and a shared INV, and the other gates
fit in the NAND2, NOR2, XOR2 and INV cells of the same clusters. The new flops reset with their neighbours, so the ECO
also moves their ``RESET_B`` from the tie cell to a free slot of a reset tree leaf, which is a metal change. The rest
of the set stays unused. The spare report (``make spare-report``) repeats this count on the placed layout and gives the
clusters that the example takes and their largest distance from the registers.

Release 1.2 made this change (``doc/eco.rst``). The routed change took 140 spares in 32 clusters up to 752 um from
the holdoff registers: the 16 flops and 24 MUX2 as planned, 54 other gates where the plan counted 41, and 30 buffers
that the plan left out, because a spare gate of the smallest drive cannot drive a net that spans clusters, and each
kind is bound where it is still free.

Checks
------

The spare report gives the spares per kind and domain, their share of the cell area, the largest distance from a
logic cell to the nearest cluster and from a register to the nearest spare flop of its domain, and the clusters of
the worked example. It fails when a tile with rows has no complete cluster, a cell is more than 150 um from a
cluster, a register is more than 300 um from a spare flop of its domain, a spare input is not tied, a tie drives
more than eight pins, or a spare output other than a flop's ``Q`` into the chain is loaded.

With ``scan_en`` held at 0 a spare flop loads a constant and its ``Q`` reaches only the next flop's ``SCD``, so it
changes nothing that the ports show, and equivalence with the RTL holds with the spares in. The spare gates'
outputs are unloaded by design.

After a metal-only change the report reads the change's record (``make spare-report ECO_RECORD=FILE``). A spare
that is connected must be in the record, connected exactly as recorded, and a recorded spare must no longer be
tied. Free spares keep the rules above, and a tile keeps its cluster with the recorded cells taken. The reach from a
cell to the nearest cluster and from a register to the nearest free spare flop of its domain become figures of the
free set, and the worked example gives way to a table of the spares taken and left per kind and domain. The tree
report and the leaf gate report read the same record: a taken flop must take its reset from a leaf of its own
domain's tree, which may then carry 8 loads, and its clock from its domain's root gate.


Spare set of the 200 MHz grade
------------------------------

The 200 MHz grade keeps the grid of release 1.1: one cluster in every 150 um tile that holds rows (9 columns by 14
rows of 148.0 by 142.6 um tiles, 93 clusters), placed on the free rows nearest the centroid of the tile's rows. Every
logic cell then stays within 150 um of a cluster. The contents of the clusters are set from the first use of the
release 1.1 set, the HOLDOFF change of release 1.2, which took the spares below from 32 clusters up to 752 um from
the holdoff registers.

.. list-table:: Spares taken by the HOLDOFF change of release 1.2
   :header-rows: 1

   * - Kind
     - Taken
   * - Flops
     - 16 (8 ``clk_q``, 8 ``clk_seg``)
   * - MUX2
     - 24
   * - NAND2
     - 22
   * - OR2
     - 16
   * - AND2, NOR2
     - 12 each
   * - INV
     - 6
   * - XOR2
     - 2
   * - BUF
     - 30

The change was held back by two things. Its flops and multiplexers lay in the register file and the trigger, where
each cluster held one or two flops and one MUX2, so it had to reach far for them. It also needed 30 buffers, more
than any other kind, because a spare gate of the smallest drive cannot drive a net that spans clusters, and new
loads far from their base driver need one beside it. Meanwhile only 2 of the 93 XOR2 cells were used, and the
flops in clusters far from any change stayed idle.

Cluster contents
~~~~~~~~~~~~~~~~

Every tile holds a base cluster. Tiles in the register file and the trigger region, which are those with at least 20
``clk_seg`` and 20 ``clk_q`` registers after global placement, hold a control cluster instead. A base cluster gets a
flop only where coverage needs one (see below).

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Cell
     - Base cluster
     - Control cluster
     - Reason
   * - ``sg13g2_sdfrbpq_1``
     - 0 or 1
     - 4 (2 ``clk_seg``, 2 ``clk_q``)
     - Control changes add state in both domains, and elsewhere one flop per 250 um is enough
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - Load and hold of every new register bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 2 each
     - General logic and decoding
   * - ``sg13g2_xor2_1``
     - 0
     - 1
     - Counters, used only in the control logic
   * - ``sg13g2_inv_2``
     - 1
     - 1
     - Inversion
   * - ``sg13g2_buf_4``
     - 2
     - 2
     - Drives a net that spans clusters, or new loads far from their driver
   * - ``sg13g2_tielo``
     - 2
     - 4
     - Ties the gate inputs (14 or 30), eight to a cell
   * - ``sg13g2_tiehi``
     - 1 with a flop
     - 1
     - Ties the flops' ``D`` and ``RESET_B``, eight pins at most

A base cluster holds 10 cells and 101.6 um2, or 12 cells and 172.4 um2 with a flop. Each keeps room in its row for
the flop and its tie, so a later plan can add one there. A control cluster holds 23 cells and 460.9 um2 in one row
stretch of 121.9 um. Names follow ``spare_<column>_<row>_<kind>``, with repeats numbered from 1 (``flop``,
``flop_1``, ``flop_2``, ``flop_3``, ``mux``, ``mux_1``, ``mux_2``, ``buf_1`` and so on). In a control cluster ``flop``
and ``flop_1`` are ``clk_seg`` flops and ``flop_2`` and ``flop_3`` are ``clk_q`` flops.

Every gate input is tied to the cluster's ``sg13g2_tielo`` cells and no gate output is loaded. A flop takes both
``D`` and ``RESET_B`` from the cluster's ``sg13g2_tiehi``, so the four flops of a control cluster need one tie cell
for their eight pins. The flops are scan flops on the ungated branch of their domain, with ``SCE`` on ``scan_en``,
and are stitched into the chains like any other flop. All spare cells are locked where they stand.

Flop coverage
~~~~~~~~~~~~~

Every ``clk_fe``, ``clk_seg`` and ``clk_q`` register must have a spare flop of its own domain within 300 um (x plus
y) on the placed and routed layout. The control clusters' flops are counted first. The other flops are then given
one at a time, each to the base cluster and domain that bring the most uncovered registers within 250 um, until
every register is covered. The 50 um margin leaves room for placement to move the registers after the spares are
placed. A base cluster that is not chosen gets no flop and no ``sg13g2_tiehi``.

Figures
~~~~~~~

The figures come from the placed layouts of both grades (``place.def``), measured by the spare report in one run
(``make GRADE=200 spare-report SPARE_COMPARE=build/place.def``). Distances run from a cell's centre to the centre of
the cluster's cells.

.. list-table:: Spare set of the 200 MHz grade against release 1.1
   :header-rows: 1

   * - Figure
     - 200 MHz grade
     - Release 1.1
   * - Clusters (control clusters)
     - 93 (9)
     - 93 (none)
   * - Spare cells
     - 1,128
     - 1,126
   * - Spare area
     - 15,230 um2
     - 16,159 um2
   * - Share of the placed cell area
     - 2.48%
     - 2.65%
   * - Spare flops (``clk_fe``, ``clk_seg``, ``clk_q``)
     - 72 (18, 31, 23)
     - 103 (39, 41, 23)
   * - MUX2, NAND2, NOR2, AND2, OR2
     - 111, 102, 102, 102, 102
     - 93 each
   * - XOR2, INV, BUF
     - 9, 93, 186 (``buf_4``)
     - 93, 93, 93 (``buf_2``)
   * - Logic cell to nearest cluster, largest and mean
     - 148.7 um, 71.5 um
     - 147.6 um, 71.9 um
   * - Register to a spare flop of its domain, largest (``clk_fe``, ``clk_seg``, ``clk_q``)
     - 266.8, 290.7, 249.0 um
     - 268.7, 220.3, 257.0 um
   * - Registers beyond 150 um of a spare flop (``clk_fe``, ``clk_seg``, ``clk_q``)
     - 533, 436, 197
     - 173, 61, 158
   * - Registers beyond 300 um of a spare flop
     - 0
     - 0
   * - HOLDOFF change served from the nearest clusters
     - 18 clusters within 265 um
     - 30 clusters within 433 um

The grade's set is 929 um2 smaller and serves the HOLDOFF change from 12 fewer clusters, 168 um nearer. The flops
that it drops were spare capacity far from the hub, so a register is more often between 150 and 300 um from its
nearest spare flop, and the 300 um limit still holds for every register. A flop that a change takes in the lanes
therefore comes from farther away than on release 1.1, which the front end's ``clk_smp`` paths could not afford in
any case.

Checks
~~~~~~

The spare report (``make GRADE=200 spare-report``) judges the grade's set by its own plan. It fails when one of the
following holds:

- a tile with rows has no complete base cluster,
- a tile with at least 20 ``clk_seg`` and 20 ``clk_q`` registers, or a cluster that holds any cell of the control
  set, lacks a cell of the control cluster,
- a control cluster's ``flop`` or ``flop_1`` is not a ``clk_seg`` flop, or its ``flop_2`` or ``flop_3`` not a
  ``clk_q`` flop,
- a logic cell is more than 150 um from a cluster,
- a register is more than 300 um from a spare flop of its domain,
- a spare input is not tied as above, a tie drives more than eight pins, or a spare output other than a flop's
  ``Q`` into the chain is loaded,
- the clusters nearest the holdoff registers cannot serve the HOLDOFF change's use.

In the same run the report measures the routed 180 MHz layout by the plan of release 1.1 and prints both columns of
the table above. ``make GRADE=200 spare-report-case`` must fail twice: on the placed layout less cluster 3_7, naming
the empty tile, and on the placed layout less ``spare_3_8_flop_3``, naming control cluster 3_8 and the missing flop.

Use by the change of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change of release 1.4 (``doc/eco_disarm.rst``) is the first use of the grade's set. It needs one OR2 and two
AND2 beside the trigger's state register. The table compares the two layouts after the change (run disarm-1).

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz grade (release 1.1 set, after the HOLDOFF change)
     - 200 MHz grade
   * - Spares taken
     - 2 AND2, 1 OR2, no buffer
     - the same
   * - Clusters, distance from the state register
     - 4_7 and 3_6, 389 to 504 um
     - 4_8 and 3_8, 24 to 53 um
   * - New wire
     - 956 um in 3 new nets, and 1,491 um added to nets of the start
     - 82 um in 3 new nets, and 130 um added to nets of the start
   * - Nets rerouted, neighbours among them
     - 9, none
     - 10, none
   * - Masks
     - 7 (Metal1 to Metal4, Via1 to Via3)
     - the same
   * - Registers more than 300 um from a free spare flop of their domain
     - 299, as before the change
     - 0

The grade's control clusters served the change from the two clusters next to the state register. On the 180 MHz
layout the HOLDOFF change had taken every free AND2, OR2, NAND2, NOR2, MUX2 and buffer within 300 um of it, so the
gates came from clusters up to 504 um away.

Speed grades
============

The 200 MHz grade is the same design for the faster converter of the scope family. ``clk_smp`` is the converter
rate divided by 16, and the divided clocks follow it. The uncertainties, the port budgets in ns outside the block,
the insertion delay and skew limits and the trigger latency in ``clk_smp`` cycles are those of the 180 MHz grade,
because the neighbours' budgets do not shrink with this block's clock and the acquisition memory's pre-trigger
offset is calibrated in cycles. So the time left inside the block shrinks by the whole period change on every
port path, and by 10% elsewhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz grade
     - 200 MHz grade
   * - Converter rate
     - 2.88 GS/s
     - 3.2 GS/s
   * - ``clk_smp`` period, setup uncertainty
     - 5.555 ns, 150 ps
     - 5.0 ns, 150 ps
   * - ``clk_seg`` period, setup uncertainty
     - 11.11 ns (90 MHz), 300 ps
     - 10.0 ns (100 MHz), 300 ps
   * - ``clk_q`` period, setup uncertainty
     - 22.22 ns (45 MHz), 600 ps
     - 20.0 ns (50 MHz), 600 ps
   * - ``scan_clk`` period, setup uncertainty
     - 40 ns, 500 ps
     - 40 ns, 500 ps
   * - Hold uncertainty, every clock
     - 50 ps
     - 50 ps
   * - Insertion delay, ``clk_smp`` and the divided clocks; skew
     - 2.7 and 3.2 ns; 0.6 ns
     - 2.7 and 3.2 ns; 0.6 ns
   * - Trigger latency limit, to the launching edge
     - 12 periods, 66.7 ns
     - 12 periods, 60.0 ns
   * - Trigger latency of the design (edge 11), at the port
     - 61.1 ns, 67.2 ns
     - 55.0 ns, 60.0 ns
   * - Bound of 7 ``clk_seg`` cycles at the port
     - 77.8 ns
     - 70.0 ns
   * - From a ``clk_seg`` launch to the pin (period less the 5.0 ns output budget)
     - 6.11 ns
     - 5.0 ns
   * - Left inside for ``smp_data`` and the phase outputs, ``seg_*`` and ``trig_*``, ``ts_*`` and ``rb_*``,
       ``reg_*``
     - 3.4, 5.8, 11.6 and 9.6 ns
     - 2.85, 4.7, 9.4 and 7.4 ns
   * - Logic in a ``clk_smp`` stage, after clock-to-output, setup, uncertainty and OCV
     - about 4.45 ns
     - about 3.9 ns
   * - Bound on the reset pins and on ``scan_in`` in functional mode
     - 5.555 ns
     - 5.0 ns
   * - Recovery budget left after a reset tree of about 2.5 ns
     - about 2 ns
     - about 1.4 ns
   * - Longest history pass (500 ``clk_seg`` cycles)
     - 5.6 us
     - 5.0 us
   * - Longest holdoff (2^24 - 1 ``clk_seg`` cycles), against a record at ``k = 15``
     - 186 ms, against 93 ms
     - 168 ms, against 84 ms

The latency table under Pipeline and latency holds for the 200 MHz grade with ``5.0 * n + 5.0`` ns against 70 ns.
A launch at edge 11 reaches the port at 60 ns, the locked limit of 12 periods at 65 ns, and edge 13 at exactly
70 ns. A ``clk_smp`` stage still holds two restoring divide steps of about 1.5 ns, so the divider keeps its four
stages.

The grade's functional constraints are ``constraints/ztu_g200_func.sdc``, arranged like the 180 MHz ones, with the
reset and scan input bounds set from the ``clk_smp`` period. Shift mode runs at the same 40 ns in both grades, so
both read ``constraints/ztu_shift.sdc``.

Layout of the 200 MHz grade
---------------------------

The grade is synthesized at 5.0 ns and laid out by the same scripts as the 180 MHz grade, in a build folder of its
own (``make GRADE=200``). Its floorplan is that of release 1.1. The outline, rows, macro places and orientations,
channel keep-outs and power grid come from the same script, and every pin is placed where the 180 MHz floorplan has
it, so that position, layer, size and order are the same. The floorplan check compares both floorplans and grids
shape for shape, and the abstracts of both grades have the same outline and pins.

The clock tree has the same structure: the test clock mux, the four root gates, the leaf gates below them, and the
kept reset and scan enable trees, built by the same commands with the same skew bound. The root gates' enables come
from ``clk_free`` leaves and are captured at the root, so every 0.1 ns of insertion below the root takes about
0.1 ns of their slack. At 5.0 ns the enable of ``u_gate_fe`` fails above about 2.3 ns of insertion, which is inside
the 2.7 ns limit, so the grade's tree must stay near the 2.0 ns of the 180 MHz layout. The clock gating checks of
sign-off time these enables.

The spare set of the grade is redesigned from the first use of the 180 MHz set and is described under Spare cells.
Its clusters sit on the same grid, on the grade's own placement.

Layouts from the RTL
--------------------

Every layout is laid out from its RTL by the scripts in ``flow/``: the 180 MHz and 200 MHz grades from ``rtl/`` with
the patches of releases 1.4 and 1.8, and the derivatives from their own patches. The 180 MHz grade runs the 200 MHz
grade's scripts at its own periods, on the floorplan of release 1.1, with every pin where that floorplan has it and
the grade's spare set. Its earlier layouts, which kept every cell of release 1.1 and took their changes in metal,
are rebuilt only from the commits of those releases.

A spare stage that leaves a register beyond its reach margin (250 um on the grades, 200 um on the derivatives)
accepts it when a spare flop of its domain lies within the 300 um that the layout must keep, or else gives the
nearest free cluster a flop, and prints the register. The spare report on the final layout then decides.

The reset clears are timed by ``make reset-clear-timing`` with the clear arcs on, from ``q_aligned``,
``seg_aligned`` and the front-end reset chain through every clear or preset pin to its capture. Those two aligned
resets change only at ``clk_q`` edges, so their clears get two ``clk_smp`` periods into ``clk_seg`` registers and four
into ``clk_q`` registers, and one period into ``clk_free`` and ``clk_fe`` registers. A register that the same reset
clears is held at its reset value and is left out. The clear of ``CTRL.run`` reaches ``run_sync`` and the drain
counter within one period with at least 1.5 ns to spare on every layout. Paths into ``seg_on``, the zone evaluator's
and envelope's ``clk_seg`` registers, the leaf gate enables of the front end and some macro inputs miss the slow
corner by up to 1.76 ns, and stay open (``tb/pending``).

Compact derivative
==================

The compact derivative is the 180 MHz block, with the function of release 1.4, laid out anew from RTL for the smaller
trigger-unit slot of the low-cost member of the scope family. Its die must be at most 80% of the released die
(2,183,000 um2). The released die was sized at 53% starting utilization, so its standard cells fill only about a third
of the rows that the macros leave. The derivative recovers that area. Clocks, uncertainties, port budgets, latency
and every other limit are those of the 180 MHz grade. It builds with ``make GRADE=compact`` in ``build/compact``, from
``rtl/`` with the release 1.4 RTL change applied to a copy there, at 5.555 ns.

Outline
-------

The outline is derived as the released one was, from the area goal instead of a utilization. With a margin of 21
sites (10.08 um) on the west and east and 3 rows (11.34 um) on the south and north, and a core 1.5 times as tall as
it is wide, a die of 2,183,000 um2 gives

``(w + 20.16) * (1.5 w + 22.68) = 2,183,000``, so ``w = 1188.73 um``

The width is rounded down to whole sites (2476 of 0.48 um, 1188.48 um) and the height ``1.5 w`` down to whole rows
(471 of 3.78 um, 1780.38 um). 472 rows would make the die 2,183,819 um2, over the goal. The die is 1208.64 by
1803.06 um, 2,179,250 um2, 79.8% of the released die.

The die area goal replaces the starting utilization of 53% for the derivative. At 53% the core would need
2,582,764 um2 and the die about 97% of the released one, so no outline can meet both. The derivative starts at 64.7%.

.. list-table:: Area against the 180 MHz layout
   :header-rows: 1

   * - Figure
     - 180 MHz layout
     - Compact derivative
   * - Die
     - 1352.16 × 2018.52 um, 2,729,362 um2
     - 1208.64 × 1803.06 um, 2,179,250 um2 (79.8%)
   * - Core
     - 1332.00 × 1995.84 um, 2,658,459 um2
     - 1188.48 × 1780.38 um, 2,115,946 um2 (79.6%)
   * - Starting utilization, cells at the floorplan (545,312 um2 for release 1.3, flops at their scan twins' size) and
       macros (823,553 um2) over the core
     - 51.5%
     - 64.7%
   * - Utilization with the routed cells of release 1.3 (649,827 um2)
     - 55.4%
     - 69.6%
   * - Rows outside the macros, their halos and the keep-outs
     - 1,576,841 um2
     - 1,018,002 um2
   * - Local density in the rows, floorplan cells
     - 34.4%
     - 53.4%

The floorplan script builds this core for every netlist and reports the utilization and the rows that result. The
floorplan check holds the derivative's die and core to these figures.

Floorplan
---------

The data flow is that of the 180 MHz layout: samples enter on the west, the four lanes reduce them to segments, the
hub evaluates zones and envelope against the history banks and the template, and the segment stream and trigger leave
on the east. The derivative keeps that floorplan, scaled to the smaller core, and keeps the macro column whole,
because no two banks (685.49 um wide) or the template (784.48 um) fit side by side in a core of 1188.48 um, and a
rotated macro would put its 300 signal pins on an edge 220 um tall.

- **Macro column.** The six macros keep their order, orientation and 40 um halos in one column at the east edge:
  queue (R0), banks 0 and 1 back to back (MX, R0), banks 2 and 3 (MX, R0), and the template (MX) on the south edge.
  The column stands two gcells (14.4 um) and its snap to the routing grid west of the core's east edge, so the banks
  end 16.3 um short of it. Nets between the east ends of the pin channels
  run up the strip between the column and the die edge, and with the column flush with the core that strip overflowed
  in every gcell along the column at the first global routing.
- **Pin channels.** The macros stack to 1204.3 um, so the three channels share 576.1 um. They take 29%, 45% and 26%
  of it, by the load of each: the middle channel holds the segment stream, the east pins and 45% of the cells in the
  channels on the 180 MHz layout. Once the banks stand on the 7.2 um grid of global routing, the channels are 173.2,
  259.2 and 135.7 um tall, with 93, 179 and 56 um of rows between the halos. Each channel serves the two macros that
  face it, and its mouth keeps a blockage 30 um deep, as on the 180 MHz layout, but hard, so that no repair buffer or
  tie cell lands there out of reach of the spare clusters.
- **Keep-out bands.** Beside each bank pair, a band 30 um deep west of the halo is kept free of cells by a hard
  blockage. With the channel mouths, the column's whole west side is then left to the nets between the channels, which
  overflowed Metal2 there where cell pins took part of it.
- **Room beside the column.** West of the halos and bands lie 533 um of core beside the queue, 417 um beside the
  banks and 346 um beside the template.
- **Lanes.** The four lanes keep the west band, channel 0 at the north, each beside its 160 sample pins. The front end
  holds about 276,000 um2 of cells once routed, so at about 55% the band is about 282 um (0.24 of the width) wide.
- **Hub.** The hub stays between the lanes and the column, at mid-height beside the banks, where the column leaves
  the most room: about 135 um between the lanes and the keep-out beside the banks, and about 250 um beside the queue.
  It reaches east into the three pin channels, where the macros' interface registers sit. Beside the template the
  lanes meet the column's keep-out. Placement is not fenced: the placer follows the connections, as on the 180 MHz
  layout.
- **Clock root.** The clock mux and the four root gates stand side by side in one row at mid-height, at 0.3 of the
  width (357 um), inside the hub and about 350 um from the ``clk_smp`` pin. Placing them by the same fractions as on
  the 180 MHz layout keeps the root at the centre of the logic, so insertion delay falls with the shorter distances.
- **Routing capacity.** Global routing keeps 50% of Metal2 over the rows for pin access, against 45% on the 180 MHz
  layout, and derates Metal4 and Metal5 by 10%, against 15%. With the 180 MHz derates a few gcells of the hub overflowed
  Metal2, and the corners where the middle channel turns around the banks overflowed Metal4, while the other vertical
  layer had room. Detailed routing is clean with these derates.
- **Pins.** Every pin keeps its edge, layer, size and its order along the edge from the 180 MHz floorplan. The floorplan
  takes each edge's group of pins from that floorplan and maps it onto the derivative's edge. The sample pins and
  ``clk_smp`` keep their four packed groups, scaled by 0.892 about the core's south edge (262.5 to 1634.2 um). The
  segment stream and trigger pins keep their spacing at the mouth of the middle channel, the register, timestamp and
  read-back ports keep theirs on the north edge up to the queue's halo, and scan, test and reset pins are scaled onto
  the south edge between 0.1 of the width and the template's halo. Pins then go to the nearest track and are pushed
  apart to two tracks where rounding brought them closer. The floorplan check and the abstract comparison hold every
  pin to its edge and its order, and sign-off's frozen check keeps ports and pin order against the routed 180 MHz
  layout of release 1.4.
- **Power grid.** The grid keeps its pattern: Metal1 rails, horizontal Metal5 stripes (2.0 um at a 75.6 um pitch),
  vertical TopMetal1 stripes (4.0 um at a 75.6 um pitch) as the supply pins, and Metal5 stripes at an 18.9 um pitch over
  each macro's Metal4 supply pins. The pitches stay the same, so the current per stripe rises only by the share of
  cells per stripe. Static IR drop is checked by sign-off at full load.
- **Spare clusters.** The spares follow the plan of the 200 MHz grade (control clusters where a tile holds at least
  20 ``clk_seg`` and 20 ``clk_q`` registers after global placement, flops placed for coverage), on a grid recomputed for
  the outline: the fewest tiles whose farthest point lies within 140 um of the centre, 8 columns by 14 rows of 148.56
  by 127.17 um. The released outline keeps 146 um. The derivative's pin channels leave some tiles only a strip of rows
  far from the centre, where a cluster measured 150.5 um from a cell on a grid of 142.8 um. A base cluster may hold
  one flop of each domain, because a register at a channel's east end can have only one cluster within reach. Flops
  are chosen for registers within 200 um, since read-back registers moved 62 um towards their pins after the spares
  were placed. Spare cells stay at most 2.65% of the placed cell area.

On the routed derivative (run signoff-18) the set holds 887 cells in 68 clusters, 8 of them control clusters, 2.10% of
the cell area, against 2.51% on the 180 MHz layout. Every cell lies within 138.6 um of a cluster and every register
within 300 um of a spare flop of its domain. The HOLDOFF change of release 1.2 would take the 18 clusters nearest the
holdoff registers, up to 264 um away (30 clusters up to 433 um on the 180 MHz layout), and the change of release 1.4
would take its two AND2 and one OR2 from control cluster 3_7, 57 um from the trigger's state register.

Power recovery of the compact derivative
========================================

Release 1.6 lays the compact derivative out again to bring its full-load power on the bench's workload to at most
52.5 mW at the typical corner, for the supply budget of the low-cost member. Release 1.5 used 56.92 mW (run
signoff-18), 1.26 mW more than the 180 MHz layout of release 1.4 on a die a fifth smaller. Every other limit stays:
clocks, uncertainties, OCV, port budgets and exceptions, the spare plan, the leaf gates, the reset and scan-enable
trees, full scan, the insertion and skew limits, hold at the fast corner in both modes, the idle ratio and the die.

Breakdown
---------

``scripts/power_map.tcl`` names each cell of a layout by group (clock tree, clock gate, register, spare, logic,
SRAM), by clock branch and level, and by the unit that it serves. A cell without a hierarchical name takes the unit
of the first named cell that it drives. ``scripts/power_breakdown.py`` joins that map with a power file of one row a
cell, either sign-off's or the project's own estimate (``make power-estimate``). The tables below come from sign-off's
files of run signoff-18.

.. list-table:: Power by group at the typical corner on the workload (mW, run signoff-18)
   :header-rows: 1

   * - Group
     - 180 MHz layout, release 1.4
     - Release 1.5 derivative
     - Difference
   * - Clock tree buffers (internal, switching)
     - 9.030 (4.23, 4.80)
     - 9.473 (4.42, 5.05)
     - +0.443
   * - Clock gates
     - 0.446
     - 0.446
     - 0
   * - Registers (internal, switching)
     - 24.819 (22.90, 1.92)
     - 25.084 (22.90, 2.18)
     - +0.265
   * - Spare cells
     - 0.540
     - 0.373
     - −0.167
   * - Logic (internal, switching)
     - 7.660 (2.76, 4.90)
     - 8.374 (2.63, 5.74)
     - +0.714
   * - SRAMs
     - 13.166
     - 13.166
     - 0
   * - Total (leakage 0.010 in each)
     - 55.662
     - 56.916
     - +1.254

The extra 1.25 mW is switching power of wire: 0.25 mW on the clock nets, 0.26 mW on register outputs and 0.84 mW in
logic, against 0.13 mW less internal power in logic. By unit, the front end gained 0.78 mW, the clock tree 0.44 mW and
the hub (zone evaluator, envelope, segment stream) 0.09 mW. Idle logic power rose for the same reason: in idle the
front end and the hub are stopped, and what still switches are the nets of the free branch, the register port and
the reset and phase logic, which are longer in the taller, denser outline.

.. list-table:: Clock tree by branch on the release 1.5 derivative (run signoff-18, 180 MHz layout in parentheses)
   :header-rows: 1

   * - Branch
     - Buffers
     - Levels below the root gate
     - Sinks
     - Clock wire (mm)
     - Wire a sink (um)
     - Tree power (mW)
   * - ``clk_fe``
     - 396 (409)
     - 8 (5)
     - 2349
     - 60.7 (57.3)
     - 26
     - 6.73 (6.50)
   * - ``clk_seg``
     - 417 (394)
     - 10 (8)
     - 1698
     - 75.6 (63.1)
     - 45
     - 2.44 (2.27)
   * - ``clk_q``
     - 317 (309)
     - 8 (9)
     - 1115
     - 74.4 (71.2)
     - 67
     - 0.45 (0.44)
   * - ``clk_free``
     - 13 (7)
     - 3 (3)
     - 22
     - 3.3 (2.3)
     - 150
     - 0.25 (0.22)

The tree has 1,158 buffers (156 of them ``sg13g2_buf_16``) and 215 mm of clock wire for 5,184 sinks, 41 um a sink,
against 38 um on the 180 MHz layout and about 34 um at the leaf-gating run of release 1.0. The derivative's leaf gates
stand on average 62 um from the centre of the registers that they clock, against 30 um on the 180 MHz layout. The
deeper ``clk_fe`` and ``clk_seg`` branches and the longer wire cost 0.44 mW.

Cases of the breakdown:

- **Spare flops.** 87 spare flops hang on the live trees (22 on ``clk_fe``, 35 on ``clk_seg``, 30 on ``clk_q``), so
  an ECO finds a balanced clock at each. They cost 0.37 mW with the rest of the spare cells, and about 11 leaf
  buffers' worth of the tree (about 0.1 mW). They stay, because the spare plan needs a flop of each domain within
  reach on a live branch.
- **SRAMs.** The four history banks use 13.14 mW of the SRAMs' 13.17 mW: each is written at 94% of ``clk_seg`` edges,
  one record a segment, which the function needs. Their read ports, the template and the queue are idle in most
  cycles, and in those cycles ``A_MEN``/``B_MEN`` are low, so the models charge nothing at the clock pins or at the
  address and data pins. The enables do nothing that can be cut.
- **Registers.** A register clocked at every ``clk_fe`` edge costs about 7.6 uW with a constant value, 3.8 uW on
  ``clk_seg``. The crossing interpolator of each channel loads 160 flops at every ``clk_fe`` edge, although in
  channels 0 to 2 of the workload a crossing is found in under 1% of cycles (channel 3 in about 95%): the
  selected samples of each group of four (``group_before_q``, ``group_after_q``, ``group_index_q``, 352 flops in
  the four channels, 2.98 mW) and the three divider stages and the fraction (288 flops, 2.50 mW). Their values are used only when a crossing
  is found. The copies of the level and slope next to the comparators (44 flops, 0.34 mW) and the zone evaluator's
  earliest zone start (``min_quad``, ``min_start``, ``hist_need``, 106 flops on ``clk_seg``, 0.40 mW) hold their
  values in every cycle of the workload and are clocked at every edge.
- **Sizing.** Repair added 5,152 buffers (39,070 um2, 1.44 mW: 3,691 rebuffers, 854 hold buffers, 501 fanout
  buffers), and 410 flops were sized up to ``sg13g2_sdfrbpq_2`` (26,781 um2, 3.32 mW, about 0.6 mW more than at size
  1), although the worst setup path has +0.568 ns and most front-end paths more.

Measures
--------

Estimated gains are sign-off figures, from the per-cell power of run signoff-18 and the workload's activity.

.. list-table:: Measures in the order applied
   :header-rows: 1

   * - Measure
     - Change
     - Estimated gain (mW)
   * - 1. Crossing interpolator gating
     - RTL change ``eco/release_1.6.patch``: each group of four gets a leaf gate on its own ``group_found`` for its
       selected samples and index (22 flops), each divider stage a leaf gate that opens only when its input may have
       changed (20, 22, 24 and 6 flops), and the level and slope copies a leaf gate that opens when the register
       file's value differs from the copy and the front end holds no valid block (11 flops). 36 leaf gates and 16
       flops that mark the divider stages, in the four channels.
     - 4.5, of which about 3.6 in registers and 0.9 in the leaf buffers behind the new gates. Channel 3 finds a
       crossing in 81 to 97% of cycles and gives back about 0.1 mW.
   * - 2. Zone start gating
     - Same patch: ``min_quad`` (64 flops) gets a leaf gate that opens when either next value differs, and
       ``min_start``, ``hist_need`` and ``need_error`` (43 flops) one that opens when any of their next values
       differs (``u_leaf_gate_need``).
     - 0.4
   * - 3. Clock tree for power
     - Layout: the tree's buffer list and skew bound chosen from the own estimate at the tree stage.
     - up to 0.4, the tree's excess over the 180 MHz layout less what measure 1 takes
   * - 4. Sizing recovery
     - Layout: after setup repair at the tree stage, cells on paths with slack are sized down (``repair_timing
       -recover_power``), keeping the setup margin of the flow, before hold repair.
     - 0.3 to 0.6
   * - Total
     -
     - 5.2 to 5.9, to 51.0 to 51.7 mW, a margin of 0.8 to 1.5 mW

Measures 1 and 2 do exactly what the ungated RTL does at the ports, cycle for cycle, because each patched module
gives the same outputs as its ungated copy in every cycle:

- The zone-start registers load whenever their next value differs, so they hold the same value in every cycle as
  registers loaded at every edge. The level and slope copies load when the register file's value differs from the
  copy and the front end holds no valid block, so they hold the same value in every cycle as ungated copies, which
  load at every edge at which the front end holds no valid block.
- A group's sample pair and index are read only through ``group_found_q``, which loads at the same edge as the
  group's gate opens. ``before_value``, ``after_value`` and the index are therefore the same in every cycle.
- A divider stage loads only when its mark is set. The first mark is set after an edge at which a group loaded, the
  found groups changed or the level changed, since only then can the stage's input change, and each later stage's
  mark follows the one before it. A stage whose input has not changed would load the value that it holds. The marks
  reset to 1, so every stage loads once after reset, as at every edge in the ungated RTL. The fraction is therefore
  the same in every cycle too, and the lane needs no argument about when it reads it.

``make power-equivalence`` proves each patched module equal at every output in every cycle to its ungated copy,
from reset, unbounded, with every input, ``scan_en`` included, free. The clock gate is modelled as the latch and AND
of the kit's cell. A copy with a defective patch must fail with a counterexample. The locked bench runs on the
patched RTL and on its netlists. Each new gate is a ``ztu_clock_gate`` with ``scan_en`` as its test enable, its
enable ORed with the inverted reset like every leaf gate, and its flops stay scan flops in their chains.

.. list-table:: Enable paths of the new gates
   :header-rows: 1

   * - Gates
     - Enable
     - Path
   * - 16 group gates
     - ``group_found[g]``
     - ``sample_reg`` through the comparators and the transition logic, one ``clk_fe`` period less the gate's early
       clock
   * - 4 first-stage gates
     - ``stage1_dirty``
     - a flop on ``clk_fe``
   * - 12 later stage gates
     - ``stage2_dirty``, ``stage3_dirty``, ``frac_dirty``
     - a flop on ``clk_fe``
   * - 4 level gates
     - ``level_load``
     - ``cfg_level`` and ``cfg_slope`` on ``clk_q`` to ``clk_fe``, and ``fe_busy`` on ``clk_fe``, one ``clk_smp``
       period
   * - 2 zone-start gates
     - ``quad_load``, ``need_load``
     - zone settings on ``clk_q`` and the registers on ``clk_seg``, through the minimum tree and the compare

Risks, by measure:

- **Hold** (+0.055 ns now). Measures 1 and 2 add a gate above 790 flops that had none, which the tree builder
  balances with the other gated groups. Measure 4 slows cells, which helps hold. Hold repair runs after each measure,
  and the thinnest hold paths are read again after the tree changes.
- **Insertion delay and skew.** New gates sit at the level of the existing leaf gates, so insertion stays that of a
  gated branch (2.18 to 2.25 ns now, limits 2.7 and 3.2 ns). Measure 3 can raise skew, so each trial is checked by
  the clock tree script.
- **Setup.** A gate's clock arrives about 0.6 ns before its flops', so the group gates' enables have less time than
  the sample selection that ends at the group's flops. These enable paths are timed at the tree stage. Measure 4
  keeps a 0.05 ns setup margin.
- **Idle ratio** (9.2% now, limit 15%). The full load falls by 5 to 6 mW of standard-cell power while idle power
  stays, so the ratio rises to about 11%.
- **Global routing margin.** Measures 1 and 2 add about 290 cells and 5,000 um2 (38 gates, 16 marks, enable logic
  and compares), 0.77% of the cell area, most in the lanes. Measure 4 shrinks cells. Overflow is judged at global
  routing, with the derates of release 1.5 and with those of the released layouts.
- **Spare reach.** The spare plan is unchanged (reach 140 um a tile, 150 um limit, share at most 2.65%), and the spare
  report checks it on the new layout.
- **Scan.** New gates pass the clock in shift through ``scan_en``, and the scan flush runs through every chain.

As built
--------

The layouts of run power-1 changed the plan in four places:

- The ``min_quad`` gate was taken out. Its enable compares the output of the whole minimum tree, from the zone
  settings on ``clk_q``, and missed the ``clk_seg`` period by 0.36 ns at sign-off. The tree's registers load at every
  edge again, and the ``need`` gate keeps ``min_start``, ``hist_need`` and ``need_error``.
- The upper bits of the granule numbers, the timebase and the zone evaluator's counts were gated as a further
  measure, applied third. These bits change once in 16 or 32 granules or less but loaded at every edge.
- The clock tree was kept as release 1.5 builds it. No trial lowered its power within the skew limits (see the run
  record).
- The compact derivative's second placement spreads to 70% of the derated routing capacity instead of 75%, because
  the new cells left one Metal4 gcell of the hub over its capacity by a track.

A gated register always loads its exact next value when its gate opens, so a gate that opens more often, as in
shift or reset, changes nothing. The equivalence proof found the one place that first broke this rule: the
timebase's upper bits added 1 instead of the low bits' carry, and an edge from the test enable would have counted.

.. list-table:: Leaf gates of the release 1.6 patch
   :header-rows: 1

   * - Group
     - Module, gate
     - Registers
     - Enable
     - Domain
     - Flops
   * - Crossing group ``g``
     - ``ztu_crossing`` ``c``, ``gen_group[g].u_leaf_gate_group``
     - ``group_before_q``, ``group_after_q``, ``group_index_q`` of group ``g``
     - ``group_found[g]``
     - ``clk_fe``
     - 16 × 22
   * - Divider stage 1
     - ``ztu_crossing`` ``c``, ``u_leaf_gate_stage1``
     - ``remainder1``, ``divisor1``
     - ``stage1_dirty``: a group loaded, the found groups changed or ``level_load``, at the edge before
     - ``clk_fe``
     - 4 × 20
   * - Divider stages 2, 3 and fraction
     - ``ztu_crossing`` ``c``, ``u_leaf_gate_stage2``, ``u_leaf_gate_stage3``, ``u_leaf_gate_frac``
     - ``remainder2``, ``divisor2``, ``quotient2``; ``remainder3``, ``divisor3``, ``quotient3``; ``frac``
     - ``stage2_dirty``, ``stage3_dirty``, ``frac_dirty``, each the mark before it one edge later
     - ``clk_fe``
     - 4 × (22 + 24 + 6)
   * - Level copy
     - ``ztu_crossing`` ``c``, ``u_leaf_gate_level``
     - ``level_q``, ``slope_q``
     - ``level_load``: ``(level != level_q || slope != slope_q) && !fe_busy``
     - ``clk_fe``
     - 4 × 11
   * - History need
     - ``ztu_zone_eval``, ``u_leaf_gate_need``
     - ``min_start``, ``hist_need``, ``need_error``
     - ``need_load``: any of their next values differs
     - ``clk_seg``
     - 43
   * - Evaluation counts
     - ``ztu_zone_eval``, ``u_leaf_gate_index``
     - ``gran_index``, ``gran_prior``
     - ``index_load``: ``eval_start``, counting, or either count away from its rest value
     - ``clk_seg``
     - 56
   * - Granule numbers, upper bits
     - ``ztu_sample_ctrl``, ``u_leaf_gate_live_upper``, ``u_leaf_gate_accumulate_upper``, ``u_leaf_gate_record_upper``
     - ``live_gran[36:5]``, ``acc_gran[36:5]``, ``rec_num[36:5]``
     - ``phase_odd`` and the next value differs
     - ``clk_fe``
     - 3 × 32
   * - Trigger granule number, upper bits
     - ``ztu_trigger``, ``u_leaf_gate_gran_upper``
     - ``gran_num[36:5]``
     - ``live_gran[36:5] != gran_num[36:5]``
     - ``clk_seg``
     - 32
   * - Timebase, upper bits
     - ``ztu_regfile``, ``u_leaf_gate_timebase_upper``
     - ``timebase[35:4]``
     - ``&timebase[3:0]``
     - ``clk_q``
     - 32

43 leaf gates in all. ``make power-equivalence`` proves the register file, the crossing interpolator, the zone
evaluator, the sample control and the trigger against their ungated copies.

Deep-history derivative
=======================

The deep-history derivative is the 180 MHz block, with the function of release 1.4 and the clock gating of release
1.6, whose history keeps the last 1024 segments of each channel instead of 512, for the mid-range member of the scope
family, which places zones up to twice as far before the trigger point. Its die may be at most as large as the 180 MHz
layout's (2,730,000 um2), and its ports and pin order are those of the 180 MHz layout with one pin added. Clocks,
uncertainties, port budgets, the cells ceiling, the IR-drop limit, the top layer and the goals of throughput and
latency are those of the 180 MHz grade. It builds with ``make
GRADE=deep`` in ``build/deep``, from ``rtl/`` with the patches of releases 1.4 and 1.6 and the derivative's own patch
``eco/release_1.7.patch`` applied to a copy there. The template (512 × 64) and the timestamp queue (256 × 48) stay.

Function
--------

Each history bank is a ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind the wrapper ``ztu_sram_2p_1024x32``. Segment
``j`` is kept at address ``j mod 1024``. The word, the parity and the record path are unchanged.

.. list-table:: Signals that widen
   :header-rows: 1

   * - Signal
     - Releases 1.4 and 1.6
     - Deep-history derivative
   * - Record number into the history (``rec_num``, ``record_num``), write address, next write address
       (``hist_wr_addr``)
     - 9 bits
     - 10 bits
   * - Trigger sample position into the zone evaluator (``trig_sample``)
     - ``cand_sample[27:0]``
     - ``cand_sample[28:0]``, so that ``j_t mod 1024`` survives the shift by ``k + 4`` at ``k = 15``
   * - Pass start and read address (``trig_addr``, ``pass_rd_addr``), port B address, readback address (``rb_addr``)
     - 9 bits
     - 10 bits. ``oldest`` (10 bits) is added whole, so the sum wraps at 1024.
   * - Fill (``hist_fill``)
     - 10 bits, saturating at 512
     - 11 bits, saturating at 1024
   * - Need bound (``need_error`` when the deepest start gives ``depth < -499``)
     - 500
     - 1012 (``depth < -1011``). ``hist_need`` and ``reads_left`` keep 10 bits.

The leaf gates of release 1.6 keep their enables. The groups of the record number, the write address, the fill and
the pass and readback addresses each gain the one bit above.

- **Fill.** The fill counts the segments written since the last gap or ``clk_seg`` reset as before, and saturates at
  1024. It is 11 bits wide.
- **Reach and need.** ``need`` is computed as before. The trigger arms only while ``need`` is at most 1012, and
  ``ERROR.arm_error`` is set whenever ``CTRL.run`` and ``CTRL.trig_en`` are 1 and ``need`` exceeds 1012. A zone
  whose window starts more than 16,176 × 2^k samples before the trigger sample (32,352 samples at ``k = 1``, against
  15,968 with 512 segments) needs more than 1012 segments and gives this error.
- **Pass against writer.** Count ``clk_seg`` edges from the edge E0 that captures the trigger granule. At ``k = 1``
  the record of the trigger segment ``j_t`` reaches the history at E1, is registered at E2 and written at E3, and the
  pass reads its first address at E3. With ``need`` at most 1012, that first address is at most 1011 segments before
  ``j_t``, so it lies ``1024 - 1011 = 13`` addresses ahead of the one being written. Both then advance by one address
  per cycle, so the lead stays 13, and the pass ends at ``j_t - 1``, which the writer has passed. At ``k > 1`` the
  writer moves one address every ``2^(k-1)`` cycles while the pass still moves one per cycle, so the lead only
  grows. The history keeps the assertion that a pass read never meets the write address.
- **Longest pass.** A pass reads ``L = -h_min`` addresses with ``L <= need - 1 <= 1011``, one per ``clk_seg`` cycle,
  so it lasts at most 1011 cycles (11.2 us) after its first read, against 499 cycles (5.5 us) with 512 segments. The
  qualifier for windows before the trigger keeps its rule, at most ``2*(L + 12)`` ``clk_smp`` periods after E0, which
  is now at most 2,046 periods (11.4 us).
- **Readback during a pass.** A readback meets a pass as the interface specification gives under "Requests that
  meet", row "History port B", with the longer pass: a request that waits for the pass is answered up to 1011
  ``clk_seg`` cycles (11.2 us) later than without it.
- **Readback.** ``rb_req_addr`` is 10 bits wide and reads any address from 0 to 1023. The one new pin,
  ``rb_req_addr[9]``, sits on the north edge beside ``rb_req_addr[8]``. A read of the address that port A writes in
  the same cycle still waits one cycle.
- **Registers.** ``STATUS[26:16]`` holds the fill (0 to 1024) and ``HIST[9:0]`` the next write address (mod 1024).
  ``ID`` reads ``0x5A54_0400 + LEVELS``, so that software tells the derivative from the other layouts. No other
  register field changes. The template keeps 512 entries, and ``ENV_CTRL.length`` its 9 bits.
- **Holdoff.** ``HOLDOFF`` keeps 24 bits. At ``k = 15`` a record of 1024 segments lasts ``2^24`` ``clk_seg`` cycles
  (186.4 ms), one more than the largest holdoff. With the four cycles in which the trigger arms again after a holdoff,
  the largest holdoff still spans such a record.

Everything else, including the live path, its latency of 10 or 11 ``clk_smp`` periods for zones after the trigger,
the envelope, the queue, the stream, the resets and test mode, is that of release 1.4, with the 43 leaf gates of
release 1.6. The interface specification lists the derivative's differences at the ports and registers.

Read path
---------

The banks' clock-to-output at the slow corner is 7.41 to 7.55 ns, against 6.56 to 6.70 ns for the 512-word bank,
on the ``clk_seg`` period of 11.11 ns. Every bank output goes straight into a ``pass_word`` register, and nothing else
starts at the macro. On the routed compact derivative of release 1.6 (run signoff-20's layout, slow corner,
propagated clocks, extracted wires, 5% OCV) the worst path from a bank's ``B_CLK`` to ``pass_word`` has 2.28 ns of
slack, with 6.97 ns in the macro and 1.06 ns in a buffer that drives the long wire to the register. The new bank adds
0.85 ns, or 0.89 ns with OCV, which leaves about 1.4 ns. The paths that start at ``pass_word`` (parity, zone compare,
readback word) have 4.27 ns or more and do not change. The write and address pins have 5.2 ns or more, and their setup
and hold times are the same in both macros.

So the derivative keeps the single register stage at the bank outputs, and adds none. The qualifier's timing for
windows before the trigger gains no cycle. The ``pass_word`` registers are left to the placer's timing drive, and the
plan's bound is 0.5 ns of slack on this path group on the routed layout. On the derivative the loads of ``pass_word``
in the hub lie farther from the north and south channels than on the compact derivative, which pulls the registers
away from their banks. If the bound is missed, each bank's ``pass_word`` register is first placed beside its bank's
output pins, and a second register stage is added in the hub. That stage delays every pass word by one ``clk_seg``
cycle, moves the qualifier rule for windows before the trigger to ``2*(L + 13)`` periods, and makes the readback
answer one ``clk_seg`` cycle later.

Outline
-------

The six macros are 1851.6 um tall together (queue 118.78, four banks of 385.37, template 191.34), against a core of
1995.84 um in the 180 MHz outline. No two banks (685.49 um wide) or a bank and the template fit side by side in a core
1332 um wide, and a rotated macro would bring its signal pins onto an edge 385 um tall, so the macros can stand only
in one column, as on the other layouts. In the 180 MHz outline that column leaves 129 um for three pin channels and
two gaps between back-to-back banks, or 43 um a channel, less than the two 40 um halos that each needs.

That was tried before anything was written on the plan (run deep-fp-1, the synthesized netlist of release 1.6 with
the four banks replaced by the 1024-word macro): with the column in the 180 MHz outline and the channels at 43 um,
global routing after the first placement left 2,406 gcells over their derated capacity, 3,786 tracks in all and up
to 212% of the capacity at the mouth of the middle channel. The macros cannot stand in the 180 MHz outline with
routable channels, so the derivative cannot take the 180 MHz layout's slot in the chip floorplan.

The derivative therefore takes another aspect within the die area goal of 2,730,000 um2, with the margins of the
other layouts (21 sites on the west and east, 3 rows on the south and north). The column sets the core's height:
1851.6 um of macros, two gaps of 7.56 um and three channels. The width then follows from the area. A narrower core
gives taller channels but a narrower band of logic beside the banks, which carries every net between the lanes, the
hub and the channels. Three outlines were routed after the first placement with the release's derates (runs
deep-fp-2 to deep-fp-4):

.. list-table:: Outlines tried, global routing after the first placement
   :header-rows: 1

   * - Run
     - Core (sites × rows)
     - Die
     - Channels
     - Core beside the banks' halos
     - Gcells over capacity
   * - deep-fp-1
     - 2775 × 528, 1332.00 × 1995.84 um
     - 1352.16 × 2018.52 um
     - 43, 43, 43 um
     - 605 um
     - 2,406
   * - deep-fp-2
     - 2258 × 648, 1083.84 × 2449.44 um
     - 1104.00 × 2472.12 um
     - 169, 262, 152 um
     - 339 um
     - 3,100
   * - deep-fp-3
     - 2384 × 614, 1144.32 × 2320.92 um
     - 1164.48 × 2343.60 um
     - 132, 204, 118 um
     - 404 um
     - 71
   * - deep-fp-4
     - 2440 × 600, 1171.20 × 2268.00 um
     - 1191.36 × 2290.68 um
     - 120, 161, 120 um
     - 425 um
     - 92

The band of deep-fp-2 is too narrow for the lanes and the hub side by side, and its Metal4 overflowed over the whole
band beside banks 0 and 1. Deep-fp-3 and deep-fp-4 overflow in a few gcells only. In the same trial the compact
derivative's first placement left 415 gcells over these derates. The derivative takes deep-fp-3, whose channels
keep room for the interface registers of two banks each: 2384 sites by 614 rows, a core of 1144.32 by 2320.92 um
and a die of 1164.48 by 2343.60 um, 2,729,074 um2 (aspect 2.01), which meets the goal with 926 um2 to spare.

The die area goal replaces the aspect of 1.5 and the starting utilization of 53% of the released outline, as it does
for the compact derivative. The derivative starts at 68.9% (552,312 um2 of cells with scan flops and 1,277,621 um2
of macros in a core of 2,655,875 um2). The chip floorplan must give it a slot of its own shape. The sample pins then
span 1,787 um of the west edge instead of 1,537 um, so the capture block beside it must spread its outputs to match,
or route up to 125 um farther within its 2.0 ns output budget.

.. list-table:: Area against the other layouts
   :header-rows: 1

   * - Figure
     - 180 MHz layout
     - Compact derivative
     - Deep-history derivative
   * - Die
     - 1352.16 × 2018.52 um, 2,729,362 um2
     - 1208.64 × 1803.06 um, 2,179,250 um2
     - 1164.48 × 2343.60 um, 2,729,073 um2
   * - Macros
     - 823,553 um2
     - 823,553 um2
     - 1,277,621 um2
   * - Rows outside the macros, halos and keep-outs (trial netlist)
     - 1,576,841 um2
     - 1,018,002 um2
     - 1,074,691 um2
   * - Local density in the rows, floorplan cells
     - 34.4%
     - 53.4%
     - 51.4%

Floorplan
---------

The data flow is that of the other layouts: samples enter on the west, the four lanes reduce them to segments, the
hub evaluates zones and envelope against the history banks and the template, and the segment stream and trigger leave
on the east. The derivative builds its floorplan as the compact derivative does, on its own core.

- **Macro column.** The six macros keep their order, orientation and 40 um halos in one column at the east edge:
  queue (R0), banks 0 and 1 back to back (MX, R0), banks 2 and 3 (MX, R0), and the template (MX) on the south edge.
  The column stands two gcells west of the core's east edge, which leaves a corridor of 15.3 um beside the banks for
  the nets between the east ends of the channels. Each bank's signal pins face its channel.
- **Pin channels.** The three channels share 454.2 um, 28%, 44% and 28% of it. Each bank's pin edge then moves down
  to the 7.2 um routing grid, which gives channels of 130.5, 201.6 and 121.3 um, with 50.5, 121.6 and 41.3 um of
  rows between the halos. The compact derivative's shares (29%, 45% and 26%) would leave the south channel 106.9 um,
  less than the two halos and ten rows that each channel needs. The north channel serves the
  queue and bank 0, the middle one banks 1 and 2 with the east pins and the segment stream, the south one bank 3 and
  the template. Each mouth keeps a hard blockage 30 um deep, and each bank pair a hard band 30 um deep west of its
  halo, as on the compact derivative, so that the column's west side is left to the nets between the channels.
- **Lanes and hub.** West of the halos and bands lie 374 um of core beside the banks, 490 um beside the queue and
  302 um beside the template. The lanes keep the west band, channel 0 at the north, each beside its 160 sample pins
  over a quarter of the height (580 um). The hub lies between the lanes and the column and reaches into the three
  channels, where the macros' interface registers sit. Placement is not fenced.
- **Clock root.** The clock mux and the four root gates stand in one row at mid-height, at 0.25 of the width (296 um),
  since at 0.3 the row's east end would reach the middle channel's mouth. The farthest registers lie about 1,160 um
  north or south of the root and 840 um east, against about 890 um on the compact derivative, whose tree inserts 2.43
  ns on ``clk_smp`` with the leaf gates of release 1.6. The extra 270 um costs about one buffer stage (0.1 to 0.15 ns),
  so the plan expects about 2.55 ns against the limit of 2.7 ns, and the clock tree stage and sign-off measure it.
- **Routing capacity.** Global routing keeps the derates of the released layouts: 45% of Metal2 and 50% of Metal3
  over the rows, every track in the halos, and 85% of Metal4 and Metal5. No layout has yet closed with them after
  the clock tree and repair (the compact derivative routes at 50% and 90%), so the route stage's report decides.
- **Power grid.** The grid keeps the pattern of the other layouts: Metal1 rails, horizontal Metal5 stripes (2.0 um
  at a 75.6 um pitch), vertical TopMetal1 stripes (4.0 um at a 75.6 um pitch) as the supply pins, and Metal5 stripes
  at an 18.9 um pitch over each macro's Metal4 supply pins, with the same spare rows of the grid between the stripes.
  The cells per TopMetal1 stripe are about those of the compact derivative, so the static IR drop should stay near its
  0.28%. Sign-off checks it at full load.
- **Spare clusters.** The spares follow the compact derivative's plan on a grid recomputed for the core: 8 columns by
  17 rows of 143.04 by 136.52 um, whose farthest point lies 139.8 um from the centre. Spares keep their reach of 150
  um, their share of at most 2.65% of the cell area, and a flop of each domain within 300 um of every register.
- **Leaf gates.** Each leaf gate is moved to the centre of the flops that it clocks before the clock tree is built,
  and then legalized, so that the gate's branch is short and the tree builder balances short branches. The compact
  derivative's gates stood 62 um on average from that centre, against 30 um on the 180 MHz layout.

Pins
----

Every pin keeps its edge, layer, size and order along the edge of the 180 MHz floorplan. Because the die differs, every
pin moves, by edge:

.. list-table:: Pins that move
   :header-rows: 1

   * - Pins
     - Edge
     - Placement on the derivative
     - Reason
   * - ``smp_data``, ``clk_smp``
     - West
     - Scaled by 1.163 about the core's south edge, 338.5 to 2126.0 um
     - The lanes keep a quarter of the height each, beside their pins
   * - ``seg_*``, ``trig_*``
     - East
     - At the mouth of the middle channel, 1106.7 to 1297.8 um, spacing scaled by 0.924 and then pushed apart to two
       tracks where needed
     - The channel is 202 um tall against 264 um
   * - ``reg_*``, ``ts_*``, ``rb_*``
     - North
     - From 0.15 of the width to the queue's halo, 181.9 to 499.7 um, spacing scaled by 0.889 and then pushed apart
       to two tracks where needed
     - The north edge west of the queue is shorter
   * - ``scan_*``, ``test_mode``, ``rst_*``
     - South
     - From 0.1 of the width to the template's halo, 124.8 to 312.5 um, spacing scaled by 0.508
     - The template leaves 302 um of the south edge
   * - ``rb_req_addr[9]``
     - North
     - West of ``rb_req_addr[8]``, between it and ``ts_data[50]``
     - New pin

Pins go to the nearest track and are pushed apart to two tracks where rounding brought them closer. The floorplan
check holds every pin to its edge and order, and ``rb_req_addr[9]`` to its place beside ``rb_req_addr[8]``. Sign-off
holds the pin order against the routed 180 MHz layout of release 1.4.

Estimates
---------

.. list-table:: Planned figures
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - Cells
     - about 39,700, spares included
     - 39,448 on the compact derivative (run signoff-20), about 150 cells for the wider addresses, fill and need, and
       about 50 more spares for 72 clusters against 68
   * - Standard-cell density in the rows
     - 51.4% at the floorplan, about 61% routed
     - 552,312 um2 at the floorplan (trial netlist) and about 650,000 um2 routed, in 1,074,691 um2 of rows
   * - Full-load power, typical corner, workload
     - about 57.9 mW: clock tree about 9.5, clock gates 0.6, registers 20.4, logic 8.7, spares 0.4, SRAMs 18.3
     - Compact derivative 51.79 mW (SRAMs 13.17, of it the banks 13.14). The bank's write energy rises from 42.32 to
       58.92 pJ (39%) and its read energy from 36.01 to 48.27 pJ (typical Liberty). The workload writes at almost
       every ``clk_seg`` edge and seldom reads, so the banks rise by about 39%. Their leakage rises from 0.32 to 0.64
       uW. The clock tree reaches a die 30% taller.
   * - Idle ratio
     - about 10% of the standard-cell power at full load
     - The same gating as the compact derivative (10.0%). The SRAMs are left out of the ratio.

Against the 180 MHz layout of release 1.4 (55.66 mW) the derivative is expected to use about 2.2 mW more. The compact
derivative's layout of release 1.6 already used 3.9 mW less than that layout, the deeper banks cost about 5.1 mW, and
the longer clock tree about 0.9 mW. The SRAM figures rest on the kit's Liberty models and are estimates.

As built
--------

The layouts of runs deep-2 to deep-13 changed the plan in these places:

- Global routing does not close with the released derates. Every trial of floorplan and placement left between two
  and about forty gcells one or two tracks over, and the layout keeps the changes that helped most: channel mouths
  blocked 60 um deep instead of 30 um, and soft partial blockages that hold the hub's cells to 70% of the rows in the
  180 by 220 um north of the middle and south mouths during placement. The route stage goes on to detailed routing
  with gcells at most two tracks over, which stay within their physical tracks, and the router ends with no violation.
- The clock root stands at 0.25 of the width. Each leaf gate stands at the point of its registers' bounding box
  nearest its root gate, not at their centre: from a centre, the clock of a group spread over the die ran out to the
  gate and back, and the tree builder padded every other branch to that loop. The tree inserts 2.44 ns on
  ``clk_smp``, under its limit of 2.7 ns and below the planned 2.55 ns.
- The flow reads wire values fitted to the derivative's own extraction, one set for placement and one for the
  global routes, and repairs slew and hold once more on the extracted wires after detailed routing.
- Spare flops are chosen within 200 um, as on the compact derivative, and the rows under the partial blockages count
  as free for the clusters. The second placement moves some registers farther than the 100 um that this leaves, so
  flops are added to base clusters after it, on the same rules, wherever a register lies more than 200 um from a
  spare flop of its domain.
- The routed layout uses more cells than estimated, most of them hold buffers, and more power at full load (the
  release notes give both). The bank read path has well over its bound of 0.5 ns.

Verification
------------

The derivative's RTL, model and bench changes are one patch, ``eco/release_1.7.patch``, applied after those of
releases 1.4 and 1.6 in the derivative's build. The bench keeps every test of release 1.4 at depth 1024 and adds
directed tests of the derivative's function: zones at the far end of the history at ``k = 1`` and at a large ``k``;
the fill saturating at 1024 and a gap that restarts it; readback of addresses 512 to 1023, and readback while a long
pass holds it off, with the request placed on either side of E2; the pass against the writer at ``need = 1012`` and
``k = 1``, as soon as the fill allows; parity errors in the upper half of a bank; the need error at 1013; and the
workload. It runs on the RTL and on the routed netlist. The pass start at ``k = 15`` with ``j_t`` above 511 needs
93 ms of traffic, so a formal property of the zone evaluator, with the trigger position and ``k`` free, holds the first
pass address to ``(j_t + h_min) mod 1024``. Each module that release 1.6 gates and the derivative changes is proved
equal at every output to its ungated copy of the derivative.


Sizes and margins
=================

Area
----

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Scan flops at 63.5 um2
     - 5,600
     - 355,600
   * - Other cells at about 9.5 um2
     - 27,400
     - 260,300
   * - History banks (685.49 × 219.77)
     - 4
     - 602,600
   * - Template (784.48 × 191.34)
     - 1
     - 150,100
   * - Queue (596.48 × 118.78)
     - 1
     - 70,900
   * - Total
     -
     - 1,439,500

At 53% the core is 2,716,000 um2, which with a height of 1.5 times the width gives the planned 1346 by 2018 um. All
these figures are the plan's estimate. The frozen core (1332.0 by 1995.84 um, see Floorplan) is within 2% of it,
because the measured cells and registers of one level come close to the plan's count for two.

History pass lead
-----------------

At ``k = 1`` the writer moves one address per ``clk_seg`` cycle, as the pass does. With ``need`` at most 500, the
oldest segment a pass reads lies no more than 499 segments before the trigger segment. Its address is at least
``512 - 500 = 12`` addresses ahead of the trigger segment's, less the few records written between the trigger
segment and the pass's first read. The writer reaches that address only after the pass has left it, so port A
and port B never meet on one address. A pass lasts at most about 500 cycles (5.6 us), during which the readback
port is held off.
At larger ``k`` the writer is slower and the lead grows.

Holdoff range
-------------

``HOLDOFF`` counts ``clk_seg`` cycles of 11.11 ns. With 16 bits it reached at most 65,535 cycles, or 728 us. At
``k = 15`` a segment is 2^15 blocks of 5.555 ns (182 us), and a record of 512 segments lasts 93 ms, so a 16-bit
holdoff could not cover one record. With 24 bits the holdoff reaches 16,777,215 cycles, or 186 ms, which covers a
record at every ``k``.

Latency
-------

The budget is derived under pipeline and latency: 10 periods (11 for a window ending in a granule's first block)
against a limit of 12, which with the output budget keeps the qualifier at the port within 78 ns.

Clock budgets
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Insertion delay
     - Skew
   * - ``clk_smp``
     - 5.555 ns
     - 150 ps
     - at most 2.7 ns
     - at most 0.6 ns
   * - ``clk_seg``
     - 11.11 ns
     - 300 ps
     - at most 3.2 ns
     - at most 0.6 ns
   * - ``clk_q``
     - 22.22 ns
     - 600 ps
     - at most 3.2 ns
     - at most 0.6 ns
   * - ``scan_clk``
     - 40 ns
     - 500 ps
     -
     -

Insertion delay is measured from the ``clk_smp`` pin, and skew holds within each domain and between domains at
crossing flops. Hold uncertainty is 50 ps on every clock. The divided clocks reach the SRAMs at the far east edge,
so they get the larger insertion budget. A ``clk_smp`` stage leaves about 4.45 ns for logic after clock-to-output,
setup, uncertainty and OCV. A restoring divide step (11-bit compare, select fanned out to 11 muxes, mux) takes
about 1.5 ns, so the subtractions, six steps and the saturation need four stages, and three would be one step
short.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, so the tree's insertion delay does not eat into them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``smp_data`` in
     - ``clk_smp``
     - 2.0 ns
     - 3.4 ns to the input register
   * - ``seg_phase``, ``reg_phase`` out
     - ``clk_smp``
     - 2.0 ns
     - 3.4 ns from the flop
   * - ``seg_*``, ``trig_*``
     - ``clk_seg``
     - 5.0 ns
     - 5.8 ns
   * - ``ts_*``, ``rb_*``
     - ``clk_q``
     - 10 ns
     - 11.6 ns
   * - ``reg_*``
     - ``clk_q``
     - 12 ns
     - 9.6 ns

Each figure is the period less the external delay and the setup uncertainty. The input registers of each channel
sit beside their pins, and the phase flops beside theirs.


Verification
============

The self-checking testbench and its reference model are written from the interface specification. Both grades run
the same bench, each at its own ``clk_smp`` period from its design file (``design.json``, ``design_g200.json``), and
must give the same results. Its sustained
workload at ``k = 1`` prints ``FIGURE segment_rate``, the segments per channel per ``clk_seg`` cycle with
``seg_ready`` high, which must be at least 1.0, and gives the activity for the power figures. Every run that
measures latency for zone sets after the trigger prints ``FIGURE trigger_latency``, the largest latency it saw in
``clk_smp`` periods, which must be at most 12. The mixed set of windows before and after the trigger is reported
separately as ``FIGURE mixed_latency_margin`` against the rule for such sets.
