r01: first synthesis and placement at 64 lanes
==============================================

The first full-size run took the RTL with ``LANES`` = 64 through ORFS
synthesis (``ABC_AREA`` = 1, slow-corner mapping) and the project's own stages
to detailed placement on the 2,080 x 1,040 um trial die.

.. code-block:: text

   kind                                  cells     area um2
   logic                                 46275       447807
   flop                                   7911       387550
   clock_gate                              125         3856
   buffer                                59562       665565
   logic cells, buffers and ties aside    54311       839213

The count is 54,311 cells against the planned 32,000. The range correlator
takes about 330 cells a lane, so ``LANES`` was set to 48, the lowest value that
the specification accepts and the nearest to the plan.

The placed setup slack of -5.153 ns came from the flow constraints of that run,
which timed ``scan_en`` and ``test_mode`` as clocked inputs with 2.9 ns of
input delay into the scan enables and reset bypass of every flop. The flow
constraints were then changed to time both from the clock edge with no input
delay, since sign-off holds them by case analysis in each mode. No functional
path of this run was read in detail.
