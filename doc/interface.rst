=======================================
Winneba-ZTU interface specification
=======================================

Winneba-ZTU sits between four neighbours. The ADC capture block delivers samples on the west edge, the
acquisition memory controller takes the segment stream and the trigger qualifier on the east edge, and the
host-interface block uses the register port, the timestamp records and the history readback on the north edge.
Scan and reset pins are on the south edge. This document gives what you see at these ports and in the
registers, so that you can write a testbench from it. Every output comes straight from a register, except
``scan_out``, which is tied low in the RTL.

The top module is ``ztu`` with one parameter, ``LEVELS`` (interpolated levels per channel, 1 to 3). The block
is built with ``LEVELS = 1``, which placed nearest the planned cell count, and values below are for that
setting where it matters.


Clocks and phases
=================

Only ``clk_smp`` (180 MHz, 5.555 ns, or 200 MHz, 5.0 ns, in the 200 MHz grade) enters the block in functional
mode. Both grades behave the same, cycle for cycle, at every port. Inside, a 2-bit divider on the free
clock branch counts ``clk_smp`` cycles. Its value during a ``clk_smp`` cycle is the *phase* of that cycle, and
both phase ports show it during that same cycle (``seg_phase`` and ``reg_phase`` carry equal values).

- ``clk_seg`` (90 or 100 MHz) rises at the ``clk_smp`` edge that ends a cycle of phase 1 or 3, but only while the block
  needs it. It stops in idle.
- ``clk_q`` (45 or 50 MHz) rises at the ``clk_smp`` edge that ends a cycle of phase 3, always, except while ``rst_n``
  holds the divider.

Every ``clk_q`` edge is also a ``clk_seg`` edge and a ``clk_smp`` edge. A neighbour on a divided clock works
on ``clk_smp`` and uses a phase port as its enable. While ``clk_seg`` is stopped, ``seg_valid`` and
``trig_valid`` are low and every ``clk_seg`` output holds, so you may treat every ``clk_smp`` edge that ends an
odd phase as a ``clk_seg`` edge. Drive the inputs of a port on a divided clock only right after an edge of that
clock.

The block count ``C`` is a 38-bit count of ``clk_smp`` cycles, made of the 36-bit timebase (counted on
``clk_q``) above the divider. It is 0 while ``rst_n`` is in effect, first counts at the third ``clk_smp`` edge
that samples ``rst_n`` high, and never stops or resets otherwise. ``C mod 4`` is the phase, and the timebase
can be read in ``TIME_LO`` and ``TIME_HI``.


Ports
=====

Budgets are external delays counted from the mean clock arrival at the block's registers, with minimum delays
of 0 ns. Inputs are driven by ``sg13g2_buf_4``, and outputs drive 20 fF. In scan shift every port is timed
against ``scan_clk`` with 10 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_smp``
     - in
     - 1
     -
     -
     - Sample clock, 180 or 200 MHz by grade, west edge
   * - ``smp_data``
     - in
     - 640
     - ``clk_smp``
     - 2.0 ns
     - ``smp_data[c*160 + i*10 +: 10]`` is sample ``i`` (0 is the oldest) of channel ``c``, unsigned
   * - ``seg_valid``
     - out
     - 1
     - ``clk_seg``
     - 5.0 ns
     - A segment record is offered
   * - ``seg_data``
     - out
     - 80
     - ``clk_seg``
     - 5.0 ns
     - ``{max3, min3, max2, min2, max1, min1, max0, min0}``, 10 bits each, ``min0`` in ``[9:0]``
   * - ``seg_num``
     - out
     - 16
     - ``clk_seg``
     - 5.0 ns
     - Segment number ``j`` of the offered record, low 16 bits
   * - ``seg_ready``
     - in
     - 1
     - ``clk_seg``
     - 5.0 ns
     - The memory controller takes the offered record
   * - ``trig_valid``
     - out
     - 1
     - ``clk_seg``
     - 5.0 ns
     - One ``clk_seg`` cycle per qualified trigger
   * - ``trig_seg``
     - out
     - 16
     - ``clk_seg``
     - 5.0 ns
     - Trigger segment number ``j_t``, low 16 bits, valid with ``trig_valid`` and held until the next one
   * - ``seg_phase``
     - out
     - 2
     - ``clk_smp``
     - 2.0 ns
     - Phase of the current ``clk_smp`` cycle, east edge
   * - ``reg_phase``
     - out
     - 2
     - ``clk_smp``
     - 2.0 ns
     - Same value as ``seg_phase``, north edge
   * - ``reg_req``
     - in
     - 1
     - ``clk_q``
     - 12 ns
     - Register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk_q``
     - 12 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_q``
     - 12 ns
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_q``
     - 12 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_q``
     - 12 ns
     - One ``clk_q`` cycle per request
   * - ``reg_err``
     - out
     - 1
     - ``clk_q``
     - 12 ns
     - Request refused, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_q``
     - 12 ns
     - Read data, valid with ``reg_ack``, 0 for writes and refusals
   * - ``ts_valid``
     - out
     - 1
     - ``clk_q``
     - 10 ns
     - A timestamp record is offered
   * - ``ts_data``
     - out
     - 64
     - ``clk_q``
     - 10 ns
     - ``{sequence[15:0], timestamp[47:0]}``
   * - ``ts_ready``
     - in
     - 1
     - ``clk_q``
     - 10 ns
     - The host takes the offered record
   * - ``rb_req_valid``
     - in
     - 1
     - ``clk_q``
     - 10 ns
     - Readback request
   * - ``rb_req_chan``
     - in
     - 2
     - ``clk_q``
     - 10 ns
     - Channel of the request
   * - ``rb_req_addr``
     - in
     - 9
     - ``clk_q``
     - 10 ns
     - History address, segment number mod 512
   * - ``rb_req_ready``
     - out
     - 1
     - ``clk_q``
     - 10 ns
     - A request is taken at the next ``clk_q`` edge
   * - ``rb_valid``
     - out
     - 1
     - ``clk_q``
     - 10 ns
     - An answer is offered
   * - ``rb_data``
     - out
     - 32
     - ``clk_q``
     - 10 ns
     - Raw history word
   * - ``rb_ready``
     - in
     - 1
     - ``clk_q``
     - 10 ns
     - The host takes the answer
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Scan shift clock, 25 MHz, asynchronous
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 10 ns
     - Shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - ``scan_clk``
     - 10 ns
     - Selects ``scan_clk`` and bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - 10 ns
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - 10 ns
     - Chain outputs, tied low in the RTL
   * - ``rst_n``
     - in
     - 1
     - async
     - max delay
     - Block reset, active low
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - max delay
     - Front-end reset, active low
   * - ``rst_seg_n``
     - in
     - 1
     - async
     - max delay
     - ``clk_seg`` domain reset, active low
   * - ``rst_q_n``
     - in
     - 1
     - async
     - max delay
     - ``clk_q`` domain reset, active low


