r04: designed clock tree and repair
===================================

Commit 0c74cd2, on the 2,280 x 1,140 um die (run r03 placed it at 50.9%
utilization with +0.204 ns of setup slack, ideal clocks). ``clk`` is a buffered
trunk from the middle of the east edge to the core centre, an H-tree from there
to the north-west, south-west, centre and east regions, and CTS leaves of at
most eight sinks below each tap. ``ring_clk`` has its own small tree. The
figures below use placement parasitics.

.. code-block:: text

   clk       6726 sinks  insertion 1.948  skew 0.356  mean 1.808
     centre macro pins             4    1.682    1.690    1.698    0.016
     north_west macro pins         2    1.643    1.643    1.644    0.000
     south_west macro pins         2    1.662    1.668    1.673    0.011
   ring_clk   435 sinks  insertion 1.885  skew 0.353  mean 1.765
   cts  slow  setup WNS   0.222 TNS 0.000   hold WNS 0.052 TNS 0.000
   cts  fast  setup WNS   2.930 TNS 0.000   hold WNS 0.021 TNS 0.000

Insertion and skew are within the specification's 2.7 ns and 0.6 ns at the slow
corner, and the macro clock pins arrive 0.1 to 0.2 ns ahead of the flop mean, as
the SRAM read path wants. The port registers lie within 0.15 ns of their
clock's mean arrival.

The worst register clock-pin slew was 0.347 ns at the slow corner
(``u_stage3`` code register group), and 0.154 ns at the typical corner against
the sign-off limit of 0.150 ns. It was being reduced in the next run.
