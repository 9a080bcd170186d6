r34: release 2.0 signed off from a clean checkout
=================================================

The repository was cloned at dcb27d8 (the flow with mirroring in a session of
its own and the views of run r33) into an empty build folder, beside a copy of
the lock, with an empty HOME, and ``make signoff NUM_CORES=8 RELEASE=1`` ran in
one piece: the start block from synthesis to GDS and views, its sign-off run
and own checks, the clock check on every stage database, the ECO from the patch
step to its views, the ECO level's sign-off run and own checks, the mask list,
the column on the ECO'd block, its sign-off run and its flat timing. It took
1 h 58 min 47 s on 8 threads, beside the kit DRC runs below and a CI run, and
exited with status 0.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: PASS 9 chains, 7361 flops, lengths 438 to 866, 31185 bits compared
   reset_sim: PASS no watched output unknown; 1369 clk and 229 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.839 ns, skew at most 0.267 ns over 6931 sinks at slow, typ, fast, every tree cell drives a sink
   outline: PASS utilization 53.27%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_first from ring_clk rise fall at fast 0.17% off
   spares: PASS 80 clusters, 1280 spares of 61447 cells (2.08%), worst distance 166.71 um (u_listen\/u_buffer\/u_macro_11433)
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 54 spares used (2 of them diodes), 25 gates tied off, 134 nets rerouted, 2 held5 nets with their Via4 and Metal5 as in the start
   SIGNOFF PASS cranesbill_mis_eco: 32 passed; not applicable: levels, faults
   clock_tree: PASS insertion delay at most 1.840 ns, skew at most 0.268 ns over 6931 sinks at slow, typ, fast, every tree cell drives a sink
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_first from ring_clk rise fall at fast 0.22% off
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 190 s
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.130 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The ECO level's own checks (scan shift, reset, outline, pin match, spares) and
the start block's passed with the same figures. The clock check on the stage
databases, which records figures only, read 0.339 ns of skew at slow on the
tree, repair and global route stages (placement parasitics), 0.281 ns after
the detailed route and 0.267 ns after the trim; the bars bind on the final
layout only.

Every database from the detailed placement on has the md5 of run r33's except
the repair stage's, whose bytes differ in an internal list while its cells,
nets and guides are equal; the global route database after it has r33's md5
again. The final DEFs of the start block and of the ECO'd block are
byte-identical to r33's, and the ECO'd GDS equals r33's record by record apart
from the dates of its library and structure headers. The ECO level's
``rebuilt`` check found the committed LEF, Liberty models, SDCs and pin order
equal to this run's. The record check, which compares each level's figures
with run r31's in ``runs/signoff.csv``, passed at every level (setup +0.355 ns
against +0.347 ns at the ECO'd block, within 0.133 ns).

Sign-off figures: setup +0.384, +2.593 and +2.841 ns at slow, typical and fast
at the start block, +0.355, +2.592 and +2.841 ns at the ECO'd block; hold
+0.232, +0.115 and +0.050 ns, and +0.226, +0.112 and +0.050 ns; clock power
23.09 mW, power 103.91 and 103.92 mW, cell area 976,071 um2, static drop 0.09%.
Column: setup +1.304 ns, hold +0.157 ns, drop 0.16%, flat ``clk`` skew 0.276 ns
and insertion 2.450 ns at slow, instance clock pins within 4 ps.

Kit decks run on their own
--------------------------

The antenna deck without the drivers' diffusion credit (``signoff help
closing``) found no marker on run r33's ECO'd GDS, the same layout as this
run's, in 873 s on one core. On run r31's ECO'd GDS it found none in 966 s.

The kit's full rule set with the extra rules (``run_drc.py --mp=3
--no_density``) ran on run r31's ECO'd GDS, SRAMs included, in 3 h 36 min,
most of it the extra rules (``sg13g2_maximal``) on one core beside layout runs.
It found no marker in the block's own layout. All 774 of its markers lie inside
the kit's SRAM cells, as in release 1.4:

.. code-block:: text

   Violated rules are : {'M2.c1', 'metal1_pin_Offgrid'}
   metal1_pin_Offgrid  RM_IHPSG13_1P_256x32_c2_bm_bist   512
   metal1_pin_Offgrid  RM_IHPSG13_1P_256x16_c2_bm_bist   256
   M2.c1               RM_IHPSG13_2P_ROWDEC6 (r0, m90, r180, inside the 2P SRAM)   6

The same run on run r33's ECO'd GDS, which is this run's layout, was started
as soon as that GDS was written and had not ended when this record was written.
It was lost with the machine it ran on before it ended, and its result is not
known. A
run of the extra rules in flat mode, tried on run r32's GDS to save time, was
stopped unfinished after 80 min. Density was not run again; the block still
carries no fill.
