====
Runs
====

Each row is one run of the flow. WNS and TNS are setup figures at the slow corner with 5% OCV and the
specification's uncertainties, estimated from placement until the block is routed. The record of each run
that decided something is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - `levels-trial <levels_trial.rst>`__ (LEVELS = 1)
     - 9bf0978
     - global placement
     - -0.36
     - -8.8
     - not run
     - not run
     - not run
     - 588,851
   * - levels-trial (LEVELS = 2)
     - 9bf0978
     - global placement
     - -1.89
     - -102.2
     - not run
     - not run
     - not run
     - 677,951
   * - levels-trial (LEVELS = 3)
     - 9bf0978
     - global placement
     - -0.91
     - -58.8
     - not run
     - not run
     - not run
     - 769,801
   * - `place-1 <place_1.rst>`__
     - 8c05579
     - global placement, setup repair
     - +0.64
     - 0.0
     - not judged (ideal clocks)
     - not run
     - not run
     - 634,149
   * - `route-1 <route_1.rst>`__
     - 6807b57
     - GDS, whole sign-off run
     - +0.846
     - 0.0
     - +0.052
     - 1 gcell
     - 0
     - 663,933
   * - `signoff-2 <signoff_2.rst>`__
     - 6807b57 (layout), later bench
     - whole sign-off run, SIGNOFF PASS
     - +0.846
     - 0.0
     - +0.052
     - 1 gcell
     - 0
     - 663,933
   * - `views-1 <views_1.rst>`__
     - route-1 layout, views of this record's commit
     - views and own reports, sign-off slack only
     - +0.846
     - 0.0
     - +0.052
     - as route-1
     - as route-1
     - 663,933
   * - `gating-1 <gating_1.rst>`__
     - 13bb44b (RTL), d39a5a3 (flow)
     - leaf clock gates, GDS, own checks
     - +0.674
     - 0.0
     - +0.042
     - 0
     - 0
     - 628,218
   * - `route-2 <route_2.rst>`__
     - d39a5a3
     - GDS, no global-routing overflow
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `signoff-3 <signoff_3.rst>`__
     - d39a5a3 (layout)
     - whole sign-off run, SIGNOFF FAIL (mutants, record)
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `views-2 <views_2.rst>`__
     - route-2 layout, reports of this record's commit
     - own reports on the final layout, sign-off slack of signoff-3
     - +0.674
     - 0.0
     - +0.042
     - as route-2
     - as route-2
     - 628,218
   * - signoff-4 (see signoff-3)
     - d39a5a3 (layout)
     - whole sign-off run with ``--record``, SIGNOFF FAIL (mutants)
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `signoff-5 <signoff_5.rst>`__
     - 8f26129
     - clean checkout, ``make signoff``, SIGNOFF PASS
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `signoff-6 <release_1.rst>`__
     - 138b268
     - clean checkout, ``make signoff``, SIGNOFF PASS
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `release-1 <release_1.rst>`__
     - 138b268
     - ``make release``, SIGNOFF PASS under the release bars
     - +0.674
     - 0.0
     - +0.042
     - 0 gcells
     - 0
     - 628,218
   * - `liberty-readback-2 <liberty_readback_2.rst>`__
     - release 1.0 layout, views of this record's commit
     - shift mode views and their read-back, no new layout
     - +0.674
     - 0.0
     - +0.042
     - as route-2
     - as route-2
     - 628,218
   * - `spares-1 <spares_1.rst>`__ (first placement)
     - 133541a
     - placement, spare report FAIL (flop reach)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
   * - spares-1 (third placement)
     - 27f1876
     - GDS and own checks, then a whole sign-off run, SIGNOFF FAIL (electrical, ``scan_en`` port buffer)
     - +0.562
     - 0.0
     - +0.023
     - 0 gcells
     - 0
     - 645,456
   * - `trees-1 <trees_1.rst>`__ (kept scan enable tree, 8 threads)
     - d83e9ce
     - global routing, stopped on 1 gcell over capacity
     - not judged
     - not judged
     - not judged
     - 1 gcell
     - not run
     - not recorded
   * - `base-1 <base_1.rst>`__ and signoff-7
     - f58977c (layout), e7bcd0b (checks)
     - GDS, own checks, whole sign-off run with ``--record``, SIGNOFF PASS
     - +0.686
     - 0.0
     - +0.064
     - 0 gcells
     - 0
     - 644,400
   * - `signoff-8 <release_2.rst>`__
     - d1cbfca
     - clean checkout, ``make signoff``, SIGNOFF PASS
     - +0.686
     - 0.0
     - +0.064
     - 0 gcells
     - 0
     - 644,400
   * - `release-2 <release_2.rst>`__
     - d1cbfca
     - ``make release``, SIGNOFF PASS under the release bars
     - +0.686
     - 0.0
     - +0.064
     - 0 gcells
     - 0
     - 644,400
   * - `extraction-1 <extraction_1.rst>`__
     - base-1 layout, views of commit 0213310
     - slow and fast views with the LEF's via resistance, own reports, no new layout
     - +0.612
     - 0.0
     - +0.060
     - as base-1
     - as base-1
     - 644,400
   * - `eco-1 <eco_1.rst>`__ (HOLDOFF change, spare kinds at the constraints' periods)
     - 922144f
     - change routed, own timing of its paths
     - -0.299
     - not run
     - not run
     - 0
     - 0
     - 644,400
   * - eco-2 (spare kinds for 5 ns, weighted binding, buffers at far base drivers)
     - 7d65d80
     - change routed, views
     - +0.177
     - 0.0
     - +0.100
     - 0
     - 0
     - 644,400
   * - signoff-9 (sign-off of eco-2)
     - 7d65d80
     - sign-off stopped in DRC; electrical failed (port buffers), function checks void (bench changed during the run)
     - passed, figure not kept
     - 0.0
     - passed, figure not kept
     - 0
     - not run
     - 644,400
   * - eco-3 (inputs from buffer trees, nearest copies, depth weight 30 d^4)
     - 55ee790
     - change routed, views, own checks
     - +0.204
     - 0.0
     - +0.140
     - 0
     - 0
     - 644,400
   * - `signoff-10 <signoff_10.rst>`__ (sign-off of eco-3 with --record)
     - e6e89cc
     - SIGNOFF PASS, own checks passed
     - +0.241
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-11, release-3 <release_3.rst>`__ (clean checkout, release 1.2)
     - 2a8b01e
     - SIGNOFF PASS, own checks passed; release bars passed
     - +0.241
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-12 <release_3.rst>`__ (``make signoff-base``, the release 1.1 base from the release 1.2 commits)
     - 80cf9eb
     - SIGNOFF PASS, own checks passed
     - +0.686
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `g200-1 <g200_1.rst>`__ (200 MHz grade, first layout, spare set of release 1.1)
     - f94dffc
     - GDS, sign-off checks slack, clocks and electrical
     - +0.312
     - 0.0
     - +0.060
     - 0
     - 0
     - not kept
   * - `g200-2 <g200_2.rst>`__ (200 MHz grade, its own spare set)
     - 63bc83a
     - routed, spare report (flow's own slack)
     - +0.63
     - 0.0
     - +0.06
     - 0
     - 0
     - not kept
   * - `signoff-13 <signoff_13.rst>`__ (200 MHz grade, layout of g200-2, with --record)
     - 9560d08
     - SIGNOFF PASS, own checks passed
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `signoff-14, release-4 <release_4.rst>`__ (clean checkout, release 1.3, 180 MHz grade)
     - 1ad7639
     - SIGNOFF PASS, own checks passed; release bars passed
     - +0.241
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-14, release-4 <release_4.rst>`__ (clean checkout, release 1.3, 200 MHz grade)
     - 1ad7639
     - SIGNOFF PASS, own checks passed; release bars passed
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `disarm-1 <disarm_1.rst>`__ (release 1.4 change, 180 MHz, eight attempts on the held layers)
     - 44ee777
     - metal-only change routed, 7 masks
     - +2.061 (through the change)
     - 0.0
     - +0.478 (through the change)
     - 0
     - 0
     - 644,400
   * - `disarm-1 <disarm_1.rst>`__ (release 1.4 change, 200 MHz)
     - 44ee777
     - metal-only change routed, 7 masks
     - +5.359 (through the change)
     - 0.0
     - +0.267 (through the change)
     - 0
     - 0
     - 649,827
   * - `signoff-15 <signoff_15.rst>`__ (release 1.4 change, 180 MHz, then --record)
     - 44ee777
     - SIGNOFF FAIL on record alone, row written
     - +0.234
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-15 <signoff_15.rst>`__ (release 1.4 change, 200 MHz, with --record)
     - 44ee777
     - SIGNOFF PASS, own checks passed
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `signoff-16, release-5 <release_5.rst>`__ (clean checkout, release 1.4, 180 MHz change)
     - c1a6e53
     - SIGNOFF PASS, own checks passed; release bars passed
     - +0.234
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-16, release-5 <release_5.rst>`__ (clean checkout, release 1.4, 200 MHz change)
     - c1a6e53
     - SIGNOFF PASS, own checks passed; release bars passed
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `bench-disarm <bench_disarm.rst>`__ (patched bench on the patched RTL and on release 1.3's trigger)
     - before 6dc4b72
     - bench, coverage and mutants on RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - `compact-1 <compact_1.rst>`__ (compact derivative, trial a: the plan as reviewed)
     - before 65b564b
     - global routing
     - not recorded
     - not recorded
     - not run
     - 139 gcells
     - not run
     - not recorded
   * - compact-1, trials b to e (east corridor, channels by load, keep-out bands, derates)
     - before 65b564b
     - global routing
     - not recorded
     - not recorded
     - not run
     - 2, 8, 4, then 0 and 1 after repair
     - not run
     - not recorded
   * - compact-1, trials f to h (routed, spare report failed)
     - before 03905e4
     - detailed routing
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - compact-1, trial i
     - 03905e4
     - detailed routing
     - +0.40 (placed)
     - 0.0
     - +0.06 (flow's estimate)
     - 0
     - 0
     - 607,294 (placed)
   * - `signoff-17 <signoff_17.rst>`__ (compact derivative, layout of compact-1 trial i, then --record)
     - 054a3c1
     - sign-off
     - +0.568
     - 0.0
     - +0.055
     - 0
     - 0
     - 647,291
   * - `signoff-18, release-6 <release_6.rst>`__ (clean checkout, release 1.5, 180 MHz change)
     - 050f158
     - sign-off
     - +0.234
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-18, release-6 <release_6.rst>`__ (clean checkout, release 1.5, 200 MHz change)
     - 050f158
     - sign-off
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `signoff-18, release-6 <release_6.rst>`__ (clean checkout, release 1.5, compact derivative)
     - 050f158
     - sign-off
     - +0.568
     - 0.0
     - +0.055
     - 0
     - 0
     - 647,291
   * - `power-1 <power_1.rst>`__ trial 1 (patch 1)
     - 72c9333 working
     - sign-off power
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - not run
   * - power-1 trial 2 (sizing recovery to 0.05 ns)
     - 72c9333 working
     - sign-off slack, power
     - -0.362
     - -0.362
     - +0.041
     - 0
     - 0 (router)
     - not run
   * - power-1 trial 3 (patch 2, recovery to 0.2 ns)
     - 72c9333 working
     - sign-off slack, power
     - +0.304
     - 0.0
     - +0.056
     - 0
     - 0 (router)
     - not run
   * - power-1 trial 4 (patch 2, recovery to 0.05 ns)
     - 72c9333 working
     - sign-off slack, power
     - +0.213
     - 0.0
     - +0.060
     - 0
     - 0 (router)
     - not run
   * - power-1 trial 5 (patch 3)
     - c2ce8c9 working
     - global route
     - not run
     - not run
     - not run
     - 1 gcell
     - not run
     - not run
   * - power-1 trial 6 (spread 70%, recovery to 0.05 ns)
     - c2ce8c9 working
     - sign-off slack, power
     - -0.171
     - -0.175
     - +0.054
     - 0
     - 0 (router)
     - not run
   * - power-1 trial 7 (spread 70%, recovery to 0.2 ns)
     - c2ce8c9 working
     - sign-off slack, power
     - +0.039
     - 0.0
     - +0.063
     - 0
     - 0 (router)
     - not run
   * - power-1 M1 (crossing gating)
     - c2ce8c9 working
     - sign-off slack, power
     - +0.278
     - 0.0
     - +0.068
     - 0
     - 0 (router)
     - not run
   * - power-1 M2 (and the history need)
     - c2ce8c9 working
     - sign-off slack, power
     - +0.563
     - 0.0
     - +0.053
     - 0
     - 0 (router)
     - not run
   * - power-1 M3 (patch 3 whole, kept)
     - c2ce8c9 working
     - sign-off slack, power
     - +0.426
     - 0.0
     - +0.055
     - 0
     - 0 (router)
     - 663,544
   * - `signoff-19 <signoff_19.rst>`__ (release 1.6 derivative)
     - 0c096bf working
     - sign-off
     - +0.426
     - 0.0
     - +0.055
     - 0
     - 0
     - 663,544
   * - `signoff-20, signoff-21, release-8 <release_7.rst>`__ (clean checkouts, release 1.6, 180 MHz change)
     - 1fb5e31
     - sign-off
     - +0.234
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-20, signoff-21, release-8 <release_7.rst>`__ (clean checkouts, release 1.6, 200 MHz change)
     - 1fb5e31
     - sign-off
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `signoff-20, signoff-21, release-8 <release_7.rst>`__ (clean checkouts, release 1.6, compact derivative)
     - 1fb5e31
     - sign-off
     - +0.426
     - 0.0
     - +0.055
     - 0
     - 0
     - 663,544
   * - `release-7 <release_7.rst>`__ (cut off when its machine was replaced)
     - 1fb5e31
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `deep-fp-1 <deep_floorplan.rst>`__ (deep derivative, trial netlist, 180 MHz outline)
     - 45cf2dc
     - global routing
     - not recorded
     - not recorded
     - not run
     - 2,406 gcells
     - not run
     - not recorded
   * - `deep-fp-2 <deep_floorplan.rst>`__ (deep derivative, trial netlist, core 1083.84 × 2449.44 um)
     - 45cf2dc
     - global routing
     - not recorded
     - not recorded
     - not run
     - 3,100 gcells
     - not run
     - not recorded
   * - `deep-fp-3 <deep_floorplan.rst>`__ (deep derivative, trial netlist, core 1144.32 × 2320.92 um)
     - 45cf2dc
     - global routing
     - not recorded
     - not recorded
     - not run
     - 71 gcells
     - not run
     - not recorded
   * - `deep-fp-4 <deep_floorplan.rst>`__ (deep derivative, trial netlist, core 1171.20 × 2268.00 um)
     - 45cf2dc
     - global routing
     - not recorded
     - not recorded
     - not run
     - 92 gcells
     - not run
     - not recorded
   * - `deep-2 to deep-9 <deep_route.rst>`__ (deep derivative, trials of floorplan and placement)
     - fb26e8e to bcba116
     - global and detailed routing
     - not recorded
     - not recorded
     - not recorded
     - 2 to 139 gcells
     - 0 where routed
     - not recorded
   * - `deep-3, deep-9 <deep_wires.rst>`__ (deep derivative, wire model and clocks)
     - fb26e8e, bcba116
     - sign-off
     - -0.114 (deep-3), +0.345 (deep-9)
     - not recorded
     - +0.084 (deep-9)
     - 1 gcell after the last repair
     - 0
     - 687,620 (deep-9)
   * - `deep-10 <deep_signoff.rst>`__ (deep derivative, SIGNOFF PASS)
     - bcba116, d13798a
     - sign-off
     - +0.345
     - 0.0
     - +0.084
     - 1 gcell after the last repair
     - 0
     - 687,620
   * - `deep-11 <deep_clock_tree.rst>`__ (deep derivative, leaf gates towards their root gates)
     - 3c966d4
     - detailed routing
     - +0.33 (route stage)
     - 0.0
     - +0.09 (route stage)
     - 14, 9 and 9 gcells
     - 0
     - not recorded
   * - `deep-12, deep-13 <deep_route.rst>`__ (deep derivative, global-route wire values)
     - 3c966d4
     - detailed routing (deep-12), sign-off cut off for the chain balance (deep-13)
     - +0.36 (route stage)
     - 0.0
     - +0.10 (route stage)
     - 14, 38 and 38 gcells
     - 0
     - 681,881
   * - `deep-14 <deep_spares.rst>`__ (deep derivative, chains balanced, final layout)
     - db53acf
     - sign-off
     - +0.313
     - 0.0
     - +0.062
     - 17, 38 and 3 gcells
     - 0
     - 680,199
   * - `signoff-22, release-9 <release_8.rst>`__ (clean checkout, release 1.7, 180 MHz change)
     - 7c6355d
     - sign-off
     - +0.234
     - 0.0
     - +0.064
     - 0
     - 0
     - 644,400
   * - `signoff-22, release-9 <release_8.rst>`__ (clean checkout, release 1.7, 200 MHz change)
     - 7c6355d
     - sign-off
     - +0.437
     - 0.0
     - +0.042
     - 0
     - 0
     - 649,827
   * - `signoff-22, release-9 <release_8.rst>`__ (clean checkout, release 1.7, compact derivative)
     - 7c6355d
     - sign-off
     - +0.426
     - 0.0
     - +0.055
     - 0
     - 0
     - 663,544
   * - `signoff-22, release-9 <release_8.rst>`__ (clean checkout, release 1.7, deep-history derivative)
     - 7c6355d
     - sign-off
     - +0.313
     - 0.0
     - +0.062
     - 17, 38 and 3 gcells
     - 0
     - 680,199
   * - `r18-1 to r18-4 <release_9.rst>`__ (layouts of release 1.8, working build)
     - 3f9d677 to 39359b9
     - sign-off checks
     - see r18-4
     - see r18-4
     - see r18-4
     - compact 4 (r18-2), deep 20, 16 and 1 (r18-4)
     - 0
     - see signoff-23
   * - `signoff-23, release-10 <release_9.rst>`__ (clean checkout, release 1.8, 180 MHz grade)
     - d955ad3
     - sign-off
     - +0.510
     - 0.0
     - +0.056
     - 0
     - 0
     - 646,193
   * - `signoff-23, release-10 <release_9.rst>`__ (clean checkout, release 1.8, 200 MHz grade)
     - d955ad3
     - sign-off
     - +0.444
     - 0.0
     - +0.059
     - 0
     - 0
     - 648,131
   * - `signoff-23, release-10 <release_9.rst>`__ (clean checkout, release 1.8, compact derivative)
     - d955ad3
     - sign-off
     - +0.505
     - 0.0
     - +0.040
     - 0
     - 0
     - 658,551
   * - `signoff-23, release-10 <release_9.rst>`__ (clean checkout, release 1.8, deep-history derivative)
     - d955ad3
     - sign-off
     - +0.328
     - 0.0
     - +0.091
     - 20, 16 and 1 gcells
     - 0
     - 695,773
