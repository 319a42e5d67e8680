# Winneba-ZTU

Winneba-ZTU is the zone and envelope trigger unit of a four-channel long-memory oscilloscope acquisition chip,
built in IHP SG13G2. On every cycle of the 180 MHz sample clock it takes sixteen 10-bit samples per channel,
reduces them to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies
trigger candidates against eight time-voltage zones and a stored envelope. It is one flat block with six SRAM
macros, three synchronous clocks from one pin and 109 leaf clock gates, in a frozen die of 1352.16 x 2018.52 um.

<img src="runs/final.png" alt="Routed layout" width="300">

The picture shows the released layout (run route-2): the four channel lanes on the west, the hub, and the macro
column on the east (timestamp queue, four history banks, envelope template) with its three pin channels.

## Release 1.0

Release 1.0 is commit 138b268. From a clean checkout of it, `make signoff` gave SIGNOFF PASS with nothing pending
and the project's own checks passed (run signoff-6), and `make release` gave SIGNOFF PASS under the release bars
(run release-1). Later commits only add run records and name the release in the documents.
[doc/release_1.0.rst](doc/release_1.0.rst) lists what the release contains, the runs it rests on, its known
weaknesses and what was not run.

## Targets and results

Every figure comes from run signoff-5: `make signoff` from a clean checkout of commit 8f26129, which built the
layout of run route-2 from the RTL frozen at commit 13bb44b, ran the whole sign-off run (SIGNOFF PASS, 31 checks
passed, with nothing pending) and then the project's own checks, which all passed. The runs are described in
[runs/](runs/index.rst).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Placed cells | about 33,000 | 36,649 (LEVELS = 1, the value nearest the plan) | signoff-5 | 8f26129 |
| Die area | at most 2,730,000 um2 | 2,729,362 um2 (frozen outline) | signoff-5 | 8f26129 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.674 ns (functional, clk_smp 180 MHz) | signoff-5 | 8f26129 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.042 ns (fast corner) | signoff-5 | 8f26129 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +1.081 ns, hold +0.074 ns worst | signoff-5 | 8f26129 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 1.99 / 1.99 and 1.99 ns at most (slow corner) | signoff-5 | 8f26129 |
| Skew within and between domains | 0.6 ns | 0.36 ns worst (slow corner) | signoff-5 | 8f26129 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-5 | 8f26129 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (78 ns at the port) | 11 | signoff-5 | 8f26129 |
| Idle standard-cell power | 15% of full load | 7.5% (2.60 of 34.55 mW, typical corner) | signoff-5 | 8f26129 |
| Clock gating throughout | root and leaf gates | 4 root and 109 leaf gates, 54.1% of the flops behind leaf gates | signoff-5 | 8f26129 |
| Static IR drop | 2.5% per rail | 0.25% | signoff-5 | 8f26129 |
| Global routing | no gcell over its derated capacity | none | signoff-5 | 8f26129 |
| DRC, LVS, router and antenna violations | none | none | signoff-5 | 8f26129 |
| Coverage of lines and branches | 90% | 99.4%, 99.5% | signoff-5 | 8f26129 |
| Mutants caught, all and control logic | 85%, 70% | 26 of 30 (86.7%), 19 of 20 (95%); second draw 29 of 30, 20 of 20 (tb/README.rst) | signoff-5 | 8f26129 |
| Utilization and aspect at the floorplan | 53%, 1.5 at the first freeze | 51.4%, 1.50 (frozen die and core) | signoff-5 | 8f26129 |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the RTL of every unit at full size with its
root and leaf clock gates, the testbench with its reference model, the flow from synthesis to GDS with the hand-off
views, the whole sign-off run with nothing pending (`signoff/pending` is empty), and the project's own checks of
the leaf gates, clock insertion and skew, cross-domain slack, idle power, scan shift through every chain, reset
outputs and the Liberty read-back, each shown to fail on its bad input in `tests/cases/`. The frozen outline holds
since the first RTL freeze. The RTL freeze is at commit 13bb44b, whose reason was the requirement of clock gating
throughout, which the root gates alone did not meet. A later RTL change needs a reason from a report, a review or
a failing test.

Open: nothing that sign-off or the specification's targets ask for.

Known weaknesses, found while building and checking the block:

- The IR drop takes the supplies as ideal at the block's TopMetal1 pins, so the chip's own drop comes on top.
- The idle-power figure uses zero-delay activity, so glitch power is left out, and the SRAMs' power comes from
  their typical Liberty models and stands outside the ratio.
- Global routing is clean with the flow's placement. Other placement draws left up to one gcell over its
  derated capacity in the hub (run route-2), so a change of the netlist can bring the routing stage's stop back.
- Hold slack at the fast corner is +0.042 ns, the thinnest margin of the block.
- The functional Liberty models relate every arc to `clk_smp` and the shift models to `scan_clk`, and none carries
  a derate on its clock-to-output arcs. The sign-off run's own parasitics give the wires about four times the
  resistance of the hand-off SPEF, and against them the models are up to 0.1 ns optimistic at the ports
  (doc/integration.rst).
- No ATPG was run. The scan check shifts a pattern through every chain.
- Mutants that no port can show stay listed with their arguments in `tb/README.rst`.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, KLayout with its
Python module, the tools named in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is
the project's sign-off. The tools folder says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow through global placement, the layout checks, equivalence of the placed netlist with the RTL, the sign-off checks lock, design, bench, coverage, mutants, placement and goals, the early sign-off run, the floorplan check, the leaf gate report, and every own check on its bad input |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish gds views` | Clock tree, routing, fill, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC per mode) |
| `make signoff` | The whole flow, the whole sign-off run, and the project's own checks |
| `make release` | The whole flow and the sign-off run under the release bars |
| `make bench` | Every testbench run on the RTL in the four-state simulator |

The block is flat, so no flat-timing script across levels is needed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, clocking and leaf clock gates, resets,
  floorplan and power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator.
- [doc/release_1.0.rst](doc/release_1.0.rst): what release 1.0 contains and rests on.
- [tb/README.rst](tb/README.rst): the testbench runs and what they do not check.
