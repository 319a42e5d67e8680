=========================
Winneba-ZTU release 1.8
=========================

Release 1.8 mends two faults of function and times the reset clears that no run bounded, in every layout. A
``clk_q`` reset while the front end runs no longer changes the decimation and levels under the blocks still in
flight, and a trigger with ``need = 0`` no longer takes a candidate in the segment that holds the gap. The mend
needs a load enable on the 48 configuration copies of the front end, which no spare set can make in metal, so all
four layouts are laid out anew from the RTL: the 180 MHz and 200 MHz grades in the outline, pins and power grid of
release 1.1, and the compact and deep-history derivatives in their own outlines. From a clean checkout of commit
d955ad3, ``make signoff`` built the four and gave SIGNOFF PASS for each, and the project's own checks passed on
each and on its bad inputs (run signoff-23, ``runs/release_9.rst``). ``make release`` then gave SIGNOFF PASS under
the release bars for all four (run release-10). The reset clears through clear pins miss the
slow corner on every layout and stay open in ``tb/pending``, with the deep-history derivative's global routing.

What changed
============

Function
--------

- The front end keeps local copies of ``DECIM`` (``decim_k`` in ``ztu_sample_ctrl``) and of ``LEVEL`` (``level_q``
  and ``slope_q`` in each crossing unit). They now load only while the front end holds no valid block
  (``fe_busy`` low). A ``clk_q`` reset clears ``DECIM`` and ``LEVEL`` at once while the front end drains for 15
  cycles, and the blocks in flight were then framed and numbered with ``k = 1`` and interpolated against level 0.
  Their records now carry the ``k`` and levels that the blocks started with, and a segment cut short by the stop is
  never emitted. The compact and deep-history derivatives' copies also keep the hold while ``scan_en`` opens their
  gate.
- The trigger takes a candidate only from a granule whose segment has been valid from its first granule on
  (``live_seg_whole`` from the front end, captured with the granule). With ``need = 0`` a crossing in the segment
  that holds the gap (``j_t = j0 - 1``) is therefore ignored, and the envelope no longer waits for a record that
  never comes.
- ``eco/release_1.8.patch`` holds the change for the grades, after ``eco/release_1.4.patch``.
  ``eco/release_1.8_gated.patch`` and ``eco/release_1.8_deep.patch`` hold it for the compact and deep-history
  derivatives, after their own patches. ``rtl/`` and ``tb/`` stay at release 1.3.

Bench
-----

The patches also carry the bench's new tests, as sections of existing runs:

- ``resets`` sweeps ``clk_q`` resets with the front end running, at eight reset times at ``k = 1``, 3 and 4 with the
  reported levels and heavy noise on every channel. It checks every record offered against the model, that the
  segment holding the gap gives no record, the last segment taken, ``HIST``, and a readback of the last four
  segments of every channel word for word.
- ``mixed`` adds the ``need = 0`` case at ``k = 3`` and 4, with one crossing in the segment that holds the gap and one
  in ``j0``, which must give exactly one ``trig_valid`` at the exact cycle, and its variant with the envelope on,
  which must end its evaluation.
- The bench's arming tracker ignores a crossing whose segment had an invalid block for every ``need``, blocks stop
  exactly three edges after ``rst_q_n`` takes effect, and crossing fields are no longer masked around that reset.

With this bench the RTL of release 1.4 fails ``resets`` (a segment sent with blocks that were never valid, the last
segment and ``HIST`` one short, a fine field read back as ``84df7c35`` for ``061f7c35``), ``mixed`` (``trig_seg``
2544 for 2545, and with the envelope its assertion fires and no ``trig_valid`` comes) and one section of
``latency``. The sources of releases 1.6 and 1.7 fail the same way. On the sources of release 1.8 all twelve runs
pass on every layout.

Layouts
-------

- Every layout is built from its patched sources by the scripts in ``flow/``. The 180 MHz grade now runs the 200 MHz
  grade's scripts at its own periods, with that grade's spare set. Each floorplan takes its pins from the floorplan of
  release 1.1, which ``make GRADE=1.1 floorplan`` builds from that release's sources and layout scripts, and which
  is the start of every frozen check.
- A spare stage that leaves a register beyond its reach margin accepts it where a spare flop of its domain lies
  within 300 um, or gives the nearest free cluster a flop. The 200 MHz grade placed four zone evaluator registers at
  the west edge 271 to 296 um from a ``clk_seg`` spare flop, and the deep-history derivative one front-end register
  207 um from one at its spares stage and 14 crossing registers of channel 0 201 to 237 um from one after its second
  placement. The spare report on the final layout decides, and counts the control tiles of plan 1.3 on the
  layout after global placement, where the stage chooses them.
- The deep-history derivative's clock tree takes only ``sg13g2_buf_8`` and ``sg13g2_buf_16``. With the smaller
  buffers its latest ``clk_smp`` sink reached 2.757 ns on extracted wires, against the 2.7 ns limit.
