# Winneba-ZTU

Winneba-ZTU is the zone and envelope trigger unit of a four-channel long-memory oscilloscope acquisition chip,
built in IHP SG13G2. On every cycle of the sample clock it takes sixteen 10-bit samples per channel, reduces them
to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies trigger
candidates against eight time-voltage zones and a stored envelope. It is one flat block with six SRAM macros, three
synchronous clocks from one pin and 109 leaf clock gates, in a frozen die of 1352.16 x 2018.52 um, with 93
clusters of spare cells for metal-only fixes. It comes in two speed grades with the same RTL, outline and pins:
180 MHz (release 1.2, whose holdoff register was widened to 24 bits by a metal-only fix through 140 spares) and
200 MHz (release 1.3, a layout of its own).

<img src="runs/final.png" alt="Routed layout, 180 MHz grade" width="300"> <img src="runs/final_g200.png" alt="Routed layout, 200 MHz grade" width="300">

The pictures show the routed layouts of the 180 MHz grade (left, run eco-3, which keeps every cell of release 1.1)
and of the 200 MHz grade (right, run g200-2): the four channel lanes on the west, the hub, and the macro column on
the east (timestamp queue, four history banks, envelope template) with its three pin channels.

## Releases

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

Every figure below comes from run signoff-14, `make signoff` from a clean checkout of commit 1ad7639, unless the row names
another run. For the 180 MHz grade that run rebuilt the release 1.1 layout of run base-1 byte for byte, applied the
HOLDOFF change (the layout of run eco-3, equal to it byte for byte), ran the whole sign-off run of the change with
nothing pending and the project's own checks on it. For the 200 MHz grade it built the grade's layout, ran its
whole sign-off run with nothing pending and the project's own checks on it, each of them also on its bad input.
The runs are described in [runs/](runs/index.rst).

### 180 MHz grade (release 1.2 layout)

