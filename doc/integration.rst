=================================
Winneba-ZTU integration notes
=================================

Winneba-ZTU is delivered as one hard block with six SRAM macros inside, in two speed grades with the same outline
and pins (see Speed grades), and as a compact derivative of the 180 MHz grade in a smaller outline with the same
ports and pin order (see Compact derivative). Its outline is 1352.16 um wide and 2018.52 um tall, as the abstract gives it. It takes
``clk_smp`` from the ADC capture block and makes its two slower clocks itself (90 MHz and 45 MHz in the 180 MHz
grade), so the chip routes only ``clk_smp`` and ``scan_clk`` to it. These notes give what you need to
place, connect and time the block. The ports and their behaviour are in the Winneba-ZTU interface specification.

Figures named by a run come from the records in ``runs/``. The layout of run base-1 is the one described here, and
it is the release 1.1 layout: the release 1.0 layout (run route-2) with a set of spare cells for metal-only fixes, a
timed scan enable and kept buffer trees on the resets and on ``scan_en``. Its sign-off runs are signoff-7 and,
from a clean checkout of release 1.1, signoff-8, and run base-1 gives the project's own reports on it. Figures from release 1.0 name their runs (route-2, views-2,
liberty-readback-2).

Hand-off views
==============

``make finish gds views`` builds every view from the routed database into the build folder. Each corner's
parasitics and timing models come from sessions that hold that corner alone.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Use
   * - GDS
     - ``final.gds``
     - none
     - The block layout with the kit's cell and SRAM layouts merged in, for the chip's GDS, DRC and LVS
   * - LEF
     - ``ztu.lef``
     - none
     - Outline, pins with their antenna figures, supply stripes and obstructions, for floorplanning and routing
   * - Liberty
     - ``ztu_slow.lib``, ``ztu_typ.lib``, ``ztu_fast.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
     - A timing model of the ports in functional mode, for timing the chip with the block as one cell
   * - Liberty, shift mode
     - ``ztu_shift_slow.lib``, ``ztu_shift_typ.lib``, ``ztu_shift_fast.lib``
     - slow, typical, fast
     - A timing model of the ports in scan shift mode, for timing the chip's shift mode with the block as one cell
   * - Netlist
     - ``final.v``
     - none
     - Verilog of the routed block with its scan chains, for gate-level simulation and flat timing
   * - SPEF
     - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - slow, typical, fast
     - Parasitics of the routed block, read with the netlist for flat timing and power
   * - SDC
     - ``ztu_func.sdc``, ``ztu_shift.sdc``
     - both
     - The block's constraints in functional and scan shift mode, as the timer holds them

The SRAMs' fast view in the kit is at -55 C, and the block's fast corner uses it beside the cells' -40 C view.

Timing models
-------------

Each functional Liberty model is one cell, ``ztu``, whose arcs all relate to its ``clk_smp`` pin. The divided
clocks stay inside, so a port on ``clk_seg`` or ``clk_q`` is timed at the chip as a path of two or four ``clk_smp``
periods, as the phase ports allow (see below). The model also carries the insertion delay from ``clk_smp`` to the
registers as clock tree path arcs, for your clock balancing. Its setup and hold arcs already hold that delay.

Time the model under the same 5% early and late derates on cell and net delay as the rest of the chip. The model's
clock-to-output arcs are written without them, and its setup and hold arcs already hold the block's derated
internal paths. The read-back below times the model that way.

The models are written from the functional constraints without the driving cell of the inputs, so every arc starts
from the pin's own transition. The writer leaves out exceptions that end at a port, so the functional model times
``scan_out`` as if it were a functional output. Ignore ``scan_out`` in functional mode.

``make liberty-readback`` checks each model against the routed netlist at the slow and fast corners. A first
session measures each clock's mean arrival at the registers and writes the port budgets as absolute delays. A
second times the netlist with its parasitics under those budgets. A third reads the model inside a wrapper with
the block's ports, under the same budgets, and compares the setup and hold slack at every budgeted port. The
target fails where the two differ by more than 0.02 ns. Run views-2 found them within 0.004 ns at both corners,
and the target refuses the fast model set against the slow netlist. ``make liberty-readback-shift`` does the same
for the shift models, as described below. These are read-backs of the views, not sign-off checks.

Shift mode model
----------------

Each shift model is again one cell, ``ztu``, in a library of its own (``ztu_shift_slow`` and so on). It is
written from the shift constraints without driving cells and from the same SPEF as the functional model of its
corner. Its arcs all relate to its ``scan_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs against ``scan_clk``
   * - ``scan_in``, ``scan_en``
     - Setup and hold
   * - ``scan_out``
     - Clock to output
   * - ``scan_clk``
     - Clock tree path, minimum period and pulse width
   * - Functional inputs and resets
     - Setup and hold, because every flop's data input stays timed while ``scan_en`` is not held
   * - Functional outputs
     - Clock to output
   * - ``clk_smp``, ``test_mode``
     - None

