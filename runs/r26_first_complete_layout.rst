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

Metal-only ECO. The cone comparison found the 4 endpoints of 0x1430
(``u_ring/ring_out_data[4]``, ``[5]``, ``[10]`` and ``[12]``) and 40 gates in
their new cones, which the mapping put on 74 gates of the spare types, proved
equal to the synthesized cones. With 5 ``sg13g2_buf_4`` for start nets that
would pass 8 loads, 79 patch gates were assigned to spares in 19 clusters, and
36 start gates left without a load were tied off in place.

.. code-block:: text

   spare map: 4 outputs proved equal to the synthesized cones (40 gates), with 74 gates of spare types
   netlist change: 79 patch gates, 36 gates tied off, 166 nets to reroute, 34 routed nets gone, 4 with Via4 or Metal5 wiring (8 Via4, 4 Metal5 shapes)
   spare pins: 3440 on 1280 spare cells, 78 without a free Metal2 landing (629 with the tie nets held)
   start cells moved: 0, added 0, removed 0, resized 0
   spare_60_diode on net19345 at spare_60_o21ai/A1, 8.9 um away
   held5 nets whose Via4 or Metal5 shapes differ: 0
   unchanged nets compared: 59670, differing: 0
   obstructions compared: 3016, removed: 264, differing: 0
   mask_list: PASS changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   SIGNOFF PASS cranesbill_mis_eco: 31 passed; not applicable: levels, faults, record

The held route (findings S2 and S3) kept the 8 Via4 and 4 Metal5 shapes of the
four listed nets exactly. Two of them, ``_32460_`` and ``_32588_``, are outputs
of tied-off gates, which keep their net so that its Metal5 stays; the route cut
their wiring below back to the driver. The first scratch route left one antenna
violation, which the nearest free spare diode repaired. Of the 3,440 spare pins
of the start database, 78 have no free Metal2 landing by the assignment's test
with the tie nets as the ECO sees them (629 with the tie nets held as well).
The frozen check gave 0 cells added, removed, moved and resized and 215 nets
rerouted against the goal of 215 (181 routed, 34 gone with the outputs of
tied-off gates), with Via4, Metal5, TopVia1, TopMetal1 and the base layers
unchanged. The route took 456 s.

Two trials came before this ECO. The first, with the route's obstruction
removal duplicated in the assignment, gave the same assignment and route. The
second carried a rule that blocked pins boxed in by spare output obstructions
(found on run r25's start, where one tie net route had left a Metal2 marker)
and held back the spares next to them. On this start it took other spares for
several gates, and one start net that gained two far spare loads broke the
slew limit at slow (9 pins at 2.606 ns against 2.507) in sign-off's electrical
check. The rule was taken out again (commit 83a7d8a), since the route without
it is clean here.

Column. The column's port budgets were taken again from the ECO'd block's
hand-off SDC by the new budget script (``clk`` 1.727 and 0.744 ns, ``ring_clk``
0.868 and 0.395 ns of insertion at slow and fast), and the column was built on
the ECO'd block.

.. code-block:: text

   column_timing: PASS 6 sessions, worst boundary slack 0.116 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns
   SIGNOFF PASS cranesbill_mis_column: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - column figure
     - release 1.3 (r24)
     - release 1.4 (r26)
   * - ``clk`` insertion and skew, flat, slow
     - 2.472, 0.286 ns
     - 2.484, 0.259 ns
   * - ``ring_clk`` skew, flat, slow
     - 0.435 ns
     - 0.349 ns
   * - instance clock pin spread
     - 4 ps or less
     - 4 ps or less
   * - setup slow, hold fast (sign-off)
     - +1.446, +0.144 ns
     - +1.376, +0.144 ns
   * - power on the workload
     - 382.1 mW
     - 385.9 mW

The antenna deck without the drivers' diffusion credit, run on its own on this
ECO'd GDS (md5 0e54dc77), gave no marker in 907 s on one core.

Own checks added in this release, each seen to fail on a bad input before it
was used here:

.. code-block:: text

   spares: FAIL no spare clusters (no instance named spare_K_*); spare share 0.00% is below 2.0%; 0 clusters, 0 spares of 59425 cells (0.00%)
   mask_list: FAIL differ but must not: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Via4.drawing 66/0, Metal5.drawing 67/0, TEXT.drawing 63/0, Recog.diode 99/31
   mask_list: PASS changed masks: none; 34 layers compared in 102 s

The first line is the spare check on release 1.3's start block (run r24), which
has no spares. The second is the mask list on release 1.3's start GDS against
its ECO'd GDS, whose ECO added and removed cells. The third compares a GDS with
itself. The spare check also failed on a scratch copy with one cluster short of
a cell and one cell of the wrong master, and the mask list passed a scratch copy
changed on Metal2 alone and failed one changed on Via4 and Metal5 without a
reason.
