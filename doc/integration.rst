=================================
Winneba-ZTU integration notes
=================================

Winneba-ZTU is delivered as one hard block with six SRAM macros inside, a rectangle 1.5 times as tall as it is
wide. It takes ``clk_smp`` from the ADC capture block and makes its 90 MHz and 45 MHz clocks itself, so the chip
routes only ``clk_smp`` and ``scan_clk`` to it. These notes give what you need to place and connect the block. The
ports and their behaviour are in the Winneba-ZTU interface specification.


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

Insertion delay inside the block is at most 2.7 ns on ``clk_smp`` and 3.2 ns on the divided clocks, measured from
the ``clk_smp`` pin, with skew of at most 0.6 ns. Balance your tree so that the neighbours' registers see
``clk_smp`` at the block's mean register arrival, which the Liberty view gives. ``scan_clk`` (25 MHz) comes from a
test pad and is asynchronous to ``clk_smp``.


Reset sequencing
================

``rst_n`` resets the whole block and asserts asynchronously, so it works without a clock. Every other assertion and
every release passes a two-flop synchronizer on ``clk_smp``, so ``clk_smp`` must run for a reset to take effect or
end. The ``clk_seg`` and ``clk_q`` domain resets then take effect at the next ``clk_q`` edge, so hold a domain
reset low for at least 5 ``clk_smp`` cycles.

At power-up, hold ``rst_n`` low until ``clk_smp`` runs, and then release it. The domain resets
(``rst_smp_n``, ``rst_seg_n``, ``rst_q_n``) may be released with ``rst_n`` or later, in any order. Each of them
may later be used alone, and the rest of the block keeps running. In test mode only ``rst_n`` acts. The reset pins
have no timing relation to any clock; their paths to the synchronizers are bounded by a maximum delay in the
constraints.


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
trigger point.


Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``smp_data`` (channel 0 in the northern quarter, channel 3 in the southern), ``clk_smp`` at mid-height
     - 641
   * - East
     - ``seg_valid``, ``seg_data``, ``seg_num``, ``seg_ready``, ``trig_valid``, ``trig_seg``, ``seg_phase``, near
       mid-height
     - 117
   * - North
     - ``reg_*``, ``reg_phase``, ``ts_*``, ``rb_*``, in the western part
     - 199
   * - South
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``, ``rst_smp_n``,
       ``rst_seg_n``, ``rst_q_n``, in the western part
     - 23

The LEF view gives each pin's layer and position. The ADC capture block should sit against the west edge, since
the sample bus has only 2.0 ns outside the block.


Power
=====

The block's supply pins are its vertical TopMetal1 stripes, ``VDD`` and ``VSS``, across the whole outline. The
SRAM array supply is joined to ``VDD`` inside. Connect the chip's TopMetal2 grid to these stripes along their
length. Signals inside use Metal1 to Metal5, and TopMetal2 over the block is left to the chip.

Static IR drop inside the block is at most 2.5% per rail, counted from its TopMetal1 pins (30 mV at the typical
1.2 V). The chip's own drop to the pins adds to this, so budget the chip grid for the rest of the chip's total.


Scan
====

Full scan covers every flop in eight chains, ``scan_in[n]`` to ``scan_out[n]``, of about 700 flops each with
lengths within one flop of each other. Set ``test_mode = 1`` to clock every flop from ``scan_clk`` and to take
``rst_n`` directly to every flop, and ``scan_en = 1`` to shift. Both must be 0 in functional mode. The SRAMs are
not in the chains. A chain shifts in about 28 us at 25 MHz.


Hand-off views
==============

The Makefile builds every view from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The block layout, with the SRAM layouts merged in
   * - LEF
     - Outline, pins, supply stripes and obstructions up to TopMetal1
   * - Liberty
     - A timing model of the block's ports at the slow and fast corners
   * - Netlist
     - Verilog of the routed block, scan chains included
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints for functional and scan shift modes


What is estimated
=================

The outline (about 1346 by 2018 um) and the areas are the plan's estimate until the first synthesis sets the
outline, and the README then gives the measured figures. IR drop and power are figures of the routed block only.
The SRAM timing comes from the kit's Liberty models and their abstract views, so every figure that rests on them
is an estimate.
