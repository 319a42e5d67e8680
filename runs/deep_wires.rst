===================================================================
Runs deep-3 and deep-9: the deep derivative's wire model and clocks
===================================================================

Wire model
----------

The flow estimates wires from the kit's values per layer and per class of net. Run deep-3 was laid out with those
values. ``scripts/wire_correlation.py`` then fitted, over its 39,833 routed nets, each net's extracted capacitance and
summed resistance (nominal extraction) against its routed length per layer, with a constant per net for pins and
vias, and summed each class of net (``make deep-wire-correlation``).

.. list-table:: Run deep-3, per um of routed wire
   :header-rows: 1

   * - Layer or class
     - Kit C (fF)
     - Fitted C (fF)
     - Kit R (ohm)
     - Fitted R (ohm)
     - Routed length (mm)
   * - Metal2
     - 0.169
     - 0.157
     - 2.54
     - 0.92
     - 754
   * - Metal3
     - 0.183
     - 0.195
     - 1.54
     - 1.58
     - 981
   * - Metal4
     - 0.166
     - 0.174
     - 0.63
     - 0.86
     - 1,380
   * - Metal5
     - 0.086
     - 0.148
     - 0.68
     - 0.85
     - 536
   * - Signal nets, one value
     - 0.173
     - 0.175
     - 2.07
     - 2.24
     - 3,433
   * - Clock nets, one value
     - 0.145
     - 0.135
     - 2.49
     - 2.50
     - 218

Per um the kit's single values are close to the extraction, but its Metal5 capacitance is 42% low and its
resistance of the upper layers up to 27% low, and the estimates carry no corner: the timing views scale the
extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast one. ``flow/wire_rc_deep.tcl`` holds the
fitted values with those factors, and the derivative's layout stages read it after the kit's file.

The worst paths of each clock were then timed on the routed layout of deep-3 with the kit's and with the fitted
values, from placement and from global routes, against the slow corner's extraction (``scripts/path_correlation.tcl``,
50 worst extracted endpoints of each clock). A positive difference means the estimate is optimistic.

.. list-table:: Run deep-3, estimate minus extraction over the 50 worst endpoints (ns)
   :header-rows: 1

   * - Clock
     - Worst extracted slack
     - Placement, kit, mean and largest
     - Placement, fitted, mean and largest
     - Global routes, kit, mean and largest
     - Global routes, fitted, mean and largest
   * - ``clk_smp``
     - -0.114
     - +0.216, +0.478
     - +0.052, -0.339
     - +0.214, +0.692
     - -0.065, -0.488
   * - ``clk_seg``
     - +0.529
     - +0.285, +0.794
     - +0.132, +0.492
     - +0.181, +0.430
     - -0.161, -0.958
   * - ``clk_q``
     - +0.826
     - +0.074, -0.805
     - -0.221, -1.182
     - -0.028, -0.577
     - -0.513, -1.163

With the kit's values the estimates read the hub's and the front end's worst paths 0.2 to 0.3 ns better than the
extraction on average and up to 0.8 ns better on single paths, as on the compact derivative, and the first layout
missed setup at the slow corner by 0.114 ns on extracted wires. With the fitted values the placement estimate agrees
within 0.13 ns on average for ``clk_smp`` and ``clk_seg``, and the global-route estimate turns slightly pessimistic,
which leads repair to mend rather than to miss. The register port's paths (``clk_q``) turn pessimistic by 0.2 to 0.5
ns, because their long nets carry the per-net constant of the fit, which the single values spread over the length.

The final layout (run deep-9) was built with the fitted values, and the fit and the path comparison were run again on
it (``make deep-wire-correlation``). The fit moved little (signal nets 2.32 ohm and 0.177 fF per um, Metal5 0.141 fF),
and the worst extracted slack at the slow corner is now positive in every clock.

.. list-table:: Run deep-9, estimate minus extraction over the 50 worst endpoints (ns)
   :header-rows: 1

   * - Clock
     - Worst extracted slack
     - Placement, kit, mean and largest
     - Placement, fitted, mean and largest
     - Global routes, kit, mean and largest
     - Global routes, fitted, mean and largest
   * - ``clk_smp``
     - +0.271
     - +0.158, +0.251
     - -0.013, -0.208
     - +0.152, +0.304
     - -0.217, -0.382
   * - ``clk_seg``
     - +0.526
     - +0.252, +0.528
     - +0.084, +0.269
     - +0.196, +0.441
     - -0.085, -0.740
   * - ``clk_q``
     - +0.862
     - +0.272, +1.052
     - -0.012, -0.962
     - +0.193, +1.041
     - -0.297, -0.683

On the layout built with them, the fitted values bring the placement estimate's mean error from 0.16 to 0.27 ns
optimistic down to within 0.09 ns in every clock, and the global-route estimate from about 0.2 ns optimistic to 0.1 to
0.3 ns pessimistic. Single paths still differ by up to 1 ns in ``clk_q``, where the register port's long nets carry
the per-net constant of the fit. The worst extracted slack at the slow corner rose from -0.114 ns (run deep-3, kit
values) to +0.271 ns, with the same netlist and floorplan.

Leaf gates
----------

The placement stage moves each leaf gate to the centre of the registers that it clocks and holds it there through the
clock tree and routing. Without the hold, the tree builder moved some gates up to 700 um.

.. list-table:: Distance of the leaf gates from the centre of their registers, final layouts
   :header-rows: 1

   * - Layout
     - Leaf gates
     - Mean, power map (um)
     - Mean and median, ``scripts/leaf_gate_distance.py`` (um)
   * - 180 MHz layout of release 1.4
     - 109
     - 29.8
     - 26.0, 14.3
   * - Compact derivative of release 1.6
     - 152
     - 46.0
     - 40.2, 14.1
   * - Deep-history derivative, run deep-9
     - 152
     - 30.4
     - 27.4, 7.6

The power map counts a gate's distance through its buffer level, and the script follows the clock net through the
buffers to the registers, so the two differ slightly. Gates whose registers lie on both sides of a macro keep a large
distance, because their centre falls inside the macro: the history's record and word gates and the template's gate
lie 300 to 400 um from that centre on every layout.

Clock tree
----------

.. list-table:: Clock tree of run deep-9, slow corner, extracted (own check)
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Limit
     - Skew
   * - ``clk_smp``
     - 2.555 to 2.818 ns
     - 2.7 ns, missed by 0.118 ns
     - 0.263 ns
   * - ``clk_seg``
     - 2.305 to 2.840 ns
     - 3.2 ns
     - 0.535 ns
   * - ``clk_q``
     - 2.449 to 2.826 ns
     - 3.2 ns
     - 0.376 ns

At crossing flops the skew is 0.335 ns (``clk_smp`` and ``clk_seg``), 0.263 ns and 0.521 ns, within 0.6 ns. The tree
of the 2,321 um tall core reaches registers 1,160 um from the root, and its shortest branch already takes 2.3 ns
against 1.86 ns on the compact derivative. Three settings were tried on the tree's stage: the root at 0.38 of the
width in the middle channel (insertion up 0.05 ns), a buffer distance of 400 um (up 0.27 ns), and a skew bound of
0.45 ns (down 0.17 ns to 2.705 ns, but ``clk_seg``'s skew rose to 0.693 ns and the crossing skew to 0.660 ns, over
their limits). A full non-default rule and no balance between the trees changed nothing. The layout keeps the bound
of 0.35 ns and misses the ``clk_smp`` insertion limit by 0.118 ns.

