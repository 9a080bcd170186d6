r37: tree buffers split, and the ECO route on the new layout
============================================================

Commit d5aa065 splits a tree buffer over eight loads into copies on its own
input net (run record r36). The development folder was built again from the
tree stage with ``make gds final views eco-views NUM_CORES=8`` (61 min up to
the ECO route).

Start block
-----------

The apply gate's root now drives two buffers of eight loads each, and no clock
net has more than eight. The trim read 0.255 ns of spread before its 99 swaps
and estimated 0.239 ns after them. The own clock check passes with more room
than in run r36:

.. code-block:: text

   clock_tree: PASS insertion delay at most 1.886 ns, skew at most 0.251 ns over 6933 sinks at slow, typ, fast, every tree cell drives a sink

The sign-off run of the start block in the development folder
(``signoff run signoff/cranesbill_mis.toml --release -j 4``, beside the other
runs of this record) passed every check that ended before this record was
written: lock, design, size, structure, placement, grid, antenna, equivalence,
crossings, bench, parasitics, electrical (no pin over its fanout limit),
slack, corners, routing, coverage, power, clocks, constrained, exceptions,
SDC, IR drop, RTL, macros, LVS, DRC and the gate-level simulation.

ECO route
---------

The ECO took the same 39 spare gates in 12 clusters as in run r36 and handed
101 nets to the route, with 17 routed nets gone. The scratch route of the
changed nets ended with four violations and two antennas:

.. code-block:: text

   violation type: Short
           srcs: net:_16899_ net:spare_26_low
           bbox = (1218.6200, 406.0650) - (1218.8200, 406.6600) on Layer Metal2
   violation type: Metal Spacing
           srcs: net:_32396_ net:_32496_
   router violations: 4
   antenna violations: 2

The tie net of cluster 26 loses the pins of the nor2 that the patch takes and
is routed again from the tie cell to the flop, the other nor2 and the inverter
of the cluster. The inverter's input can be reached only across the held
Metal2 of ``_16899_``, the output of the ``sg13g2_o21ai_1`` in the row below,
which the start's route had laid there after the tie net. With every other net
held, the router has no other way in. Repeats of the scratch route with 32
rounds in place of 16, or with 16 access points a pin in place of 8, left
three shorts of the same pair.

From the next commit the ECO route takes up a held signal net that shorts or
crowds a changed net, routes it again with the changed nets (its Via4 and
Metal5 held as theirs), and counts it among the nets rerouted. The change list
handed to the route is unchanged.
