==================================================
Run liberty-readback-2: the shift mode model
==================================================

Every figure below comes from the release 1.0 layout (the layout of run route-2) and its hand-off views. The
shift constraints no longer hold ``scan_en`` by case analysis, so ``scan_en`` is timed against ``scan_clk`` like
every other input, with 10 ns in and out and minimum delays of 0 ns. ``test_mode`` is still held at 1.

``flow/shift_view.tcl`` wrote the shift model of each corner (``ztu_shift_slow.lib``, ``ztu_shift_typ.lib``,
``ztu_shift_fast.lib``) from the routed database, that corner's SPEF and the shift constraints without driving
cells, one corner a session. ``make liberty-readback-shift`` then read the slow and fast models back against the
routed netlist as ``make liberty-readback`` does for the functional ones: budgets from the mean arrival of
``scan_clk``, the netlist timed under them with its SPEF, and the model timed in a wrapper of the block's ports
under the same budgets. The margin is 0.02 ns.

Shift model against the netlist
-------------------------------

.. code-block:: text

   Largest difference 0.004 ns over 1954 slacks of 979 ports; 0 beyond the margin
   Largest difference at reg_addr[7] setup
   Lowest setup slack 22.450 ns (netlist), 22.448 ns (model) at reg_addr[1]
   Lowest hold slack 0.336 ns (netlist), 0.336 ns (model) at ts_data[63]
   the slow shift model agrees with the netlist within 0.020 ns at every port

.. list-table:: Read-back of the shift models on the release 1.0 layout
   :header-rows: 1

   * - Corner
     - Mean arrival of ``scan_clk`` (ns)
     - Ports with budgets
     - Slacks compared
     - Largest difference (ns)
     - At port
     - Lowest setup slack, netlist and model (ns)
     - Lowest hold slack, netlist and model (ns)
   * - Slow
     - 2.160
     - 979
     - 1,954
     - 0.004
     - ``reg_addr[7]``, setup
     - 22.450 and 22.448 at ``reg_addr[1]``
     - 0.336 and 0.336 at ``ts_data[63]``
   * - Fast
     - 0.863
     - 979
     - 1,954
     - 0.004
     - ``reg_addr[2]``, setup
     - 26.862 and 26.860 at ``reg_addr[1]``
     - 0.117 and 0.117 at ``ts_data[63]``

``clk_smp`` and ``test_mode`` have budgets but no timed path in shift mode, so 977 ports were compared at
setup and hold. The scan ports agree within 0.001 ns at both corners:

.. list-table:: Least slack of the scan ports on the release 1.0 layout (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``scan_in``
     - 28.415
     - 0.435
     - 29.090
     - 0.146
   * - ``scan_en``
     - 23.809
     - 0.434
     - 27.409
     - 0.171
   * - ``scan_out``
     - 27.936
     - 0.550
     - 28.946
     - 0.173

The least setup slack of ``scan_en`` is at the test enables of the leaf clock gates (``u_leaf_gate_start`` of
zones 6 and 7) and its least hold slack at the scan enable of flops in the channel 2 decimator. The functional
read-back was run again on the same views and gave the figures of run views-2, 0.004 ns at both corners.

Bad inputs
----------

``make liberty-readback-shift-case`` failed each of its three inputs as it must:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - The slow functional model in place of the slow shift model
     - No arc of the model relates to ``scan_clk``, so all 1,954 slacks are missing on the model's side and
       nothing is left to compare
   * - The fast shift model against the slow netlist
     - 1,953 of 1,954 slacks beyond the margin, up to 3.113 ns (``reg_addr[1]``, setup)
   * - The shift constraints with ``scan_en`` held at 1 (``tests/cases/shift_scan_en_held``)
     - Both sides lack ``scan_en``, so the other 1,952 slacks agree, and the check fails on the two missing
       checks of ``scan_en``

Mean register arrival against the sign-off run
----------------------------------------------

Run signoff-3 reports the mean arrival of ``clk_smp`` as 1.867 ns (slow) and 0.806 ns (fast), and the functional
read-back measures 1.754 and 0.726 ns on the same layout. Both take the same 2,349 flops, leave out the SRAMs and
the clock gates, propagate the clocks and average the midpoint of each flop's early and late arrival, so the 5%
derates cancel (removing them moved the slow figure by less than 0.0001 ns). The difference comes from the
inputs. The sign-off timing reads ``constraints/ztu_func.sdc`` with its driving cell (``sg13g2_buf_4``) on the
``clk_smp`` pin, and the read-back reads the views' constraints without it. The sign-off run also extracts its
own parasitics. It uses the same rules and capacitance scaling as the flow, and its capacitance lies within 1%
of the flow's, but its wires have about four times the resistance (3.96 times over the 18,894 two-pin nets).

The read-back's measurement was repeated with each of these inputs exchanged:

.. list-table:: Mean arrival of ``clk_smp`` on the release 1.0 layout (ns)
   :header-rows: 1

   * - Driving cell on ``clk_smp``
     - Parasitics
     - Slow
     - Fast
   * - none (read-back)
     - flow
     - 1.754
     - 0.726
   * - ``sg13g2_buf_4``
     - flow
     - 1.821
     - 0.750
   * - none
     - sign-off
     - 1.800
     - 0.783
   * - ``sg13g2_buf_4``
     - sign-off
     - 1.865
     - 0.805
   * - ``sg13g2_buf_4`` (run signoff-3)
     - sign-off
     - 1.867
     - 0.806

The driving cell adds 0.067 ns (slow) and 0.024 ns (fast), and the sign-off parasitics a further 0.044 and
0.055 ns. The remaining 0.002 and 0.001 ns lie between the two timers. ``clk_seg`` and ``clk_q`` agree with the
sign-off run to 0.004 ns in the same way. The read-back's method stays as it is, because it times the model and
the netlist from the same ideal edge at the pin.

Timed with the sign-off parasitics instead of the flow's (``make liberty-readback`` and ``make
liberty-readback-shift`` with ``CHECK_SPEF_SLOW`` and ``CHECK_SPEF_FAST`` naming the sign-off run's files), the
netlist's port slack differs from the models'. The functional models are then up to 0.097 ns optimistic on setup
and 0.074 ns on hold at the slow corner, and 0.075 and 0.074 ns at the fast one. The shift models are up to 0.092
and 0.069 ns optimistic (slow) and 0.070 and 0.069 ns (fast).

What it does not check
----------------------

The read-back does not check the typical shift model, and it checks shift mode only under the block's own
budgets, with the constraints' load and without driving cells. ``clk_smp`` and ``test_mode`` have no timed path
in shift mode. Both sides rest on the flow's parasitics and on the kit's SRAM models, so the difference to the
sign-off extraction above is not seen by the check itself. It reads the views back and is no sign-off check.
