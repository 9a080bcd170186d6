r09: the first make signoff from a clean checkout
=================================================

Commit 35bf708 was cloned into an empty folder, with build/ a link to a new
folder under /var/cache, and ``make signoff NUM_CORES=8`` ran in one piece. It
carries the synthesis without ABC's fanout buffers, the tree buffers named
apart and the flow code written once (findings F1, F4 and F5 of the design
review). The whole run took 45 min 44 s: 32 min 41 s of flow, then the sign-off
command and the own checks.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis and its report
     - 42
   * - floorplan, scan replacement, grid
     - 10
   * - global placement, scan chains, detailed placement
     - 129
   * - clock tree, repair
     - 138
   * - global route
     - 336
   * - detailed route
     - 1,116
   * - fill, final database, GDS and final reports
     - 190

The sign-off command failed two checks, and the own clock check failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 77 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stage1/u_buffer/u_macro/B_DOUT[12] 69.88 fF (at most 64)
   FAIL  record       14 of 17 items passed, 0 s
         fail excepted_endpoints: 3968, recorded as 3962 (within 0.02)
         fail setup_slack_ns: 0.1392, recorded as 0.47791 (within 0.143)
         fail synth_cells: 44970, recorded as 94496 (within 1.89e+03)
   clock_tree: FAIL 1 misses, first: slow: skew 0.606 ns over 0.6 ns

Nothing failed for want of a file or a setting passed by hand: each miss comes
from the new synthesis and the placement it gave.

* Capacitance. Global placement left the capture flop of B_DOUT[12] 290 um
  from its pin, and the macro output, which can neither be sized nor buffered
  without eating into the read path, drove 70 fF at maximum RC. The flow's
  repair works at nominal RC and read 62 fF. Placement now puts every flop that
  a macro output drives alone beside that pin (115 flops).
* Skew. Three 8-flop clock gates, late by 0.12 to 0.15 ns, were lifted to a
  net 0.35 ns too early, and the latest gated groups sat 0.6 ns after them. A
  gate is now lifted only where it then misses by less, and early gates get
  buffers ahead of their clock pin.
* Record. The synthesized netlist is the size change of F1. The setup slack
  moved because the netlist is mapped and sized anew: the worst path runs from
  a search lane's start_tap flop through an inverter with six loads and two
  placement buffers into a 21-bit adder, and reads +0.139 ns at the slow corner
  with maximum RC. The flow repairs against nominal RC with a 0.3 ns margin and
  read +0.326 ns. The size figure was renewed with ``--only size --record``;
  the others are renewed after the run that carries the fixes.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack func, slow, typical, fast (ns)
     - +0.478, +2.857, +3.028
     - +0.139, +2.787, +3.028
   * - hold slack func, slow, typical, fast (ns)
     - +0.219, +0.130, +0.054
     - +0.139, +0.073, +0.030
   * - setup slack shift, slow, typical, fast (ns)
     - +0.847, +3.366, +4.771
     - +0.652, +3.210, +4.671
   * - clock arrival clk, slow (sign-off mean), own check insertion and skew
     - 1.687; 1.865, 0.514
     - 1.774; 1.997, 0.606
   * - port skew (sign-off, slow)
     - 0.103 ns
     - 0.137 ns
   * - power, static IR drop
     - 112.9 mW, 0.12%
     - 112.2 mW, 0.12%
   * - cells after synthesis (sign-off count)
     - 94,496
     - 44,970
   * - placed cells without fill, area
     - 60,086, 1,010,588 um2
     - 60,384, 995,097 um2
   * - utilization
     - 54.64%
     - 54.03%
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - latency, search (cycles)
     - 1,035, 32,806
     - 1,035, 32,806

The other own checks passed: nine chains and 30,249 bits shifted without a
mismatch, no control output unknown after reset, utilization and outline, and
20 of 20 pin pairs. Not run: the kit's extra DRC rules and the hand-off views.
