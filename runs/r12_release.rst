r12: release 1.0
================

Commit 95c74f0 was cloned into an empty build folder and
``make signoff NUM_CORES=8 RELEASE=1`` ran in one piece, the sign-off command
with ``--release``. It took 51 min 56 s.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis and its report
     - 33
   * - floorplan, scan replacement, grid, placement, scan chains
     - 140
   * - clock tree, repair
     - 116
   * - global route
     - 235
   * - detailed route
     - 1,053
   * - fill, final database, GDS and final reports
     - 215
   * - hand-off views
     - 101
   * - sign-off command
     - about 870
   * - own checks
     - about 350

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        39 of 39 items passed, 115 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cranesbill_mis: 31 passed; not applicable: frozen, levels, faults
   scan_shift: PASS 9 chains, 7153 flops, lengths 435 to 840, 30249 bits compared
   reset_sim: PASS no watched output unknown; 1371 clk and 245 ring_clk samples after release
   clock_tree: PASS insertion delay at most 1.919 ns, skew at most 0.555 ns over 6726 sinks at slow, typ, fast
   outline: PASS utilization 54.04%, die 2280.00 x 1140.00 um, ratio 2.0000
   pin_match: PASS 20 pairs, largest offset 0.000 um, one track 0.480 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_data[9] from ring_clk rise fall at fast 0.59% off

The final netlist and DEF equal run r11's byte for byte, and every figure of the
sign-off command equals r11's, so the committed views, written from r11, passed
the rebuilt check. The three not applicable: nothing is frozen, the macros are
the kit's SRAMs, and no project fault is listed.

.. list-table:: Model accuracy, worst arc per corner
   :header-rows: 1

   * - corner
     - arc
     - model (ns)
     - block (ns)
     - error
   * - slow
     - clear rb_q[8] from rst_n
     - 1.74758
     - 1.74832
     - 0.04%
   * - typical
     - setup scan_in[8] to ring_clk, falling data
     - 0.00115
     - 0.00115
     - 0.40%
   * - fast
     - hold ring_in_data[9] to ring_clk, falling data
     - -0.00049
     - -0.00049
     - 0.59%

On a copy of the typical model with the setup arcs of smp_i[0] scaled by 1.1
(``make check-model-scaled``, on the layout of r11) the check failed on those two
arcs and nowhere else.

Not run: the kit's extra DRC rules, which the sign-off command leaves out of a
release over 10,000 cells; density, which its DRC does not check.
