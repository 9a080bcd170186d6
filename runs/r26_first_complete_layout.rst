r26: first complete release 1.4 layout
======================================

The start block was built again from synthesis with the fixes of run r25 (macro
input buffers at detailed placement, delay cells on the spare flop shift hops,
``SETUP_MARGIN`` 0.35 ns), at commit 2bd21c4 with the stages unchanged since
(a rerun of every start stage at d6645de reported its inputs unchanged), with 8
threads. The metal-only ECO and the column were then built on it in the work
tree, and each level was signed off with ``--record``, which renewed
``runs/signoff.csv``. The globally placed database is again run r24's.

.. code-block:: text

   macro inputs buffered at the pin: 181
   widest macro input net: 55.1 um at u_stage2/u_buffer/u_macro/B_ADDR[6]
   [INFO RSZ-0032] Inserted 355 hold buffers.
   spare flop shift hops given a delay cell: 25
   worst slack max 0.356
   global_route   flow   both  global_route  setup WNS  -0.208 TNS    -1.357 (16 failing)  hold WNS   0.065
   router violations: 0
   before trim: 6803 sinks from 1.763 to 2.012 ns, skew 0.249 ns
   clock_tree: PASS insertion delay at most 1.860 ns, skew at most 0.238 ns over 6803 sinks at slow, typ, fast
   spares: PASS 80 clusters, 1280 spares of 60833 cells (2.10%), worst distance 166.71 um
   SIGNOFF PASS cranesbill_mis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Start block. The macro input buffers took the repair stage's slew buffers at the
macro inputs from 130 (release 1.3) to none, and the worst macro input slew from
63% to 36% of its limit. The setup repair ended at +0.356 ns on placement
parasitics, and sign-off read +0.166 ns, a gap of 0.19 ns. The worst hold path
at the fast corner is now a search lane's own hop (+0.054 ns). The clock trim
swapped 49 leaf drivers, and its held route undid the swaps at 27 nets in
violation, as in release 1.3. Every own check passed: scan shift through 9
chains of 7,233 flops, the four-state reset simulation, pin matching, outline
at 52.81% and the Liberty models (1,263 arcs, worst 0.15% off).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3 (r24)
     - release 1.4 start (r26)
     - goal
   * - setup slack, slow / typical / fast
     - +0.200 / +2.550 / +3.019 ns
     - +0.166 / +2.510 / +2.997 ns
     - slow at least +0.161 ns
   * - hold slack, slow / typical / fast
     - +0.212 / +0.101 / +0.040 ns
     - +0.233 / +0.120 / +0.054 ns
     - fast at least +0.026 ns
   * - ``clk`` insertion and skew at slow (own check)
     - 1.845, 0.259 ns
     - 1.860, 0.238 ns
     - at most 1.90, 0.30 ns
   * - ``clk`` skew at typical, fast (own check)
     - 0.165, 0.110 ns
     - 0.164, 0.119 ns
     - at most 0.30 ns
   * - ``clock_power_mw``
     - 20.62 mW
     - 21.03 mW
     - at most 22.0 mW
   * - ``power_mw``
     - 95.46 mW
     - 96.38 mW
     - at most 97.0 mW
   * - ``cell_area_um2``
     - 946,355 um2
     - 964,466 um2
     - at most 970,000 um2
   * - utilization (own outline check)
     - 52.10%
     - 52.81%
     - at most 55%
   * - spare share, worst distance (own check)
     - none
     - 2.10%, 166.71 um
     - at least 2%, at most 200 um
   * - static IR drop
     - 0.08%
     - 0.09% (1.05 mV)
     - at most 3%
