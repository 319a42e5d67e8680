===========================================================
Runs deep-13 and deep-14: the deep derivative's spare flops
===========================================================

The spare report of run deep-10's final layout failed one rule: four `clk_q` registers of the template's address
(`u_regfile/tmpl_addr[4]`, `[5]`, `[6]` and `[8]`) stood 304.9 to 327.6 um from the nearest `clk_q` spare flop,
`spare_1_6_flop_1`, against 300 um.

.. code-block:: text

   FAIL flop reach: every clk_fe, clk_seg and clk_q register within 300 um of a spare flop of its domain
       u_regfile/tmpl_addr[6]$_DFF_PP0_ (clk_q) is 327.6 um from spare_1_6_flop_1

The spares stage chooses each cluster's flops from the registers' places after the first placement, within 200 um,
so that 100 um are left for later moves. These registers moved 145 to 160 um south in the second placement, towards
the template's address pins (``tmpl_addr[6]`` from 329, 860 to 335, 703 um). That placement spreads the cells again
after the spares, the chains and the reset and scan enable trees have been added, at a lower routing target. The
later stages move registers too: the hold repair of the clock tree stage makes room for its buffers, and on run
deep-10 it moved 126 registers more than 100 um and one 229 um, none of them out of reach.

``flow/spare_flops.tcl`` now runs on the derivative after the second placement is legal. It finds the registers that
lie more than 200 um from every spare flop of their domain, and adds flops to base clusters in the same greedy way
as the spares stage, one per domain and three per cluster at most, until every register is covered. Each new flop
stands in the row above its cluster, takes D and RESET_B from the cluster's high tie (a new one where the cluster
had no flop), its clock from the root gate of its domain and its scan enable from the nearest net of the scan enable
tree with room for a pin. It joins a chain between two registers, one's Q straight into the other's scan input.
Detailed placement then makes the places legal, and the tree stage builds its clock branch with the rest.

Run deep-13 put each flop into the nearest such hop, and the chains came out 650 to 654 flops long. The floorplan
check of continuous integration refused that (``FAIL chain balance: lengths 650 to 654``), since the chains are cut
into strips of equal count. The script now traces the chains from their inputs, through port and repair buffers,
and puts each flop into a shortest chain, at the hop that it lengthens least. Run deep-14 (commit db53acf) is the
final layout.

On run deep-14, 144 of 5,090 registers lay beyond 200 um after the second placement, and 14 flops were added: 7 on
`clk_seg`, 4 on `clk_fe` and 3 on `clk_q`, among them `spare_1_5_flop_1` for the template's address registers. The
chains are 651 and 652 flops long. The spare report of the final layout:

.. list-table:: Spare report of the final layout
   :header-rows: 1

   * - Figure
     - deep-10
     - deep-14
   * - Largest register to spare flop, clk_fe / clk_seg / clk_q (um)
     - 256.7 / 286.4 / 327.6
     - 186.9 / 188.9 / 196.4
   * - Registers beyond 300 um
     - 4
     - 0
   * - Spare flops, clk_fe / clk_seg / clk_q
     - 23 / 35 / 29
     - 27 / 42 / 32
   * - Largest logic cell to cluster (um)
     - 144.0
     - 144.7
   * - Spare area, share of the cell area
     - 2.02%
     - 2.18%

Every other rule of the report passes: a complete cluster in each of the 72 tiles, every spare flop on an ungated
branch of its domain and with its cluster's other flops on other domains, ties of at most eight pins, no spare output
loaded. After the second placement registers still moved up to 196.0 um (`u_envelope/record_range[36]`), 10.6 um on
average, and none left reach. The margin of 100 um is not a bound on those moves, so the report on the final layout
decides, and continuous integration builds that layout and runs it.
