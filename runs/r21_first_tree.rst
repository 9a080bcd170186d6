r21: first release 1.3 layout to detailed route
===============================================

The block was taken from its placed database, which is byte-identical to
release 1.2's (``3_1_global_place.odb`` and ``3_3_place.odb`` have the md5 of
r18's), through the new clock tree, repair, global route, detailed route and
clock trim stages, at the flow of commit 20bbe4f less the later fixes named
below. A first attempt, r21a, ran the tree of an earlier balance (regions and
leaves padded without a measured chain delay) and is recorded here as well.

.. code-block:: text

   small clock gates raised one level: 14
   10 clock gates fed from higher up
   balance round 1: 1216 leaves from 1.472 to 2.145 ns, target 2.051 ns, 137 pad chains changed
   balance round 4: 1216 leaves from 1.902 to 2.118 ns, target 2.051 ns, 1 pad chains changed
   clock cells without a sink removed: 2
   Inserted 351 hold buffers.
   downsizing: design area from 1312447 to 1312025 um2
   global_route   flow   both  global_route  setup WNS  -0.241 TNS    -1.880 (26 failing)  hold WNS   0.077
   router violations: 0
   before trim: 6726 sinks from 1.763 to 2.014 ns, skew 0.250 ns
   Error: route_scratch.tcl, 62 the route of the changed nets has 14 violations

Tree. The leaves have no dummy load and are built from ``sg13g2_buf_2``, ``_4``
and ``_8``. The balance first gave pads to whole regions and then rebuilt them
every round from nominal delays, so a pad measured at 0.21 ns where 0.12 ns was
assumed was taken out, and its leaves dropped back (r21a: 780 chains changed in
each of four rounds, leaves from 1.71 to 2.15 ns). Each round now scales the
nominal delays by the chain's measured one and changes a chain only where that
brings it closer; four rounds then changed 137, 22, 5 and 1 chains. Flops that
share a net with a late gate subtree were the early outliers, and now get a
driver of their own. The flop leaves end between 1.909 and 2.119 ns and the
macro clock pins between 1.855 and 1.954 ns (flow figures, derated, placement
parasitics).

Repair. Setup repair stopped at +0.244 ns, under its 0.3 ns margin. The power
recovery then resized 109 cells for 430 um2 and took the worst setup path to
+0.163 ns, although it was given a 0.5 ns margin, and the global route read
-0.241 ns (release 1.2: -0.206 ns). Release 1.2 reached +0.161 ns at sign-off
from -0.206 ns, so this was set to miss the setup goal. Cells on paths within
the margin are now kept from the recovery, and setup is repaired again before
the second hold repair (run r22).

Trim. The routed block's skew at slow was 0.250 ns before the trim. Thirty
swaps were chosen, but the scratch route of their nets was left with 14 shorts
on Metal2: a smaller cell's pin lay under a held wire of another net. The
route session now undoes the swaps at the nets in violation and routes again.
On a copy of this database it undid 6 of 30, routed the rest clean, and found
the other 59,468 nets' wiring unchanged. Before that, the trim had measured each
swap with the whole block timed again. A swap drops the extracted parasitics of
the nets at its pins, which moved every arrival on the net above it, so no
swap passed. Each candidate is now timed from the top of its own cells to its
sinks, in the same state as the reference. The first selection also wrote its
database, whose wires OpenRCX had reordered, so the comparison with the routed
database failed on every net; the selection now writes only its list.

Own clock check (``make check-clock-stage``), each at slow, typical and fast:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - database
     - insertion, slow (ns)
     - skew slow (ns)
     - skew typical (ns)
     - skew fast (ns)
   * - release 1.2, routed (r19)
     - 1.918
     - 0.555
     - 0.376
     - 0.264
   * - r21a tree, routed
     - 1.852
     - 0.400
     - not run
     - not run
   * - r21, routed
     - 1.857
     - 0.263
     - 0.163
     - 0.110
   * - r21, trimmed (copy)
     - 1.854
     - 0.262
     - 0.167
     - 0.114

Every tree cell drives a sink. The trim balances the flops against the macro
clock pins with their 0.15 ns lead, so its gain on the check's skew, which takes
the macro pins as they are, is small. The r21a routed check also flagged an
antenna diode on a clock net as a pin that clocks nothing; the check now counts
diodes apart.

Clock network of the trimmed copy against release 1.2's ECO'd block:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cells
     - release 1.2
     - r21
   * - tree buffers
     - 1,605 (70,538 um2), 1,501 of them ``sg13g2_buf_16``
     - 1,650 (38,545 um2), 1,578 ``sg13g2_buf_8``
   * - dummy loads
     - 812
     - 0
   * - pads
     - none
     - 115
   * - hold buffers
     - 671
     - 352

Not run on r21: extraction at three corners, the sign-off command and the other
own checks.
