r30: first complete release 2.0 layout
======================================

The block was built from synthesis to its views with 8 threads at commit
0142906, on the RTL of run r29. The clock trim stage and everything after it
were run again at commit 20f2af4, the ECO at a2c6c0d, and the column on that
ECO'd block. All three levels were signed off with ``--record``, which renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cranesbill_mis_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS cranesbill_mis_column: 30 passed; not applicable: frozen, rebuilt, faults, record
   clock_tree: FAIL 1 miss, first: slow: skew 0.312 ns over the release's 0.30 ns
   spares: PASS 80 clusters, 1280 spares of 61470 cells (2.08%), worst distance 166.71 um
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 145 s
   column_timing: PASS 6 sessions, worst boundary slack 0.130 ns, every group within the Liberty models' tolerance

Timing. Sign-off read +0.492 ns of setup at slow and +0.051 ns of hold at fast,
with 23.06 mW of clock power and 103.88 mW in all. The flow's last estimate at
the end of repair was +0.381 ns and its extracted final report +0.351 ns, so
sign-off read 0.11 ns above the flow here, where runs r24 to r27 read 0.16 to
0.19 ns below it. The setup margin of the repair stages stays 0.35 ns until the
release run measures the gap again.

Clock trim. The first layout's own clock check read 0.324 ns of skew at slow.
The trim's own estimate of the same routed block was 0.244 ns. The trim
annotated the extraction straight over the placement estimate, while the check
reads it back through a SPEF. With the SPEF read back, the trim's session gave
exactly the check's arrivals:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - sink, slow, derates off
     - trim, direct
     - trim, SPEF
     - own check
   * - ``u_stage1/u_buffer/u_macro/A_CLK``
     - 1.763
     - 1.559
     - 1.559
   * - ``u_range/g_group[0].g_member[7]...result_i[13]``
     - 1.764
     - 1.573
     - 1.573
   * - ``u_config/bank_write_data[4]``
     - 1.983
     - 1.883
     - 1.883

With that fixed, the trim still left 0.326 ns, because it counted a macro pin
at its arrival plus the lead at both ends, so the first north SRAM at 1.559 ns
was never the early end. Counting a macro at its own arrival early and with the
lead late, and never taking a macro past the earliest flop that captures its
read data (1.601 ns for stage 1), the trim moved that SRAM by +0.023 ns and the
own check read 0.312 ns. A second trim pass over that layout, run by hand and
not adopted, estimated 0.303 ns. The late end is the 24 flops behind the bank
write clock gate of the configuration crossing (1.883 to 1.886 ns, 0.05 ns
after every other sink). Their gate's subtree is a level deeper than the flops
around the gate, and the trim can only slow a leaf, so the fix belongs to the
tree stage. The miss stands in ``signoff/pending``.

Accident. A ``make eco-netlist`` and a ``make clock-stages`` started with 4
threads ran the floorplan to the clock tree stages again, because the thread
count is one of the stages' settings. Both were stopped during repair. The
route, trim and final databases stayed those of the 8-thread build, and the
later runs named the finished stages with ``make -o detail_route`` and
``make -o final_stage``. The stage clock checks before the route were therefore
not run for this layout.

ECO. The cone comparison found three endpoints with another function
(``ring_out_data[4]``, ``[5]``, ``[13]``) and mapped 33 gates onto 52 spare
gates. The first route left one Metal2 spacing marker between cluster 59's
rerouted tie net and a spare output obstruction, the case of run r25's cluster
73, so the boxed tie pin rule removed in release 1.4 was restored (240 boxed
pins, 102 spares held back). The route was then clean, with one spare diode
connected and the Via4 and Metal5 of both listed nets held. The frozen check
gave 0 cells added, removed, moved and resized, and 159 nets rerouted against
the change list's 159.

Column. Budgets taken again from the ECO'd block's hand-off SDC by
``make column-budgets``. The flat ``clk`` skew over every sink of the column was
0.330 ns at slow, the four instance pins within 6 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (r26)
     - r30
   * - setup at slow, hold at fast (block, sign-off)
     - +0.166, +0.054 ns
     - +0.492, +0.051 ns
   * - clock power, power (block)
     - 21.03, 96.38 mW
     - 23.06, 103.88 mW
   * - cells, utilization
     - 60,833, 52.81%
     - 61,470, 53.28%
   * - ``clk`` insertion and skew at slow (own check)
     - 1.860, 0.238 ns
     - 1.886, 0.312 ns
   * - ECO patch gates, tied-off gates, nets rerouted
     - 79, 36, 215
     - 52, 25, 159
   * - column setup at slow, hold at fast; flat ``clk`` skew at slow
     - +1.376, +0.144; 0.259 ns
     - +1.196, +0.158; 0.330 ns

Not run: the clean release run, the stage clock checks before the route, the
kit's extra DRC rules and the antenna deck without the drivers' diffusion
credit on this GDS.