The layout keeps every cell of release 1.1, whose figures stand in [doc/release_1.1.rst](doc/release_1.1.rst).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Placed cells | about 33,000 | 37,618, 1,126 of them spares, 140 spares taken by the change (LEVELS = 1) | signoff-14 | 1ad7639 |
| Die area | at most 2,730,000 um2 | 2,729,362 um2 (frozen outline) | signoff-14 | 1ad7639 |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 316 nets rerouted, nine masks (Metal1 to Metal5, Via1 to Via4) | signoff-14, eco-3 | 1ad7639, 2a8b01e |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.241 ns (functional, clk_smp 180 MHz) | signoff-14 | 1ad7639 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.064 ns (fast corner) | signoff-14 | 1ad7639 |
| Paths through the change, own timing | slack >= 0 | setup +0.204 ns (slow), hold +0.140 ns (fast) | eco-3, signoff-14 | 2a8b01e, 1ad7639 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.546 ns, hold +0.087 ns worst | signoff-14 | 1ad7639 |
| Recovery and removal, both corners | slack >= 0 | +1.974 ns, +0.323 ns worst | signoff-14 | 1ad7639 |
| scan_en in shift mode, at scan flops and clock gates | slack >= 0 | setup +26.340 ns, hold +0.391 ns worst | signoff-14 | 1ad7639 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.04 / 2.06 and 2.07 ns at most (slow corner) | signoff-14 | 1ad7639 |
| Skew within and between domains | 0.6 ns | 0.43 ns worst (slow corner) | signoff-14 | 1ad7639 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-14 | 1ad7639 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (66.7 ns to the launching edge) | 11 | signoff-14 | 1ad7639 |
| Idle standard-cell power | 15% of full load | 7.9% (2.78 of 35.35 mW, typical corner, spare flops clocked) | signoff-14 | 1ad7639 |
| Clock gating throughout | root and leaf gates | 4 root and 109 leaf gates, 53.2% of the design's flops behind leaf gates | signoff-14 | 1ad7639 |
| Static IR drop | 2.5% per rail | 0.28% | signoff-14 | 1ad7639 |
| Global routing | no gcell over its derated capacity | none | eco-3, signoff-14 | 2a8b01e, 1ad7639 |
| DRC, LVS, router and antenna violations | none | none | signoff-14 | 1ad7639 |
| Coverage of lines and branches | 90% | 99.4%, 99.5% | signoff-14 | 1ad7639 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-14 | 1ad7639 |
| Spare cells | a cluster within 150 um of every cell, about 1 to 2% of the cells | 148.1 um worst to a cluster with free cells after the change; 2.5% of the routed cell area | signoff-14 | 1ad7639 |
| Hand-off parasitics against the sign-off extraction | agreement | within 0.5% on four nets by hand (three of release 1.1, the change's longest net) | extraction-1, eco-3 | 2a8b01e |
| Utilization and aspect at the floorplan | 53%, 1.5 at the first freeze | 51.4%, 1.50 (frozen die and core) | signoff-14 | 1ad7639 |

### 200 MHz grade

The limits are those of the 180 MHz grade at the grade's periods (5.0, 10.0 and 20.0 ns), with the same
uncertainties, port budgets in ns, insertion delay and skew limits, and trigger latency in cycles.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Placed cells | about 33,000 | 37,986, 1,128 of them spares (LEVELS = 1) | signoff-14 | 1ad7639 |
| Die area | at most 2,730,000 um2 | 2,729,362 um2 (the 180 MHz outline) | signoff-14 | 1ad7639 |
| Drop-in: outline, pins, pin order, macros, power grid | those of the 180 MHz layout | equal: the sign-off frozen check (ports, pin shapes, pin order, outline), the floorplan check (rows, 980 pins, 6 macros, keep-outs, every grid shape) and the abstracts (982 pins, 1,015 shapes) | signoff-14 | 1ad7639 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.437 ns (functional, clk_smp 200 MHz, zone compare) | signoff-14 | 1ad7639 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.042 ns (fast corner) | signoff-14 | 1ad7639 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +0.431 ns, hold +0.045 ns worst | signoff-14 | 1ad7639 |
| Recovery and removal, both corners | slack >= 0 | +1.107 ns, +0.135 ns worst | signoff-14 | 1ad7639 |
| scan_en in shift mode, at scan flops and clock gates | slack >= 0 | setup +26.336 ns, hold +0.955 ns worst | signoff-14 | 1ad7639 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 2.05 / 2.03 and 2.02 ns at most (slow corner) | signoff-14 | 1ad7639 |
| Skew within and between domains | 0.6 ns | 0.42 ns worst (slow corner) | signoff-14 | 1ad7639 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 (bench at 5.0 ns) | signoff-14 | 1ad7639 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (60 ns to the launching edge) | 11 | signoff-14 | 1ad7639 |
| Idle standard-cell power | 15% of full load | 7.8% (3.03 of 38.92 mW, typical corner, spare flops clocked) | signoff-14 | 1ad7639 |
| Clock gating throughout | root and leaf gates | 4 root and 109 leaf gates, 53.5% of the design's flops behind leaf gates | signoff-14 | 1ad7639 |
| Static IR drop | 2.5% per rail | 0.35% | signoff-14 | 1ad7639 |
| Global routing | no gcell over its derated capacity | none | g200-2 | 63bc83a |
| DRC, LVS, router and antenna violations | none | none | signoff-14 | 1ad7639 |
| Coverage of lines and branches | 90% | 99.4%, 99.5% (bench at 5.0 ns) | signoff-14 | 1ad7639 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 20 of 20 (100%) | signoff-14 | 1ad7639 |
| Spare cells | a cluster within 150 um of every cell, at most the 2.65% of release 1.1 | 147.8 um worst to a cluster; 2.34% of the routed cell area (2.51% for the 180 MHz layout); the HOLDOFF change of release 1.2 served by the 18 nearest clusters within 265 um (30 within 433 um on release 1.1) | signoff-14 | 1ad7639 |
| Utilization and aspect at the floorplan | 53%, 1.5 at the first freeze | 51.4%, 1.50 (the 180 MHz die and core) | signoff-14 | 1ad7639 |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the RTL of every unit at full size with its
root and leaf clock gates, the testbench with its reference model, the flow from synthesis to GDS with the spare
cells, the kept reset and scan enable trees and the hand-off views, the metal-only HOLDOFF change with its own
sign-off configuration, the 200 MHz grade with its own constraints, spare set, sign-off configuration and views,
the whole sign-off runs of the change and of the grade with nothing pending (`tb/pending` is empty), and the
project's own checks of the leaf gates, the spare set and the spares taken, the reset and scan enable trees, clock
insertion and skew, cross-domain slack, idle power, scan shift through every chain, reset outputs, the Liberty
read-back of both modes, the change's timing and cost, the base's sources and layout scripts, the grade's floorplan
and abstract against the 180 MHz layout, and the net resistance by hand, each shown to fail on its bad input. The
frozen outline holds since the first RTL freeze. The RTL freeze is at commit 13bb44b. The one RTL change since, the
24-bit holdoff, is made in metal only on the release 1.1 layout, and is ordinary logic in the 200 MHz grade.

Open: nothing that sign-off or the specification's targets ask for, in either grade. The project's own pre-route
proof of the patch (`make eco-equiv`) ends without an answer and stays listed below.

Known weaknesses, found while building and checking the block:

- The 200 MHz grade's hold slack at the fast corner is +0.042 ns, into the timestamp queue's data input, the
  thinnest margin of either grade. Its setup margin is +0.437 ns on the zone compare and +0.31 ns on the min-max
  tree in its first layout (run g200-1), so a metal-only change on the grade has no reserve and needs its own
  timing closure.
- The 200 MHz grade's root gate enables fail above about 2.3 ns of insertion delay at 5.0 ns, inside the 2.7 ns
  limit (design review). The grade's tree reaches 2.05 ns.
- The grade's spare set places flops only where coverage needs them, so 1,166 registers lie between 150 and 300 um
  from a spare flop of their domain, against 392 on release 1.1. None is beyond 300 um.
- The two grades are separate layouts, so a metal-only change written for one does not apply to the other.

- The setup margin at the slow corner is +0.241 ns, on the read-back of HOLDOFF bit 22 from the `reg_addr` port
  through spare gates, and +0.350 ns on the holdoff counter's borrow through spare gates of the smallest drive a
  cluster apart. Both depend on how those gates are bound (run eco-3).
- The change took 32 clusters up to 752 um from the holdoff registers and 30 spare buffers, against the worked
  example's 19 clusters within 308 um. 299 registers are now more than 300 um from a free spare flop of their
  domain, so a later change near the register file and the trigger has few spares left.
- `make eco-equiv`, the project's own proof of the patched netlist before routing, ends without an answer, because
  the checker does not pair the new flops on the free clock with the reference's gated ones. The sign-off run's
  equiv and rtl checks proved the routed change.
- Clearing `trig_en` does not end a holdoff, which may now last 186 ms. Only `rst_seg_n` or `rst_n` ends it.
- The change costs nine masks (Metal1 to Metal5, Via1 to Via4). The router was not held off the upper metals.
- The spare set of the 180 MHz grade is 2.65% of the placed cell area, and the grade's 2.48%, above the usual 1
  to 2%, because the 150 um reach needs a cluster in 93 tiles.
- The IR drop takes the supplies as ideal at the block's TopMetal1 pins, so the chip's own drop comes on top.
- The idle-power figure uses zero-delay activity, so glitch power is left out, and the SRAMs' power comes from
  their typical Liberty models and stands outside the ratio.
- Global routing is clean with 4, 6 and 8 threads, but one draw at the previous spreading target left one gcell
  over its derated capacity (run base-1), so the margin is small.
- Hold slack at the fast corner of the 180 MHz grade is +0.064 ns in sign-off.
- The functional Liberty models relate every arc to `clk_smp` and the shift models to `scan_clk`, and none carries
  a derate on its clock-to-output arcs. The views of release 1.1 counted 2 ohm per via, a quarter of the sign-off
  extraction's net resistance. The views of release 1.2 count the kit's LEF figures as sign-off does, and against
  the sign-off parasitics the functional models are still up to 0.074 ns optimistic at the ports, from the
  capacitance (doc/integration.rst).
- No ATPG was run. The scan check shifts a pattern through every chain.
- Mutants that no port can show stay listed with their arguments in `tb/README.rst`.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, KLayout with its
Python module, the tools named in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is
the project's sign-off. The tools folder says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: the sources and flow of the release 1.1 base through placement, the layout checks, equivalence of the placed netlist with that RTL, the sign-off checks lock, design, bench, coverage and mutants of release 1.2 and bench, placement and goals of the base, the early sign-off run, the spare report with its bad inputs, the floorplan check, the leaf gate report, and every own check on its bad input; then the 200 MHz grade's flow through placement with its layout checks and equivalence, the sign-off checks lock, design and bench at 5.0 ns, its early sign-off run, spare report with its bad inputs and floorplan check against the 180 MHz layout |
| `make GRADE=200 TARGET`, `make grade-TARGET` | Any target below for the 200 MHz grade, in `build/g200` |
| `make place` | Synthesis, floorplan, power grid, scan, the first placement, the spare cells, the reset and scan enable trees and placement |
| `make spare-report` | The spare report on the placed layout (`SPARE_DEF=build/final.def` for the routed one) |
| `make tree-report` | The reset and scan enable trees of the final layout, at the slow and fast corners |
| `make finish gds views` | Clock tree, routing, fill, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC per mode) |
| `make base` | The sources of release 1.1 in `build/base`, checked against the release's hashes |
| `make eco-all` | The HOLDOFF change on the routed base (`make base-check` first), with its GDS and views in `build/eco` |
| `make eco-timing`, `make eco-report` | The paths through the change at both corners, and its spares, nets and masks |
| `make signoff` | The base, the change, the sign-off run of the change (`signoff/ztu_eco.toml`) and the project's own checks on it, then the 200 MHz grade, its sign-off run (`signoff/ztu_g200.toml`) and its own checks with their bad inputs |
| `make GRADE=200 lef-compare` | The grade's abstract against that of release 1.2: outline and every pin shape |
| `make signoff-base` | The sign-off run of the release 1.1 base (`signoff/ztu.toml`) and its own checks |
| `make release` | The sign-off runs of the change and of the 200 MHz grade under the release bars |
| `make bench` | Every testbench run on the RTL in the four-state simulator |

The block is flat, so no flat-timing script across levels is needed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, clocking and leaf clock gates, resets and
  their trees, floorplan, power grid, scan, the spare cells of both grades and the speed grades.
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator.
- [doc/eco.rst](doc/eco.rst): how the metal-only change is derived, routed and checked.
- [doc/release_1.3.rst](doc/release_1.3.rst): what changed in release 1.3, the figures of both grades.
- [doc/release_1.2.rst](doc/release_1.2.rst): what changed in release 1.2, its cost, and its figures against release 1.1.
- [doc/release_1.1.rst](doc/release_1.1.rst): what changed in release 1.1, and its figures against release 1.0.
- [doc/release_1.0.rst](doc/release_1.0.rst): what release 1.0 contains and rests on.
- [tb/README.rst](tb/README.rst): the testbench runs and what they do not check.
