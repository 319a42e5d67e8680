# Winneba-ZTU

Winneba-ZTU is the zone and envelope trigger unit of a four-channel long-memory oscilloscope acquisition chip,
built in IHP SG13G2. On every cycle of the sample clock it takes sixteen 10-bit samples per channel, reduces them
to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies trigger
candidates against eight time-voltage zones and a stored envelope. It is one flat block with six SRAM macros, three
synchronous clocks from one pin and 109 leaf clock gates (152 in the derivatives), with clusters of spare cells for metal-only fixes. It comes
in four layouts that keep the ports and pin order of the 180 MHz grade, each laid out from the RTL of release 1.8:
the 180 MHz grade and the 200 MHz grade, both in the die of 1352.16 x 2018.52 um with the pins and power grid of
release 1.1, the compact derivative with 43 more leaf clock gates for less power in a die of 1208.64 x 1803.06 um
(79.8% of the area), and the deep-history derivative, whose history banks keep 1024 segments instead of 512, in a
die of 1164.48 x 2343.60 um within the 180 MHz grade's area, with one added readback address pin.

<img src="runs/final.png" alt="Routed layout, 180 MHz grade" width="200"> <img src="runs/final_g200.png" alt="Routed layout, 200 MHz grade" width="200"> <img src="runs/final_compact.png" alt="Routed layout, compact derivative" width="179"> <img src="runs/final_deep.png" alt="Routed layout, deep-history derivative" width="172">

The pictures show the routed layouts of run signoff-23, to the same scale: the 180 MHz grade (left), the 200 MHz
grade, the compact derivative and the deep-history derivative (right), each with the four channel lanes on the
west, the hub, and the macro column on the east (timestamp queue, four history banks, envelope template) with its
three pin channels.

## Releases

Release 1.8 is commit d955ad3. It mends two faults of function in every layout: a `clk_q` reset while the
front end runs no longer changes the decimation and levels under the blocks in flight, whose records were numbered
with `k = 1` and interpolated against level 0, and a trigger with `need = 0` no longer takes a candidate in the
segment that holds the gap. It also times the reset clears through clear pins, which no run bounded. The mend puts
a load enable on the front end's 48 configuration copies, which no spare set can make in metal, so the four layouts
are laid out anew from `rtl/` with the release patches (`eco/release_1.8.patch` for the grades,
`eco/release_1.8_gated.patch` and `eco/release_1.8_deep.patch` for the derivatives), each in the outline, pins and
power grid of its earlier release. The bench of the patches adds tests of both faults that fail on the RTL of
releases 1.4, 1.6 and 1.7 and pass on release 1.8. From a clean checkout of commit d955ad3, `make signoff`
built the four layouts and signed them off side by side (run signoff-23): SIGNOFF PASS for `ztu`, `ztu_g200`,
`ztu_compact` and `ztu_deep`, and the project's own checks passed on each and on their bad inputs. `make release`
then gave SIGNOFF PASS under the release bars for all four (run release-10). The reset clears
miss the slow corner on every layout, by up to 1.76 ns, and stay open in `tb/pending` with their figures, as does
the deep-history derivative's global routing. The metal-only changes of releases 1.2 and 1.4 and their targets have
left the build; their scripts and patches stay in the tree and run from a checkout of commit 7c6355d.
Later commits change only documents and run records. [doc/release_1.8.rst](doc/release_1.8.rst) gives what
changed, the figures of the four layouts and what was not run.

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

Figures of the release 1.8 layouts from run signoff-23, `make signoff` from a clean checkout of commit d955ad3,
and from the project's own checks in that run, unless the row names another source. The derivatives keep the limits
of the 180 MHz grade, with their die area goals; the 200 MHz grade keeps them at its periods (5.0, 10.0 and 20.0 ns).
The runs are described in [runs/](runs/index.rst), and [doc/release_1.8.rst](doc/release_1.8.rst) sets these figures
beside those of release 1.7.

