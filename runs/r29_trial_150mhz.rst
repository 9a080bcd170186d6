r28 and r29: trials at 6.666 ns
===============================

Both trials ran ``make place`` and then ``make cts`` (tree and repair, with the
stage reports on placement parasitics) with 8 threads, on the release 2.0
limits and constraints of commit b7d43e9. Run r28 took release 1.4's RTL as it
is; run r29 (commit b9da8e3) took the two search changes of the specification,
section "150 MHz speed grade (release 2.0)". Both placed the block on the fixed
floorplan with scan flops, the 80 spare clusters and the clock gates.

Before either, release 1.4's own sign-off (run r27) was read for the paths that
6.666 ns breaks: 14 endpoints at slow had less than 0.476 ns of setup slack, all
of them lane sums of the search, 13 from a lane's pass-start tap and one from
its code tap.

.. code-block:: text

   0.165685  u_search/g_group[0].g_lane[1].u_lane/sum_i[20]$_DFF_P_/D  from .../start_tap$_DFF_P_/Q
   0.453316  u_search/g_group[1].g_lane[4].u_lane/sum_q[19]$_DFF_P_/D  from .../code_tap$_DFF_P_/Q

   start_tap/Q (sdfrbpq_1)  0.449   then fanout19685 (buf_1, 8 loads) 0.338, _62369_ (inv_1, 105 fF) 0.633

Run r28. The placement report (``flow/place_report.tcl``, which now also lists
every failing endpoint) read:

.. code-block:: text

   worst setup slack  -0.521 ns
   total negative     -14.688 ns
   u_search/kept_magnitude[0][57]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.107    6.628   -0.521 (VIOLATED)
   Startpoint: u_rst_sync/sync_second$_DFF_P_

The 52 failing endpoints were 41 hit-list registers of the search
(``kept_magnitude`` 21, ``kept_lag`` 12, ``kept_code`` 8) and the recovery of 11
spare flops, whose reset net design repair has not yet buffered at placement.
Every hit-list path started at the synchronized reset in the input unit and ran
through the frame decode (the search stop) into the comparator and shift logic
of the ranking, 12 gates deep after the stop. The stop entered that logic at its
start, not at its end. After the tree and repair the same block read +0.374 ns.

Run r29. With the tap copies in the lanes and the stop applied last in the
ranking, no search path fails at placement:

.. code-block:: text

   worst setup slack  -0.316 ns
   total negative     -2.376 ns
   spare_33_flop/RESET_B (sg13g2_sdfrbpq_1)    5.686    6.002   -0.316 (VIOLATED)
   u_stage1/bank_req$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    6.092    6.297   -0.205 (VIOLATED)
   u_code_bank/pin_read$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    6.104    6.264   -0.160 (VIOLATED)
   u_input/aligned$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)    6.018    6.075   -0.057 (VIOLATED)

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - r28 (release 1.4 RTL)
     - r29 (release 2.0 RTL)
   * - cells after synthesis (logic, flops, clock gates)
     - 44,959
     - 45,427
   * - placement WNS, TNS at slow
     - -0.521 ns (7.8%), -14.688 ns
     - -0.316 ns (4.7%), -2.376 ns
   * - failing endpoints at placement
     - 41 search, 11 spare flop recovery
     - 3 (input, stage 1, code bank), 8 spare flop recovery
   * - setup, hold at slow after repair
     - +0.374, +0.222 ns
     - +0.381, +0.229 ns
   * - hold at fast after repair
     - +0.043 ns
     - +0.040 ns
   * - standard cells after repair, utilization
     - 60,867, 52.86%
     - 61,371, 53.28%
   * - ``clk`` insertion and skew at slow, tree stage
     - 2.095, 0.311 ns
     - 2.082, 0.256 ns

The placement of run r29 is within 5% of the period, so the full flow runs on
that RTL. The three ``clk`` misses left are the frame decode's own fan-out to
stage 1 and the code bank, which repair meets with +0.38 ns. The spare flop
recovery misses are a placement estimate only: release 1.4's sign-off met the
same paths with +1.174 ns at 7.142 ns, which leaves about +0.7 ns at 6.666 ns.

The cell count after repair sets the spare pitch (specification, section "Spare
count"): with release 1.4's 113 cells added by routing, about 61,500 cells are
expected, and 80 clusters at 165 um hold 2% up to 64,000.

Not run in these trials: routing, sign-off, and the own checks. The bench,
coverage and mutant checks of the block passed on the RTL of run r29 (12 of 12
runs, 99.7% of lines, 97.9% of branches, 27 of 30 and 18 of 20 mutants, latency
1,035 and search 32,806 cycles).