Use the shift model in place of the functional one when you time the chip in shift mode. Hold ``test_mode`` at 1
and define ``scan_clk`` at the block's pin, with the same 5% derates as in functional mode. Do not hold
``scan_en`` by case analysis, or its arcs drop out. The setup of ``scan_en`` is set by the test enables of the
leaf clock gates and its hold by the scan flops. The shift budgets count from the mean arrival of ``scan_clk`` at
the flops, 2.160 ns (slow) and 0.863 ns (fast) in run liberty-readback-2.

``make liberty-readback-shift`` checks the slow and fast shift models against the routed netlist under the
shift budgets, in the same three sessions as the functional read-back. It also fails where ``scan_in``,
``scan_en`` or ``scan_out`` has no slack on both sides, which is what a model written while ``scan_en`` was held
would give. Run liberty-readback-2 found the models within 0.004 ns of the netlist at 1,954 slacks per corner on
the release 1.0 layout, and ``make liberty-readback-shift-case`` refuses the functional model, the fast shift
model against the slow netlist, and constraints that hold ``scan_en``.

Parasitics
----------

The kit ships one set of extraction rules, which are nominal. Each corner is extracted once with them, and the
capacitance unit of the SPEF is then scaled to 1.12 pF at the slow corner, 1.0 pF at the typical one and 0.88 pF at
the fast one. The rules give a wire's resistance from the kit's target sheet resistance over its drawn width, and
it is not scaled, so ``*R_UNIT`` is 1 OHM in every file. A via counts with the figure of the kit's technology LEF,
20 ohm per cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. These are the maxima of the SG13G2
Process Specification (section 2.14, "Contact & Via Resistances"), whose target for Via1 to Via4 is 9 ohm. The
sign-off run extracts its own parasitics with the same rules, scaling and via figures. On the release 1.1 layout
the net resistance of the two lies within 1.4% on 98% of the nets, and the total capacitance within 1% (run
extraction-1).

The SPEF files and Liberty models of release 1.1 were written with 2 ohm per via, so their net resistance summed
over the slow SPEF is 1.90 Mohm against the sign-off run's 7.57 Mohm. The kit's wire settings for estimated
parasitics, which every layout stage reads, also write their via figures into the cut layers of the layout
database, and the extraction takes each via's resistance from there. The view script now sets the LEF's figures
again before it extracts, and the sum becomes 7.54 Mohm. Replace views of release 1.1 with views written since
that change.

Run extraction-1 settled the difference by hand on three routed nets of the release 1.1 layout: ``net8118``, the
longest signal run on Metal3 (711 um), ``clknet_0_clk_smp``, the root net of the ``clk_smp`` tree, and
``reset_tree_3_direct_3_0_out``, a reset tree net with 70 vias. ``make net-resistance`` takes the wire length per
layer and the vias of each net from the DEF and gives its resistance from the kit's figures, next to the SPEF
totals. ``RESISTANCE_NETS`` names other nets. The table sums the three nets at the slow corner. The hand figures
use the target sheet resistance of section 2.13 ("Resistances, Line Width Deltas, Temperature Coefficients", 88
mohm per square on Metal2 to Metal5) over the drawn width of 0.2 um, as the rules do, and 20 ohm per via.

.. list-table:: Resistance of the three nets, run extraction-1 (ohm)
   :header-rows: 1

   * - Layer
     - Length (um) or vias
     - By hand
     - Hand-off SPEF, release 1.1
     - Hand-off SPEF, LEF via figures
     - Sign-off SPEF
   * - Metal2
     - 184.6
     - 81.2
     -
     -
     -
   * - Metal3
     - 732.7
     - 322.4
     -
     -
     -
   * - Metal4
     - 1,051.6
     - 462.7
     -
     -
     -
   * - Metal5
     - 832.0
     - 366.1
     -
     -
     -
   * - Wires
     - 2,800.9
     - 1,232.4
     - 1,228.3
     - 1,228.3
     - 1,238.4
   * - Via1
     - 11
     - 220
     - 22
     - 220
     - 220
   * - Via2
     - 19
     - 380
     - 38
     - 380
     - 380
   * - Via3
     - 15
     - 300
     - 30
     - 300
     - 300
   * - Via4
     - 47
     - 940
     - 94
     - 940
     - 940
   * - Total
     -
     - 3,072.4
     - 1,412.3
     - 3,068.3
     - 3,078.4

