===========================================================
Runs deep-fp-1 to deep-fp-4: outline of the deep derivative
===========================================================

The deep-history derivative's four banks are 385.37 um tall instead of 219.77 um, so its six macros stack to
1851.6 um against a core of 1995.84 um in the 180 MHz outline. Before the plan was written, the outline was judged
at a floorplan trial and global routing. The derivative's RTL did not exist yet, so each trial read the synthesized
netlist of the compact derivative of release 1.6 (run signoff-21's build) with the four ``RM_IHPSG13_2P_512x32``
banks replaced by ``RM_IHPSG13_2P_1024x32`` and their tenth address bit tied low. Its cells differ from the
derivative's only by the wider addresses, fill and need.

Each trial ran a copy of the layout scripts of commit 45cf2dc outside the repository, with the compact derivative's
floorplan (east corridor, channels shared 29/45/26% by load, hard mouths and bands) on the core given in the table,
the released derates (45% of Metal2 and 50% of Metal3 over the rows, 85% of Metal4 and Metal5), the floorplan, the
power grid and the first global placement at 62% density, and then one global route that reported every gcell over
its derated capacity. deep-fp-1 kept the released floorplan's equal channels and took its pins from the 180 MHz
floorplan, and its channel check, which stops the floorplan below two halos and ten rows, was turned into a warning
for the trial. A trial takes about two minutes on seven or eight threads.

.. list-table:: Trials
   :header-rows: 1

   * - Run
     - Core
     - Channels
     - Gcells over capacity
     - Overflow by layer (tracks)
     - Tightest gcells
   * - deep-fp-1
     - 2775 × 528 sites and rows, 1332.00 × 1995.84 um (the 180 MHz outline)
     - 43.0, 43.0, 43.0 um
     - 2,406
     - Metal2 238, Metal3 57, Metal4 1,587, Metal5 1,904, 3,786 in all
     - 212% of detailed routing's capacity at (676.8, 1065.6) um, the mouth of the middle channel
   * - deep-fp-2
     - 2258 × 648, 1083.84 × 2449.44 um
     - 169.0, 262.2, 151.5 um
     - 3,100
     - Metal2 166, Metal4 3,755, Metal5 290, 4,211 in all
     - 146% at (748.8, 1598.4) um. 2,219 of the gcells lie in the band west of banks 0 and 1, 339 um wide
   * - deep-fp-3
     - 2384 × 614, 1144.32 × 2320.92 um
     - 131.7, 204.4, 118.1 um
     - 71
     - Metal2 25, Metal4 15, Metal5 51, 91 in all
     - 124% at (518.4, 1008.0) um, beside bank 2's halo
   * - deep-fp-4
     - 2440 × 600, 1171.20 × 2268.00 um
     - 120.4, 160.5, 120.4 um (30/40/30%)
     - 92
     - Metal2 12, Metal4 1, Metal5 114, 127 in all
     - 117% at (547.2, 1281.6) um, by the middle channel
   * - compact derivative (same trial)
     - 2476 × 471, 1188.48 × 1780.38 um
     - 173.2, 259.2, 135.7 um
     - 415
     - Metal2 25, Metal4 51, Metal5 627, 703 in all
     - 238% at (864.0, 1454.4) um

.. image:: deep_fp_1.png
   :width: 300
   :alt: Trial deep-fp-1, the six macros in the 180 MHz outline

In the 180 MHz outline (picture, run deep-fp-1) the channels close to 43 um, less than the two 40 um halos of the
macros that face each other, and every net of the banks' interfaces leaves through a slot between two macros. The
macros cannot stand in that outline with routable channels. A taller core of the same area narrows the band of
logic beside the banks. At 339 um (deep-fp-2) the lanes and the hub no longer fit side by side, and Metal4 overflowed
along the whole band. At 404 um (deep-fp-3) and 425 um (deep-fp-4) only a few gcells overflow, fewer than the compact
derivative showed in the same trial before its later placement and repair steps spread them.

Two other trials stopped at the floorplan, because the clock root's row at mid-height fell into a cut row: 2384 ×
613 and 2491 × 588 sites and rows. Neither was routed.

The plan takes deep-fp-3: a core of 2384 sites by 614 rows and a die of 1164.48 by 2343.60 um, 2,729,073 um2, under
the goal of 2,730,000 um2. Its channels are taller than deep-fp-4's, which the interface registers of two banks per
channel and the repair buffers after the clock tree need. The specification gives the floorplan in full.

Not run in these trials: the clock tree, repair, detailed routing and any timing after global placement. The cells
were the compact derivative's.
