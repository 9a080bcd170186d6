r27: release 1.4 signed off from a clean checkout
=================================================

The repository was cloned at 91b0ee4 into an empty build folder, beside a copy
of the lock, with an empty HOME, and ``make signoff NUM_CORES=8 RELEASE=1`` ran
in one piece: the start block from synthesis to GDS and views, its sign-off run
and own checks, the clock check on every stage database, the ECO from the patch
step to its views, the ECO level's sign-off run and own checks, the mask list,
the column on the ECO'd block, its sign-off run and its flat timing. It took 1 h 31 min 32 s on 8 threads, beside the kit DRC runs below, and
exited with status 0.

The start block's routed database (``5_2_route.odb``) has the md5 of run r26's,
and the final DEFs of the start block and of the ECO'd block are byte-identical
to r26's, so every figure of run r26 holds for this run. The record check, which
compares each level's figures with those that r26 wrote to
``runs/signoff.csv``, passed at every level.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_tree: PASS insertion delay at most 1.860 ns, skew at most 0.238 ns over 6803 sinks at slow, typ, fast, every tree cell drives a sink
   spares: PASS 80 clusters, 1280 spares of 60833 cells (2.10%), worst distance 166.71 um (u_listen\/u_buffer\/u_macro_11792)
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 80 spares used (1 of them diodes), 36 gates tied off, 181 nets rerouted, 4 held5 nets with their Via4 and Metal5 as in the start
   unchanged nets compared: 59670, differing: 0
   PASS  frozen       10 of 10 items passed, 165 s
   SIGNOFF PASS cranesbill_mis_eco: 32 passed; not applicable: levels, faults
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_valid from ring_clk rise fall at fast 0.33% off
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 138 s
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.116 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The clock check on the stage databases, which records figures only, read
0.300 ns of skew at slow on the clock tree, repair and global route stages
(placement parasitics), 0.235 ns after the detailed route and 0.238 ns after
the trim. The bars bind on the final layout only, where the own check read
0.238 ns.

Run on their own beside this run, on the ECO'd GDS of run r26 (md5 0e54dc77,
the same layout as this run's): the antenna deck without the
drivers' diffusion credit (``signoff help closing``) found no marker in 907 s on
one core, where release 1.3's GDS had one. Density (``run_drc.py
--density_only``) fails every minimum, because the block carries no fill:
Activ 30.7%, Metal1 to Metal5 25.4, 12.7, 14.9, 10.9 and 5.0% against 35%, and
TopMetal1 5.7% against 25%. These figures include the SRAMs, which run r23's
density run, on the sign-off DRC's GDS without them, left out. The kit's full
rule set with the extra rules (``run_drc.py --mp=3 --no_density``) ran on the
whole GDS, SRAMs included, in 2 h 40 min, most of it the extra rules
(``sg13g2_maximal``) on one core. It found no marker in the block's own layout.
All 774 of its markers lie inside the kit's SRAM cells, which the sign-off DRC
leaves out as black boxes and which run r23's GDS did not contain:

.. code-block:: text

   Violated rules are : {'M2.c1', 'metal1_pin_Offgrid'}
   metal1_pin_Offgrid  RM_IHPSG13_1P_256x32_c2_bm_bist   512
   metal1_pin_Offgrid  RM_IHPSG13_1P_256x16_c2_bm_bist   256
   M2.c1               RM_IHPSG13_2P_ROWDEC6 (r0, m90, r180, inside the 2P SRAM)   6
