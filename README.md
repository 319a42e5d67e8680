# Winneba-ZTU

Winneba-ZTU is the zone and envelope trigger unit of a four-channel long-memory oscilloscope acquisition chip,
built in IHP SG13G2. On every cycle of the sample clock it takes sixteen 10-bit samples per channel, reduces them
to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies trigger
candidates against eight time-voltage zones and a stored envelope. It is one flat block with six SRAM macros, three
synchronous clocks from one pin and 109 leaf clock gates, with clusters of spare cells for metal-only fixes. It comes
in four layouts that keep the ports and pin order of the 180 MHz grade: that grade itself (the release 1.1 layout, changed in metal only
by releases 1.2 and 1.4) and the 200 MHz grade (the release 1.3 layout, changed in metal only by release 1.4), both in
a die of 1352.16 x 2018.52 um, the compact derivative of release 1.5, the 180 MHz block with the function of release
1.4 in a die of 1208.64 x 1803.06 um (79.8% of the area), laid out again in release 1.6 with 43 more leaf clock gates
for 9% less power at full load, and the deep-history derivative of release 1.7, whose history banks keep 1024
segments instead of 512, in a die of 1164.48 x 2343.60 um within the 180 MHz grade's area, with one added readback
address pin.

<img src="runs/final.png" alt="Routed layout, 180 MHz grade" width="200"> <img src="runs/final_g200.png" alt="Routed layout, 200 MHz grade" width="200"> <img src="runs/final_compact.png" alt="Routed layout, compact derivative" width="179"> <img src="runs/final_deep.png" alt="Routed layout, deep-history derivative" width="172">

The pictures show the routed layouts of the 180 MHz grade (left, run eco-3, which keeps every cell of release 1.1),
of the 200 MHz grade (middle, run g200-2) and of the compact derivative of release 1.6 (right, to the same scale,
run signoff-19, whose layout run signoff-20 rebuilt byte for byte) and of the deep-history derivative (right, to the same
scale, run deep-14, whose layout run signoff-22 rebuilt byte for byte): the four channel lanes on the west, the hub, and the macro column on the east (timestamp
queue, four history banks, envelope template) with its three pin channels. The change of release 1.4 is drawn in
[runs/disarm_180.png](runs/disarm_180.png) and [runs/disarm_200.png](runs/disarm_200.png): its nets in green and
its spares and the state register in yellow.

## Releases

Release 1.7 is commit 7c6355d. It adds the deep-history derivative, for the mid-range member of the scope family:
the 180 MHz block with the function of release 1.4 and the clock gating of release 1.6, whose history banks keep the
last 1024 segments of each channel (`RM_IHPSG13_2P_1024x32_c2_bm_bist`), so that zones reach up to 32,352 samples
before the trigger at `k = 1`. It builds with `make GRADE=deep` from `rtl/` with `eco/release_1.7.patch` applied after
the patches of releases 1.4 and 1.6, and adds one input pin, `rb_req_addr[9]`. Its six macros cannot stand in the
180 MHz outline with routable channels (runs deep-fp-1 to deep-fp-4), so it is laid out in a die of 1164.48 x
2343.60 um within that grade's area. From a clean checkout of commit 7c6355d, `make signoff` rebuilt the release 1.1
base, the HOLDOFF change of release 1.2 and the release 1.3 layout, each byte for byte, made the change of release 1.4
on both, rebuilt the compact derivative of release 1.6 byte for byte, built the deep-history derivative, and signed
off the four layouts side by side (run signoff-22): SIGNOFF PASS for each. `make release` then gave SIGNOFF PASS
under the release bars for all four (run release-9). The
project's own checks passed on each layout, each also on its bad input, but for one target of the derivative that
stays open in `tb/pending` after twenty trials: global routing with the released derates. Its `clk_smp` insertion
delay (2.44 ns) and spare flop reach (196.4 um), open on its first layout, are met. Later commits change only
documents and run records. [doc/release_1.7.rst](doc/release_1.7.rst) gives the figures against the other layouts,
the power by group, the clock tree's reading and what was not run. Release 1.6 still builds at its commit.

Release 1.6 is commit 1fb5e31. It lays the compact derivative out again for the supply budget of the low-cost member
of the scope family: full-load power on the bench's workload falls from 56.92 mW to 51.79 mW at the typical corner,
under the goal of 52.5 mW, with the outline, pins, clocks, port budgets and every other limit of release 1.5.
`eco/release_1.6.patch`, applied after the release 1.4 patch in the derivative's build, adds 43 leaf clock gates in
front of 943 flops that held their value or went unread in most cycles, and `make power-equivalence` proves each
patched module equal to its release 1.4 copy at every output in every cycle. `rtl/` and `tb/` stay at release 1.3.
From a clean checkout of commit 1fb5e31, `make signoff` rebuilt the release 1.1 base, the HOLDOFF change of release
1.2 and the release 1.3 layout, each byte for byte, made the change of release 1.4 on both, built the new derivative,
and signed off the three shipped layouts side by side (run signoff-20): SIGNOFF PASS for each with nothing pending,
the power goal included, and the project's own checks passed on each, each also on its bad input. On a replacement
machine, run signoff-21 did the same from a new clean checkout of commit 1fb5e31, with every layout equal to run
signoff-20's byte for byte, and `make release` then gave SIGNOFF PASS under the release bars for all three (run
release-8). Run release-7, on the first machine, was cut off with it. Later commits change only documents and run
records. [doc/release_1.6.rst](doc/release_1.6.rst) gives the power before and after by group, unit and measure, the
other figures against release 1.5, the known weaknesses and what was not run. Release 1.5 still builds at its commit.

