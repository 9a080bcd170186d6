r38: sign-off of the mended crossing
====================================

The sign-off command and the own checks ran in the development folder on the
layout of run r37, at commit 6d10616 (the flow of 81d07c6, the views and
column budgets of 866219a, and documents). Every stage of that folder hashes
its inputs' content. The start and ECO'd blocks were built from the flow of
81d07c6, which the later commits leave unchanged, and the column from the
views and budgets of 866219a. No release run from a clean checkout was made.

The figures file was written first, level by level, by runs with ``--record``
in output folders of their own, since a run with ``--release`` compares with
the record and may not write it. The runs with ``--release`` followed:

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
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 347 s
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.113 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The ECO level's own checks (scan shift, reset, clock, outline, pin match,
spares) passed with the start block's figures. The clock check on the stage
databases (``make clock-stages``, figures only) was not run.

Sign-off figures: setup +0.368, +2.117 and +2.543 ns at slow, typical and fast
at the start block, +0.368, +2.117 and +2.544 ns at the ECO'd block; hold
+0.228, +0.115 and +0.050 ns at both; clock power 22.45 and 22.46 mW, power
103.17 mW, cell area 974,030 um2 and static drop 0.09% (1.09 mV) at both.
Column: setup +1.042 ns at slow and hold +0.140 ns at fast against the
hand-off budgets (+1.304 and +0.157 ns in run r34, whose ``clk`` insertion in
the budgets was 1.672 ns against 1.715 ns now), drop 0.16%, flat ``clk``
insertion 2.502 ns and skew 0.270 ns at slow, instance clock pins within 4 ps.

Against run r34 (release 2.0 before the mend), the start block has 349 cells
fewer (61,098), the setup slack at slow moved from +0.384 to +0.368 ns, and
the clock check's skew from 0.267 to 0.251 ns with the insertion at 1.886 ns
(1.839 ns). The ECO took 39 spare gates where r34's took 52.

Kit decks run on their own
--------------------------

The antenna deck without the drivers' diffusion credit found no marker on run
r37's ECO'd GDS (md5 7604909812893e1abce9d6449afe63d5) in 1,496 s on one core.
The full rule set with the extra rules was not run on it, since it takes about
3.5 h on one core; the run of run r33's GDS was lost with the machine it ran
on, before it had ended.
