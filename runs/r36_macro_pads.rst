r36: macro pads nearer their aim
================================

Commit 65f59e4 lets the pad chain of a macro's own clock buffer pass its aim by
up to 0.06 ns (run record r35). The development folder was built again from
the tree stage with ``make gds final views eco-views NUM_CORES=8`` (64 min from
the tree to the ECO'd views); the stages before the tree were unchanged.

The own clock check now passes on the start block:

.. code-block:: text

   | slow | propagated | 6933 | 8 | 1.890 | 1.617 | 0.273 |
   | typ | propagated | 6933 | 8 | 1.221 | 1.054 | 0.167 |
   | fast | propagated | 6933 | 8 | 0.858 | 0.736 | 0.123 |
   clock_tree: PASS insertion delay at most 1.890 ns, skew at most 0.273 ns over 6933 sinks at slow, typ, fast, every tree cell drives a sink

The trim read 0.262 ns of spread before its 91 swaps (0.338 ns in run r35). The
flow read setup +0.355 ns at slow and hold +0.050 ns at fast. The ECO took 39
spare gates in 12 clusters, tied off 20 start gates and handed 101 nets to the
route, with 17 routed nets gone. Its views were committed as 063c828, and a
release run of that commit was started.

The sign-off run of the start block in the development folder then failed
``electrical``, as the release run would have:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 189 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_config/apply_clk/X 16 (at most 8)

Every other check that had ended by then passed (lock, design, size,
structure, bench, antenna, placement, equivalence, parasitics, slack, corners,
grid, constrained, clocks, exceptions, SDC, crossings, power). Both runs were
stopped.

Cause
-----

The tree builder gives the apply gate's 293 flops an H-tree of four levels in
a region of about 420 um. Its level segments (6, 6 and 2 units of 18 um) are
shorter than the 300 um between buffers, so no buffer was put at levels 1 to 3
and the root buffer drove the sixteen level 4 buffers directly. Run r35's
layout had the same root, since the tree stage before the pads is the same;
release 2.0's layout, placed from one flop fewer, did not. The cause is in the
tree stage, not in the pads.

Fix
---

From the next commit the tree stage gives any tree buffer over eight loads
copies beside it on its own input net, and splits the loads among them in runs
along the longer side of their spread. Here the root of the apply tree gets
one copy, and the gate drives two buffers of eight loads each, with no level
added. On the same placement the tree stage then reads a ``clk`` spread of
0.262 ns on placement parasitics (0.279 ns in this run), with the latest leaf
unchanged at 2.140 ns. The run of that flow is r37.
