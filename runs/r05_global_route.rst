r05: global route blocked by the Metal5 stripes
===============================================

The first global route of the repaired clock-tree database (run r04) ran its
fifty extra iterations without clearing its overflow:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 50/50
   [WARNING GRT-0115] Global routing finished with congestion.

About 22,300 gcells overflowed, on the vertical layers Metal2 and Metal4, spread
over the whole core rather than at any cell cluster. The congestion map showed
zero capacity along every core Metal5 stripe. The power grid stage had joined
each horizontal Metal5 stripe to the Metal1 rail under it with a via stack from
Metal1 to Metal5 at every pitch, the full width of the core, so no vertical wire
could cross under a stripe. Lower layer adjustments did not help, which pointed
away from cell density.

The core grid is now the Metal1 rails and the vertical TopMetal1 stripes, which
meet the rails through via stacks only where they cross. The Metal5 stripes stay
over the SRAMs, where the macros block the lower layers anyway. After the change,
with the clock tree and repair run again:

.. code-block:: text

   global route overflow 0, 11 s, 3.67 m of wire
   usage Metal2 55%, Metal3 43%, Metal4 15%, Metal5 5%
   antenna violations after repair: 0
   global_route  setup WNS -0.104 TNS -0.382 (8 failing)  hold WNS 0.033

The static IR drop of the changed grid is judged by the sign-off run.
