r23: release 1.3 from a clean checkout
======================================

The repository was cloned at 4008a7b into an empty build folder, beside a copy
of the lock, and ``make signoff NUM_CORES=8 RELEASE=1`` ran in one piece with an
empty HOME: the start block from synthesis to GDS and views, its sign-off run
and own checks, the clock check on every stage database, the ECO from the patch
step to its views, the ECO level's sign-off run and own checks, the column on
the ECO'd block, its sign-off run and its flat timing. It took 1 h 28 min on
8 threads, beside the kit's extra DRC rules on two cores.

.. code-block:: text

   before trim: 6726 sinks from 1.763 to 2.014 ns, skew 0.250 ns
   scratch route 1 left violations; swaps undone: 6
   cells swapped after the route: 24
   unchanged nets compared: 59468, differing: 0
           fail utilisation_pct/min: 52.095 (at least 53) [open: ...]
   SIGNOFF FAIL cranesbill_mis (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   clock_tree: PASS insertion delay at most 1.845 ns, skew at most 0.259 ns over 6726 sinks at slow, typ, fast, every tree cell drives a sink
   outline: FAIL utilization 52.10% is more than 1.0 points from 54.0%; utilization 52.10%, die 2280.00 x 1140.00 um, ratio 2.0000
   cones: 5 endpoints changed, 51 gates to add, 62 start nets reused
   eco: 55 cells added, 39 removed, 0 moved, 128 nets rerouted
   PASS  rebuilt      7 of 7 items passed, 0 s
           fail utilisation_pct/min: 52.099 (at least 53) [open: the ECO'd block, same cause: 52.10% (run r22)]
   SIGNOFF FAIL cranesbill_mis_eco (not signed off): 31 passed; failed: goals; not applicable: levels, faults
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst clear rb_q[6] from rst_n fall fall at fast 0.09% off
           fail cranesbill_mis: build/signoff/cranesbill_mis_eco/report.json says FAIL
   SIGNOFF FAIL cranesbill_mis_column (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.116 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The clean build gave the figures of run r22 at every level. The databases of
placement, clock tree and repair have the same checksums as r22's, so the clock
tree script's new centroid procedure changed nothing. The trim, which now holds
the router's minimum-area patches at full size, chose and kept the same 24 of
30 swaps as in r22. With ``--release`` a pending row is not accepted, so each
level fails on the one open item, utilization 52.10% against the band of 53 to
55%, and the column fails its level check on the ECO level's report. Every
other check of the three levels passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (sign-off unless noted)
     - start block
     - ECO'd block
   * - setup at slow, typical, fast (ns)
     - +0.200, +2.550, +3.019
     - +0.200, +2.549, +3.019
   * - hold at slow, typical, fast (ns)
     - +0.212, +0.101, +0.040
     - +0.212, +0.101, +0.040
   * - ``clk`` insertion / skew at slow, typical, fast (own check, ns)
     - 1.845/0.259, 1.204/0.165, 0.833/0.110
     - 1.845/0.260, 1.204/0.165, 0.833/0.110
   * - power: clock, sequential, combinational, macros, leakage (mW)
     - 20.62, 33.26, 14.38, 27.19, 0.012
     - 20.62, 33.26, 14.39, 27.19, 0.013
   * - total power on the workload (mW)
     - 95.46
     - 95.46
   * - cell area (um2), utilization
     - 946,355, 52.10%
     - 946,455, 52.10%
   * - static IR drop
     - 0.08%
     - 0.08%

Own clock check on the stage databases (``make clock-stages``), at slow:
1.472/0.289 ns after the tree, the repair and the global route (placement
parasitics), 1.849/0.260 ns after the detailed route and 1.845/0.259 ns after
the trim (extracted). The column, on the ECO'd block: setup +1.446 ns at slow,
hold +0.144 ns at fast, 382.1 mW, drop 0.15%. Its flat timing gave a ``clk``
insertion of 2.472, 1.567 and 1.061 ns and a skew of 0.286, 0.168 and 0.113 ns
at slow, typical and fast over 26,904 sinks, with the four instance clock pins
within 4 ps. ``ring_clk`` has 0.435 ns of skew at slow over the column.

Checks run on their own
-----------------------

These ran on the GDS of run r22. The ECO'd block's DEF of r23 is byte-identical
to r22's, so they hold for r23's layout.

The kit's full rule set without density (``run_drc.py --mp=2 --no_density``)
on the ECO'd block's GDS as the sign-off DRC checked it, 2 h 33 min, most of it
the extra rules on one core:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 9191.13 seconds (including execution, analysis, and reporting)

Density (``run_drc.py --density_only``) on the same GDS fails every minimum,
because the block carries no metal or active fill:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - density over the die
     - minimum
   * - Activ
     - 24.9%
     - 35%
   * - Metal1, Metal2, Metal3
     - 19.8%, 7.6%, 8.7%
     - 35%
   * - Metal4, Metal5
     - 10.7%, 4.9%
     - 35%
   * - TopMetal1
     - 5.7%
     - 25%

The window rules (800 um windows) fail on the same layers. The block is
delivered without fill, so these layers stay under their minimum density
unless fill is added over the block, at the SoC or in a later release.

The kit's antenna deck, with the credit that it gives to a driver's diffusion
taken out, ran on the column's GDS with the blocks merged in (15 min on one
core). It marks one gate inside the stage 1 period buffer's SRAM of the block
cell (given at ``u_ch3``), on the tie net of ``B_BIST_CLK`` or ``B_BIST_MEN``
(their pins stand 0.5 um apart), at a cumulative ratio of 200.5 from Metal3 up
against 200. The SRAM's own GDS alone gives no marker. The kit's own deck and
the sign-off antenna check pass the gate, because the tie cell's output
diffusion protects it, and it was left as it is.

Not run: the kit's extra rules and density on the column's GDS.
