r39: release run of e3803d6 from a clean checkout
=================================================

The repository was cloned at e3803d6 (the sign-off commit 6d10616 and
documents) into an empty build folder, and ``make signoff NUM_CORES=8
RELEASE=1`` ran in one piece in 2 h 38 min, beside the kit's full rule set on
run r37's ECO'd GDS (one to three cores). HOME was the machine's own, not an
empty one. Its log shows no failed part and no make error; the exit status
itself was not recorded:

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: PASS 9 chains, 7362 flops, lengths 437 to 866, 31185 bits compared
   reset_sim: PASS no watched output unknown; 1369 clk and 229 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.886 ns, skew at most 0.251 ns over 6933 sinks at slow, typ, fast, every tree cell drives a sink
   outline: PASS utilization 53.19%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_valid from ring_clk rise fall at typ 0.18% off
   spares: PASS 80 clusters, 1280 spares of 61098 cells (2.09%), worst distance 166.71 um (u_listen\/u_buffer\/u_macro_13968)
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 41 spares used (2 of them diodes), 20 gates tied off, 103 nets rerouted, 4 held5 nets with their Via4 and Metal5 as in the start
   SIGNOFF PASS cranesbill_mis_eco: 32 passed; not applicable: levels, faults
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_valid from ring_clk rise fall at typ 0.15% off
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 287 s
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.113 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The ECO level's ``rebuilt`` check found the committed views equal to this
run's, and the record check passed at each level against run r38's figures in
``runs/signoff.csv``. The sign-off figures equal run r38's: setup +0.368 ns
and hold +0.050 ns at the start and ECO'd blocks, power 103.17 mW, cell area
974,030 um2; column setup +1.042 ns and hold +0.140 ns. KLayout's ``strmcmp``
found this run's start and ECO'd GDS equal to those of run r37 in the
development folder; the files differ only in their header dates.

The clock check on the stage databases (``make clock-stages``, figures only)
ran as part of the target. The stages before detailed routing use estimated
parasitics.

.. list-table:: ``clk`` insertion and skew by stage, slow corner
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - insertion, latest sink (ns)
     - skew (ns)
   * - clock tree, repair, global route
     - 1.508
     - 0.351
   * - detailed route
     - 1.886
     - 0.255
   * - clock trim (final)
     - 1.886
     - 0.251

Stage times of the start block on 8 threads: detailed placement 33 s, clock
tree 122 s, repair 334 s, global route 248 s, detailed route 1,317 s, clock
trim 610 s, Liberty views 312 s; of the ECO: synthesis 44 s, placement 38 s,
route 705 s.

Kit decks run on their own
--------------------------

Beside this run, the kit's full rule set with the extra rules and without
density (``run_drc.py --mp=3 --no_density``) ran on run r37's ECO'd GDS (md5
7604909812893e1abce9d6449afe63d5, equal in content to this run's) in 16,546 s.
It reported 774 markers, all inside the kit's SRAM cells and none in the
block's own layout:

.. code-block:: text

   RM_IHPSG13_1P_256x32_c2_bm_bist  metal1_pin_Offgrid  512
   RM_IHPSG13_1P_256x16_c2_bm_bist  metal1_pin_Offgrid  256
   RM_IHPSG13_2P_ROWDEC6            M2.c1                 6
