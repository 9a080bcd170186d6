r32: release run of 76fabad, another layout than run r31
=========================================================

The repository was cloned at 76fabad into an empty build folder, beside a copy
of the lock, with an empty HOME, and ``make signoff NUM_CORES=8 RELEASE=1`` ran
in one piece in 2 h 04 min, beside the kit DRC runs on run r31's GDS and a CI
run. It exited with status 2: the start block signed off, the ECO level and the
column did not.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL cranesbill_mis_eco (not signed off): 31 passed; failed: rebuilt; not applicable: levels, faults
   SIGNOFF FAIL cranesbill_mis_column (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   column_timing: FAIL 16 misses, first: ring_in func slow setup: flat 13.104 ns against 12.988 ns on the models, no derates

Every other own check passed: at the start block clock insertion 1.839 ns and
skew 0.267 ns at slow, scan shift (31,185 bits), four-state reset, outline
(53.27%), pin match, model accuracy (worst 0.13%), spares (2.08%, 166.71 um);
at the ECO'd block the same with insertion 1.840 ns, skew 0.268 ns and model
accuracy 0.24%; the mask list (Metal1 to Metal4, Via1 to Via3). The ECO took 54
spares (2 of them diodes), tied off 25 gates, rerouted 134 nets and added,
removed, moved and resized no cell. Sign-off figures: setup +0.378 ns at the
start block, +0.353 ns at the ECO'd block, hold +0.051 ns at fast, clock power
23.09 mW, power 103.91 mW, cell area 976,042 um2; at the column setup +1.291
and hold +0.157 ns. The record check, against run r31's figures in
``runs/signoff.csv``, passed at every level.

Cause
-----

The layout is not run r31's. The ECO level's ``rebuilt`` check found the LEF
and the three Liberty models in ``views/`` (run r31's) unequal to this run's
(``ring_in_first`` setup at slow 4.681 ns committed against 4.620 ns here); the
pin order and both hand-off SDCs were equal. The column failed ``levels``
because the ECO level failed, and its flat timing, which compares the column
with the committed Liberty models, missed by up to 0.116 ns for the same
reason.

The databases equal run r31's up to the scan chain stage and differ from the
detailed placement on. The detailed placement stage, repeated on this run's
input in a separate folder, gave one of two databases: HPWL after
``optimize_mirroring`` 2,239,729.0 um five times in eight, this run's, and
2,239,741.4 um three times, run r31's, with HOME set or empty and with address
space randomisation on or off. The database written just before the mirroring
was the same in three repeats, and ``optimize_mirroring`` on that database
read into a new session gave the first result six times in six. The repair
stage, repeated twice on this run's clock tree database, gave a third and a
fourth database, with the logs equal up to the HPWL after its two mirroring
steps. The mirroring thus depends on what the session ran before it, which the
resizer's threads make vary.

Change
------

From commit dd60bbc the flow's ``mirror_cells`` writes the database, runs
``optimize_mirroring`` in a new session on it (``flow/mirror.tcl``) and sets
the orientations and locations that changed. Detailed placement then gave this
run's database twice, and the repair stage gave one database in two repeats.
The layout changes with it, so the committed views are written again from a
build of that commit (run r33) before the next release run.