Numbering
=========

The outputs carry times and segment numbers that are defined on the block count ``C``.

- A *block* is the 16 samples of one channel that are on ``smp_data`` in one ``clk_smp`` cycle. Its number ``B``
  is the count ``C`` of the following cycle, in which the block is held in the input register. A block on the
  pins while ``C = x`` therefore has ``B = x + 1``.
- Sample ``i`` of block ``B`` has the position ``p = 16*B + i``.
- A *granule* is the pair of blocks ``2m`` and ``2m + 1`` (granule number ``m``). The block with odd ``B`` is the
  granule's second block.
- With decimation ``k`` (1 to 15), segment ``j`` holds blocks ``j*2^k`` to ``(j + 1)*2^k - 1``, that is
  ``16*2^k`` samples and ``2^(k-1)`` granules. The segment of block ``B`` is ``j = B >> k``. Segments are aligned
  to the count and not to the start of acquisition.
- ``seg_num`` and ``trig_seg`` are ``j mod 2^16``. The history address of segment ``j`` is ``j mod 512``.

A block is *valid* when the front end was running and out of reset as it took the block. A write of ``CTRL.run``
at a ``clk_q`` edge takes effect for the blocks that are on the pins from the second ``clk_smp`` cycle after that
edge. Blocks that are on the pins while ``rst_smp_n`` (or ``rst_n``) holds the front end in reset, up to and
including the cycle that ends at the edge where the reset is released, are invalid. Any invalid block is a
*gap*.


Transfers
=========

Samples
-------

``smp_data`` has no handshake. The block takes a new block per channel at every ``clk_smp`` edge and uses it when
it is valid. Samples on the pins while the block is stopped or its front end is in reset are ignored.

Segment stream
--------------

The block emits one record per complete segment, that is per segment whose blocks are all valid. Segments that
contain a gap are never emitted. A segment's record arrives at the buffer at the second ``clk_seg`` edge after the
edge that captures its last granule. At ``k = 1`` a record arrives at every ``clk_seg`` edge, which is the full rate.
A record is offered with ``seg_valid`` high, ``seg_data`` and ``seg_num``, and it is taken at a ``clk_seg`` edge
at which ``seg_valid`` and ``seg_ready`` are both high. An offered record holds until it is taken.

A two-entry buffer absorbs short stalls. When a record arrives at an edge at which both entries are full and no
record is taken, the new record is dropped and ``ERROR.seg_drop`` is set. When a record is taken at the same edge,
the arriving record is kept. Records leave in segment order, and a dropped segment shows as a step of more than
one in ``seg_num``.

.. list-table:: Segment stream at ``k = 1`` with one stall (edges of ``clk_seg``)
   :header-rows: 1

   * - Edge
     - ``seg_ready`` before the edge
     - Arriving record
     - Taken at the edge
     - Offered after the edge
     - Buffer after the edge
   * - 1
     - 1
     - 10
     - 9
     - 10
     - 10
   * - 2
     - 0
     - 11
     - none
     - 10
     - 10, 11
   * - 3
     - 0
     - 12
     - none
     - 10
     - 10, 11 (12 dropped)
   * - 4
     - 1
     - 13
     - 10
     - 11
     - 11, 13
   * - 5
     - 1
     - 14
     - 11
     - 13
     - 13, 14

Trigger qualifier
-----------------

``trig_valid`` is high for exactly one ``clk_seg`` cycle for each qualified trigger, with ``trig_seg`` set to the
trigger segment's number. ``trig_seg`` holds its value until the next qualified trigger. There is no
handshake. The same trigger's timestamp goes to the queue.

A qualified trigger stands. At ``k > 1`` it can be decided before its segment closes, and if a gap then cuts that
segment short, the segment is never emitted and no record carries ``trig_seg``.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it sees
``reg_ack``. The ``clk_q`` edge that first samples the request launches ``reg_ack`` for one cycle, with
``reg_rdata`` and ``reg_err``, for every register except ``TEMPLATE``. A write takes effect at that edge. The
block ignores ``reg_req`` at the edge that ends the ``reg_ack`` cycle, so the host may change the fields or
drop ``reg_req`` right after that edge, and the next request is sampled one edge later.

