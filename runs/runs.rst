Runs
====

One row for each run that decided something. Slack figures are setup at the
slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns uncertainty in the
``func`` mode, from the flow's own reports unless the row says sign-off.
Placement figures use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 9 9 8 10 8 18

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - RTL of 9a31a7d with LANES = 64
     - detailed placement
     - -5.153
     - -7,695
     - not run
     - not run
     - not run
     - 54,311 cells after synthesis, 59.7% utilization
   * - r02
     - 0384273
     - detailed placement
     - +0.248
     - 0
     - not run
     - not run
     - not run
     - 44,959 cells after synthesis, 916,194 um2 placed, 61.2% utilization
   * - r03
     - 0c74cd2
     - detailed placement, 2,280 x 1,140 um die
     - +0.204
     - 0
     - not run
     - not run
     - not run
     - 917,431 um2 placed, 50.9% utilization
   * - r04
     - 0c74cd2
     - clock tree and repair
     - +0.222
     - 0
     - +0.021 (fast)
     - not run
     - not run
     - 248 hold buffers added
   * - r05
     - 4b50dad
     - global route
     - -0.104
     - -0.382
     - +0.033
     - 22,300 gcells, then 0
     - not run
     - 252 hold buffers
   * - r06
     - between a5e8ea3 and 4b50dad
     - GDS, sign-off run
     - met (sign-off)
     - 0
     - -0.024 (fast)
     - 0
     - not finished
     - 54.5% utilization
   * - r07
     - 4b50dad
     - GDS, sign-off run
     - +0.396 (sign-off)
     - 0
     - -0.114 (slow)
     - 0
     - 0
     - 1,006,645 um2 cells, 54.49% utilization
   * - r08
     - 5f3ce84
     - GDS, sign-off run
     - +0.478 (sign-off)
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 1,010,588 um2 cells, 54.64% utilization
   * - r09
     - 35bf708, clean checkout
     - GDS, sign-off run
     - +0.139 (sign-off)
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 995,097 um2 cells, 54.03% utilization, one capacitance miss, skew 0.606 ns
   * - r10
     - 40d056c, clean checkout
     - stopped in detailed routing
     - not run
     - not run
     - not run
     - 0
     - not run
     - superseded by r11
   * - r11
     - 67e637c, clean checkout
     - GDS, sign-off run
     - +0.161 (sign-off)
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 995,287 um2 cells, 54.04% utilization
   * - r12
     - 95c74f0, clean checkout, release
     - GDS, views, sign-off run with ``--release``
     - +0.161 (sign-off)
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - equal to r11
   * - r13
     - column, work tree before f302174
     - column GDS, column sign-off run
     - +1.821 (sign-off, column)
     - 0
     - +0.155 (fast)
     - 0
     - 0, one short
     - column die 2,312.16 x 4,585.14 um, 453 cells
   * - r14
     - column, work tree before f302174
     - column GDS, column sign-off run
     - +1.820 (sign-off, column)
     - 0
     - +0.155 (fast)
     - 0
     - 0
     - column die 2,313.12 x 4,585.14 um, 453 cells
   * - r15
     - column, adcfc85
     - column GDS, column sign-off run with ``--record``
     - +1.820 (sign-off, column)
     - 0
     - +0.155 (fast)
     - 0
     - 0
     - equal to r14's die, 453 cells
   * - r16
     - a13c5c6, clean checkout, release 1.1
     - block and column GDS, views, sign-off runs with ``--release``
     - +0.161 block, +1.820 column (sign-off)
     - 0
     - +0.026 block, +0.155 column (fast)
     - 0
     - 0
     - block equal to r12, column equal to r15
   * - r17
     - 76499f0, clean checkout, release 1.1 after the flow clean-up
     - block and column GDS, views, sign-off runs with ``--release``
     - +0.161 block, +1.820 column (sign-off)
     - 0
     - +0.026 block, +0.155 column (fast)
     - 0
     - 0
     - equal to r16
   * - r18
     - ECO on the work tree, 7d37bfa to f8f5a57
     - ECO stages, ECO level's sign-off run, column GDS and flat timing
     - +0.161 ECO'd block (sign-off)
     - 0
     - +0.026 ECO'd block (fast)
     - 0
     - 19 routing markers and 4 fanout misses on the first layout, 0 on the second
     - 40 cells added, 33 removed, 144 nets rerouted
   * - r19
     - 7498e13 for the start, then f8f5a57, clean clone, release 1.2
     - start block, ECO'd block and column, GDS, views, sign-off runs with ``--release``
     - +0.161 start and ECO'd block, +1.821 column (sign-off)
     - 0
     - +0.026 start and ECO'd block, +0.155 column (fast)
     - 0
     - 0
     - start equal to r17, ECO'd block 995,296 um2 cells, 54.04% utilization
   * - r20
     - a4ae6e5, work tree build of release 1.2
     - sign-off power check only, at both block levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock 37.34 of 112.27 mW, 812 dummy loads, 671 hold buffers
   * - r21
     - 20bbe4f less the fixes of 20ed48f, release 1.3 flow
     - detailed route; trim on a copy
     - +0.163 repair, -0.241 global route (flow)
     - -1.880 global route
     - +0.077 global route
     - 0
     - 0 router; 14 shorts in the first trim route
     - ``clk`` skew 0.263 ns routed at slow (own check), 0 dummy loads, 352 hold buffers
   * - r22
     - 20ed48f for the block, the ECO and column at the commit of its record
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--record``
     - +0.200 block and ECO'd block (sign-off)
     - 0
     - +0.040 block and ECO'd block (fast)
     - 0
     - 0 after the ECO's diode and the held patches; one Metal2 space before
     - 946,455 um2 cells, 52.10% utilization (open), ``clk`` skew 0.260 ns at slow
   * - r23
     - 4008a7b, clean checkout
     - all three levels, ``make signoff RELEASE=1``; extra DRC and density on r22's GDS
     - +0.200 block and ECO'd block (sign-off)
     - 0
     - +0.040 block and ECO'd block (fast)
     - 0
     - 0; density below minimum (no fill)
     - as r22: 946,455 um2 cells, 52.10% utilization (open, fails with ``--release``)
   * - r24
     - d85c40b, clean checkout
     - all three levels, ``make signoff RELEASE=1``: SIGNOFF PASS with ``--release`` at each
     - +0.200 block and ECO'd block (sign-off)
     - 0
     - +0.040 block and ECO'd block (fast)
     - 0
     - 0
     - as r22 (DEFs byte-identical): 946,455 um2 cells, 52.10% under the 55% ceiling
   * - r25
     - 8c55cb6, release 1.4 spare clusters
     - start block to GDS, sign-off of the block
     - +0.158 (sign-off)
     - 0
     - +0.025 (fast, a spare flop's shift hop)
     - 0
     - 0
     - 963,350 um2 cells, 52.77% utilization, 80 clusters; fails the setup and hold goals
   * - r26
     - 2bd21c4 for the block, the ECO and column at the commit of its record
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--record``
     - +0.166 block (sign-off)
     - 0
     - +0.054 block (fast)
     - 0
     - 0
     - 964,466 um2 cells, 52.81% utilization, ``clk`` skew 0.238 ns at slow
   * - r27
     - 91b0ee4, clean checkout
     - all three levels, ``make signoff RELEASE=1``: SIGNOFF PASS with ``--release`` at each
     - +0.166 block and ECO'd block (sign-off)
     - 0
     - +0.054 block and ECO'd block (fast)
     - 0
     - 0; density below minimum (no fill)
     - as r26 (DEFs byte-identical): 964,466 um2 cells, 52.81% utilization, 80 spare clusters

   * - r28
     - b7d43e9 (release 1.4 RTL at 6.666 ns)
     - tree and repair, placement parasitics
     - -0.521 placed, +0.374 after repair
     - -14.688 placed
     - +0.222 (slow), +0.043 (fast)
     - not run
     - not run
     - 60,867 cells after repair, 52.86% utilization; 41 search and 11 spare flop endpoints fail at placement
   * - r29
     - b9da8e3 (search tap copies and ranking)
     - tree and repair, placement parasitics
     - -0.316 placed, +0.381 after repair
     - -2.376 placed
     - +0.229 (slow), +0.040 (fast)
     - not run
     - not run
     - 61,371 cells after repair, 53.28% utilization; placement within 5% of the period

   * - r30
     - 0142906 to the detailed route, 20f2af4 for the trim, a2c6c0d for the ECO and column
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--record``
     - +0.492 block (sign-off)
     - 0
     - +0.051 block (fast)
     - 0
     - 0
     - 976,149 um2 cells, 53.28% utilization, ``clk`` skew 0.312 ns at slow (own check, over the release's 0.30 ns)

   * - r31
     - c767853 for the block, 52de11d and later for the ECO and column
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--record``, every own check
     - +0.375 block (sign-off)
     - 0
     - +0.051 block (fast)
     - 0
     - 0
     - 976,047 um2 cells, 53.27% utilization, ``clk`` skew 0.268 ns at slow (own check)

   * - r32
     - 76fabad, clean checkout, ``make signoff RELEASE=1``
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--release``, every own check
     - +0.378 block (sign-off)
     - 0
     - +0.051 block (fast)
     - 0
     - 0
     - 976,042 um2 cells, 53.27% utilization; another layout than r31 (mirroring differs from run to run), so the ECO level failed ``rebuilt`` and the column ``levels``

   * - r33
     - dd60bbc, clean checkout, ``make signoff``, stopped in the own checks, then ``make eco-views-update``
     - block sign-off, ECO'd block to its views (committed as dcb27d8)
     - +0.384 block (sign-off)
     - 0
     - +0.050 block (fast)
     - 0
     - 0
     - 976,071 um2 cells, 53.27% utilization

   * - r34
     - dcb27d8, clean checkout, ``make signoff RELEASE=1``
     - block, ECO'd block and column, GDS, views, sign-off runs with ``--release``, every own check; release 2.0 signed off
     - +0.384 block, +0.355 ECO'd (sign-off)
     - 0
     - +0.050 block (fast)
     - 0
     - 0
     - 976,071 um2 cells, 53.27% utilization, ``clk`` skew 0.267 ns at slow (own check); same layout as r33
   * - r35
     - 0acd579 (mended configuration crossing), ``make gds final views eco-views``, stopped in the ECO route
     - block to GDS and views
     - +0.355 (flow, extracted)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - own clock check failed: ``clk`` skew 0.338 ns at slow, code bank and listen buffer clock pins 0.08 ns ahead of every other sink
   * - r36
     - 65f59e4 (macro pads may pass their aim by 0.06 ns), from the tree stage
     - block and ECO'd block to views (committed as 063c828)
     - +0.355 (flow, extracted)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - clock check passed (1.890 ns, 0.273 ns); sign-off ``electrical`` failed, apply gate root at fanout 16
   * - r37
     - d5aa065 (tree buffers over eight loads split), then 81d07c6 (ECO route takes up blocking held nets)
     - block and ECO'd block to views (committed as 866219a), column to GDS
     - +0.368 block (sign-off)
     - 0
     - +0.050 block (fast)
     - 0
     - 0
     - 974,030 um2 cells, 53.19% utilization, ``clk`` skew 0.251 ns at slow (own check); the first ECO route left 4 violations, the second took up 2 held nets
   * - r38
     - 6d10616, development folder on r37's layout, ``signoff run --record`` then ``--release`` at each level, own checks
     - sign-off of block, ECO'd block and column
     - +0.368 block, +0.368 ECO'd (sign-off)
     - 0
     - +0.050 block (fast)
     - 0
     - 0
     - release 2.0 with the mended crossing signed off, not from a clean checkout
   * - r39
     - e3803d6 (6d10616 and documents), clean checkout, ``make signoff NUM_CORES=8 RELEASE=1``
     - block, ECO'd block and column to GDS and sign-off
     - +0.368 block, +0.368 ECO'd (sign-off)
     - 0
     - +0.050 block (fast)
     - 0
     - 0
     - release 2.0 built and signed off from a clean checkout in 2 h 38 min; GDS equal to run r37's

Records: `r01 <r01_first_synthesis.rst>`_, `r02 <r02_placement_48_lanes.rst>`_,
`r04 <r04_clock_tree.rst>`_,
`r05 <r05_global_route.rst>`_,
`r06 <r06_first_signoff.rst>`_, `r07 <r07_second_signoff.rst>`_,
`r08 <r08_signoff_pass.rst>`_, `r09 <r09_clean_run.rst>`_,
`r11 <r11_clean_pass.rst>`_, `r12 <r12_release.rst>`_,
`r13 to r15 <r15_column_signoff.rst>`_, `r16 <r16_release.rst>`_,
`r17 <r17_release.rst>`_, `r18 <r18_eco_first_run.rst>`_,
`r19 <r19_release.rst>`_, `r20 <r20_release_1_2_baseline.rst>`_,
`r21 <r21_first_tree.rst>`_, `r22 <r22_first_complete_layout.rst>`_,
`r23 <r23_clean_release_run.rst>`_, `r24 <r24_release_signoff.rst>`_,
`r25 <r25_first_spare_layout.rst>`_, `r26 <r26_first_complete_layout.rst>`_,
`r27 <r27_release_signoff.rst>`_,
`r28 and r29 <r29_trial_150mhz.rst>`_,
`r30 <r30_first_complete_layout.rst>`_,
`r31 <r31_gated_tree_trial.rst>`_,
`r32 <r32_release_run_mirroring.rst>`_,
`r33 <r33_views_build.rst>`_,
`r34 <r34_release_signoff.rst>`_,
`r35 <r35_crossing_mend_layout.rst>`_,
`r36 <r36_macro_pads.rst>`_,
`r37 <r37_split_tree_buffers.rst>`_,
`r38 <r38_signoff_mended_crossing.rst>`_,
`r39 <r39_clean_release_run.rst>`_. ``signoff.csv`` holds the main figures
of run r38 for the start block, the ECO'd block and the column, written by
``signoff run --record``; the ``--release`` runs of r38 and r39 passed the
record check against them at every level.
