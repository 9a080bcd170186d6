r13 to r15: first sign-off runs of the column
=============================================

The column was built from its own netlist with ``make column-gds`` and judged
by ``signoff run signoff/cranesbill_mis_column.toml`` three times. The block in
each instance was release 1.0's (run r12), by its committed LEF and Liberty,
its GDS and its whole sign-off run, which the column's ``levels`` check found
passing. r13 and r14 were built at 4 threads from the work tree that became
commit f302174, r15 at 8 threads from commit adcfc85, with ``--record``.

r13 failed on four checks.

.. code-block:: text

   ERROR size         the configuration has no cells (the number of cells that the specification plans for this design)
   FAIL  routing      shorts: VSS to the obstruction of u_ch3 on Metal1 at 1152.000 11.450 um
   FAIL  parasitics   60 of 901 loaded nets have no or partial parasitics (unrouted or open?): link0_listen, ...
   ERROR record       runs/signoff.csv has no row for cranesbill_mis_column: run once with --record, and commit it

The short came from the rows of the south band, which ended at the bottom edge
of ``u_ch3``, so the Metal1 rail on the top row's edge lay 0.22 um inside the
block's Metal1 obstruction. The rows now stop one clearance short of the stack,
0.48 um at the sides and 0.42 um (half a rail and its spacing, rounded up to a
track) above and below, which makes the die 2,313.12 x 4,585.14 um instead of
2,312.16 x 4,585.14 um. r14 passed routing and failed on the other three.

The 60 nets between the instances (``link0`` to ``link2``) join where the
marker and ring pins of two instances touch, so the router adds no wire, and
the extraction gives a net without a wire no parasitics. Each such net now gets
a Metal2 strap of the pin width that lies on the two pin shapes alone, written
by ``flow/column/detail_route.tcl``. ``flow/column/check_route.py`` holds the
strap within the pins (its test of such a wire had never run, and read a Python
object that the bindings do not give). The column's locked limits give no
planned size, so its configuration sets four times the block's estimate, and
the size check counts only the column's own cells, none after synthesis. r15
gave SIGNOFF PASS and wrote the column's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 48 s
   PASS  slack        24 of 24 items passed, 52 s
   PASS  ir           2 of 2 items passed, 134 s
   PASS  routing      6 of 6 items passed, 331 s
   PASS  lvs          10 of 10 items passed, 361 s
   PASS  drc          3 of 3 items passed, 531 s
   SIGNOFF PASS cranesbill_mis_column: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - die (um)
     - 2,312.16 x 4,585.14
     - 2,313.12 x 4,585.14
   * - cells in the margin, without fill
     - 453
     - 453
   * - setup, slow (ns)
     - +1.821
     - +1.820
   * - hold, fast (ns)
     - +0.155
     - +0.155
   * - nets without parasitics
     - 60
     - 0
   * - router markers, shorts
     - 0, 1
     - 0, 0
   * - static drop, worst rail
     - 0.171%
     - 0.171%
   * - power on the workload (mW)
     - 449.4
     - 449.4

The column's own flat timing passed on r15's layout (worst boundary slack
+0.128 ns, ``clk`` skew 0.576 ns over every sink at slow). The DRC and LVS of
the column treat the block as a black box, checked inside by its own run, and
density was not checked.