.. list-table:: Two register reads back to back (edges of ``clk_q``)
   :header-rows: 1

   * - Edge
     - Host, after the edge
     - Block, at the edge
   * - 0
     - Raises ``reg_req`` for address A
     -
   * - 1
     - Holds the request
     - Samples A, launches ``reg_ack`` with the data of A
   * - 2
     - Sees ``reg_ack``, presents address B
     - Clears ``reg_ack``, ignores ``reg_req``
   * - 3
     - Holds the request
     - Samples B, launches ``reg_ack`` with the data of B

A ``TEMPLATE`` access runs on ``clk_seg`` and is acknowledged in the same way once it is done, at most two
``clk_q`` cycles after the edge that first samples it, also while ``clk_seg`` is stopped.

Timestamp records
-----------------

Each qualified trigger puts one record into the timestamp queue, and a ``clk_q`` output register offers the
oldest with ``ts_valid`` high. A record is taken at a ``clk_q`` edge at which ``ts_valid`` and ``ts_ready`` are
both high, and it holds until it is taken. The first record offered after the queue is cleared carries
``sequence`` 0, and each further record adds 1 (mod 2^16). When the output register is empty, ``ts_valid`` rises
at most 8 ``clk_q`` cycles after the edge that launches ``trig_valid``.

The queue holds at most 256 records that have not been taken, the offered one included. The trigger does not
arm while 256 wait (``STATUS.queue_full``), so no qualified trigger loses its record.

Records that wait behind the offered one leave at one record per two ``clk_q`` cycles. With ``ts_ready`` held
high and a backlog in the queue, ``ts_valid`` is high in every second ``clk_q`` cycle and low in the cycle
between, because each record is fetched from the queue memory on ``clk_seg`` after the previous one has moved to
the output register. When ``ts_ready`` rises after a stall, the first two records are taken at consecutive
``clk_q`` edges, since a staging register already holds the second. The rate is the same while the unit is stopped.

History readback
----------------

A request (``rb_req_chan``, ``rb_req_addr``) is taken at a ``clk_q`` edge at which ``rb_req_valid`` and
``rb_req_ready`` are both high. The answer is the 32-bit history word of that channel and address, offered with
``rb_valid`` high and held until a ``clk_q`` edge with ``rb_ready`` high takes it. Without a history pass the
answer comes at most 8 ``clk_q`` cycles after the request is taken. A pass, also that of a candidate which is
rejected, can delay it by up to the pass length, as given under requests that meet.

``rb_req_ready`` falls at the edge that takes a request, so only one request is open at a time. It rises at the
edge that takes the answer, unless a pass runs or the ``clk_q`` or the ``clk_seg`` domain is in reset. A word read
with bad parity is still returned, and it sets ``ERROR.rb_parity``.


What the outputs carry
======================

Segments
--------

For each channel, ``min`` and ``max`` of a segment are the smallest and largest of its ``16*2^k`` samples.

Crossings
---------

Each channel has ``LEVELS`` levels ``L``, each with its own slope. A crossing lies between positions ``p - 1``
and ``p``:

- rising: ``s[p-1] < L`` and ``s[p] >= L``,
- falling: ``s[p-1] >= L`` and ``s[p] < L``.

Only the level's selected slope is detected, and the first crossing of a block is the one with the smallest ``p``.
Sample ``p - 1`` may be the last sample of the previous block, but only when that block is valid, so the first
block after a gap never reports a crossing at ``i = 0``. The fraction is

``frac = min(63, floor(64 * num / den))``

with ``num = L - s[p-1]`` and ``den = s[p] - s[p-1]`` when rising, and ``num = s[p-1] - L`` and
``den = s[p-1] - s[p]`` when falling. The crossing time in 1/64 sample is ``T = (p - 1) * 64 + frac``, which for
``i = 0`` borrows from the block number. A crossing belongs to the block, granule and segment of its later sample
``p`` in every unit.

History word
------------

The history keeps, per channel, one 32-bit word for each of the last 512 complete segments, at address
``j mod 512``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - ``min``
     - Segment minimum
   * - ``[19:10]``
     - ``max``
     - Segment maximum
   * - ``[20]``
     - ``cross``
     - The segment holds a level-0 crossing of level 0's slope
   * - ``[30:21]``
     - ``fine``
     - ``((p - 16*j*2^k) * 64 + frac) >> k`` for the first such crossing, 0 without one
   * - ``[31]``
     - ``parity``
     - XOR of bits ``[30:0]``, inverted when ``CTRL.parity_invert`` was 1 as the word was written

``fine`` counts from the last sample before the segment, in units of ``2^k / 64`` sample. A good word has an even
number of ones. Addresses that no complete segment has reached since power-up hold unknown data.

Timestamps
----------

The timestamp of a trigger is ``T mod 2^48`` of its crossing, which equals
``(B*1024 + (i - 1)*64 + frac) mod 2^48``. ``sequence`` is described under timestamp records.


Trigger
=======

Candidates and arming
---------------------

``TRIG_SRC`` selects a channel and level. The first crossing of that level in a valid granule is a *candidate*
when the trigger is armed and the granule's segment has been valid from its first granule on. Only the first
crossing of a granule can be one. The trigger is armed while all of the following hold:

