r22: first complete release 1.3 layout, figures recorded
========================================================

The work tree at commit 20ed48f took the block from its placed database (equal
to release 1.2's) through the new clock tree, repair, routes and trim to GDS
and views, ran the sign-off command with ``--record`` and every own check, then
replayed the ECO with the patches of 1c250b5 (ID 0x1330), signed off the ECO'd
block with ``--record``, and rebuilt the column on it. Three causes found on the
way were fixed between the stages and are named below; the block's own layout
was not built again after them, so its stages ran at 20ed48f and the ECO and
column at the commit that carries this record.

.. code-block:: text

   kept from downsizing: 2527 cells
   Resized 99 instances.
   final |  0 |  4 |  0 | 0 | 0 | +0.0% | 0.342 | ... | u_range\/group_result_q\[0\]\[12\]$_DFF_P_/D
   global_route   flow   both  global_route  setup WNS  -0.241 TNS    -1.411 (18 failing)
   router violations: 0
   before trim: 6726 sinks from 1.763 to 2.014 ns, skew 0.250 ns
   scratch route 1 left violations; swaps undone: 6
   cells swapped after the route: 24
   unchanged nets compared: 59468, differing: 0
   final          func   slow  extracted     setup WNS   0.290 ...  hold WNS   0.267
   final          func   fast  extracted     setup WNS   2.695 ...  hold WNS   0.053
   SIGNOFF FAIL cranesbill_mis (not signed off): 28 passed; failed: goals
           fail utilisation_pct/min: 52.095 (at least 53)
   clock_tree: PASS insertion delay at most 1.845 ns, skew at most 0.259 ns over 6726 sinks at slow, typ, fast, every tree cell drives a sink
   outline: FAIL utilization 52.10% is more than 1.0 points from 54.0%

Repair. The power recovery again took the worst path from +0.244 to +0.163 ns
although every cell on a path within its 0.5 ns margin was kept from it, so the
margin does not bind it. The setup repair that now follows it brought the
worst path to +0.342 ns, and sign-off read +0.200 ns at slow. Downsizing
resized 99 cells and saved 413 um2, which is small beside the tree's saving.

Utilization. Every sign-off check of the start block passed but one of the
specification's own goals: utilization 52.10% against 53 to 55%. The tree and
the power recovery took 48,933 um2 of cells out, inside the outline that was
fixed at RTL freeze at 54.04%. The requirements set 54% to size the outline;
the limit holds the layout to it as a band. No cell is added to reach it, so
the item stands in ``signoff/pending`` (the goal, and the own outline check).

ECO. The netlist stage found five changed endpoints (``ring_out_data[4]``,
``[5]``, ``[8]``, ``[9]``, ``[12]``, because 0x1330 has a one in bit 8 too),
added 54 cells (51 gates, 3 fanout buffers) and removed 39 gates. No clock
buffer without a sink is left in the new tree, so the physical part is empty.
The route of the 128 changed nets failed twice before it passed:

* The input buffer of ``ring_in_data[12]`` now also feeds ``eco_0`` and
  ``eco_1``, and the rerouted net was over the antenna rule at ``eco_0/A``
  (Metal3 cumulative ratio 265.9 against 200) after three jumper rounds.
  Jumper margins of 60 and of 90 with five iterations and less Metal3 in the
  global route did not clear it. The route stage now puts an antenna diode
  (``eco_diode_0``) on fill sites beside such a pin and routes again; it is the
  55th added cell and is counted by the goal.
* Sign-off then found one Metal2 space of 0.165 um between a rerouted net
  (``net19355``) and a held net's minimum-area patch (``net10819``, 0.2 x
  0.23 um). The scratch session had held the patch shortened by half its width
  like a wire, so the router took it for shorter than it is. Patches are now
  held at full size; the rerouted layout has no marker.

Column. The column's constraints and port entries were derived again from the
ECO'd block's hand-off SDC (``clk`` 1.711 and 0.737 ns, ``ring_clk`` 0.884 and
0.402 ns of insertion at slow and fast, against 1.666, 0.756, 0.905 and
0.427 ns in release 1.2), and the column was built and signed off on the ECO'd
block.

.. code-block:: text

   eco: 55 cells added, 39 removed, 0 moved, 128 nets rerouted
   unchanged nets compared: 59407, differing: 0
   SIGNOFF OPEN cranesbill_mis_eco (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   clock_tree: PASS insertion delay at most 1.845 ns, skew at most 0.260 ns over 6726 sinks at slow, typ, fast, every tree cell drives a sink
   model_accuracy: PASS 1263 arcs within 5% at slow, typ, fast, worst clear rb_q[6] from rst_n fall fall at fast 0.09% off
   column_timing: PASS 6 sessions, worst boundary slack 0.116 ns, every group within the Liberty models' tolerance, clock within 2.7 and 0.6 ns

The ECO level's frozen check gave 54 cells added (the diode is a physical cell
and not counted), 39 removed, 0 moved and 167 nets rerouted, each within its
goal, and the rebuilt views equal the committed ones (7 of 7). The sign-off
figures of both block levels were written to ``runs/signoff.csv`` by
``--record``.

Own clock check on the database of each stage (``make clock-stages``; the
stages before the route with placement parasitics, the routed ones extracted):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - insertion at slow (ns)
     - skew at slow (ns)
   * - clock tree, repair, global route
     - 1.472
     - 0.289
   * - detailed route
     - 1.849
     - 0.260
   * - clock trim
     - 1.845
     - 0.259

Against release 1.2 (run r19, the ECO'd block in both columns):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (r19)
     - release 1.3 (r22)
   * - ``clk`` insertion / skew at slow, own check (ns)
     - 1.918 / 0.555
     - 1.845 / 0.260
   * - at typical (ns)
     - 1.280 / 0.376
     - 1.204 / 0.165
   * - at fast (ns)
     - 0.916 / 0.264
     - 0.833 / 0.110
   * - clock tree cells without a sink
     - 812
     - 0
   * - power: clock, sequential, combinational, macros, leakage (mW)
     - 37.34, 33.34, 14.40, 27.19, 0.014
     - 20.62, 33.26, 14.39, 27.19, 0.012
   * - total power on the workload (mW)
     - 112.27
     - 95.46
   * - tree buffers / pads / hold buffers
     - 1,605 / none / 671
     - 1,650 / 115 / 352
   * - downsized cells
     - none
     - 99
   * - placed cells / cell area (um2)
     - not recorded / 995,296
     - 59,441 / 946,455
   * - setup at slow, typical, fast (ns)
     - +0.161, +2.761, +2.998
     - +0.200, +2.549, +3.019
   * - hold at slow, typical, fast (ns)
     - +0.180, +0.099, +0.026
     - +0.212, +0.101, +0.040
   * - column ``clk`` insertion / skew at slow, flat (ns)
     - 2.526 / 0.576
     - 2.472 / 0.286
   * - column instance clock pins, spread (flat)
     - 8 ps or less
     - 4 ps at slow

Not run in r22: the kit's extra DRC rules, density, and a clean build from a
fresh checkout; the block's stages were not run again after the ECO-side fixes
above, so a clean run will rebuild its trim with the held patches at full size.
