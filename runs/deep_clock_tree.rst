==========================================================
Runs deep-11 and deep-14: the deep derivative's clock tree
==========================================================

Run deep-10 signed off with a `clk_smp` insertion delay of 2.818 ns at the slow corner, against the specification's
2.7 ns. `make deep-clock-levels` (``scripts/clock_levels.tcl``) walks the clock path of chosen sinks from the
`clk_smp` pin, one line per driving cell, with its cell and wire delay, the routed length by layer and the distance
to the sink. On every sink the summed levels equal the timer's arrival to within 0.1 ps.

Reading of run deep-10
======================

The summary of the report on the layout of run deep-10 (extracted wires, slow corner, ns and um):

.. code-block:: text

   Sink                Cell   Wire  Length Levels  To root  To leaf   After  Summed  Detour
   latest clk_smp     2.671  0.147    3364     16    1.129    1.409   0.281   2.818   0.628
   earliest clk_smp   2.397  0.159    4261     15    1.129    1.027   0.400   2.555   0.993
   earliest of all    2.157  0.148    4543     15    0.577    1.728 no gate   2.305   0.821
   latest clk_seg     2.657  0.182    4166     17    0.577    1.653   0.610   2.840   0.800
   latest clk_q       2.675  0.151    3980     16    1.029    1.352   0.445   2.826   0.739

The 2.82 ns of the latest `clk_smp` sink (`rec_min[6]` of channel 3's decimator, at 385, 316 um) are 2.67 ns of cell
delay over 16 levels and only 0.15 ns of wire. The runs are long (903 um for the root gate's buffer, 742 um of it on
Metal4, and about 500 um on Metal4 and Metal5 for each of the next three levels), but each costs only 16 to 34 ps
of wire. What costs is the number of cells, about 0.17 ns each:

- Port to the root gate's output, 1.13 ns: the input buffer, the clock mux, then four buffers within 30 um of the
  mux (0.55 ns) and the root gate `u_gate_fe`. The root gate of `clk_seg` is fed straight from the mux. The tree
  builder balances every sink behind the mux as one tree, and the `clk_seg` branches were 0.58 ns deeper, so it
  held `clk_smp` back by that much.
- Root gate to the leaf gate, 1.41 ns: six buffers and the leaf gate. At level 11 the clock is 19 um from the sink
  after 1.90 ns, and then runs 150 um east to the leaf gate `u_leaf_gate_min` at 460, 270 um and back, 0.92 ns.
- After the leaf gate, 0.28 ns: one buffer.

The same loop runs through every deep branch. The leaf gates stood at the centre of their registers, and where a
gate's registers are spread over the die, that centre lies far from most of them: `u_leaf_gate_template` at
817, 282 um clocks `tmpl_addr` at 333, 703 um, whose clock passes 5 um from it at 1.46 ns, goes on to the gate and
comes back 600 um, 1.2 ns later. The latest `clk_q` sink (`template_staged[16]`) takes three single buf_2 levels
east to `u_leaf_gate_staged` and 115 um back, and the latest `clk_seg` sink nine buffers from the root gate to
`u_leaf_gate_check`. The tree builder then pads every shorter branch to the longest.

The shortest branch takes 2.3 ns for that reason. History bank 1's clock pin (`clk_seg`, no leaf gate) is 540 um
from the root gate, but its clock takes eleven buffers over 4.5 mm: south to 346, 864 um, east past the macro to
1050, 1155 um, three buf_8 within 15 um of each other (0.37 ns), then 268 um back west. About 1 ns of it is padding
and detour, which the builder adds to keep `clk_seg` within its skew of the longest branch.

Of the 2,388 `clk_smp` sinks 2,272 lie nine cells below the root gate. No single branch is long; every branch is as
long as the loops through the spread gates make the longest one.

Attempt 1, run deep-11: leaf gates towards their root gates
===========================================================

Each leaf gate now stands at the point of its registers' bounding box nearest its root gate, where the clock can
reach every one of its registers without turning back (``flow/place.tcl``, the derivative only). A gate of a small
group still stands at the group's edge, so its own tree is no longer than before, and a gate of a spread group moves
to where the clock enters the group. The 152 leaf gates moved 162 um on average. Judged at the clock tree stage, on
wires estimated from placement (``scripts/clock_tree.tcl``, slow corner):

.. list-table:: Clock tree stage, slow corner, ns
   :header-rows: 1

   * - Run
     - clk_smp insertion, skew
     - clk_seg insertion, skew
     - clk_q insertion, skew
     - Skew at crossings smp/seg, smp/q, seg/q
   * - deep-10
     - 2.666, 0.208
     - 2.717, 0.491
     - 2.661, 0.259
     - 0.236, 0.219, 0.436
   * - deep-11
     - 2.410, 0.280
     - 2.436, 0.449
     - 2.380, 0.206
     - 0.283, 0.178, 0.449

The padding in front of `u_gate_fe` fell from four buffers (0.55 ns) to 0.28 ns, and the deepest `clk_smp` branch from
16 to 14 levels. After the tree stage's repair the worst setup slack was +0.19 ns, so the enables of the moved gates, which now
travel farther to their gates, cost no repair that failed. The attempt met the limit,
so the two further changes that the reading suggests were not tried: a trunk from the root gates to sub-roots
north and south, and the root gates fed without the builder's padding.

Run deep-14, the routed layout
==============================

Run deep-14 is the derivative's flow and sign-off on commit db53acf: this change, the spare flops added after
placement (``runs/deep_spares.rst``) and the global-route wire values (``runs/deep_route.rst``). On the extracted
wires of its final layout:

.. code-block:: text

   Domain            Sinks  Earliest    Latest Insertion   Limit    Skew   Limit  Result
   clk_smp            2392     2.199     2.436     2.436    2.70   0.237    0.60  PASS
   clk_seg            1713     2.101     2.596     2.596    3.20   0.495    0.60  PASS
   clk_q              1118     2.214     2.457     2.457    3.20   0.243    0.60  PASS

   Crossing          Sinks  Earliest    Latest                      Skew   Limit  Result
   clk_smp/clk_seg    1172     2.215     2.596                     0.381    0.60  PASS
   clk_smp/clk_q       198     2.199     2.433                     0.235    0.60  PASS
   clk_seg/clk_q      1638     2.101     2.509                     0.408    0.60  PASS

.. code-block:: text

   Sink                Cell   Wire  Length Levels  To root  To leaf   After  Summed  Detour
   latest clk_smp     2.309  0.127    3567     14    0.881    1.032   0.522   2.436   0.819
   earliest clk_smp   2.025  0.174    4316     12    0.881    1.094   0.223   2.199   0.566
   earliest of all    1.969  0.132    3662     14    0.606    1.495 no gate   2.101   0.345
   latest clk_seg     2.422  0.174    4604     15    0.606    1.424   0.565   2.596   0.710
   latest clk_q       2.337  0.120    3397     14    0.878    1.251   0.328   2.457   0.975

The `clk_smp` insertion delay is 2.436 ns, 0.264 ns under the limit, and the longest branch of any domain is
0.24 ns shorter than in run deep-10. What limits it now is the cell count: 12 to 15 levels of about 0.17 ns, of which
the tree builder still spends about 0.3 ns of padding in front of the `clk_smp` root gate to balance it with `clk_seg`.
Run deep-13, the same flow before the chains were balanced (``runs/deep_spares.rst``), gave 2.474 ns.