- ``CTRL.run`` and ``CTRL.trig_en`` are 1, and ``STATUS.single_done`` is 0 (see decision and timing),
- the history holds enough segments for the deepest window before the trigger (below),
- ``need`` is at most 500,
- fewer than 256 records wait in the timestamp queue,
- no evaluation is running, and the holdoff has elapsed.

A candidate starts an evaluation, and further crossings are ignored until the decision and the holdoff are over.

``need`` is the largest ``((-start + 16*2^k - 1) >> (k + 4)) + 1`` over the enabled zones with ``start < 0``, and
0 without such zones. While ``need`` is above 500 the trigger does not arm, and ``ERROR.arm_error`` is set
whenever ``CTRL.run`` and ``CTRL.trig_en`` are 1.

Let ``j0`` be the first segment written to the history after the last gap or ``clk_seg`` reset (the first record
on the stream after it). A candidate whose trigger segment has fewer than ``need`` segments since ``j0`` before it
(``j_t - j0 < need``) is always ignored. With ``j_t - j0 >= need + 4`` it is taken. In between, the outcome
depends on the record path and is not fixed.

The arm state is also left free for a few cycles after a write that changes ``trig_en`` from 0 to 1, so that a
test should place no crossing in that interval when it needs a fixed outcome. A crossing in a granule captured
before that ``clk_q`` edge is ignored, and one captured 4 or more ``clk_seg`` cycles later is taken. A write of
``CTRL`` that leaves ``run`` and ``trig_en`` at 1 does not change the arm state.

The granule ``m`` is captured at the ``clk_seg`` edge that ends the cycle ``C = 2m + 3``, that is four
``clk_smp`` edges after its second block was on the pins.

Zones
-----

Each of the eight zones has an enable, a mode (must intersect or must not intersect), a channel, a voltage band
``low`` to ``high`` (inclusive) and a window from ``start`` to ``end``, signed offsets in samples from the trigger
sample ``p_t`` (offset 0 is ``p_t``). A window with ``start > end`` covers nothing. A zone *hits* when one of the
pieces its window covers has ``min <= high`` and ``max >= low`` on the zone's channel. The pieces are:

- live granules from the trigger granule on. With ``q_t = p_t mod 32``, ``r_s = (q_t + start) >>> 5`` and
  ``r_e = (q_t + end) >>> 5``, granule ``m_t + r`` is covered when ``r >= 0`` and ``r_s <= r <= r_e``,
- the earlier granules of the trigger segment (only for ``k > 1``), taken together. With ``g`` the trigger
  granule's index within its segment, they are covered as one piece, with the min and max over all of them, when
  the window meets granules ``-g`` to ``-1``, that is when ``max(r_s, -g) <= min(r_e, -1)``,
- whole segments before the trigger segment. With ``phase = p_t - 16*2^k*j_t``,
  ``h_s = (phase + start) >>> (k + 4)`` and ``h_e = min((phase + end) >>> (k + 4), -1)``, segment ``j_t + h`` is
  covered for ``h_s <= h <= h_e``, from the history.

A must zone is satisfied when it hits, a must-not zone when it does not hit. A disabled zone counts as satisfied.

History pass
------------

When windows reach before the trigger segment, a history pass reads all four banks at one address per ``clk_seg``
cycle, oldest first, from ``j_t + h_min`` to ``j_t - 1``, where ``h_min`` is the smallest ``h_s`` of the enabled
zones. ``L = -h_min`` is the pass length. The pass reads a segment only after its record has been written, and
it reads its first address at most 5 ``clk_seg`` cycles after the trigger granule is captured. Every word the pass
reads, in all four banks, is checked for parity. A parity error rejects the candidate and sets
``ERROR.pass_parity``.

A pass always runs all ``L`` reads unless its candidate is cancelled, whether the candidate then qualifies or is
rejected, and even when a parity error or a word in a must-not window has already settled the outcome. The
decision waits for the last word. While the pass runs, ``STATUS.pass_active`` and ``STATUS.evaluating`` read 1
and ``rb_req_ready`` is low, so a rejected candidate holds off readback for as long as a qualified one. Which
readback requests wait for the pass is given under requests that meet. A cancellation stops the pass.

Envelope
--------

When ``ENV_CTRL.enable`` is 1, segments ``j_t`` to ``j_t + len - 1`` (``len = ENV_CTRL.length + 1``) are checked
against template entries 0 to ``len - 1``, in the enabled channels of ``ENV_CTRL.mask``. Entry ``e`` holds, for
channel ``c``, the upper limit in bits ``[c*16 + 15 : c*16 + 8]`` and the lower limit in ``[c*16 + 7 : c*16]``. A
segment violates when ``max[9:2] > upper`` or ``min[9:2] < lower``.

Decision and timing
-------------------

The trigger qualifies when every enabled zone is satisfied, the envelope (when enabled) saw no violation, and the
pass found no parity error. It then pulses ``trig_valid``, pushes the timestamp, and adds 1 to ``QUALIFIED``.
Otherwise it adds 1 to ``REJECTED``. A rejected candidate is decided at the same edge at which it would have
qualified, so the timing rules below also give the time of the ``REJECTED`` count.

A trigger that qualifies while ``CTRL.single`` is 1 sets ``STATUS.single_done`` and stops arming until ``trig_en``
is written 0 and then 1. Changing ``single`` while ``trig_en`` stays 1 does not change that.