A SPEF resistor often joins wire pieces of several layers and their vias, so the files give no resistance per
layer. Their split between wires and vias is exact for the hand-off extraction, because the same nets extracted
with 2 and 20 ohm per via differ by 18 ohm for each via of the DEF (92 in all). The sign-off SPEF's split takes
the same 20 ohm per via. Each net's total lies within 0.4% of the hand figure with the via figure that its
extraction used, so the whole factor of four is the via figure.

The views of release 1.2 were written with the LEF's via figures. On its layout (run eco-3) the same three nets
are unchanged, and the change's longest new net, ``eco_net_73`` (the patched enable of the trigger's holdoff clock
gate), was checked the same way against the release's hand-off SPEF and the sign-off run signoff-10.

.. list-table:: Resistance of ``eco_net_73``, runs eco-3 and signoff-10 (ohm)
   :header-rows: 1

   * - Layer
     - Length (um) or vias
     - By hand
   * - Metal2
     - 143.2
     - 63.0
   * - Metal3
     - 28.8
     - 12.7
   * - Metal4
     - 578.7
     - 254.6
   * - Metal5
     - 365.6
     - 160.9
   * - Via1, Via2, Via3, Via4
     - 4, 12, 14, 19
     - 980
   * - Total
     -
     - 1,471.2

The hand-off SPEF gives 1,468.6 ohm (0.2% less) and the sign-off SPEF 1,478.7 ohm (0.5% more).

The hand-off extraction of release 1.1 was wrong, because 2 ohm lies below the kit's range of 5 to 20 ohm per
via. The sign-off extraction is right within the kit's figures, and the hand-off views now use the same via
figures. Note that both count vias at the kit's maximum and wires at the target sheet resistance over the drawn
width. The kit's target process, with its line width delta (-16 nm on Metal2 to Metal4, -20 nm on Metal5) and 9
ohm per via, gives the three nets 2,176 ohm in all, which is 29% less than the SPEF: about 10% more on the wires
and 55% less on the vias.

Nominal wire resistance makes the slow corner's wire delays slightly short and the fast corner's slightly long, and
the Liberty models inherit this. Run views-2 measured the effect on the final layout by scaling resistance as well
(1.12 slow, 0.88 fast). No slack between functional clocks moved by more than 0.007 ns and no worst slack of the
block by more than 0.003 ns. If your chip extraction scales resistance, keep 0.01 ns of margin at the block's
ports.

Run extraction-1 timed the netlist with the sign-off run's parasitics against functional models written with the
LEF's via figures. The models were then up to 0.074 ns optimistic on setup and 0.040 ns on hold at the slow
corner, and 0.023 and 0.012 ns at the fast one. The models of release 1.1 were up to 0.108 and 0.058 ns (slow) and
0.075 and 0.060 ns (fast) optimistic in the same comparison. What is left comes from the capacitance, which the
two extractions share out differently among the nets, although their totals agree within 1% (the sign-off run's
is 4.5% lower on the median net). If the chip must meet timing under the sign-off extraction, keep 0.08 ns of
margin at the block's ports in functional mode. The shift models have not been read back against the sign-off
extraction since the change, so keep the 0.1 ns that run liberty-readback-2 found for them on the release 1.0
layout.

Abstract
--------

The LEF obstructs every layer from Metal1 to TopMetal1 over the whole outline, so only TopMetal2 can pass over
the block. Every signal pin carries the antenna figures of the block's own wiring on that net: the partial metal,
side and cut areas, and the gate area that the pin reaches (inputs) or the diffusion area that drives it
(outputs). Your router and antenna check then count the block's share of each net that crosses the edge. ``make
views`` fails when a signal pin of the abstract lacks these figures. Run views-2 found them on all 980 signal pins
(721 inputs, 259 outputs).


Clocks and phase ports
======================

``clk_smp`` (180 MHz) enters on the west edge at mid-height. The block divides it into ``clk_seg`` (every second
edge) and ``clk_q`` (every fourth edge), both synchronous to ``clk_smp`` and keeping their phase through idle and
through every reset except ``rst_n``. Neither leaves the block. Instead, the phase ports ``seg_phase`` (east edge)
and ``reg_phase`` (north edge) show the divider count of the current ``clk_smp`` cycle. A neighbour on a divided
port runs on ``clk_smp`` and enables its registers from a phase port:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Takes outputs and changes inputs at the ``clk_smp`` edge that ends a cycle of phase
   * - Acquisition memory controller (east)
     - Segment stream, trigger qualifier
     - 1 or 3 (``clk_seg``)
   * - Host interface (north)
     - Register port, timestamps, readback
     - 3 (``clk_q``)