| Target | Limit | 180 MHz grade | 200 MHz grade | Compact derivative | Deep-history derivative |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, `ztu` | PASS, `ztu_g200` | PASS, `ztu_compact` | PASS, `ztu_deep` |
| Die area | 2,730,000 um2; compact 2,183,000; deep 2,730,000 | 2,729,362 um2, 1352.16 x 2018.52 um | the same | 2,179,250 um2, 1208.64 x 1803.06 um | 2,729,074 um2, 1164.48 x 2343.60 um |
| Ports, pins, pin order, outline | those of release 1.1 (derivatives: ports and pin order) | equal (frozen check against the floorplan of release 1.1) | equal | ports and pin order equal; pin table unchanged | equal, with `rb_req_addr[9]` beside `rb_req_addr[8]`; pin table unchanged |
| Function | the interface specification | the patched bench (12 runs) passes on the RTL and on the routed netlist; equivalence of the placed netlist with the RTL proved | the same, at 5.0 ns | the same; each gated module proved equal to its ungated copy | the same; the pass start address proved at every `k` |
| Placed cells (without fill) | about 33,000, ceiling 66,000 synthesized | 38,111 (28,474 synthesized) | 38,220 (28,676) | 39,142 (28,878) | 41,720 (28,835) |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.510 ns | +0.444 ns | +0.505 ns | +0.328 ns |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.056 ns | +0.059 ns | +0.040 ns | +0.091 ns |
| Cross-domain path groups, both corners (own check) | slack >= 0 | setup +1.184 ns, hold +0.078 ns | +0.718, +0.080 ns | +0.850, +0.059 ns | +0.519, +0.092 ns |
| Reset clears through clear pins, own timing with the clear arcs on (`make reset-clear-timing` on the same layouts, run r18-4) | slack >= 0 | **not met** at the slow corner: -0.777 ns (front-end reset into `seg_on`); fast corner met | **not met**: -1.158 ns (front-end reset into the zone evaluator) | **not met**: -1.759 ns (front-end reset into a leaf gate enable of the sample control) | **not met**: -1.639 ns (the same) |
| Clear of `CTRL.run` into `run_sync` and the drain counter (same check) | slack >= 0 | +2.554 ns (slow) | +1.506 ns | +2.243 ns | +2.250 ns |
| Insertion delay, clk_smp / clk_seg / clk_q, slow corner (own check) | 2.7 / 3.2 / 3.2 ns | 2.14 / 2.19 / 2.14 ns | 2.07 / 2.13 / 2.12 ns | 2.26 / 2.31 / 2.25 ns | 2.52 / 2.49 / 2.48 ns |
| Skew within a domain (own check) | 0.6 ns | 0.44 ns worst (clk_seg) | 0.45 ns | 0.40 ns | 0.51 ns |
| Throughput at k = 1, trigger latency | 1.0 segment per clk_seg cycle, 12 clk_smp periods | 1.000, 11 | 1.000, 11 | 1.000, 11 | 1.000, 11 |
| Full-load power, typical corner, on the workload | compact at most 52.5 mW | 55.10 mW | 61.26 mW | 51.04 mW | 62.08 mW |
| Idle standard-cell power (own estimate) | 15% of full load | 7.8% | 7.9% | 9.9% | 10.9% |
| Static IR drop | 2.5% per rail | 0.30% | 0.29% | 0.29% | 0.48% |
| Global routing | no gcell over its derated capacity | none | none | none | **not met**: 20, 16 and 1 gcells at most two tracks over at the three global routes, within the physical tracks |
| DRC, LVS, router and antenna violations | none | none | none | none | none |
| Coverage of lines and branches | 90% | 99.4%, 99.5% | 99.4%, 99.5% | 99.4%, 99.3% | 99.4%, 99.3% |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 | the same | the same | the same |
| Spare cells | a cluster within 150 um of every cell, a spare flop of its domain within 300 um of every register | 147.8 um, 289.7 um; 1,140 spares, 2.40% of the cell area | 149.2 um, 270.4 um; 1,152, 2.44% | 147.8 um, 245.3 um; 909, 2.09% | 145.6 um, 241.1 um; 949, 2.15% |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the RTL of every unit at full size with its
root and leaf clock gates, the testbench with its reference model, the flow from synthesis to GDS with the spare
cells, the kept reset and scan enable trees and the hand-off views, the releases up to 1.7 at their commits, and
release 1.8: the held front-end copies and the whole-segment rule in all four layouts with their patches, bench
tests, proofs, layouts from the RTL, sign-off configurations and views, the whole sign-off run of the four layouts
with SIGNOFF PASS for each, and the project's own checks of the leaf gates, the spare set, the reset and scan enable
trees, clock insertion and skew, cross-domain slack, reset clears through clear pins, idle power, scan shift through
every chain, reset outputs, the Liberty read-back of both modes, the floorplans, pin orders and abstracts against the
180 MHz layout and the floorplan of release 1.1, the derivatives' clock gating against their ungated copies, the
deep-history derivative's pass address and wire model, and the net resistance by hand, each shown to fail on its bad
input.

Open, and listed in `tb/pending` with their figures:

- Reset clears through clear pins miss setup at the slow corner on every layout (`make reset-clear-timing`): worst
  -0.777 ns at 180 MHz, -1.158 ns at 200 MHz, -1.759 ns on the compact and -1.639 ns on the
  deep-history derivative, into `seg_on`, the zone evaluator's and envelope's `clk_seg` registers, the front end's
  leaf gate enables and some macro inputs. The fast corner meets every path, and the clear of `CTRL.run` reaches
  `run_sync` and the drain counter with at least 1.5 ns to spare, so the front end drains as specified. The check
  runs apart from `make signoff`, which it would stop.
- Global routing of the deep-history derivative with the released derates leaves gcells one or two tracks over (20,
  16 and 1 at its three global routes), so its route stage goes on within the physical tracks and the detailed router
  leaves no violation (runs/deep_route.rst).

The deep-history derivative's die cannot take the 180 MHz grade's slot, so the chip floorplan must follow its shape.
The die area goals of the derivatives replace the statement of work's starting utilization of 53% for them, since no
outline can meet both (specification, "Compact derivative").