A gap (an invalid granule) during the evaluation, ``CTRL.trig_en`` or ``CTRL.run`` written 0, or a ``clk_seg``
reset cancels the candidate. A cancelled candidate gives no ``trig_valid``, no record and no count, and the
trigger arms again under the usual rules.

Latency is counted in ``clk_smp`` periods from the start of the cycle that carries the last window sample to the
edge that launches ``trig_valid``. With ``C_v`` the count of the first cycle in which ``trig_valid`` is high and
``B_l`` the block of the last window sample, it is ``C_v - B_l + 1``. The last window sample is ``p_t + E``, where
``E`` is the largest ``end`` of the enabled zones, or 0 when no enabled zone ends at or after the trigger.

.. list-table::
   :header-rows: 1

   * - Zone set
     - When ``trig_valid`` launches
   * - Windows at or after the trigger only
     - Latency 10 when the last window sample is in a granule's second block, 11 when in its first. The limit is
       12 at every ``k``.
   * - Windows before the trigger segment
     - No later than the later of the rule above and ``2*(L + 12)`` ``clk_smp`` periods after the edge that
       captures the trigger granule. This is the qualifier at most 7 ``clk_seg`` cycles after the later of the last
       window's close and the end of the pass.
   * - Envelope enabled
     - No later than the later of the zone rules and 24 ``clk_smp`` periods after the start of the cycle that
       carries the last sample of segment ``j_t + len - 1``

The statement of work bounds the latency for zones after the trigger point. Windows before the trigger are served
by the pass, which cannot start before the trigger, so the 12-period limit applies to a mixed set only when the
last window closes at least ``L`` segments after the trigger.

Holdoff
-------

Every decision, qualified or rejected, starts a holdoff of ``H`` ``clk_seg`` cycles, where ``H`` is the value of
``HOLDOFF`` at the decision (0 to 16,777,215, so up to 186 ms). A crossing in a granule captured ``H`` or fewer
``clk_seg`` cycles after the edge that launches ``trig_valid`` (or would launch it, for a rejected candidate) is
ignored, and one captured ``H + 1`` or more cycles after that edge is taken when the other arming conditions hold.
With a crossing in every granule and no zone or envelope enabled, two qualifier pulses therefore come ``H + 4``
``clk_seg`` cycles apart.

A ``clk_seg`` reset ends a holdoff. In releases 1.2 and 1.3 a ``HOLDOFF`` value written during a holdoff applies
from the next decision. From release 1.4 that write cannot meet a running holdoff, because ``HOLDOFF`` is refused
while ``trig_en`` is 1 and writing ``trig_en = 0`` ends the holdoff.

Ending a holdoff
~~~~~~~~~~~~~~~~

From release 1.4, writing ``CTRL.trig_en`` to 0 ends a holdoff. Let ``W`` be the ``clk_q`` edge at which the write
takes effect, the edge that launches its ``reg_ack``. ``W`` is also a ``clk_seg`` edge. The holdoff ends at the
next ``clk_seg`` edge, ``W + 1``, where the trigger leaves its holdoff whatever the count holds. The trigger then
arms as after any write of ``trig_en = 1``: once ``trig_en`` is written 1 at a ``clk_q`` edge ``R``, a crossing in a
granule captured at ``R + 4`` or a later ``clk_seg`` edge is taken when the other arming conditions hold, and one
captured at ``R`` or before is ignored. The next decision loads ``HOLDOFF`` afresh.

.. list-table:: Outcomes around the write of ``trig_en = 0`` at ``W`` (release 1.4)
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Decision at ``W`` (the edge that launches ``trig_valid``, or would launch it for a rejected candidate)
     - The decision stands, with its ``trig_valid``, record and count. Its holdoff starts at ``W`` and ends at
       ``W + 1``.
   * - Decision due at ``W + 1`` or later
     - The candidate is cancelled, as for any write of ``trig_en = 0`` during an evaluation. No ``trig_valid``,
       record or count, and no holdoff.
   * - Crossing in a granule captured at ``W`` or later
     - Captured at ``W + 1`` or later: never a candidate before ``trig_en`` is written 1 again. Captured at ``W``:
       may start an evaluation, which is cancelled at ``W + 2`` with no ``trig_valid``, record or count. Until
       then ``STATUS.evaluating`` and ``STATUS.pass_active`` may read 1, and ``rb_req_ready`` may be low for one
       ``clk_q`` cycle.
   * - ``trig_en`` written 0 at ``W`` and 1 at ``R = W + 2`` ``clk_q`` edges, as fast as the port allows
     - The holdoff ends at ``W + 1``, and a crossing captured at ``R + 4`` or later is taken.
   * - ``CTRL.run`` written 0, ``trig_en`` still 1
     - The holdoff does not end. The count runs while ``clk_seg`` runs and holds while it is stopped in idle.
   * - ``clk_q`` reset alone, ``clk_seg`` running
     - The reset clears ``CTRL``, so ``trig_en`` is 0 from the ``clk_q`` edge at which the domain enters reset, and
       the holdoff ends at the next ``clk_seg`` edge. The trigger stays disarmed until ``run`` and ``trig_en``
       are written 1 after the release.
   * - ``clk_q`` reset alone, ``clk_seg`` stopped in idle
     - A reset does not wake ``clk_seg``, so the holdoff ends at the first ``clk_seg`` edge that an access after
       the release brings (a register write, a readback request or a ``TEMPLATE`` access), provided ``trig_en``
       is still 0 then. When the first such access is a write that sets ``trig_en`` to 1, the holdoff runs on with
       the rest of its count. Write any other register, or ``CTRL`` with ``trig_en = 0``, before you arm the
       trigger. The single-trigger state clears at the same edge, so the same advice holds in single mode.
   * - Single mode after a qualified trigger
     - The write of ``trig_en = 0`` clears the single-trigger state and ends the holdoff, so after the write of
       ``trig_en = 1`` the trigger arms without waiting for the holdoff.
   * - ``clk_seg`` stopped in idle at ``W``
     - The write wakes ``clk_seg``, which rises at ``W + 1`` to ``W + 3`` at least, so the holdoff ends at ``W + 1``
       as when ``clk_seg`` runs. The count has held while ``clk_seg`` was stopped.

