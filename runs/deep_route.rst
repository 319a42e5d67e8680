======================================================
Runs deep-2 to deep-14: routing the deep derivative
======================================================

The outline of run deep-fp-3 was laid out through the clock tree and the route stage's first global route, which
stops on any gcell over its derated capacity. With the released derates (45% of Metal2 and 50% of Metal3 over the
rows, 85% of Metal4 and Metal5) not one trial reached zero. Each trial ran floorplan, power grid, placement, spares,
the second placement, the clock tree and the first global route, about three minutes on seven threads, two side by
side. The trials first read the release 1.6 netlist with the new banks (as in the floorplan trials), and from trial
R1 on the derivative's own netlist.

.. list-table:: Gcells over their derated capacity at the first global route after the clock tree
   :header-rows: 1
   :widths: 10 60 10 20

   * - Trial
     - Change from the plan as written
     - Gcells
     - Where
   * - t1
     - The plan: channels 28/44/28%, spreading to 70%, released derates (trial netlist)
     - 9
     - Middle channel's mouth, hub at y 1,520 um
   * - t2, A, E5, E6
     - Spreading to 65%; placement density 56%; first placement to 70%; both
     - 15, 11, 14, 16
     - Hub
   * - E3
     - Every cell padded by a site on each side
     - 19
     - Hub
   * - E2, E16
     - Core of 2465 × 594 sites (wider, channels of 126 um), without the keep-out bands
     - 8, 9
     - Hub
   * - E9, E10
     - Clock nets on Metal3 to Metal5 only, on both cores
     - 29, 12
     - Hub, Metal2
   * - E11
     - First placement without timing drive
     - 11
     - Hub
   * - E12, E13
     - Sample pins spread over the whole west edge; kept at their released spacing about the centre
     - 311, 26
     - Lanes and hub
   * - E15
     - No keep-out bands beside the bank pairs
     - 51
     - Column's west side
   * - E17 to E20
     - Metal2 at 50%; Metal4 and Metal5 at 90%; both (the compact derivative's derates); both on the wider core
     - 7, 8, 17, 15
     - Hub
   * - deep-2
     - The plan on the derivative's netlist
     - 39
     - North of the middle channel's mouth, x 240 to 410 um
   * - R1
     - Channel mouth blockages 60 um deep instead of 30
     - 14
     - Hub north of the middle mouth
   * - R3, R4
     - R1, and a soft blockage holding the 180 × 220 um north of the middle mouth to 60% (45%)
     - 8, 13
     - South mouth, middle channel's west end
   * - R5, R6
     - R1, and such blockages north of all three mouths; of the middle and south mouths
     - 5, 3
     - Middle channel's west end
   * - R7, R8
     - R6, and the middle channel's first 110 um held to 50%; its first 60 um blocked
     - 16, 17
     - Moved to the hub
   * - R9, R19
     - R6 with Metal2 at 50%; with Metal3 at 60%
     - 2, 3
     - Middle channel's west end
   * - R10, R11, R16, R17
     - R6 with channels of 27/46/27%; larger thinned areas; the wider core; TopMetal1 stripes moved by half a pitch
     - 8, 7, 7, 3
     - Various
   * - R13, R21
     - R6 with 100 rounds of rip-up instead of 50; cells around the overflowed gcells padded and placed again, three
       times
     - 3, 3
     - Middle channel's west end

The overflow is one track in almost every gcell, and it moves with any change: thinning one place raises another, and
relaxing the derates lets the placer pack the cells closer, so the count stays the same. The core is 2,321 um tall
and the band of logic beside the banks 404 um wide, so every net between the north lanes, the hub and the three
channels runs vertically through that band, where Metal2 and Metal4 are full. The limit is the outline that the
macro column forces within the die area goal.

The layout keeps R6's changes (mouths 60 um deep, the two thinned areas), which took the overflow from 39 to 3 gcells
on the derivative's netlist. Because no trial closed, the route stage lets the derivative go on to detailed routing
with gcells at most two tracks over their derated capacity, which keeps every gcell within its physical tracks (up to
200 such gcells), and the detailed router's violation count decides. Any gcell three tracks over still stops it.

.. list-table:: Layouts routed under that rule
   :header-rows: 1

   * - Run
     - Netlist and wire model
     - First global route
     - After repair
     - Router violations
     - Setup, hold (route stage, nominal extraction)
   * - deep-3
     - First netlist, kit wire values
     - 3 gcells, 1 track
     - 9 gcells, 2 tracks
     - 0
     - +0.14, +0.03 ns
   * - deep-4
     - First netlist, correlated wire values, leaf gates held
     - 4 gcells, 1 track
     - 7 gcells, 1 track
     - 0
     - +0.59, +0.06 ns
   * - deep-5
     - Netlist with the review's register change, correlated values
     - 24 gcells, 1 track
     - 67 gcells, 2 tracks
     - 0
     - +0.56, -0.03 ns

Three later changes each moved the overflow again. Counting the rows under the thinned areas as free for the spare
clusters, which the final spare report needed, gave 139 gcells up to seven tracks over in the south channel (run
deep-6). At five threads, thinning to 70% instead of 60% gave 9 gcells (V2), spreading to 70% 16 gcells (V1), and a
placement density of 58% again 139 (V3). The layout keeps 70%: at the flow's eight threads it gave 9 gcells at most
two tracks over (run deep-7). Choosing the spare flops within 200 um instead of 250 um then gave 18 and 32 gcells
(run deep-8). The final layout, run deep-9, adds the slew and hold repair on the extracted wires after detailed
routing: 18 gcells one track over at the first global route, 32 at most two tracks over after repair, and 1 after the
repair's incremental route, with no router violation at the end.

Not met: global routing with no gcell over the released derates. Best figure 2 gcells one track over (R9, with
Metal2 at 50%) and 3 gcells with the released derates (R6, R13, R17, R19), against 0.

Runs deep-12 to deep-14: global-route wire values
=================================================

The flow's fitted wire values of run deep-9 brought the placement estimate within 0.09 ns of the extraction on the
worst paths, but the estimate from global routes stayed 0.1 to 0.3 ns pessimistic on average and up to 1 ns on the
register port's paths. The route stage repairs on that estimate, so it added buffers that the extracted layout did
not need, and the overflow rose from 18 to 32 gcells in that repair.

Each net's global-route estimate was compared with the nominal extraction of run deep-10's layout, 42,065 nets. The
tool's estimate of a net is linear in the layer and via values, so ``scripts/route_probe.tcl`` raises one layer's
values, or every via's, by 1 ohm and 1 fF at a time and writes the estimate of every net; the differences give the
length that each net is priced on per layer and its via count. Neither the routes' length nor their layers make the
difference: the global routes total 3,788 mm on Metal2 to Metal5, as the detailed routes do, and their other mix of
layers changes the capacitance by 0.1%. The capacitance is priced on 4,275 mm, 12.8% more than the route, about
6.5 um on a net of two pins and 17 to 27 um on nets of four to seven, which makes it 11% high. The resistance was
45% low, because the estimate counts the kit's 2 ohm per via, where the extraction has about 20 ohm per drawn via,
which the placement fit had held in its constant per net. The excess capacitance outweighs the missing resistance,
so the worst paths read slow.

``scripts/wire_correlation.py --route-probes`` fits per-layer values and one via value to those priced lengths and
via counts by least squares, and writes ``flow/wire_rc_deep_routes.tcl``, which the route stage reads for the
derivative before its first timing on global routes (placement keeps its own values).

.. list-table:: Global-route values against the placement fit, nominal, per um
   :header-rows: 1

   * - Layer
     - C, placement fit (fF)
     - C, route fit (fF)
     - R, placement fit (ohm)
     - R, route fit (ohm)
   * - Metal2
     - 0.159
     - 0.152
     - 1.146
     - 0.657
   * - Metal3
     - 0.190
     - 0.164
     - 1.674
     - 0.857
   * - Metal4
     - 0.181
     - 0.145
     - 0.845
     - 0.753
   * - Metal5
     - 0.141
     - 0.141
     - 0.899
     - 0.527
   * - Via1 to Via4
     -
     -
     - 2.0 per via (kit)
     - 14.7 per via

With the new values the estimate's total capacitance is 0.98 of the extraction's and its resistance 1.00, against
1.12 and 0.58. Clock nets stay 22% high in capacitance, since layer values cannot differ by class of net, and nets
under 30 um 8% low, since the estimate has no constant per net. The worst paths, estimate minus extraction over
the 50 worst extracted endpoints of each clock (``make deep-wire-correlation`` on run deep-10's layout, ns):

.. list-table:: Worst paths' agreement at the slow corner, mean and worst difference
   :header-rows: 1

   * - Estimate
     - clk_smp
     - clk_seg
     - clk_q
   * - Placement, fitted values
     - -0.013, -0.208
     - +0.084, +0.269
     - -0.012, -0.962
   * - Global routes, placement values
     - -0.217, -0.382
     - -0.085, -0.740
     - -0.297, -0.683
   * - Global routes, route values
     - -0.059, -0.202
     - +0.103, +0.268
     - +0.030, +0.516

The probes route on the kit's layer adjustments, not the flow's, which moved their layer mix a little against the
flow's global routes. The worst `clk_q` paths at placement keep their error of up to 0.96 ns, on the register port.

Runs deep-11 and deep-12 route the same clock tree stage (the leaf gates of ``runs/deep_clock_tree.rst`` and the
spare flops of ``runs/deep_spares.rst``) with the placement values and with the route values on the global routes.
Run deep-13, the derivative's flow on commit 3c966d4, equals run deep-12 byte for byte in its final DEF. Run deep-14
(commit db53acf), the final layout, joins the added spare flops to the chains elsewhere (``runs/deep_spares.rst``),
so its tree stage differs a little and its routing with it.

.. list-table:: Route stage on one clock tree stage, placement values (deep-11) against route values (deep-12)
   :header-rows: 1

   * - Figure
     - deep-11
     - deep-12, deep-13
     - deep-14
   * - Worst setup slack on the first global routes
     - -0.66 ns
     - -0.30 ns
     - -0.49 ns
   * - Repair on global routes: buffers inserted, removed, cells resized
     - 855, 195, 5,167
     - 388, 0, 2,283
     - 637, 119, 2,660
   * - Hold buffers on global routes
     - 269
     - 216
     - 147
   * - Gcells over the released derates: first route, after repair
     - 14 (1 track), 9 (2 tracks)
     - 14 (1 track), 38 (1 track)
     - 17 (2 tracks), 38 (1 track)
   * - Setup, hold on extracted wires before the last repair
     - +0.34, -0.03 ns
     - +0.38, -0.02 ns
     - +0.44, -0.03 ns
   * - Hold buffers of the last repair on extracted wires
     - 1,113
     - 960
     - 1,229
   * - Gcells after the last repair's incremental route
     - 9 (2 tracks)
     - 38 (1 track)
     - 3 (1 track)
   * - Router violations at the end
     - 0
     - 0
     - 0
   * - Setup, hold at the end of the route stage (nominal extraction)
     - +0.33, +0.09 ns
     - +0.36, +0.10 ns
     - +0.43, +0.10 ns
   * - Cells of the routed layout before the last repair, own power estimate there (workload, typical corner,
       wires from placement)
     - 41,697, 62.89 mW (logic 9.92 mW)
     - 40,948, 62.50 mW (logic 9.58 mW)
     - not estimated

The route values halved the repair on global routes, took 153 hold buffers fewer on the extracted wires and saved
0.4 mW in the project's own estimate (``make deep-power-estimate POWER_STAGE=route_RUN POWER_LAYOUT=...``), nearly all
of it in the logic. The own estimate reads the banks higher than sign-off does, so only the difference counts. The
overflow after repair did not fall: with fewer buffers the placement that the repair legalizes differs, and the 38
gcells of run deep-13 lie in other places, 34 of them vertical, in the north lanes by the west edge (x below 310 um,
y 1,540 to 1,815 um), none in the hub. Run deep-14, whose netlist differs from deep-13's only in how 14 scan hops
join, again has 38 after repair, with 17 at the first route and 3 after the last repair. So the new values change what the repair adds, not the band of logic beside
the macro column that binds. The route stage keeps its rule: it goes on where no gcell is more than two tracks over
its derated capacity, at most 200 of them, and the detailed router's violation count decides.

Not met, again: global routing with no gcell over the released derates. Best figure still 2 gcells one track over
(R9, with Metal2 at 50%) and 3 gcells with the released derates, against 0.
