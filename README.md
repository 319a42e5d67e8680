# Winneba-ZTU

Winneba-ZTU is the zone and envelope trigger unit of a four-channel long-memory oscilloscope acquisition chip,
built in IHP SG13G2. On every cycle of the 180 MHz sample clock it takes sixteen 10-bit samples per channel,
reduces them to min/max segments for the acquisition memory, finds level crossings to 1/64 sample, and qualifies
trigger candidates against eight time-voltage zones and a stored envelope. It is one flat block with six SRAM
macros and three synchronous clocks from one pin, in a die of 1350.7 x 2018.5 um.

<img src="runs/final.png" alt="Routed layout" width="300">

The picture shows the routed block of run route-1: the four channel lanes on the west, the hub, and the macro
column on the east (timestamp queue, four history banks, envelope template) with its three pin channels.

## Targets and results

The block is signed off: the whole sign-off run signoff-2 ends in SIGNOFF PASS, and the project's own checks pass
on the same layout. The layout is that of run route-1, built by the flow of commit 6807b57 from the RTL frozen at
commit 20f4b1a; signoff-2 ran from commit 1fb25d7. The runs are described in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Placed cells | about 33,000 | 41,972 (LEVELS = 1, the value nearest the plan) | signoff-2 |
| Setup, slow corner, 5% OCV, both modes | slack >= 0 | +0.846 ns (functional, clk_smp 180 MHz) | signoff-2 |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.052 ns (fast corner) | signoff-2 |
| Setup and hold per cross-domain path group, both corners | slack >= 0 | setup +1.381 ns, hold +0.087 ns worst | route-1 |
| Insertion delay, clk_smp / clk_seg and clk_q | 2.7 / 3.2 ns | 1.82 / 1.86 and 1.87 ns (slow corner) | route-1 |
| Skew within and between domains | 0.6 ns | 0.385 ns worst (slow corner) | route-1 |
| Throughput at k = 1 | 1.0 segment per channel per clk_seg cycle | 1.000 | signoff-2 |
| Trigger latency, zones after the trigger | 12 clk_smp periods (78 ns at the port) | 11 | signoff-2 |
| Idle standard-cell power | 15% of full load | 12.1% (5.28 of 43.51 mW, typical corner) | route-1 |
| Static IR drop | 2.5% per rail | 0.26% | signoff-2 |
| DRC, LVS, router and antenna violations | none | none | signoff-2 |
| Coverage of lines and branches | 90% | 99.3%, 99.5% | signoff-2 |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-2 |
| Utilization and aspect at the floorplan | 53%, 1.5 | 53.0%, 1.50; die 1352.2 x 2018.5 um | route-1 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the RTL of every unit at full size, the testbench
with its reference model, the flow from synthesis to GDS with the hand-off views, the whole sign-off run, and the
project's own checks of clock insertion and skew, cross-domain slack, idle power, scan shift through every chain
and reset outputs, each shown to fail on its bad input in `tests/cases/`.

RTL freeze is declared at commit 20f4b1a. A later RTL change needs a reason from a report, a review or a failing
test.

Open: synthesis infers no leaf clock gates behind the test clock mux and the root gates, so the block holds only the
four root gates, and the idle-power figure is without leaf gates. This row stands in `signoff/pending`. The bench
leaves six mutants of the sign-off draw alive and more of a second draw; `tb/README.rst` lists them.

Known weaknesses, found while building and checking the block:

- The idle-power figure uses zero-delay activity, so glitch power is left out, and it pairs the typical library
  with the slow corner's parasitics, since no typical SPEF is written.
- The IR drop takes the supplies as ideal at the block's TopMetal1 pins, so the chip's own drop comes on top.
- Global routing leaves one gcell over its derated capacity at the corner of bank 2 by the middle pin channel;
  the router stops only above 20 such gcells, and detailed routing cleared it.
- The history pass of a rejected candidate may end before its last address, and timestamp records leave a full
  queue at one per two `clk_q` cycles. The specification fixes neither, and the bench checks neither.
- Synthesis leaves under 0.6 ns of margin on the min-max tree and divider stages; placed setup slack is +0.85 ns
  after repair.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, KLayout with its
Python module, the tools named in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is
the project's sign-off. The tools folder says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off checks lock, design, bench, coverage, mutants and goals, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off run, the floorplan check, and every own check on its bad input |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make finish gds views` | Clock tree, routing, fill, the GDS and the hand-off views (netlist, LEF, Liberty and SPEF per corner, SDC per mode) |
| `make signoff` | The whole flow, the full sign-off run, and the project's own checks |
| `make bench` | Every testbench run on the RTL in the four-state simulator |

The block is flat, so no flat-timing script across levels is needed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, clocking, resets, floorplan and power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for the chip integrator.
- [tb/README.rst](tb/README.rst): the testbench runs and what they do not check.