Its paths to and from the block are then two-cycle (east) or four-cycle (north) paths on ``clk_smp``. ``clk_seg``
stops in idle, but its outputs then hold with the valid signals low, so the east neighbour need not know when.
``scan_clk`` (25 MHz) comes from a test pad and is asynchronous to ``clk_smp``.

Inside the block, 109 leaf clock gates (``sg13g2_slgcp_1``) follow the root gates of the three domains and clock
2,744 of the design's 5,075 flops (23% of the ``clk_smp`` domain, 72% of ``clk_seg`` and 95% of ``clk_q``). They
stop the registers that hold their value, which is most of them in idle. Their test enable is ``scan_en``, so
every flop shifts in scan. The 103 spare flops sit on the ungated branches. None of this changes anything at the
ports or needs anything from you, but it is part of the insertion delays below and of the idle power.

The block's clock tree was measured on the layout of run base-1 with the parasitics of run extraction-1 (``make
clock-tree``), and the mean register arrivals in its read-back. Insertion delays count from the ``clk_smp`` pin,
leaf gates included, and give the earliest and latest sink of each domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Mean arrival, slow (ns)
     - Mean arrival, fast (ns)
     - Limit on insertion (ns)
   * - ``clk_smp``
     - 1.88 to 2.03
     - 0.79 to 0.86
     - 1.772
     - 0.762
     - 2.7
   * - ``clk_seg``
     - 1.65 to 2.06
     - 0.72 to 0.88
     - 1.809
     - 0.783
     - 3.2
   * - ``clk_q``
     - 1.88 to 2.07
     - 0.81 to 0.87
     - 1.817
     - 0.781
     - 3.2

The earliest ``clk_seg`` sinks are SRAM clock pins. Skew is at most 0.43 ns within a domain and between domains at
crossing flops, against a limit of 0.6 ns.

Balance your tree so that the neighbours' registers see ``clk_smp`` at the block's mean register arrival. The port
budgets below count from it: the block's constraints take, at each corner, the register whose arrival is nearest
the mean as the reference of every port delay. Time the block through its Liberty model and these figures need
no care, because the model's arcs already count from the block's pin.

On the release 1.1 layout the sign-off run signoff-7 reports the mean arrival of ``clk_smp``, with its 5% OCV
derates, as 1.846 ns (slow) and 0.786 ns (fast), against 1.772 and 0.762 ns in the table. Both average the midpoint
of the early and late arrival over the same flops, so the derates cancel, and both leave out the SRAMs and clock
gates. With the sign-off run's own parasitics the read-back gives 1.765 and 0.760 ns (run extraction-1), so the two
extractions now differ by 0.007 ns or less. The rest is the constraints' driving cell (``sg13g2_buf_4``) on the
``clk_smp`` pin, which the sign-off timing keeps and the read-back leaves out, and the difference between the two
timers (0.067 and 0.002 ns at the slow corner on the release 1.0 layout, run liberty-readback-2). The table counts
from an ideal edge at the pin, as the models do, so the driver of your tree adds its own delay and slew ahead of
it. The views of release 1.1, with 2 ohm per via, gave arrivals 0.043 ns (slow) and 0.045 ns (fast) earlier than
the table.


Reset sequencing
================

``rst_n`` resets the whole block and asserts asynchronously, so it works without a clock. Every other assertion and
every release passes a two-flop synchronizer on ``clk_smp``, so ``clk_smp`` must run for a reset to take effect or
end. The ``clk_seg`` and ``clk_q`` domain resets then take effect at the next ``clk_q`` edge, so hold a domain
reset low for at least 5 ``clk_smp`` cycles.

Each domain's reset reaches its registers through a buffer tree of fixed depth, so at the slow corner the reset
arrives at every register at most 4.5 ns after the ``clk_smp`` edge that launches it, with at least 1.97 ns of
recovery slack (run trees-1).

At power-up, hold ``rst_n`` low until ``clk_smp`` runs, and then release it. The domain resets
(``rst_smp_n``, ``rst_seg_n``, ``rst_q_n``) may be released with ``rst_n`` or later, in any order. Each of them
may later be used alone, and the rest of the block keeps running. In test mode only ``rst_n`` acts. The reset pins
have no timing relation to any clock. Their paths to the synchronizers are bounded to one ``clk_smp`` period by a
maximum delay in the constraints.


Port timing budgets
===================

