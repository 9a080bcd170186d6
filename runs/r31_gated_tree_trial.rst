r31: large clock gates in the tree
==================================

On the routed block of commit 20f2af4 the own clock check reads 0.312 ns of
``clk`` skew at slow, over the release bar of 0.30 ns. The latest sinks are the
24 flops behind the clock gate ``u_config/u_bank_gate`` (``bank_write_data`` and
``bank_write_address``), about 0.05 ns after every other sink. The clock trim
cannot pull them in, because no pad and no cell that can be made faster sits
above their leaf buffers.

Both flows were built from scratch with 8 threads: ``make cts``, then ``make
route final`` and ``make check-clock``. This run is the flow of commit c767853.
The unchanged flow was rebuilt from an export of commit 20f2af4 for this record,
and its tree stage gave the same clock report as before (insertion 2.082, skew
0.256, mean 1.949 ns).

Cause
-----

The tree builder gives every gate over eight flops a root buffer and a level of
leaf buffers. The gate feed step of the tree stage then feeds a gate that is
more than 0.1 ns late from a net higher up, but only where that net misses the
wanted arrival by less than the lateness. The bank gate was 0.152 ns late, and
every net above it with room missed by more, so the gate stayed on
``clknet_leaf_23_clock_centre_2``. Its flops were clocked through that leaf
buffer, the gate, the root buffer and a second leaf buffer. That is one level
more than the stage 3 code groups on the same leaf (gate and drive buffer). The
balance step only adds delay, so the group stayed at the late end.

At the tree stage the group is seen as late only with the clock wires. The own
check on a placed database estimates the parasitics before it propagates the
clocks, so the clock nets get no wire, and there the bank flops read 1.374 ns,
below the latest sinks (1.407 ns). With the clock wires estimated, as the tree
stage and its clock report use them, and without derates, the same database
reads:

.. code-block:: text

   u_config/u_bank_gate   24 flops   1.952 .. 1.983 ns   latest of all 6,931 sinks
   next latest            u_stage1/g_code[20] drive buffer   1.957 ns

Trials
------

Each change was first made on the bank gate alone in a scratch session on the
unchanged tree stage's database, with clock wires and without derates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - change
     - bank write flops (ns)
     - largest shift of the other sinks (ns)
   * - none
     - 1.952 to 1.983
     - 0
   * - root buffer removed, gate drives the four leaf buffers
     - 2.174 to 2.208
     - 0
   * - gate wired to ``clknet_0_clock_centre_2``
     - 1.593 to 1.625
     - +0.040
   * - ``sg13g2_buf_16`` at the gate, from that net
     - 1.710 to 1.741
     - +0.050
   * - ``sg13g2_buf_8`` at the driver of that net
     - 1.696 to 1.728
     - +0.008

The gate cell (``sg13g2_slgcp_1``, the only size) is too weak to drive the leaf
buffers itself. Without the root buffer their inputs switch in 0.42 ns at slow,
so removing it makes the group later. A long wire from the gate to a shared net
slows every other branch of that net.

In the full tree stage, a buffer at the driver of ``clknet_0_clock_centre_2``
still made the clock report worse (insertion 2.079, skew 0.280 ns). The need of
the frame and snapshot gate feeds fell just under the smallest pad, so the
balance left them without the pads that had isolated their ``sg13g2_buf_16``
inputs, and the small code gates below that net came up to 0.03 ns later. Fed
from the centre tap instead, the tree stage improved and the block was routed.

Fix
---