Release 1.5 is commit 050f158. It adds the compact derivative, for the smaller trigger-unit slot of the low-cost
member of the scope family: the 180 MHz block with the function of release 1.4, laid out anew from RTL in a die of
2,179,250 um2, 79.8% of the released one, under a die area goal of at most 80% (2,183,000 um2). The ports, clocks,
port budgets and latency are those of the 180 MHz layout of release 1.4, and every pin keeps its edge and its order
along the edge. It builds with `make GRADE=compact` from `rtl/` with `eco/release_1.4.patch` applied to a copy, as the
changes of release 1.4 are. From a clean checkout of commit 050f158, `make signoff` rebuilt the release 1.1 base,
the HOLDOFF change of release 1.2 and the release 1.3 layout, each byte for byte, made the change of release 1.4 on
both, built the derivative, and signed off the three shipped layouts side by side (run signoff-18): SIGNOFF PASS for
each with nothing pending, and the project's own checks passed on each, each also on its bad input. `make release`
gave SIGNOFF PASS under the release bars for all three (run release-6). Later commits change only documents and run
records. [doc/release_1.5.rst](doc/release_1.5.rst) lists what changed, the area saved, the derivative's figures
against the 180 MHz layout, the known weaknesses and what was not run.

Release 1.4 is commit c1a6e53. A write of `CTRL.trig_en = 0` now ends a running holdoff, so a trigger that the
host stops and arms again takes a candidate four `clk_seg` cycles after the write of `trig_en = 1` instead of up to
186 ms later. Both grades get the change as a metal-only ECO on their released layouts, the 180 MHz layout of
release 1.2 and the 200 MHz layout of release 1.3 ([doc/eco_disarm.rst](doc/eco_disarm.rst)): three spare gates
each, no cell added, removed, resized or moved, and Metal5 and every layer above it unchanged, so seven masks.
`rtl/` and `tb/` stay at release 1.3, and `eco/release_1.4.patch` holds the RTL and bench change. From a clean
checkout of commit c1a6e53, `make signoff` rebuilt the release 1.1 base, the HOLDOFF change of release 1.2 and the
release 1.3 layout, each byte for byte, made the change on both and signed both off (run signoff-16): SIGNOFF PASS
for each with nothing pending, and the project's own checks passed on each, each also on its bad input. `make
release` gave SIGNOFF PASS under the release bars for both (run release-5). Later commits change only documents and
run records. [doc/release_1.4.rst](doc/release_1.4.rst) lists what changed, the cost of each change, the figures of
both layouts against their releases, the known weaknesses and what was not run.

Release 1.3 is commit 1ad7639. It adds the 200 MHz speed grade, for a 3.2 GS/s converter: a layout of its own from the
RTL of release 1.2, at `clk_smp` = 5.0 ns, that drops into the place of the 180 MHz layout with the same outline,
pins, pin order, macros and power grid, and a spare set redesigned from the first use of the 180 MHz one. The
180 MHz layout of release 1.2 is unchanged and rebuilds byte for byte. From a clean checkout of commit 1ad7639,
`make signoff` signed off both grades (run signoff-14): SIGNOFF PASS for each with nothing pending, and the project's own
checks passed on each. `make release` gave SIGNOFF PASS under the release bars for both (run release-4). Later commits
change only documents and run records. [doc/release_1.3.rst](doc/release_1.3.rst) lists what changed, the figures
of both grades, the known weaknesses and what was not run.

Release 1.2 is commit 2a8b01e. It widens `HOLDOFF` from 16 to 24 bits by a metal-only change on the layout of
release 1.1 ([doc/eco.rst](doc/eco.rst)), which keeps every cell of release 1.1 in its place and takes 140 of its
spare cells. The RTL in `rtl/` and the bench in `tb/` are those of release 1.2, and `make` recovers the sources of
release 1.1 from `eco/release_1.1.patch` to rebuild its layout, byte for byte, as the start of the change. From a
clean checkout of commit 2a8b01e, `make signoff` gave SIGNOFF PASS with nothing pending and the project's own checks
passed (run signoff-11), and `make release` gave SIGNOFF PASS under the release bars (run release-3). Later
commits change only documents and run records. [doc/release_1.2.rst](doc/release_1.2.rst) lists what changed from
1.1, the figures of both, the masks that the change costs, the known weaknesses and what was not run.

Release 1.1 is commit d1cbfca, the tape-out base. It adds spare cells, a scan enable timed in shift mode, reset
trees of fixed depth and shift mode timing models to release 1.0, with the RTL, outline, pins, macros and clocks
unchanged. From a clean checkout of it, `make signoff` gave SIGNOFF PASS with nothing pending and the project's
own checks passed (run signoff-8), and `make release` gave SIGNOFF PASS under the release bars (run release-2).
Its layout also rebuilds from the commits of release 1.2, where `make signoff-base` runs its own sign-off (run
signoff-12, SIGNOFF PASS on the build folder of commit 80cf9eb). [doc/release_1.1.rst](doc/release_1.1.rst) lists what changed
from 1.0, the figures of both releases, the known weaknesses and what was not run.

Release 1.0 is commit 138b268. From a clean checkout of it, `make signoff` gave SIGNOFF PASS with nothing pending
(run signoff-6) and `make release` gave SIGNOFF PASS under the release bars (run release-1), and both rebuild it
from there. [doc/release_1.0.rst](doc/release_1.0.rst) describes it.

## Targets and results

The figures of the compact derivative come from run signoff-20, `make signoff` from a clean checkout of commit
1fb5e31, unless the row names another run. The figures of the two release 1.4 layouts come from run signoff-16, `make
signoff` from a clean checkout of commit c1a6e53. Runs signoff-18 and signoff-20 rebuilt both of them byte for byte and
signed them off again with the same checks (runs/release_6.rst and runs/release_7.rst give the runs' figures side by
side). The runs are described in
[runs/](runs/index.rst).

### Deep-history derivative (release 1.7 layout)

The limits are those of the 180 MHz grade, with the die area goal of at most 2,730,000 um2. Figures from run
signoff-22, `make signoff` from a clean checkout of commit 7c6355d, whose derivative layout equals run deep-14's byte
for byte, and from the derivative's own checks on that layout, unless the row names another run.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Die area | at most 2,730,000 um2 | 2,729,074 um2, 1164.48 x 2343.60 um, core 1144.32 x 2320.92 um; the macros cannot stand in the 180 MHz outline with routable channels (runs deep-fp-1 to deep-fp-4) | signoff-22 | 7c6355d |
| Ports, pin edges and pin order | those of the 180 MHz layout of release 1.4, `rb_req_addr[9]` beside `rb_req_addr[8]` | equal, with `rb_req_addr[9]` added west of `rb_req_addr[8]` (frozen check, floorplan check, abstract comparison of 981 signal pins); pin table in `doc/deep_pins.csv` | signoff-22 | 7c6355d |
| Function | release 1.4 with 1024-segment history, clock gating of release 1.6 | the patched bench (12 runs with the derivative's sections) passes on the RTL and on the routed netlist; each gated module proved equal to its ungated copy of the derivative; the pass start address proved at every `k` | signoff-22 | 7c6355d |
| Placed cells | about 33,000 (ceiling 66,000) | 41,080, 945 of them spares (LEVELS = 1); 28,741 synthesized | signoff-22 | 7c6355d |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.313 ns (a crossing interpolator's divider) | signoff-22 | 7c6355d |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.062 ns (fast corner, from `template_high_word[28]` into a scan data pin of the segment stream) | signoff-22 | 7c6355d |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.541 ns (slow corner), hold +0.067 ns (fast corner) worst (own check) | signoff-22 | 7c6355d |
| The reset's clear of `trig_en` into the state register, own timing over two clk_smp periods | slack >= 0 | setup +5.826 ns (slow), hold +0.980 ns (fast); the two periods proved by `make reset-alignment` | signoff-22 | 7c6355d |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.44 / 2.60 and 2.46 ns (slow corner); 2.82 ns on clk_smp in run deep-10 (runs/deep_clock_tree.rst) | signoff-22 | 7c6355d |
| Skew within and between domains | 0.6 ns | 0.50 ns worst (clk_seg), 0.41 ns at crossing flops | signoff-22 | 7c6355d |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-22 | 7c6355d |
| Trigger latency, zones after the trigger | 12 clk_smp periods | 11 | signoff-22 | 7c6355d |
| Full-load power, typical corner, on the workload | none (estimate 57.9 mW) | 58.69 mW: clock tree 8.84, clock gates 0.63, registers 20.73, logic 9.78, spares 0.45, SRAMs 18.25 mW (doc/release_1.7.rst) | signoff-22 | 7c6355d |
| Idle standard-cell power | 15% of full load | 10.4% (3.67 of 35.31 mW, typical corner, own estimate) | signoff-22 | 7c6355d |
| Static IR drop | 2.5% per rail | 0.34% | signoff-22 | 7c6355d |
| Global routing with the released derates (45% of Metal2 over the rows, 85% of Metal4 and Metal5) | no gcell over its derated capacity | **not met**: 17 gcells at most two tracks over at the first route, 38 one track over after repair, 3 after the last repair; best trial 3 gcells (runs deep-2 to deep-14) | signoff-22 | 7c6355d |
| DRC, LVS, router and antenna violations | none | none | signoff-22 | 7c6355d |
| Coverage of lines and branches | 90% | 99.4%, 99.6% | signoff-22 | 7c6355d |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-22 | 7c6355d |
| Spare cells | a cluster within 150 um of every cell, a spare flop of its domain within 300 um of every register, at most 2.65% of the cell area | 144.7 um worst to a cluster; every register within 196.4 um of a spare flop of its domain, 14 flops added after placement (runs/deep_spares.rst); 2.18% of the routed cell area in 72 clusters, 7 of them control clusters | signoff-22 | 7c6355d |
| Leaf gates by their registers | | each at the point of its registers' box nearest its root gate, 172.4 um from their centre on average (median 90.9 um) | signoff-22 | 7c6355d |
| Flow's wire model against extraction | | worst paths' mean error within 0.09 ns from placement and within 0.11 ns from global routes (runs/deep_wires.rst, runs/deep_route.rst) | deep-10 | bcba116 |

### Compact derivative (release 1.6 layout)

The limits are those of the 180 MHz grade, with the die area goal at 2,183,000 um2 and the full-load power goal at
52.5 mW.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Full-load power, typical corner, on the workload | at most 52.5 mW | 51.79 mW (56.92 mW in release 1.5): clock tree 8.62, clock gates 0.62, registers 20.33, logic 8.65, spares 0.40, SRAMs 13.17 mW | signoff-20 | 1fb5e31 |
| Die area | at most 2,183,000 um2, aspect 1.5 | 2,179,250 um2, 1208.64 x 1803.06 um, core 1188.48 x 1780.38 um (1.498), as release 1.5 | signoff-20 | 1fb5e31 |
| Ports, pin edges and pin order | those of the 180 MHz layout of release 1.4 | equal (frozen check; floorplan check and abstract comparison on 980 signal pins); the pin table equals release 1.5's | signoff-20 | 1fb5e31 |
| Function | that of release 1.4 at the ports, cycle for cycle | each patched module proved equal to its release 1.4 copy at every output; the patched bench passes unchanged on the RTL and on the routed netlist; equivalence with the patched RTL proved | signoff-20 | 1fb5e31 |
| Placed cells | about 33,000 | 39,448, 907 of them spares (LEVELS = 1) | signoff-20 | 1fb5e31 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.426 ns | signoff-20 | 1fb5e31 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.055 ns (fast corner, shift mode, sample inputs); +0.070 ns in functional mode | signoff-20 | 1fb5e31 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.801 ns, hold +0.085 ns worst | signoff-20 | 1fb5e31 |
| The reset's clear of `trig_en` into the state register, own timing over two clk_smp periods | slack >= 0 | setup +6.181 ns (slow), hold +0.799 ns (fast); the two periods proved by `make reset-alignment` | signoff-20 | 1fb5e31 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.43 / 2.42 and 2.42 ns at most (slow corner) | signoff-20 | 1fb5e31 |
| Skew within and between domains | 0.6 ns | 0.42 ns worst (clk_seg), 0.42 ns at crossing flops (slow corner) | signoff-20 | 1fb5e31 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-20 | 1fb5e31 |
| Trigger latency, zones after the trigger | 12 clk_smp periods | 11 | signoff-20 | 1fb5e31 |
| Idle standard-cell power | 15% of full load | 10.0% (3.34 of 33.56 mW, typical corner, own estimate) | signoff-20 | 1fb5e31 |
| Clock gating throughout | root and leaf gates | 4 root and 152 leaf gates, 69.4% of the design's flops behind leaf gates | signoff-20 | 1fb5e31 |
| Static IR drop | 2.5% per rail | 0.28% | signoff-20 | 1fb5e31 |
| Global routing | no gcell over its derated capacity | none, with the derivative's derates (power-1 gives the margin) | power-1, signoff-20 | c2ce8c9, 1fb5e31 |
| DRC, LVS, router and antenna violations | none | none | signoff-20 | 1fb5e31 |
| Coverage of lines and branches | 90% | 99.4%, 99.6% | signoff-20 | 1fb5e31 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-20 | 1fb5e31 |
| Spare cells | a cluster within 150 um of every cell, a spare flop within 300 um of every register, at most 2.65% of the cell area | 147.8 um worst; every register within 300 um; 2.12% of the routed cell area in 68 clusters, 9 of them control clusters; the change of release 1.4 served by cluster 3_7 at 67.5 um from the state register | signoff-20 | 1fb5e31 |

### 180 MHz grade (release 1.4 layout)

The layout keeps every cell of release 1.1, whose figures stand in [doc/release_1.1.rst](doc/release_1.1.rst), and
every shape from Metal5 up of release 1.2.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Placed cells | about 33,000 | 37,618, 1,126 of them spares, 143 taken (140 by release 1.2, 3 by release 1.4) (LEVELS = 1) | signoff-16 | c1a6e53 |
| Die area | at most 2,730,000 um2 | 2,729,362 um2 (frozen outline) | signoff-16 | c1a6e53 |
| Metal-only change of release 1.4 | no cell added, removed, resized or moved; Metal5 and above unchanged | 0, 0, 0, 0; Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged; 9 nets rerouted, seven masks (Metal1 to Metal4, Via1 to Via3) | signoff-16 | c1a6e53 |
| Metal-only change of release 1.2 | no cell added, removed, resized or moved | 0, 0, 0, 0; 316 nets rerouted, nine masks | signoff-14, eco-3 | 1ad7639, 2a8b01e |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.234 ns (functional, clk_smp 180 MHz, read-back of HOLDOFF bit 22) | signoff-16 | c1a6e53 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.064 ns (fast corner) | signoff-16 | c1a6e53 |
| Paths through the change of release 1.4, own timing | slack >= 0 | setup +2.061 ns (slow), hold +0.478 ns (fast); the reset's clear of `trig_en` into the state register +2.658 ns, +1.035 ns | signoff-16 | c1a6e53 |
| Paths through the change of release 1.2, own timing | slack >= 0 | setup +0.204 ns (slow), hold +0.140 ns (fast) | eco-3, signoff-14 | 2a8b01e, 1ad7639 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.545 ns, hold +0.087 ns worst | signoff-16 | c1a6e53 |
| Recovery and removal, both corners | slack >= 0 | +1.979 ns, +0.134 ns worst | signoff-16 | c1a6e53 |
| scan_en in shift mode, at scan flops and clock gates | slack >= 0 | setup +26.340 ns, hold +0.391 ns worst | signoff-16 | c1a6e53 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.04 / 2.07 and 2.07 ns at most (slow corner) | signoff-16 | c1a6e53 |
| Skew within and between domains | 0.6 ns | 0.43 ns worst (slow corner) | signoff-16 | c1a6e53 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-16 | c1a6e53 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (66.7 ns to the launching edge) | 11 | signoff-16 | c1a6e53 |
| Holdoff ended by `trig_en = 0` | at `W + 1`, candidates again from `R + 4` | as specified, on RTL and on the routed netlist | signoff-16 | c1a6e53 |
| Idle standard-cell power | 15% of full load | 7.9% (2.78 of 35.36 mW, typical corner, spare flops clocked) | signoff-16 | c1a6e53 |
| Clock gating throughout | root and leaf gates | 4 root and 109 leaf gates, 53.2% of the design's flops behind leaf gates | signoff-16 | c1a6e53 |
| Static IR drop | 2.5% per rail | 0.28% | signoff-16 | c1a6e53 |
| Global routing | no gcell over its derated capacity | none | disarm-1, signoff-16 | 44ee777, c1a6e53 |
| DRC, LVS, router and antenna violations | none | none | signoff-16 | c1a6e53 |
| Coverage of lines and branches | 90% | 99.4%, 99.5% | signoff-16 | c1a6e53 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-16 | c1a6e53 |
| Spare cells | a cluster within 150 um of every cell, about 1 to 2% of the cells | 148.1 um worst to a cluster with free cells after the change; 2.51% of the routed cell area | signoff-16 | c1a6e53 |
| Hand-off parasitics against the sign-off extraction | agreement | within 0.5% on four nets by hand on release 1.2; not checked on release 1.4 | extraction-1, eco-3 | 2a8b01e |
| Utilization and aspect at the floorplan | 53%, 1.5 at the first freeze | 51.4%, 1.50 (frozen die and core) | signoff-16 | c1a6e53 |

### 200 MHz grade (release 1.4 layout)

The layout keeps every cell of release 1.3 and every shape from Metal5 up. The limits are those of the 180 MHz
grade at the grade's periods (5.0, 10.0 and 20.0 ns), with the same uncertainties, port budgets in ns, insertion
delay and skew limits, and trigger latency in cycles.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Placed cells | about 33,000 | 37,986, 1,128 of them spares, 3 taken by release 1.4 (LEVELS = 1) | signoff-16 | c1a6e53 |
| Die area | at most 2,730,000 um2 | 2,729,362 um2 (the 180 MHz outline) | signoff-16 | c1a6e53 |
| Drop-in: outline, pins, pin order, macros, power grid | those of the 180 MHz layout | equal for release 1.3 (frozen check, floorplan check, abstracts with 982 pins and 1,015 shapes), and the release 1.4 abstract equal to release 1.3's in outline and pins | signoff-14, signoff-16 | 1ad7639, c1a6e53 |
| Metal-only change of release 1.4 | no cell added, removed, resized or moved; Metal5 and above unchanged | 0, 0, 0, 0; Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged; 10 nets rerouted, seven masks (Metal1 to Metal4, Via1 to Via3) | signoff-16 | c1a6e53 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.437 ns (functional, clk_smp 200 MHz, zone compare) | signoff-16 | c1a6e53 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.042 ns (fast corner, into the timestamp queue) | signoff-16 | c1a6e53 |
| Paths through the change of release 1.4, own timing | slack >= 0 | setup +5.359 ns (slow), hold +0.267 ns (fast); the reset's clear of `trig_en` into the state register +4.127 ns, +0.835 ns | signoff-16 | c1a6e53 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.431 ns, hold +0.045 ns worst | signoff-16 | c1a6e53 |
| Recovery and removal, both corners | slack >= 0 | +1.107 ns, +0.135 ns worst | signoff-16 | c1a6e53 |
| scan_en in shift mode, at scan flops and clock gates | slack >= 0 | setup +26.336 ns, hold +0.374 ns worst | signoff-16 | c1a6e53 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.05 / 2.03 and 2.02 ns at most (slow corner) | signoff-16 | c1a6e53 |
| Skew within and between domains | 0.6 ns | 0.42 ns worst (slow corner) | signoff-16 | c1a6e53 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 (bench at 5.0 ns) | signoff-16 | c1a6e53 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (60 ns to the launching edge) | 11 | signoff-16 | c1a6e53 |
| Holdoff ended by `trig_en = 0` | at `W + 1`, candidates again from `R + 4` | as specified, on RTL and on the routed netlist at 5.0 ns | signoff-16 | c1a6e53 |
| Idle standard-cell power | 15% of full load | 7.8% (3.03 of 38.93 mW, typical corner, spare flops clocked) | signoff-16 | c1a6e53 |
| Clock gating throughout | root and leaf gates | 4 root and 109 leaf gates, 53.5% of the design's flops behind leaf gates | signoff-16 | c1a6e53 |
| Static IR drop | 2.5% per rail | 0.35% | signoff-16 | c1a6e53 |
| Global routing | no gcell over its derated capacity | none | g200-2, disarm-1 | 63bc83a, 44ee777 |
| DRC, LVS, router and antenna violations | none | none | signoff-16 | c1a6e53 |
| Coverage of lines and branches | 90% | 99.4%, 99.5% (bench at 5.0 ns) | signoff-16 | c1a6e53 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-16 | c1a6e53 |
| Spare cells | a cluster within 150 um of every cell, at most the 2.65% of release 1.1 | 147.8 um worst to a cluster; 2.34% of the routed cell area; the change of release 1.4 served by 2 clusters within 53 um of the state register (2 clusters up to 504 um away on the 180 MHz layout); no register beyond 300 um of a free spare flop of its domain | signoff-16 | c1a6e53 |
| Utilization and aspect at the floorplan | 53%, 1.5 at the first freeze | 51.4%, 1.50 (the 180 MHz die and core) | signoff-16 | c1a6e53 |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the RTL of every unit at full size with its
root and leaf clock gates, the testbench with its reference model, the flow from synthesis to GDS with the spare
cells, the kept reset and scan enable trees and the hand-off views, the metal-only HOLDOFF change of release 1.2,
the 200 MHz grade of release 1.3, the metal-only change of release 1.4 on both layouts with its patched sources,
sign-off configurations and views, the compact derivative of release 1.5 with its plan, review, floorplan, sign-off
configuration, views, pin table and checks, the power recovery of release 1.6 with its breakdown, plan, review,
patch, equivalence proof and own power estimate, the deep-history derivative of release 1.7 with its plan, floorplan
trials, review, patches, proofs, layout, clock tree reading, wire values for placement and global routes, sign-off
configuration, pin table and checks, the whole sign-off runs of all four layouts with SIGNOFF PASS (`tb/pending` holds
only one own row of the deep-history derivative), the proof that the `clk_q` reset changes only at `clk_q` edges, and the project's own checks of the leaf gates, the spare set and the spares taken, the reset and scan
enable trees, clock insertion and skew, cross-domain slack, idle power, scan shift through every chain, reset
outputs, the Liberty read-back of both modes, each change's timing, cost and cut of wires, the sources and layouts
that the changes start from, the grade's floorplan and abstract against the 180 MHz layout, each changed abstract
against its release's, the derivative's floorplan, pin order, spare set and abstract against the 180 MHz layout, and
the net resistance by hand, each shown to fail on its bad input. The frozen outline
holds since the first RTL freeze. The RTL freeze is at commit 13bb44b. The two RTL changes since, the 24-bit
holdoff and the end of a holdoff by `trig_en`, are made in metal only.

Open, on the deep-history derivative of release 1.7 only, and listed in `tb/pending` with its figure: global routing
leaves gcells one or two tracks over the released derates (17, 38 and 3 at the three global routes of the final
layout, best of twenty trials 3), so that its route stage goes on within the physical tracks (runs/deep_route.rst).
Its die cannot take the 180 MHz grade's slot, so the chip floorplan must follow its shape. Nothing that sign-off or the
specification's targets ask for is open in the three shipped layouts. The die area goal of
the derivative replaces the statement of work's starting utilization of 53% for it, since no outline can meet both
(specification, "Compact derivative"). The project's own pre-route
proof of the patches on the 180 MHz layout (`make eco-equiv`, `make disarm-equiv`) ends without an answer and stays
listed below.

Known weaknesses, found while building and checking the block:

- The deep-history derivative is at the edge of its routing capacity: small changes moved its overflow between 2 and
  139 gcells in the trials. Its hold slack is +0.062 ns, on a scan hop between clock branches, and its full-load
  power is 58.69 mW, 3.0 mW above the 180 MHz layout's, mostly the deeper banks. Its spare flops added after placement
  keep 100 um for later moves, which the repairs' moves of up to 196 um do not respect as a bound, so the spare
  report on the final layout decides (doc/release_1.7.rst).

- The compact derivative's hold slack is +0.055 ns, on the sample inputs in shift mode, and its insertion delay on
  clk_smp is 2.43 ns, 0.27 ns under the limit. Its global routing is clean only with derates of 50% on Metal2 over
  the rows and at most 12.5% on Metal4 and Metal5, and Metal2 over the hub binds (run power-1). Its routed wire is
  above the 180 MHz layout's. The own power estimate follows sign-off's total within 3% but reads registers about a
  third lower (doc/release_1.6.rst).

- `make eco-equiv` and `make disarm-equiv`, the project's own proofs of the patched netlists before routing on the
  180 MHz layout, end without an answer: the checker relates no register for the flops of release 1.2, which hold
  their value through a multiplexer on a clock that passes the test clock multiplexer, where the RTL gates their
  clock. No setting was found that decides it without weakening the comparison. The sign-off command's equivalence
  check on the patched layout before routing (`make disarm-equiv-signoff`) and the whole sign-off runs prove the
  changes. On the 200 MHz layout the project's own proof decides.
- If `clk_seg` is stopped in idle during a `clk_q` reset and the host's first access after the release is a write
  that sets `trig_en`, the holdoff runs on with the rest of its count (interface specification).
- On the 180 MHz layout the change of release 1.4 took gates 389 to 504 um from the state register, since release
  1.2 had used the spares near it, and the old data net of `state[1]` keeps an open stub of 150 um with its Metal5
  piece. 299 registers are more than 300 um from a free spare flop of their domain.
- The reset's clear of `trig_en` into the state register is timed only by the project's own script, with the two
  `clk_smp` periods that the reset register's enable gives.
- The 200 MHz grade's hold slack at the fast corner is +0.042 ns, into the timestamp queue's data input, the
  thinnest margin of either grade. Its setup margin is +0.437 ns on the zone compare, so a metal-only change on the
  grade has little reserve and needs its own timing closure. The change of release 1.4 stays clear of both.
- The 200 MHz grade's root gate enables fail above about 2.3 ns of insertion delay at 5.0 ns, inside the 2.7 ns
  limit (design review). The grade's tree reaches 2.05 ns.
- The grade's spare set places flops only where coverage needs them, so 1,166 registers lie between 150 and 300 um
  from a spare flop of their domain, against 392 on release 1.1. None is beyond 300 um.
- The two grades are separate layouts, so every metal-only change is made and signed off on each.
- On the 180 MHz layout the setup margin is +0.234 ns, on the read-back of HOLDOFF bit 22 through spare gates of
  release 1.2, whose margin depends on how those gates are bound (run eco-3). The HOLDOFF change costs nine masks.
- The spare set of the 180 MHz grade is 2.65% of the placed cell area, and the grade's 2.48%, above the usual 1
  to 2%, because the 150 um reach needs a cluster in 93 tiles.
- The IR drop takes the supplies as ideal at the block's TopMetal1 pins, so the chip's own drop comes on top.
- The idle-power figure uses zero-delay activity, so glitch power is left out, and the SRAMs' power comes from
  their typical Liberty models and stands outside the ratio.
- Global routing is clean with 4, 6 and 8 threads, but one draw at the previous spreading target left one gcell
  over its derated capacity (run base-1), so the margin is small.
- Hold slack at the fast corner of the 180 MHz grade is +0.064 ns in sign-off.
- The functional Liberty models relate every arc to `clk_smp` and the shift models to `scan_clk`, and none carries
  a derate on its clock-to-output arcs. Against the sign-off parasitics the functional models of release 1.2 are up
  to 0.074 ns optimistic at the ports, from the capacitance (doc/integration.rst). Those of release 1.4 were not
  compared by hand.
- No ATPG was run. The scan check shifts a pattern through every chain.
- Mutants that no port can show stay listed with their arguments in `tb/README.rst`.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, KLayout with its
Python module, the tools named in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is
the project's sign-off. The tools folder says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, with the 180 MHz, the 200 MHz and both derivatives' steps side by side: for each the flow through placement with the layout checks, equivalence of the placed netlist with the RTL, the early sign-off run, the spare report with its bad inputs and the floorplan check; the sign-off checks lock, design, bench, coverage and mutants of release 1.2 and bench, placement and goals of the base, lock, design and bench of release 1.3 and of the derivative, and lock, design, bench and mutants of both changes of release 1.4 on their patched sources; the reset alignment proof, the derivatives' power equivalence proofs and the deep-history derivative's pass address proof; the deep-history derivative's clock tree, routing and fill in a chain of their own, with the spare report on its final layout; and every own check on its bad input |
| `make GRADE=200 TARGET`, `make grade-TARGET` | Any target below for the 200 MHz grade, in `build/g200` |
| `make GRADE=compact TARGET`, `make compact-TARGET` | Any target below for the compact derivative, in `build/compact`; its `signoff` and `release` sign off the derivative alone, and `lef-compare`, `clear-timing` and `pin-table` hold its abstract, its clear of `trig_en` and its pin table |
| `make reset-alignment`, `make reset-alignment-case` | The proof that the `clk_q` and `clk_seg` resets change only at `clk_q` edges, and the same on a copy that must fail |
| `make GRADE=compact power-equivalence`, `make GRADE=compact power-equivalence-case` | The proof that each module of the release 1.6 patch equals its release 1.4 copy, and the same on a copy that must fail |
| `make GRADE=deep TARGET`, `make deep-TARGET` | Any target for the deep-history derivative, in `build/deep`; its `signoff` and `release` sign off the derivative alone, `wire-correlation` fits its wire model for placement and global routes to its extraction, `clock-levels` reads its clock paths level by level, `leaf-gate-distance` measures its leaf gates, `spare-report-final` runs the spare report on the final layout, and `frozen-start` writes the start of its frozen check |
| `make pass-address`, `make pass-address-case` | The proof of the deep-history derivative's first pass address and read count at every `k`, and the same on a copy that must fail |
| `make GRADE=compact power-estimate POWER_STAGE=cts` | The own power estimate of a layout stage on the workload, with its breakdown by group, clock branch and unit |
| `make place` | Synthesis, floorplan, power grid, scan, the first placement, the spare cells, the reset and scan enable trees and placement |
| `make finish gds views` | Clock tree, routing, fill, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC per mode) of the grade's own layout |
| `make base` | The sources of release 1.1 and the layout scripts of release 1.2 in `build/base`, checked against the releases' hashes |
| `make eco-all` | The HOLDOFF change of release 1.2 on the routed base (`make base-check` first), with its GDS and views in `build/eco` |
| `make disarm-all` | The change of release 1.4 on the grade's released layout (`make disarm-start` checks it against the release's hashes), with its GDS and views in `build/disarm` or `build/g200/disarm` |
| `make disarm-timing`, `make disarm-report`, `make disarm-cases` | The paths through the change and the reset's clear at both corners; its spares, nets, wire and masks; each of its checks on a bad input |
| `make disarm-equiv`, `make disarm-equiv-signoff` | The patched netlist before routing proved against the patched RTL, by the project's checker and by the sign-off command |
| `make spare-report`, `make tree-report` | The spare report (`SPARE_DEF` and `ECO_RECORD` for a routed or changed layout), and the reset and scan enable trees |
| `make signoff` | The base, the HOLDOFF change and the change of release 1.4 at 180 MHz, the release 1.3 layout and its change at 200 MHz, the compact derivative and the deep-history derivative, built one after the other and then signed off side by side (`signoff/ztu_disarm.toml`, `signoff/ztu_g200_disarm.toml`, `signoff/ztu_compact.toml`, `signoff/ztu_deep.toml`), each with the project's own checks; each run's output is in `build/logs/release/` |
| `make release` | The four sign-off runs under the release bars, side by side |
| `make signoff-release-1.4` | Release 1.4 alone: both changes signed off one after the other |
| `make signoff-eco`, `make signoff-base`, `make grade-signoff-grade` | The sign-off runs of release 1.2 (`signoff/ztu_eco.toml`), the release 1.1 base (`signoff/ztu.toml`) and release 1.3 (`signoff/ztu_g200.toml`), each with its own checks |
| `make release-eco`, `make grade-release-grade` | Releases 1.2 and 1.3 under the release bars |
| `make bench` | Every testbench run of release 1.3 on the RTL in the four-state simulator |

The block is flat, so no flat-timing script across levels is needed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, clocking and leaf clock gates, resets and
  their trees, floorplan, power grid, scan, the spare cells of both grades, the speed grades, the compact
  derivative and its power recovery, and the deep-history derivative.
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator.
- [doc/eco.rst](doc/eco.rst): how the metal-only HOLDOFF change of release 1.2 is derived, routed and checked.
- [doc/eco_disarm.rst](doc/eco_disarm.rst): the same for the change of release 1.4 on both layouts.
- [doc/release_1.7.rst](doc/release_1.7.rst): the deep-history derivative of release 1.7, its figures against the
  other layouts, its power by group and the targets that it misses.
- [doc/release_1.6.rst](doc/release_1.6.rst): what changed in release 1.6, the power before and after by group,
  unit and measure, and the other figures against release 1.5.
- [doc/release_1.5.rst](doc/release_1.5.rst): what changed in release 1.5, the area saved and the derivative's
  figures against the 180 MHz layout.
- [doc/release_1.4.rst](doc/release_1.4.rst): what changed in release 1.4, its cost on each layout, and the figures
  against releases 1.2 and 1.3.
- [doc/release_1.3.rst](doc/release_1.3.rst): what changed in release 1.3, the figures of both grades.
- [doc/release_1.2.rst](doc/release_1.2.rst): what changed in release 1.2, its cost, and its figures against release 1.1.
- [doc/release_1.1.rst](doc/release_1.1.rst): what changed in release 1.1, and its figures against release 1.0.
- [doc/release_1.0.rst](doc/release_1.0.rst): what release 1.0 contains and rests on.
- [tb/README.rst](tb/README.rst): the testbench runs and what they do not check.