Known weaknesses, found while building and checking the block:

- The layouts are chaotic in their details: the small netlist change of release 1.8 moved the spare stages'
  registers, the compact derivative's overflow (four gcells in one trial, none in the next) and the deep-history
  derivative's clock tree (2.757 ns of `clk_smp` insertion before its tree took only the strongest buffers).
- Some registers keep no margin for later moves in the spare stages (four on the 200 MHz grade, 14 and one on the
  deep-history derivative, up to 296 um from a spare flop of their domain); the spare report on the final layout
  decides, and passes.
- The compact derivative's hold slack is +0.040 ns and the 180 MHz grade's +0.056 ns, at the fast corner.
- The reset clear check leaves out captures by registers that the same reset clears. Leaf gate enables that the
  same reset forces open through their own reset term are still counted, so some of its misses are not real.
- If `clk_seg` is stopped in idle during a `clk_q` reset and the host's first access after the release is a write
  that sets `trig_en`, the holdoff runs on with the rest of its count (interface specification).
- The spare sets are 2.1 to 2.4% of the cell area, above the usual 1 to 2%, because the 150 um reach needs a
  cluster in every tile.
- The IR drop takes the supplies as ideal at the block's TopMetal1 pins, so the chip's own drop comes on top.
- The idle-power figure uses zero-delay activity, so glitch power is left out, and the SRAMs' power comes from
  their typical Liberty models and stands outside the ratio.
- The functional Liberty models relate every arc to `clk_smp` and the shift models to `scan_clk`, and none carries
  a derate on its clock-to-output arcs.
- No ATPG was run. The scan check shifts a pattern through every chain.
- Mutants that no port can show stay listed with their arguments in `tb/README.rst`.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, KLayout with its
Python module, the tools named in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is
the project's sign-off. The tools folder says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, with the four layouts' steps side by side: for each the flow through placement with the layout checks, equivalence of the placed netlist with the RTL, the early sign-off run, the spare report with its bad inputs and the floorplan check; the sign-off checks lock, design and bench of every layout, with coverage and mutants at 180 MHz and mutants at 200 MHz; the reset alignment proof, the derivatives' power equivalence proofs and the deep-history derivative's pass address proof; the deep-history derivative's clock tree, routing and fill in a chain of their own, with the spare report on its final layout; and every own check on its bad input |
| `make GRADE=200 TARGET`, `make grade-TARGET` | Any target below for the 200 MHz grade, in `build/g200` |
| `make GRADE=compact TARGET`, `make compact-TARGET` | Any target below for the compact derivative, in `build/compact` |
| `make GRADE=deep TARGET`, `make deep-TARGET` | Any target for the deep-history derivative, in `build/deep`; `wire-correlation` fits its wire model to its extraction, `clock-levels` reads its clock paths level by level, `leaf-gate-distance` measures its leaf gates and `spare-report-final` runs the spare report on the final layout |
| `make GRADE=1.1 floorplan` | The floorplan of release 1.1 in `build/release_1.1`, from that release's sources and layout scripts (`make base`), which gives every layout its pins and starts every frozen check |
| `make place` | The layout's sources, synthesis, floorplan, power grid, scan, the first placement, the spare cells, the reset and scan enable trees and placement |
| `make finish gds views` | Clock tree, routing, fill, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC per mode) |
| `make own-checks` | The project's own checks of a routed layout, each also on its bad input |
| `make reset-clear-timing`, `make reset-clear-timing-case` | The reset clears through clear pins, timed at both corners with the clear arcs on, and the same on a layout that must fail |
| `make reset-alignment`, `make reset-alignment-case` | The proof that the `clk_q` and `clk_seg` resets change only at `clk_q` edges, and the same on a copy that must fail |
| `make GRADE=compact power-equivalence` | The proof that each module that the clock gating of release 1.6 changes equals its ungated copy, and `power-equivalence-case` on a copy that must fail |
| `make pass-address`, `make pass-address-case` | The proof of the deep-history derivative's first pass address and read count at every `k`, and the same on a copy that must fail |
| `make power-estimate POWER_STAGE=final` | The own power estimate of a layout stage on the workload, with its breakdown by group, clock branch and unit |
| `make spare-report`, `make tree-report` | The spare report and the reset and scan enable trees |
| `make signoff` | The four layouts built one after the other and then signed off side by side (`signoff/ztu.toml`, `signoff/ztu_g200.toml`, `signoff/ztu_compact.toml`, `signoff/ztu_deep.toml`), each with the project's own checks; each run's output is in `build/logs/release/`. With `GRADE=200`, `compact` or `deep` it signs off that layout alone |
| `make release` | The four sign-off runs under the release bars, side by side |
| `make bench` | Every testbench run on the layout's sources in the four-state simulator |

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
- [doc/release_1.8.rst](doc/release_1.8.rst): what changed in release 1.8, the four layouts' figures against release
  1.7 and the open reset clears.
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
