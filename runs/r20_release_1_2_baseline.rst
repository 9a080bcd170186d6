r20: release 1.2 baseline for release 1.3
=========================================

Release 1.3 re-spins the block from the clock tree on, so release 1.2's power
split and clock tree are recorded here before the first new layout. Run r19's
sign-off reports went with its clone. The work tree's build of release 1.2
(commit a4ae6e5, the same layout as r19: power, setup and hold agree with r19 to
the last printed digit) was therefore measured again with the sign-off
command's power check alone::

   signoff run signoff/cranesbill_mis.toml --only power --out build/signoff/baseline_power -j 4
   signoff run signoff/cranesbill_mis_eco.toml --only power --out build/signoff/baseline_eco_power -j 4

.. code-block:: text

   PASS  power        4 of 4 items passed, 202 s
   figures: power_mw=112.29
   SIGNOFF PARTIAL cranesbill_mis (not signed off): 1 passed; not run: ...
   figures: power_mw=112.27
   SIGNOFF PARTIAL cranesbill_mis_eco (not signed off): 1 passed; not run: ...

Power on the workload, from the sign-off power check:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part (mW)
     - start block
     - ECO'd block
   * - clock
     - 37.36
     - 37.34
   * - sequential
     - 33.34
     - 33.34
   * - combinational
     - 14.40
     - 14.40
   * - macros
     - 27.19
     - 27.19
   * - leakage
     - 0.014
     - 0.014
   * - total
     - 112.29
     - 112.27

The clock goal of release 1.3, 25% below release 1.2, is therefore 28.0 mW.

Clock network cells of the ECO'd block, counted on its final database by master
and name (cells with an input on a clock net, hold buffers by their name):

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - kind
     - cells
     - area (um2)
     - masters
   * - tree buffers (trunk, H-tree, leaves, gate drives, macro feeds)
     - 1,605
     - 70,538
     - 1,501 ``sg13g2_buf_16``, 104 ``sg13g2_buf_8``
   * - dummy loads (``clkload*``, output unconnected)
     - 812
     - 12,599
     - 91 ``buf_16``, 162 ``buf_8``, 207 ``inv_4``, 16 ``inv_8``, 153 ``inv_2``, 183 ``inv_1``
   * - delay buffers (region and gate delays, and the tree builder's own)
     - 19
     - 862
     - ``sg13g2_buf_16``
   * - clock gate feeds
     - 9
     - 408
     - ``sg13g2_buf_16``
   * - clock gates
     - 125
     - 3,856
     - ``sg13g2_slgcp_1``
   * - hold buffers
     - 671
     - 10,957
     - ``sg13g2_dlygate4sd3_1``

Not measured here: the clock check and timing, which r19 recorded (``clk``
insertion and skew 1.918 and 0.555 ns at slow, setup +0.161 ns at slow, hold
+0.026 ns at fast).