Budgets are external delays counted from the mean clock arrival at the block's registers, with minimum delays of
0 ns. The block's inputs expect a driver like ``sg13g2_buf_4``, and each output drives up to 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_data``
     - ``clk_smp``
     - 2.0 ns
     -
   * - ``seg_phase``, ``reg_phase``
     - ``clk_smp``
     -
     - 2.0 ns
   * - ``seg_valid``, ``seg_data``, ``seg_num``, ``seg_ready``, ``trig_valid``, ``trig_seg``
     - ``clk_seg`` (11.11 ns)
     - 5.0 ns
     - 5.0 ns
   * - ``ts_*``, ``rb_*``
     - ``clk_q`` (22.22 ns)
     - 10 ns
     - 10 ns
   * - ``reg_*``
     - ``clk_q`` (22.22 ns)
     - 12 ns
     - 12 ns
   * - Every port, shift mode
     - ``scan_clk`` (40 ns)
     - 10 ns
     - 10 ns

An output delay is the time your side needs before the capturing edge, so a ``clk_seg`` output is at the pin
6.11 ns after the launching edge at the latest. The acquisition memory's pre-trigger offset can be calibrated to
the trigger latency, which is 10 or 11 ``clk_smp`` periods to the launch of ``trig_valid`` for zones after the
trigger point. The read-back record of run views-2 gives the least slack left at the ports.


Pins
====

The pins were counted on the abstract of run route-2. Spans run from the first pin's edge to the last one's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span along the edge (um)
     - Count
   * - West
     - ``smp_data`` (channel 0 in the northern quarter, channel 3 in the southern), ``clk_smp`` at mid-height
       (y = 1009.26)
     - Metal3
     - y 292.6 to 1830.0
     - 641
   * - East
     - ``seg_valid``, ``seg_data``, ``seg_num``, ``seg_ready``, ``trig_valid``, ``trig_seg``, ``seg_phase``
     - Metal3
     - y 953.7 to 1161.4
     - 117
   * - North
     - ``reg_*``, ``reg_phase``, ``ts_*``, ``rb_*``
     - Metal4
     - x 343.1 to 701.4
     - 199
   * - South
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``, ``rst_smp_n``,
       ``rst_seg_n``, ``rst_q_n``
     - Metal4
     - x 143.4 to 514.2
     - 23

The LEF view gives each pin's exact position. The ADC capture block should sit against the west edge, since the
sample bus has only 2.0 ns outside the block.


Power grid
==========

The block's supply pins are its vertical TopMetal1 stripes, ``VDD`` and ``VSS``, across the whole outline. The
SRAM array supply is joined to ``VDD`` inside. Connect the chip's TopMetal2 grid to these stripes along their
length. Signals inside use Metal1 to Metal5, and TopMetal2 over the block is left to the chip.

The static IR drop inside the block is held to 2.5% of the supply per rail (30 mV at the typical 1.2 V), counted
from its TopMetal1 pins with the supplies there taken as ideal. Run signoff-3 measured 0.25% (3.0 mV) on ``VDD``
and 0.20% (2.4 mV) on ``VSS`` at the workload's power of 54.8 mW. The drops of the chip grid and of the block add,
so the block's share of the chip's budget is its measured 0.25%. Hold the chip grid's own drop at the block's
stripes to the chip's total less that share. The figure covers the block as routed today, and a later layout is
measured again.


Power
=====

Run views-2 computed the power of the routed block at the typical corner from the testbench's activity on the
routed netlist (``make idle-power``). In idle, ``clk_smp`` runs, the trigger is disarmed and the ports are quiet,
and the leaf clock gates stop most registers.

.. list-table::
   :header-rows: 1

   * - Part
     - Workload (mW)
     - Idle (mW)
   * - Clock tree
     - 10.21
     - 0.56
   * - Registers
     - 16.81
     - 0.89
   * - Combinational logic
     - 7.53
     - 1.15
   * - Standard cells
     - 34.55
     - 2.60
   * - SRAMs
     - 19.67
     - 0.004

Idle standard-cell power is 7.5% of the workload's, against the specification's limit of 15%. Run signoff-3 gave
54.8 mW for the whole workload, cells and SRAMs.


Scan
====

Full scan covers every flop of the block: 5,178 flops, 103 of them spares, in eight chains from ``scan_in[n]`` to
``scan_out[n]`` of 647 or 648 flops each (scan flush of the routed netlist in run base-1). Set ``test_mode = 1`` to
clock every flop from ``scan_clk`` and to take ``rst_n`` directly to every flop, and ``scan_en = 1`` to shift. Both
must be 0 in functional mode. The SRAMs are not in the chains. A chain shifts in 648 ``scan_clk`` cycles, 25.9 us
at 25 MHz. In shift mode every port, ``scan_en`` included, is timed against ``scan_clk`` with 10 ns in and out, and
the shift models carry these arcs. ``scan_en`` reaches the registers and the clock gates' test enables through a
port buffer and a tree of five stages, so your scan enable distribution sees one ``sg13g2_buf_8`` input. With
``scan_en = 0`` in test mode, the capture paths between registers are timed at ``scan_clk`` too.