After the gate feed step, a gate over more than eight flops that is still fed
from a leaf buffer of the tree builder gets an ``sg13g2_buf_8`` of its own. It
is fed from the highest net of its region with room, at least two levels above
the gate's leaf, and placed at that net's driver, so the long wire to the gate
loads no other branch. The balance then pads it back to the target. In this
block only the bank gate qualifies. It is fed from ``clock_centre_2``, 355 um
away, and the balance put a ``sg13g2_dlygate4sd1_1`` ahead of the feed and an
``sg13g2_buf_4`` ahead of three of its four leaf buffers. Routed, the feed wire
adds 11 ps and the gate's clock pin switches in 0.064 ns at slow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 20f2af4
     - this run
   * - tree stage clock report at slow: insertion, skew
     - 2.082, 0.256 ns
     - 2.054, 0.228 ns
   * - tree stage own check at slow, no clock wires: insertion, skew
     - 1.407, 0.284 ns
     - 1.452, 0.339 ns
   * - clock trim at slow: skew before, after as estimated
     - 0.332, 0.308 ns
     - 0.285, 0.261 ns
   * - own check at slow: insertion, skew
     - 1.889, 0.312 ns
     - 1.840, 0.268 ns
   * - own check at typical: insertion, skew
     - 1.228, 0.197 ns
     - 1.202, 0.173 ns
   * - own check at fast: insertion, skew
     - 0.848, 0.126 ns
     - 0.846, 0.127 ns
   * - bank write flops at slow
     - 1.865 to 1.889 ns
     - 1.696 to 1.808 ns
   * - latest sink at slow
     - ``u_config/bank_write_data[4]``
     - ``u_stage3/replay_listen`` (1.840 ns)
   * - tree cells without a sink
     - 0
     - 0
   * - ``clk`` tree cells (own check)
     - 1,880
     - 1,872
   * - buffers, delay cells on clock nets, final
     - 1,886, 21
     - 1,876, 23
   * - final setup, hold at slow (``func``)
     - +0.351, +0.229 ns
     - +0.313, +0.229 ns
   * - final setup, hold at fast (``func``)
     - +2.320, +0.027 ns
     - +2.377, +0.040 ns
   * - router violations after detailed route, after the trim's route
     - 0, 0
     - 0, 0

The own check passes at every corner with the release bars. In both flows the
trim's first scratch route left violations (38 here, 67 in 20f2af4), the swaps
at them were undone, and the second route was clean, as the trim intends. The
worst setup path at slow is now ``u_rst_sync/sync_second`` to
``u_code_bank/pin_read`` (+0.313 ns), launched in the east region and captured
in the south-west, away from the changed branch. That loss of 0.038 ns was not
traced further.

Sign-off
--------

The block of this run was then taken through the rest of the release with the
ECO of commit a2c6c0d merged (52de11d): the clock trim ran again because its
scratch route script had changed, and gave a byte-identical database. The block,
the ECO'd block and the column were signed off with ``--record``, which renewed
``runs/signoff.csv``, and every own check ran.

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cranesbill_mis_eco: 31 passed; not applicable: levels, faults, record
   clock_tree: PASS insertion delay at most 1.840 ns, skew at most 0.268 ns over 6931 sinks at slow, typ, fast, every tree cell drives a sink
   spares: PASS 80 clusters, 1280 spares of 61441 cells (2.08%), worst distance 166.71 um
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst hold ring_in_first from ring_clk rise fall at fast 0.54% off
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; 34 layers compared in 418 s
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 54 spares used (2 of them diodes), 25 gates tied off, 134 nets rerouted

The block read +0.375 ns of setup at slow and +0.051 ns of hold at fast,
23.09 mW of clock power and 103.91 mW in all. The ECO'd block read +0.347 ns
and +0.051 ns. The stage clock checks read 0.339 ns of skew at the tree, repair
and global route stages (placement parasitics, figures only), 0.285 ns after the
detailed route and 0.268 ns after the trim. The column, built on
this ECO'd block with its budgets taken again, read a flat ``clk`` skew of
0.280 ns at slow over every sink, with the four instance pins within 4 ps, and
its flat timing passed. Its first sign-off run was started while the ECO level's
sign-off still ran and had emptied its folder, so the power, IR and levels
checks found no ECO report and failed. Run again after it, the column gave SIGNOFF PASS (30 passed) with +1.291 ns of setup at slow and +0.157 ns of hold at fast.

Not checked
-----------

The own check on a placed database still leaves the clock wires out. Its tree
stage figures count the pads but not the wires that they make up for, so they do
not predict the routed block. On 20f2af4 it put the bank flops below the latest
sinks, and routed they were the latest. No clean release run was made from
these commits, and the kit's extra DRC rules and the antenna deck without the
drivers' diffusion credit were not run on this GDS.