- The metal-only changes of releases 1.2 and 1.4 and their targets leave the build and continuous integration.
  Their scripts and patches stay in the tree and run from a checkout of commit 7c6355d.

Checks
------

- ``make reset-clear-timing`` times every path from ``q_aligned``, ``seg_aligned`` and the front-end reset chain
  through a clear or preset pin to its capture, one corner a session with the clear arcs on. The aligned resets
  change only at ``clk_q`` edges (``make reset-alignment``), so their clears get two ``clk_smp`` periods into
  ``clk_seg`` registers and four into ``clk_q`` registers. Everything else gets one period. A register that the same
  reset clears is left out, since it is held at its reset value. ``make reset-clear-timing-case`` must refuse a
  layout whose ``cfg_run`` net carries 2 pF.
- The cases of the leaf gate and reset tree reports name each layout's own spares.

Documents
---------

The interface specification corrects two false passages and fills nine gaps (readback against a pass, a crossing
captured at ``W`` after ``trig_en = 0``, the record of a trigger decided at the ``rst_q_n`` edge, the segment record's
arrival, ``rb_req_ready``, ``CTRL`` rewrites, single mode, a register request at the ``rst_q_n`` edge, the
single-trigger state after a ``clk_q`` reset in idle, a trigger whose segment is cut, a withdrawn readback's
parity). The specification and the interface specification state the held copies and the whole-segment rule.

Figures
=======

Release 1.8 figures from run signoff-23 (``make signoff`` from a clean checkout of commit d955ad3, whose
layouts equal those of run r18-4 byte for byte), sign-off at the slow corner for setup and at the fast corner for
hold, both modes, 5% OCV, extracted wires, and the project's own checks. Release 1.7 figures are those of run
signoff-22 on the layouts of releases 1.4 (both grades), 1.6 (compact) and 1.7 (deep-history).

.. list-table::
   :header-rows: 1

   * - Figure
     - 180 MHz grade
     - 200 MHz grade
     - Compact derivative
     - Deep-history derivative
   * - Setup, release 1.7 / 1.8
     - +0.234 / +0.510 ns
     - +0.437 / +0.444 ns
     - +0.426 / +0.505 ns
     - +0.313 / +0.328 ns
   * - Hold, release 1.7 / 1.8
     - +0.064 / +0.056 ns
     - +0.042 / +0.059 ns
     - +0.055 / +0.040 ns
     - +0.062 / +0.091 ns
   * - Full-load power, typical corner, release 1.7 / 1.8
     - 55.66 / 55.10 mW
     - 61.42 / 61.26 mW
     - 51.79 / 51.04 mW
     - 58.69 / 62.08 mW
   * - Placed cells without fill, release 1.7 / 1.8
     - 37,618 / 38,111
     - 37,986 / 38,220
     - 39,448 / 39,142
     - 41,080 / 41,720
   * - Insertion ``clk_smp`` / ``clk_seg`` / ``clk_q``, release 1.8
     - 2.14 / 2.19 / 2.14 ns
     - 2.07 / 2.13 / 2.12 ns
     - 2.26 / 2.31 / 2.25 ns
     - 2.52 / 2.49 / 2.48 ns
   * - Spares, share of the cell area, release 1.8
     - 1,140, 2.40%
     - 1,152, 2.44%
     - 909, 2.09%
     - 949, 2.15%
   * - Static IR drop, release 1.8
     - 0.30%
     - 0.29%
     - 0.29%
     - 0.48%
   * - Global routing over the derates, release 1.8
     - none
     - none
     - none
     - 20, 16 and 1 gcells, at most two tracks
   * - Reset clears through clear pins, worst slow-corner setup
     - -0.777 ns
     - -1.158 ns
     - -1.759 ns
     - -1.639 ns

The 180 MHz grade no longer carries the HOLDOFF read-back through the spare gates of release 1.2, which held its
setup margin to +0.234 ns. The deep-history derivative's clock tree of strong buffers costs power: sign-off puts 12.67 mW
of its 62.08 mW in the clock network, against 9.41 mW on the 180 MHz grade and 8.38 mW on the compact derivative,
and release 1.7 had 58.69 mW in all. The compact derivative's hold margin, +0.040 ns, is the thinnest of the four. ``runs/release_9.rst`` gives
the reset clears by register and capture.

Open
====

- Reset clears through clear pins miss the slow corner on every layout, into ``seg_on``, the zone evaluator's and
  envelope's ``clk_seg`` registers, the front end's leaf gate enables and some macro inputs. The clear of ``CTRL.run``
  reaches ``run_sync`` and the drain counter with 1.506 ns to spare or more, so the front end drains as specified.
  Some of the leaf gate enables are forced open by the same reset through their own reset term, so not every miss is
  real. Not mended in this release.
- The deep-history derivative's global routing with the released derates (``tb/pending``, runs/deep_route.rst).

Not run
=======

SDF simulation, ATPG, dynamic IR and EM, placement in a chip floorplan, and a new design review: the plan's units,
clocks and memories are unchanged, and the RTL change is the load enable of 48 copies and one more term of the
candidate's start.