Spare cells
===========

The block carries 93 clusters of spare cells for logic changes by a metal-only ECO, one in every 150 um tile of the
core that holds rows, so every logic cell lies within 150 um of a cluster. Each cluster holds a scan flop, one
two-input NAND, NOR, AND, OR, XOR and multiplexer, an inverter and a buffer of middle drive, and their tie cells. In
the register file and trigger region a cluster holds a second flop. Every spare instance is named
``spare_<column>_<row>_<kind>``, with the tile's column from the west and row from the south.

Spare inputs are tied and spare gate outputs are unloaded, so the spares have no effect on function. The
spare flops sit in the scan chains on the ungated branch of their domain, so a flop taken by an ECO keeps its clock
and its chain position, and its reset can move to a free slot at a leaf of its domain's reset tree. The chain order
is unchanged by an ECO. The spares add 16,159 um2 of cells (2.5% of the routed cell area) and the power of their clock pins.
The block's leakage and idle power figures include them.

Speed grades
============

The 200 MHz grade is a second layout of the block for a 3.2 GS/s converter, built with ``make GRADE=200`` into
``build/g200`` with the same view names as the 180 MHz layout. It drops into the same place. Its outline, pins,
macro places and power grid are those of the 180 MHz layout: the floorplan check compares both floorplans and grids
shape for shape, and ``make GRADE=200 lef-compare`` compares both abstracts. Run signoff-14 found the same outline
and the same 982 pins with 1,015 shapes on the same layers, and the sign-off command held the grade's ports, pin
shapes, pin order and outline to the 180 MHz layout (its frozen check).

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz grade (release 1.2)
     - 200 MHz grade
   * - ``clk_smp`` that you supply
     - 180 MHz (5.555 ns)
     - 200 MHz (5.0 ns)
   * - ``clk_seg``, ``clk_q`` made inside
     - 90 MHz, 45 MHz
     - 100 MHz, 50 MHz
   * - Functional constraints of the views
     - from ``constraints/ztu_func.sdc``
     - from ``constraints/ztu_g200_func.sdc``
   * - Shift mode constraints
     - ``constraints/ztu_shift.sdc``
     - the same
   * - Port budgets outside the block
     - as under Port timing budgets
     - the same
   * - A ``clk_seg`` output at the pin, latest after its launching edge
     - 6.11 ns
     - 5.0 ns
   * - Trigger latency to the launch of ``trig_valid``
     - 10 or 11 ``clk_smp`` periods
     - the same
   * - Netlist, Liberty, SPEF and GDS
     - of the release 1.4 layout (release 1.2 with the change of release 1.4)
     - of the release 1.4 layout (release 1.3 with the change of release 1.4)
   * - Spare cells
     - release 1.1 set, 140 taken by the HOLDOFF change and 3 by the change of release 1.4
     - the grade's set, 3 taken by the change of release 1.4

The two layouts share no placement below the macros, so their timing models, parasitics and netlists differ, and a
chip run must read the views of the grade that it holds. A metal-only change written for one layout does not apply
to the other. The pre-trigger offset of the acquisition memory keeps its value in cycles, so the trigger reaches the
port 10% sooner in ns at 200 MHz.

Release 1.4
===========

Release 1.4 changes the behaviour at the register port: a write of ``CTRL.trig_en = 0`` ends a running holdoff
(interface specification, "Ending a holdoff"). Both grades get it as a metal-only change on their released layout,
so the block's outline, pins, cells, clock tree and every layer from Metal5 up are those of releases 1.2 and 1.3,
and only Metal1 to Metal4 and Via1 to Via3 change (``doc/eco_disarm.rst``). ``make disarm-views`` (``make
grade-disarm-views`` for the grade) writes the same set of views for the changed layouts, into ``build/disarm`` and
``build/g200/disarm``, and ``make disarm-lef-compare`` holds each abstract to the released one in outline and pins.
A checkout of commit 7c6355d rebuilds these views and those of releases 1.2 and 1.3 (``make eco-views``, ``make
grade-views``).

A ``clk_q`` reset now ends a running holdoff too, since it clears ``trig_en``. If ``clk_seg`` is stopped in idle
during that reset and the host's first access after the release is a write that sets ``trig_en``, the holdoff runs
on. Write another register first, as the interface specification advises.

Release 1.8
===========