Releases 1.2 and 1.3 behave differently. In them, writing ``trig_en`` or ``run`` to 0 and a ``clk_q`` reset do not
end a holdoff, and only a ``clk_seg`` reset ends it. A trigger that the host stops and arms again therefore takes
no candidate until the count has run out, up to 186 ms after the decision.


Registers
=========

Every register is 32 bits wide and addressed by word. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5A54_0001``
     - ``0x5A54_0000 + LEVELS``
   * - ``0x0001``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` run, ``[1]`` trig_en, ``[2]`` single, ``[3]`` parity_invert
   * - ``0x0002``
     - ``STATUS``
     - RO
     - ``0x0000_0020``
     - ``[0]`` fe_on, ``[1]`` seg_on, ``[2]`` armed, ``[3]`` evaluating, ``[4]`` queue_full, ``[5]`` queue_empty,
       ``[6]`` pass_active, ``[7]`` single_done, ``[25:16]`` history fill (0 to 512)
   * - ``0x0003``
     - ``ERROR``
     - W1C
     - 0
     - ``[0]`` seg_drop, ``[1]`` pass_parity, ``[2]`` rb_parity, ``[3]`` arm_error
   * - ``0x0004``
     - ``DECIM``
     - RW
     - 1
     - ``[3:0]`` k, 1 to 15
   * - ``0x0005``
     - ``HOLDOFF``
     - RW
     - 0
     - ``[23:0]`` holdoff after a decision, in ``clk_seg`` cycles
   * - ``0x0006``
     - ``TRIG_SRC``
     - RW
     - 0
     - ``[1:0]`` channel, ``[3:2]`` level
   * - ``0x0007``
     - ``HIST``
     - RO
     - 0
     - ``[8:0]`` next history write address (last written address + 1, mod 512)
   * - ``0x0008``
     - ``QUALIFIED``
     - RO
     - 0
     - Qualified triggers, wraps
   * - ``0x0009``
     - ``REJECTED``
     - RO
     - 0
     - Rejected candidates, wraps
   * - ``0x000A``
     - ``TIME_LO``
     - RO
     - 0
     - ``timebase[31:0]``, and latches ``timebase[35:32]`` for ``TIME_HI``
   * - ``0x000B``
     - ``TIME_HI``
     - RO
     - 0
     - ``[3:0]`` ``timebase[35:32]`` as latched by the last ``TIME_LO`` read
   * - ``0x000C``
     - ``ENV_CTRL``
     - RW
     - 0
     - ``[0]`` enable, ``[7:4]`` channel mask, ``[24:16]`` length - 1
   * - ``0x0010 + 4*c + l``
     - ``LEVEL``
     - RW
     - 0
     - Channel ``c``, level ``l < LEVELS``: ``[9:0]`` level, ``[16]`` slope (1 falling)
   * - ``0x0020 + 4*z``
     - ``ZONE_CTRL``
     - RW
     - 0
     - Zone ``z``: ``[0]`` enable, ``[1]`` must_not, ``[5:4]`` channel
   * - ``0x0021 + 4*z``
     - ``ZONE_BAND``
     - RW
     - 0
     - ``[9:0]`` low, ``[25:16]`` high
   * - ``0x0022 + 4*z``
     - ``ZONE_START``
     - RW
     - 0
     - Signed 32-bit sample offset
   * - ``0x0023 + 4*z``
     - ``ZONE_END``
     - RW
     - 0
     - Signed 32-bit sample offset
   * - ``0x1000 + 2*e + h``
     - ``TEMPLATE``
     - RW
     - none
     - Entry ``e`` (0 to 511), ``h = 0`` bits ``[31:0]``, ``h = 1`` bits ``[63:32]``

The history fill in ``STATUS`` counts the segments written to the history since the last gap or ``clk_seg``
reset and saturates at 512.

Release 1.2 widens ``HOLDOFF`` from 16 to 24 bits by a metal-only ECO on the release 1.1 layout.

``TIME_LO`` returns the timebase of the ``clk_q`` cycle that ends at the edge which samples the request. Read
``TIME_LO`` first and ``TIME_HI`` second to get one consistent 36-bit value.

A write of the low ``TEMPLATE`` word goes to a staging register. A write of the high word writes the staged low
word and the new high word to entry ``e`` together. A read of either word reads entry ``e`` and returns that half.
The template is not cleared by any reset, so write every entry that a check uses.

A write of 1 to an ``ERROR`` bit clears it, also while ``clk_seg`` is stopped. An error that occurs in the same
``clk_q`` cycle as the clearing write may stay set or be cleared. Each error bit lives in the domain that sets
it, and only that domain's reset (or ``rst_n``) clears it: ``seg_drop``, ``pass_parity`` and ``arm_error`` belong
to ``clk_seg``, ``rb_parity`` to ``clk_q``.

Refusals
--------

A refused request is acknowledged with ``reg_err = 1`` and ``reg_rdata = 0`` and has no effect.

.. list-table::
   :header-rows: 1

   * - Request
     - Refused when
   * - Write of ``DECIM`` or ``LEVEL``
     - ``CTRL.run = 1`` or ``STATUS.fe_on = 1`` (the front end still drains)
   * - Write of ``ZONE_*``, ``TRIG_SRC``, ``HOLDOFF`` or ``ENV_CTRL``
     - ``CTRL.trig_en = 1`` or ``STATUS.evaluating = 1``
   * - Read or write of ``TEMPLATE``
     - ``CTRL.trig_en = 1``, ``STATUS.evaluating = 1``, or the ``clk_seg`` domain in reset
   * - Write of ``DECIM`` with ``k = 0``
     - Always
   * - Write of ``TRIG_SRC`` with a level of ``LEVELS`` or more
     - Always
   * - Write of a read-only register
     - Always
   * - Any access to an unmapped address (including ``LEVEL`` with ``l >= LEVELS`` and ``TEMPLATE`` above entry 511)
     - Always

``CTRL`` and ``ERROR`` are always writable. Reads are refused only for ``TEMPLATE`` and unmapped addresses.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Resource
     - Requests
     - Outcome
   * - History port B
     - History pass and readback
     - The pass has strict priority and is never delayed. Count ``clk_seg`` edges from the edge E0 that captures
       the trigger granule. The pass raises its read enable at E2, and its ``L`` reads reach the banks at E3 to
       E(``L`` + 2). A request taken at a ``clk_q`` edge up to E1 reaches the history before E2, is read at once
       and is answered during the pass. A later request is read after the pass's last read, from E(``L`` + 3) on,
       so its answer comes up to ``L`` ``clk_seg`` cycles later than without the pass. ``rb_req_ready`` falls at the
       first ``clk_q`` edge after E1, at which a request can still be taken, and with no request open it rises at
       the first ``clk_q`` edge after E(``L`` + 2).
   * - History ports A and B on one address
     - Record write and readback
     - A readback of the address written in the same ``clk_seg`` cycle waits one cycle. If a record is written to
       the requested address between taking the request and reading it, the answer is either the whole old or the
       whole new word, both with good parity. Which one is not fixed.
   * - History ports A and B on one address
     - Record write and pass
     - Never meet. At ``k = 1`` the pass starts at least 10 addresses ahead of the writer and moves at the same
       rate, and at larger ``k`` the writer is slower. The design asserts this.
   * - Template (single port)
     - Envelope check and register access
     - Never meet. Template access is refused while ``trig_en`` is 1 or an evaluation runs, and the host cannot
       set ``trig_en`` until its template access is acknowledged.
   * - Timestamp queue (single port)
     - Trigger write and refill read
     - The write wins and the read waits one ``clk_seg`` cycle. Order and content are kept.
   * - Segment buffer
     - Arriving record and full buffer
     - Given under segment stream. The newest record is dropped only when no record is taken at that edge.
   * - Configuration
     - Register write and running logic
     - Given under refusals. Running logic never sees its configuration change.
   * - ``ERROR`` bit
     - Error event and clearing write
     - Given under registers. Free within the clearing ``clk_q`` cycle.


Resets
======

``rst_n`` asserts every domain at once, asynchronously. Each domain reset, and the release of every reset, passes
a two-flop synchronizer on ``clk_smp``:

- The front end enters or leaves reset right after the second ``clk_smp`` edge that samples its pin changed (the
  *release edge* for ``rst_smp_n``).
- The ``clk_seg`` and ``clk_q`` domains change only at a ``clk_q`` edge, right after the first ``clk_q`` edge that
  follows that second ``clk_smp`` edge. Their ports therefore change state right after a ``clk_q`` edge, within
  their budgets.

Hold a domain reset low for at least 5 ``clk_smp`` cycles so that a ``clk_q`` edge sees it. A transfer at the edge
where a reset takes effect still completes, except a register request (see first access after a reset). While a
domain is in reset, no port whose transfer would reach it accepts anything: valid and ready outputs are low and
``reg_ack`` does not come. In what follows, an edge *after the release* is one later than the edge right after
which the domain left reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - Ports that refuse
     - Lost
     - Keeps running
     - After release
   * - ``rst_smp_n``
     - ``smp_data`` ignored
     - Blocks in the front end and segments not yet passed to ``clk_seg`` (a gap), a running evaluation
       (cancelled), the history fill count
     - Every ``clk_seg`` and ``clk_q`` port, the divider and timebase, configuration. Records already passed on
       are delivered.
     - Blocks are valid from the first cycle after the release edge. The first segment emitted is the first whose
       blocks all came after it.
   * - ``rst_seg_n``
     - ``seg_valid``, ``trig_valid``, ``ts_valid`` and ``rb_req_ready`` low, an open readback answer withdrawn,
       ``TEMPLATE`` refused
     - Records in the segment buffer, the queue and its sequence, a readback in flight (a withdrawn readback may
       still set ``rb_parity``), a running evaluation, a running holdoff, fill count, ``QUALIFIED``,
       ``REJECTED``, ``seg_drop``, ``pass_parity``, ``arm_error``, ``trig_seg`` (0)
     - Front end (its records during the reset are lost), register port, timebase, configuration
     - Records flow again from the next segment closed. ``j0`` is the first record after the release. The trigger
       arms as after a write of ``trig_en = 1`` at the edge right after which the domain left reset.
   * - ``rst_q_n``
     - No ``reg_ack``, ``rb_req_ready``, ``rb_valid`` and ``ts_valid`` low
     - Configuration (all registers to reset values, so the block stops in order and disarms), the template
       staging word, the queue (also the record of a trigger decided at the edge where the domain enters reset,
       whose ``trig_valid`` still comes), a readback in flight, ``rb_parity``, a ``TEMPLATE`` access in flight
       (the entry then holds its old or its new value)
     - Divider, timebase, phase ports, the front end until it has drained, the segment stream until its last
       record is taken. Blocks in flight keep the decimation and levels that they started with, so their records
       are numbered with that ``k``.
     - Run stays 0 until written
   * - ``rst_n``
     - All
     - Everything except the SRAM contents, which are kept but unused until rewritten
     - Nothing. ``clk_seg`` and ``clk_q`` stop.
     - ``C`` starts from 0, registers hold reset values

A ``TEMPLATE`` access in flight when the ``clk_seg`` domain enters reset ends with ``reg_err = 1``, and the entry
then holds its old or its new value.

First access after a reset
--------------------------

- Register port: a request held through ``rst_q_n`` (or ``rst_n``) is sampled and acknowledged at the first
  ``clk_q`` edge after the release. A request sampled at the edge where ``rst_q_n`` takes effect is not
  acknowledged. It is sampled again at the first ``clk_q`` edge after the release. A ``TEMPLATE`` access sampled
  at the first ``clk_q`` edge after a ``clk_seg`` release is served.
- Readback: ``rb_req_ready`` rises at the first ``clk_q`` edge after both domains are out of reset (with no pass
  running), so a request can be taken at the next edge. It returns the word that is stored at that address.
- Timestamps: the queue is empty, and the next record carries ``sequence`` 0.
- Segment stream: a record is offered from the first complete segment that reaches ``clk_seg`` after the release.
  ``seg_ready`` before that is ignored.
- Samples: after ``rst_smp_n``, the first valid block is the one on the pins in the cycle after the release
  edge, when ``CTRL.run`` is 1.

After ``rst_n`` the divider counts from the third ``clk_smp`` edge that samples ``rst_n`` high. The ``clk_seg``
and ``clk_q`` domains leave reset right after the sixth, which is the first ``clk_q`` edge, so the register port
first samples a request at the tenth. ``seg_phase`` shows the phase throughout.


Test mode
=========

With ``test_mode = 1`` every register is clocked by ``scan_clk``, and ``rst_n`` reaches every register directly,
so the domain reset pins have no effect. With ``scan_en = 1`` the eight chains shift from ``scan_in[n]`` to
``scan_out[n]``, 647 or 648 registers each, 103 spare registers among them. With ``scan_en = 0`` and ``test_mode =
1`` each ``scan_clk`` edge captures the functional next state, so a test can change ``scan_en`` between shift and
capture cycles. ``scan_en`` is timed against ``scan_clk`` with 10 ns in, like the other inputs, at every register
and at every clock gate's test enable. Functional operation needs ``test_mode = 0`` and ``scan_en = 0``. The
chains are stitched in the layout, so ``scan_out`` is 0 in the RTL and shows the last register of each chain in
a stitched netlist. The order of the registers in the chains is given by the layout, not by this document.


Deep-history derivative
=======================

The deep-history derivative keeps the last 1024 segments of each channel in its history instead of 512. Every
port, register and rule of this document holds for it, with the differences below. Its timing and cycle counts are
those of the 180 MHz grade.

.. list-table:: Differences of the deep-history derivative
   :header-rows: 1

   * - Item
     - Other layouts
     - Deep-history derivative
   * - ``rb_req_addr``
     - ``[8:0]``, history address ``j mod 512``
     - ``[9:0]``, history address ``j mod 1024``. ``rb_req_addr[9]`` is a new input pin on the north edge beside
       ``rb_req_addr[8]``, timed like the other ``rb_*`` inputs.
   * - History word
     - The last 512 complete segments per channel
     - The last 1024 complete segments per channel, segment ``j`` at address ``j mod 1024``
   * - ``STATUS`` history fill
     - ``[25:16]``, 0 to 512
     - ``[26:16]``, 0 to 1024
   * - ``HIST``
     - ``[8:0]``, next write address mod 512
     - ``[9:0]``, next write address mod 1024
   * - Arming bound on ``need``
     - At most 500, ``ERROR.arm_error`` above it
     - At most 1012, ``ERROR.arm_error`` above it
   * - Pass length ``L``
     - At most 499 reads
     - At most 1011 reads, during which ``rb_req_ready`` stays low
   * - ``ID``
     - ``0x5A54_0000 + LEVELS``
     - ``0x5A54_0400 + LEVELS``
   * - History ports A and B on one address, record write and pass
     - Never meet, at least 10 addresses apart at ``k = 1``
     - Never meet, 13 addresses apart at ``k = 1``

The qualifier for windows before the trigger follows the rule under decision and timing, ``2*(L + 12)`` ``clk_smp``
periods after the edge that captures the trigger granule, with the longer ``L``. A readback meets a pass as given
under requests that meet, also with the longer ``L``. The template keeps 512 entries.
