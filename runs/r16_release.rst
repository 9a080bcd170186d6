r16: release 1.1
================

Commit a13c5c6 was cloned into an empty build folder and
``make signoff NUM_CORES=8 RELEASE=1`` ran in one piece, both sign-off runs
with ``--release``. It built the block to GDS and its views, signed it off and
ran its own checks, then built the column from its own netlist to GDS, signed
it off and ran its flat timing. It took 59 min 44 s.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - block: synthesis to placement
     - 3 min 35 s
   * - block: clock tree, repair, global route
     - 5 min 48 s
   * - block: detailed route
     - 18 min 22 s
   * - block: fill, final database, GDS and final reports
     - 3 min 32 s
   * - block: hand-off views, with the pin limits
     - 4 min 38 s
   * - block: sign-off command
     - about 9 min
   * - block: own checks
     - about 5 min
   * - column: netlist to GDS
     - 1 min 42 s
   * - column: sign-off command
     - about 6 min
   * - column: flat timing
     - about 3 min

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cranesbill_mis: 31 passed; not applicable: frozen, levels, faults
   scan_shift: PASS 9 chains, 7153 flops, lengths 435 to 840, 30249 bits compared
   reset_sim: PASS no watched output unknown; 1371 clk and 245 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.919 ns, skew at most 0.555 ns over 6726 sinks at slow, typ, fast
   outline: PASS utilization 54.04%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_data[9] from ring_clk rise fall at fast 0.59% off
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS cranesbill_mis_column: 31 passed; not applicable: frozen, rebuilt, faults
   column_timing: PASS 6 sessions, worst boundary slack 0.128 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

Block
-----

The block's final DEF and netlist equal those of release 1.0 (run r12) byte for
byte. Its GDS has the same size, and a comparison record by record found only
the time stamps of the library and of its 380 cells different. Every figure of
the sign-off command equals r12's, the simulation time aside. The
block's flow inputs changed in three ways since r12, none of which moves the
layout: its design file is read from ``designs/``, the clock tree script
computes a tap's stage delay in one procedure, and the views stage writes pin
limits into the Liberty models. The committed views passed the rebuilt check,
with the three Liberty files rewritten and the LEF, SDCs and pin order
unchanged.

.. list-table:: Block, release 1.0 and 1.1
   :header-rows: 1

   * - figure
     - r12
     - r16
   * - setup, slow / typical / fast (ns)
     - +0.161 / +2.758 / +2.998
     - +0.161 / +2.758 / +2.998
   * - hold, slow / typical / fast (ns)
     - +0.180 / +0.099 / +0.026
     - +0.180 / +0.099 / +0.026
   * - own clock check, slow: insertion, skew (ns)
     - 1.919, 0.555
     - 1.919, 0.555
   * - power (mW), drop VDD / VSS
     - 112.3, 0.117% / 0.122%
     - 112.3, 0.117% / 0.122%
   * - mutants, coverage
     - 27 of 30, 18 of 20; 99.7%, 97.7%
     - 27 of 30, 18 of 20; 99.7%, 97.7%
   * - Liberty pin limits
     - none
     - every input and output
   * - model accuracy, worst arc slow / typical / fast
     - 0.04% / 0.40% / 0.59%
     - 0.04% / 0.40% / 0.59%

Column
------

The column's layout equals that of r15 (the DEF byte for byte), and every figure
of its sign-off run equals r15's, the simulation time aside, so the record check
passed against the figures that r15 wrote.

.. list-table:: Column
   :header-rows: 1

   * - figure
     - r16
   * - die, margin cells (without fill)
     - 2,313.12 x 4,585.14 um, 449 cells of 6,893 um2
   * - setup, slow, hand-off budgets from the instance pins (ns)
     - +1.820
   * - hold, fast (ns)
     - +0.155
   * - coverage of the block's RTL through the column, lines and branches
     - 96.7%, 92.8%
   * - mutants of the column's RTL
     - 27 of 30
   * - power on the workload (mW)
     - 449.4, of which the four instances 449.2
   * - signal wire, Metal2 to Metal5 (um)
     - 23,925

The flat timing, run on the column's final netlist with the block's final
netlist and parasitics in each instance, met every port budget of the
specification against the mean register arrival of all four instances, at
slow, typical and fast in both modes. Its worst slacks:

.. list-table:: Flat timing, ``func``
   :header-rows: 1

   * - group
     - setup, slow (ns)
     - hold, fast (ns)
   * - samples in, worst channel
     - +2.529
     - +0.345
   * - range bins out, worst channel
     - +2.386
     - +0.128
   * - scan in / out, worst channel
     - +2.092 / +2.201
     - +0.308 / +0.140
   * - markers in / out
     - +2.035 / +1.839
     - +0.369 / +0.357
   * - ring in / out
     - +17.458 / +19.459
     - +0.363 / +0.359
   * - markers between instances, worst link
     - +3.909 (``u_ch1`` to ``u_ch2``)
     - +0.563 (``u_ch1`` to ``u_ch2``)
   * - ring between instances, worst link
     - +33.966 (``u_ch1`` to ``u_ch2``)
     - +0.724 (``u_ch1`` to ``u_ch2``)

.. list-table:: Clocks over every sink of the column, from the column's clock ports, no derates
   :header-rows: 1

   * - clock
     - corner
     - insertion (ns)
     - skew (ns)
     - instance pins within
   * - ``clk``
     - slow / typical / fast
     - 2.527 / 1.644 / 1.141
     - 0.576 / 0.380 / 0.260
     - 4 / 4 / 3 ps
   * - ``ring_clk``
     - slow / typical / fast
     - 1.692 / 1.106 / 0.782
     - 0.273 / 0.181 / 0.140
     - 8 / 8 / 7 ps

The flat slacks and those on the block's Liberty models, both without derates,
differ by at most 24 ps in any path group. ``make check-column-timing-bad``,
which doubles every capacitance of ``u_ch2``, failed with 19 misses on the same
layout.

Drop
----

The column's drop and the block's own drop add. The sign-off command's static
analysis of the column, fed over its TopMetal2 pins at the workload's power,
gives each instance's drop at the instance's supply terminal. The block's own
run gives the drop inside the block from its TopMetal1 stripes.

.. list-table:: Static drop at the workload's power, typical corner
   :header-rows: 1

   * - rail
     - column grid at u_ch0 / u_ch1 / u_ch2 / u_ch3 (mV)
     - block's own (mV)
     - sum, worst instance
   * - ``VDD``
     - 2.050 / 2.054 / 2.056 / 2.057
     - 1.40
     - 3.46 mV, 0.288%
   * - ``VSS``
     - 2.055 / 2.057 / 2.057 / 2.055
     - 1.46
     - 3.52 mV, 0.293%

The drop in the margin's rows is at most 1.05 mV. Both sums are well within the
specification's 3%. The per-instance figures were read from the sign-off
command's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the column.

Not run or not checked
----------------------

Density, which the sign-off DRC does not check. The column's DRC and LVS treat
the block as a black box, checked inside by the block's own run.

Extra DRC rules of the block
----------------------------

The sign-off command leaves the kit's extra DRC rules out of a release over
10,000 cells, so they were run once on their own, on the copy of the block's
release GDS that the sign-off DRC of r12 checked (the same layout as r16's,
whose GDS differs only in its time stamps). The kit's runner ran the whole rule
set, extra rules included, in two parts and without density
(``run_drc.py --mp=2 --no_density``), beside the other runs of the day.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 10086.89 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:48:09

No rule of the main or the extra set found a marker. The extra rules ran on one
core for 2 h 48 min. Density was not run.
