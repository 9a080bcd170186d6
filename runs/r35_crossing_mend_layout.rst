r35: first layout of the mended configuration crossing
======================================================

Commit 0acd579 mends two faults of the ``clk`` side of the configuration
crossing found after release 2.0's sign-off (run r34, commit dcb27d8). An APPLY
taken by a frame start was acknowledged at the search start whatever its
request did meanwhile, so after a ring reset between the two the old
acknowledge answered a new APPLY, which was lost. The hit list snapshot was
loaded only when its toggle request changed, so after a ring reset the ring
took the copy loaded when the reset began. The apply state machine gains a
state, and the snapshot's clock gate also opens while the ring domain is in
reset. A metal-only ECO on r34's start block was not tried. The change adds a
state, and synthesis gives one flop more, while the layout flow repeats exactly
from a clean checkout, so the block was laid out again on the same floorplan,
pins, grid, spare clusters and flow.

The build ran in the development folder with ``make gds final views
eco-views NUM_CORES=8``, in 50 min up to the start block's views. Synthesis
gave one flop more than release 2.0 (7,282). The flow's final report read
setup +0.355 ns at slow and hold +0.050 ns at fast with extracted parasitics,
and the detailed route ended clean. The own clock check missed the release's
skew bar:

.. code-block:: text

   | slow | propagated | 6933 | 8 | 1.886 | 1.548 | 0.338 |
   clock_tree: FAIL 1 miss, first: slow: skew 0.338 ns over the release's 0.30 ns

Cause
-----

The two earliest sinks were the clock pins of the code bank and the listen
buffer, the two single-port SRAMs in the south-west, at 1.548 and 1.553 ns.
The next was a stage 1 period buffer pin at 1.628 ns, and without the two the
spread was 0.258 ns. At the tree stage the two pins already arrived at 1.779
and 1.791 ns against an aim of 1.905 ns (target 2.055 ns less the 0.15 ns
lead). Each macro clock buffer had one ``sg13g2_dlygate4sd2_1`` pad, and the
0.12 ns still wanted was less than the shortest pad, an ``sg13g2_buf_4`` of
0.163 ns. The pad chain never passed the wanted delay, so it stayed as it was.

The trim after routing could not help. It may only swap a leaf's cells for
cells no wider, and every such swap made the macro leaf earlier, because the
``sg13g2_buf_8`` at the pins loads its delay pad heavily:

.. code-block:: text

   u_code_bank/u_bank/u_macro_clock_buffer early buf_8->buf_2         change -0.032 ns
   u_code_bank/u_bank/u_macro_clock_buffer early dlygate4sd2_1->dlygate4sd1_1  change -0.080 ns

Fix
---

From commit 65f59e4 the pad chain ahead of a cell that drives macro clock pins
only may end with a pad that passes the wanted delay by up to 0.4 of the lead
(0.06 ns) when that comes nearer than stopping short. On the same placement the
tree stage then puts the south-west macro pins at 1.881 to 1.893 ns and every
other leaf where it was, and the ``clk`` spread on placement parasitics falls
from 0.362 to 0.279 ns. The code bank and listen read paths had 0.956 and
0.857 ns of setup slack at slow in this run, so the later macro clock costs
them nothing that matters. The run of the fixed flow is r36.

The ECO of this run was stopped during its route, once the clock check had
failed.
