r08: repair at the SRAM inputs and a clean sign-off run
=======================================================

Commit 5f3ce84 answers the two misses of run r07 in the repair stages. After the
clock tree, every SRAM input above half its Liberty slew limit (0.595 ns at the
slow corner) gets a buffer at the pin, 122 in all, and repair_design runs again
after global routing; the stage fails if any SRAM input is over its limit. Hold
is repaired with the slow, typical and fast corners loaded and 0.15 ns more
margin at the macro clock pins, since sign-off extracts with maximum RC at the
slow corner and minimum RC at the fast one (356 hold buffers, against 221
before). The flow's extracted timing then read the worst SRAM input at 68% of
its slew limit and its hold at +0.197 ns fast.

``signoff run signoff/cranesbill_mis.toml --record`` on that layout
(``build/signoff/full3``) passed every check it ran. Its only failures were the
three rows of signoff/pending, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical  fail pending/*: nothing fails under the pending row cranesbill_mis:electrical: remove the row
   FAIL  slack       fail pending/*: nothing fails under the pending row cranesbill_mis:slack: remove the row
   FAIL  record      fail pending/*: nothing fails under the pending row cranesbill_mis:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared

The rows were removed, runs/signoff.csv was committed, and the same layout was
run again without them (``build/signoff/full4``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup slack slow, typical, fast (ns)
     - +0.396, +2.858, +3.027
     - +0.478, +2.857, +3.028
   * - hold slack slow, typical, fast (ns)
     - -0.114, -0.015, -0.067
     - +0.219, +0.130, +0.054
   * - SRAM inputs over their slew limit
     - 2
     - 0
   * - cells without fill, area
     - 59,835, 1,006,645 um2
     - 60,086, 1,010,588 um2
   * - utilization
     - 54.49%
     - 54.64%
   * - power, static IR drop
     - 112.8 mW, 0.12%
     - 112.9 mW, 0.12%
   * - clock latency, skew, port skew (sign-off)
     - 1.687, 0.401, 0.101 ns
     - 1.687, 0.397, 0.103 ns

The project's own checks on this layout (``make own-checks``) passed: nine
chains, 7,153 flops and 30,249 bits shifted without a mismatch; no control
output unknown after reset; clock insertion at most 1.865 ns and skew at most
0.514 ns over 6,726 sinks including the eight SRAM clock pins; utilization
54.64% at a ratio of 2.0000; 20 of 20 pin pairs at offset 0.

Not run: the kit's extra DRC rules (left out of the routine run, as at a
release over 10,000 cells), the hand-off views and the model accuracy check.
