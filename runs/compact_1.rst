======================================================
Run compact-1: first layouts of the compact derivative
======================================================

The compact derivative was synthesized from the sources of release 1.4 at 5.555 ns (28,304 cells, 5,091 of them
registers) and laid out in its own outline, 1208.64 by 1803.06 um. Each trial ran from the floorplan to the first
global routing and stopped there on any gcell over its derated capacity, as the routing stage does. Only a trial with
no overflow went on to detailed routing, and the spare report judged each placed layout. A whole trial takes about
two minutes on eight threads, so each idea was judged at global routing from the congestion report, which lists
every gcell over capacity with its place, layer and nets.

.. list-table:: Trials, in order
   :header-rows: 1
   :widths: 6 44 20 30

   * - Trial
     - Change from the one before
     - Gcells over capacity (first global route, after repair)
     - Outcome
   * - a
     - The plan as reviewed: column flush with the core's east edge, three equal channels
     - 139: Metal4 126, Metal2 18
     - 124 of them in the 12 um strip between the column and the die edge, along the whole column, carrying nets
       between the east ends of the channels; 15 beside the middle channel's mouth
   * - b
     - The column two gcells west of the core edge, channels 30/42/28% by load
     - 2: Metal2
     - The strip clear. Two gcells beside banks 0 and 1, where the traffic along the column meets the hub's pins
   * - c
     - Placement spread to 70% of the routing estimate instead of 75%
     - 8: Metal2
     - Worse, taken back: the cells have little room to move at 53% local density
   * - d
     - A band 30 um deep beside each bank pair, asked for at 50% density
     - 4: Metal2 2, Metal4 2
     - The placer kept the bands empty, as full keep-outs. The rest at the corners where the middle channel turns
       around the banks
   * - e
     - Global routing keeps 50% of Metal2 over the rows (45% before) and 90% of Metal4 (85%)
     - 0, then 1 after repair
     - One gcell of the middle channel after the repair buffers
   * - f
     - Bands as soft keep-outs, channels 29/45/26%, and 90% of Metal5 as well
     - 0, 0
     - Detailed routing clean. The spare report failed: repair had put cells into the soft bands, one 170.7 um
       from the nearest cluster
   * - g
     - Hard bands, and spare tiles for 140 um of centre reach (8 by 14) instead of 146 um (8 by 13)
     - 0, 0
     - Cells within 147.8 um. Two read-back registers 311.8 um from a ``clk_q`` spare flop: they moved 62 um
       towards their north pins after the spares were placed
   * - h
     - Spare flops chosen for registers within 200 um instead of 250 um
     - 0, 0
     - Flops within reach. A tie cell of an SRAM pin stood in a channel mouth's soft blockage, 153.6 um from a
       cluster
   * - i
     - Hard channel mouths
     - 0, 0
     - Every check of the spare report passed, detailed routing clean. This is the layout of run signoff-17

Five trials of the same ideas ran in build folders of their own, with the folder given on make's command line. That
variable reached the sub-make that builds the 180 MHz floorplan for the pin order, which then wrote the release 1.1
netlist into the trial's folder, so those trials laid out the wrong netlist. Their results were thrown away, and the
trials above were run again in separate checkouts, whose build folders are their own.

Before trial a, two faults of the new scripts stopped the flow. The spare stage found a register 250 um from every
cluster: global placement had left it over bank 0, where no cluster can stand, so registers over a macro or its halo
are now counted at the halo's nearest edge inside the core. The mapped north pins kept the 180 MHz die's height and
stood outside the smaller die, which global routing refused (GRT-0209); the mapping now moves the north and east pins
to the new die's edges.

.. list-table:: Trial i against the 180 MHz layout
   :header-rows: 1

   * - Figure
     - 180 MHz layout (release 1.1 base, as rebuilt)
     - Compact, trial i
   * - Rows outside macros, halos and keep-outs
     - 1,576,841 um2
     - 1,018,002 um2
   * - Local density at the floorplan
     - 34.4%
     - 53.4%
   * - Placed cell area (design area less the macros)
     - 608,996 um2
     - 607,294 um2
   * - Setup after placement (estimate)
     - +0.56 ns
     - +0.40 ns
   * - Hold buffers at the tree and at routing
     - 338 and 300
     - 650 and 203
   * - Routed wire (detailed router's total)
     - 2.92 million um
     - 3.12 million um

The placed densities by region show where the derivative is full. The three channels hold cells at 68 to 71% of
their rows, the west band at 62% and the hub beside the banks at 46%, because the macros' interface registers pull
their logic into the channels. The routed wire is 7% longer than on the 180 MHz layout although the die is 20%
smaller. Where the extra wire lies was not measured; the keep-outs along the column and the east corridor make some
nets between the channels go round.

Not run in this record: sign-off, which run signoff-17 gives.