Release 1.8 lays out all four layouts anew from the RTL, since its change to the front end (interface
specification, "Resets", row ``rst_q_n``) and to the arming of candidates cannot be made in metal. Each layout
keeps the outline, pins, pin order and power grid of its earlier release, and the 180 MHz and 200 MHz grades those of
release 1.1, so a chip floorplan needs no change. Every cell, wire and clock tree is new, so a chip that takes
release 1.8 must read its views again: ``make finish gds views`` writes them for each layout (``GRADE=200``,
``compact`` or ``deep``). The figures that other sections of these notes give with a run name belong to the earlier
layouts. Those of release 1.8 are in ``doc/release_1.8.rst``. Insertion delay at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_smp``
     - ``clk_seg``
     - ``clk_q``
     - Worst skew in a domain
   * - 180 MHz grade
     - 2.14 ns
     - 2.19 ns
     - 2.14 ns
     - 0.44 ns
   * - 200 MHz grade
     - 2.07 ns
     - 2.13 ns
     - 2.12 ns
     - 0.45 ns
   * - Compact derivative
     - 2.26 ns
     - 2.31 ns
     - 2.25 ns
     - 0.40 ns
   * - Deep-history derivative
     - 2.52 ns
     - 2.49 ns
     - 2.48 ns
     - 0.51 ns

A domain reset asserted while the other domains run reaches some registers of those domains through the clear of a
register in its own domain, and at the slow corner some of those paths end after the capture edge (``tb/pending``).
Apply ``rst_q_n``, ``rst_seg_n`` and ``rst_smp_n`` with the block idle where you can, or follow a reset in
mid-traffic with ``rst_n`` if the chip cannot tolerate a register of another domain that settles one cycle late.

Compact derivative
==================

The compact derivative is the 180 MHz block with the function of release 1.4 in a smaller outline, for the smaller
trigger-unit slot of the low-cost member of the family. It is built with ``make GRADE=compact`` into
``build/compact``, with the same view names as the 180 MHz layout (``make GRADE=compact finish gds views``). Its
ports, their behaviour, its clocks and every port budget are those of the 180 MHz layout of release 1.4, so a chip
that drives that layout drives this one with the same constraints. Read its own views: no placement is shared.

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz layout (release 1.4)
     - Compact derivative
   * - Outline (die)
     - 1352.16 × 2018.52 um
     - 1208.64 × 1803.06 um
   * - Core
     - (10.08, 11.34) to (1342.08, 2007.18)
     - (10.08, 11.34) to (1198.56, 1791.72)
   * - West pins: ``smp_data``, ``clk_smp`` (Metal3)
     - y 292.74 to 1829.94, ``clk_smp`` at y 1009.26
     - y 262.50 to 1634.22, ``clk_smp`` at y 901.32
   * - East pins: segment stream, trigger, ``seg_phase`` (Metal3)
     - y 953.82 to 1161.30
     - y 831.60 to 1038.66
   * - North pins: register port, ``reg_phase``, timestamp, read-back (Metal4)
     - x 343.20 to 701.28
     - x 188.64 to 542.88
   * - South pins: scan, test, resets (Metal4)
     - x 143.52 to 514.08
     - x 129.12 to 355.68
   * - Supply stripes, TopMetal1, 4 um wide at a 75.6 um pitch
     - 17 ``VDD``, 18 ``VSS``
     - 15 ``VDD``, 16 ``VSS``
   * - Constraints of the views
     - ``constraints/ztu_func.sdc``, ``constraints/ztu_shift.sdc``
     - the same
   * - Netlist, Liberty, SPEF and GDS
     - of the release 1.4 layout
     - its own, from the sources of release 1.4

Pin coordinates are given as the centre of each pin's shape. ``doc/compact_pins.csv`` lists every signal pin with its
edge, layer and centre, written by ``scripts/pin_table.py`` from the derivative's LEF, and ``make GRADE=compact
pin-table`` fails if the committed table differs from the layout's. The LEF stays the exact source. Every pin keeps
its edge, layer, shape size and order along the edge from the 180 MHz layout. ``make GRADE=compact lef-compare``
holds the two abstracts to that, and sign-off's frozen check holds the ports and the pin order. Pin positions and the
supply stripes follow the smaller outline, so a chip floorplan made for the 180 MHz layout must move its routes to
the block's pins and its grid connections to the block's stripes. The sample pins keep their four packed groups,
now 0.892 times as far from the south edge, so the ADC capture block still sits against the west edge, nearer the
block's south end. The segment stream and trigger pins keep their spacing, lower on the east edge, at the middle pin
channel's mouth. The register port pins move 155 um west on the north edge with their spacing kept, and the scan and
reset pins close up on the south edge.

The derivative's own figures (timing, power, IR drop, clock tree, spares) are in its release notes and in the README.

