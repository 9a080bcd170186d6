r17: release 1.1 after the flow clean-up
========================================

Commit 76499f0 changes only how the flow's scripts are shared: one stage macro
serves the block's and the column's stages, the three view scripts that read
Liberty text share one reader, and both grid stages share one supply check.
Because these are inputs of the block's grid and views stages and of the
column's grid stage, the release was run again. Commit 76499f0 was cloned into
an empty build folder and ``make signoff NUM_CORES=8 RELEASE=1`` ran in one
piece. It took 71 min 39 s, 12 minutes more than r16 because a CI run shared the machine for its first part.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 31 passed; not applicable: frozen, levels, faults
   scan_shift: PASS 9 chains, 7153 flops, lengths 435 to 840, 30249 bits compared
   reset_sim: PASS no watched output unknown; 1371 clk and 245 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.919 ns, skew at most 0.555 ns over 6726 sinks at slow, typ, fast
   outline: PASS utilization 54.04%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_data[9] from ring_clk rise fall at fast 0.59% off
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.128 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The block's final DEF and netlist, the column's final DEF, the three Liberty
models and every figure of both sign-off runs equal those of r16, the simulation times aside. The
committed views passed the rebuilt check unchanged, and the column's flat timing
report equals r16's line for line. The figures of the README, the integration
notes and the specification are therefore those of r16 and r17 alike, and are
cited as r17's.
