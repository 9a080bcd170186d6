r33: build of the views with mirroring in a session of its own
===============================================================

The repository was cloned at dd60bbc, whose flow runs ``optimize_mirroring`` in
a session of its own (run record r32), into an empty build folder beside a copy
of the lock, with an empty HOME, and ``make signoff NUM_CORES=8`` built the
start block from synthesis to its views and signed it off:

.. code-block:: text

   SIGNOFF PASS cranesbill_mis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   outline: PASS utilization 53.27%, die 2280.00 x 1140.00 um, ratio 2.0000

Setup read +0.384 ns at slow and hold +0.050 ns at fast, clock power 23.09 mW,
power 103.91 mW and cell area 976,071 um2. The record check, against run r31's
figures, passed.

The make was stopped 1 h 03 min in, during the own checks, so that the ECO
could start at once: ``make eco-views-update`` then built the ECO'd block from
the patch step to its views (54 spares taken, 2 of them diodes, 25 gates tied
off, 134 nets rerouted, 0 cells added, removed, moved or resized) and copied
its LEF, Liberty models, hand-off SDCs and pin order to ``views/``, and ``make
column-budgets`` took the column's port budgets again from the new hand-off
SDC (``clk`` insertion 1.672 ns at slow, 1.670 ns in run r31). Both were
committed as dcb27d8. The own checks and the column were left to the release
run r34, which builds the same commit from a clean checkout.

The detailed placement stage gave HPWL 2,239,729.0 um after mirroring, run
r32's database, and the repair stage 2,407,051.1 and 2,407,833.9 um after its
two mirroring steps, the figures of both repeats of that stage on run r32's
tree in a separate folder.
