r02: placement at 48 lanes
==========================

The same flow with ``LANES`` = 48 at commit 0384273, on the 2,080 x 1,040 um
trial die, through scan flop replacement, the power grid, global and detailed
placement.

.. code-block:: text

   logic cells, buffers and ties aside    44959       725354
   worst setup slack  0.248 ns
   total negative     0.000 ns
   cells              56832 (916194 um2), macros 366415 um2
   utilization        61.2% of a 2094324 um2 core

Every one of the twenty worst paths starts at the synchronized compute reset
(``u_rst_sync/sync_second``) and ends in the search's ranking registers
(``u_search/kept_magnitude``, ``kept_lag``), through the reset buffer tree and
the ranking enable: 19 cells, 6.335 ns of arrival against 6.583 ns required.

Utilization is 61.2% against the 54% target, before the clock tree and hold
repair. The global placer reported 13.5% of its tiles overflowed. The die is
therefore enlarged to 2,280 x 1,140 um for the first full pass, which gives
about 54% once the tree and repairs have added their 15 to 20%. The final die
is derived from the routed layout at RTL freeze.

Not run: clock tree, hold, routing, DRC.