Release 1.6 lays the derivative out again with 43 more leaf clock gates and the same abstract: the abstract comparison
and the pin table hold every pin to release 1.5's, so a chip floorplan made for release 1.5 takes it unchanged. Its
full-load power on the bench's workload is 51.79 mW at the typical corner, against 56.92 mW in release 1.5, of which
the four history banks take 13.14 mW. Static IR drop at full load is 0.28% (3.4 mV) on the worst rail, against
0.32%, with the supplies taken as ideal at the block's TopMetal1 pins. Idle standard-cell power is 10.0% of full load.
The clock insertion delay grew by 0.17 to 0.25 ns to 2.43 ns on ``clk_smp``, and the block's Liberty models carry it.
The new views replace the release 1.5 views as a whole.

Deep-history derivative
=======================

The deep-history derivative of release 1.7 keeps 1024 segments per channel in its history, for the mid-range member
of the family. It is built with ``make GRADE=deep`` into ``build/deep``, with the same view names as the other
layouts. Its clocks, port budgets and the behaviour of its ports are those of the 180 MHz layout of release 1.4, with
the differences that the interface specification lists: ``rb_req_addr`` has 10 bits, ``STATUS``, ``HIST`` and ``ID``
read differently, and a readback may wait up to 1011 ``clk_seg`` cycles behind a pass. Its die cannot take the 180 MHz
layout's slot: the chip floorplan must give it a slot of 1164.48 × 2343.60 um.

.. list-table::
   :header-rows: 1

   * - Item
     - 180 MHz layout (release 1.4)
     - Deep-history derivative
   * - Outline (die)
     - 1352.16 × 2018.52 um
     - 1164.48 × 2343.60 um
   * - Core
     - (10.08, 11.34) to (1342.08, 2007.18)
     - (10.08, 11.34) to (1154.40, 2332.26)
   * - West pins: ``smp_data``, ``clk_smp`` (Metal3)
     - y 292.74 to 1829.94, ``clk_smp`` at y 1009.26
     - y 338.52 to 2126.04, ``clk_smp`` at y 1171.80
   * - East pins: segment stream, trigger, ``seg_phase`` (Metal3)
     - y 953.82 to 1161.30
     - y 1106.70 to 1297.80
   * - North pins: register port, ``reg_phase``, timestamp, read-back (Metal4)
     - x 343.20 to 701.28, 199 pins
     - x 181.92 to 499.68, 200 pins with ``rb_req_addr[9]`` at x 415.20, west of ``rb_req_addr[8]``
   * - South pins: scan, test, resets (Metal4)
     - x 143.52 to 514.08
     - x 124.80 to 312.48
   * - Supply stripes, TopMetal1, 4 um wide at a 75.6 um pitch
     - 17 ``VDD``, 18 ``VSS``
     - 16 ``VDD``, 16 ``VSS`` pin shapes
   * - Netlist, Liberty, SPEF and GDS
     - of the release 1.4 layout
     - its own, from the sources of release 1.7

``doc/deep_pins.csv`` lists every signal pin, and ``make GRADE=deep pin-table`` fails if it differs from the layout's
LEF. Every pin but ``rb_req_addr[9]`` keeps its edge, layer, shape size and order from the 180 MHz layout. The sample
pins span 1,787 um of the west edge instead of 1,537 um, so the ADC capture block must spread its outputs to match or
route up to 125 um farther within its 2.0 ns output budget. The four-channel capture block sits against a taller
edge, and channel 0's pins now end 218 um below the block's north-west corner.

Full-load power on the bench's workload is 58.69 mW at the typical corner, of which the four history banks take
18.25 mW, against 55.66 mW for the 180 MHz layout. Static IR drop at full load is 0.34% on the worst rail, with the
supplies taken as ideal at the block's TopMetal1 pins. The clock insertion delay is 2.44 ns on ``clk_smp`` and 2.60
and 2.46 ns on ``clk_seg`` and ``clk_q`` at the slow corner, within the block's limits of 2.7 and 3.2 ns, and the
Liberty models carry it. That is 0.4 to 0.5 ns more than the 180 MHz layout's 2.04 to 2.07 ns, which the chip's
clock balancing must allow for at the derivative's ``clk_smp`` pin.

What is estimated
=================

The SRAM timing comes from the kit's Liberty models and their abstract views, so every timing figure that rests on
them, the Liberty models of this block included, is an estimate. The power and idle-power figures use zero-delay
activity from the testbench on the routed netlist, so glitch power is left out, and the SRAMs' power comes from
their typical Liberty models. The IR drop is static and takes the supplies as ideal at the block's TopMetal1 pins.
The parasitics scale capacitance by corner, keep wire resistance nominal and count vias at the kit's maximum, as
described above.
