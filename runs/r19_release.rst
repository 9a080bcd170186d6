r19: release 1.2
================

The repository was cloned at 7498e13 into an empty build folder, beside a copy
of the lock, and ``make gds final views`` built the start block there. The clone
was then brought to f8f5a57, which changes no input of the start's stages, and
``make signoff NUM_CORES=8 RELEASE=1`` ran in one piece: the start block's
sign-off run and own checks, the ECO from the patch step to its views, the ECO
level's sign-off run and own checks, the column on the ECO'd block, its sign-off
run and its flat timing. The start's build took 56 min; the ``make signoff``
target took 52 min 30 s, beside a CI run for part of it.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_tree: PASS insertion delay at most 1.919 ns, skew at most 0.555 ns over 6726 sinks at slow, typ, fast
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_data[9] from ring_clk rise fall at fast 0.59% off
   cones: 3973 endpoints restructured, 3969 of them proved equal
   cones: 4 endpoints changed, 36 gates to add, 53 start nets reused
   netlist change: 40 cells added, 33 removed, 112 nets changed, 32 routed nets gone
   router violations: 0
   unchanged nets compared: 59560, differing: 0
   eco: 40 cells added, 33 removed, 0 moved, 112 nets rerouted
   SIGNOFF PASS cranesbill_mis_eco: 32 passed; not applicable: levels, faults
   scan_shift: PASS 9 chains, 7153 flops, lengths 435 to 840, 30249 bits compared
   reset_sim: PASS no watched output unknown; 1371 clk and 245 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.918 ns, skew at most 0.555 ns over 6726 sinks at slow, typ, fast
   outline: PASS utilization 54.04%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_data[8] from ring_clk rise fall at fast 0.46% off
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.128 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The start block's final DEF, netlist and database equal those of r17 (md5), so
the ECO starts from release 1.1 exactly. The ECO'd block's final DEF and netlist
equal those of r18's second layout, and its views equal the committed ones, so
the rebuilt check passed 7 of 7. The frozen check kept ports, pins, pin order,
outline, placement and the clock tree, with the 33 listed removals, and gave
the figures that the goals bound: 40 cells added, 33 removed, 0 moved and 144
nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (r17)
     - release 1.2 (r19)
   * - setup slack, slow / typical / fast (ns)
     - +0.161 / +2.758 / +2.998
     - +0.161 / +2.761 / +2.998
   * - hold slack, slow / typical / fast (ns)
     - +0.180 / +0.099 / +0.026
     - +0.180 / +0.099 / +0.026
   * - ``clk`` insertion / skew at slow, own check (ns)
     - 1.919 / 0.555
     - 1.918 / 0.555
   * - ``clk`` insertion / skew at typical (ns)
     - 1.281 / 0.376
     - 1.280 / 0.376
   * - ``clk`` insertion / skew at fast (ns)
     - 0.916 / 0.264
     - 0.916 / 0.264
   * - port skew, sign-off (ns)
     - 0.150
     - 0.149
   * - power on the workload (mW)
     - 112.3
     - 112.3
   * - synthesized cells, sign-off count
     - 44,970
     - 44,994
   * - model accuracy, worst arc
     - 0.59%
     - 0.46%
   * - column ``clk`` insertion / skew at slow, flat (ns)
     - 2.527 / 0.576
     - 2.526 / 0.576
   * - column setup, slow / hold, fast, sign-off (ns)
     - +1.820 / +0.155
     - +1.821 / +0.155
   * - worst ring link between instances, setup at slow, flat (ns)
     - +33.966
     - +32.242
   * - column IR drop, column and block (mV)
     - 2.05 + 1.46
     - 2.06 + 1.46
   * - drivers without parasitics in the flat timing
     - 938 an instance
     - 937 an instance

The ring link between instances lost 1.7 ns of its 33 ns of setup slack,
because its worst path now runs through the ECO's read multiplexer into
``ring_out_data[5]``. The flat timing's drivers without parasitics are one fewer
in each instance, the removed buffer. The column's record figures of r15 still
held within 2%, so ``runs/signoff.csv`` keeps them.

Not run: density, and the kit's extra DRC rules on the ECO'd GDS. The hand-off
budgets of the ECO'd block moved by 1 ps, and the column's constraints keep
release 1.1's figures.
