r18: first runs of the ECO on the work tree
===========================================

The ECO stages were built and run on the work tree, from the routed start of
release 1.1 in the build cache, while they were written (commits 7d37bfa to
6c3e7f5). The start's flow stamps in the cache were older than the release 1.1
scripts, so ``make`` rebuilt the start from the clock tree on. Its final DEF and
netlist were equal to r17's (md5); its database differed, which the clean
release run r19 did not repeat. Every figure of release 1.2 is r19's.

Netlist change
--------------

The first comparison of the two syntheses hashed each endpoint's cone by
structure, drive strengths included, and found 4,836 endpoints changed. Most
differed only in inverter sizes chosen by ABC. With sizes and buffers left out,
3,973 endpoints still had cones of another structure, because ABC restructures
logic far from the change. Random simulation over 1,024 vectors found them all
equal, the four real changes included, since the ``ID`` decode is hit by about
one vector in 2^18. A SAT proof of every restructured endpoint then settled it.

.. code-block:: text

   cones: 3973 endpoints restructured, 3969 of them proved equal
   cones: 4 endpoints changed, 36 gates to add, 53 start nets reused
   netlist change: 36 cells added, 33 removed, 108 nets changed

Route
-----

The first scratch route, with every other net turned into special wiring, ended
with four Metal2 spacing markers against held wires that did not clear in 40
rounds of the detailed router:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer      Metal2
   Metal Spacing        4

A second session that also routed the three neighbours named in the markers
ended clean, and its layout went to sign-off. That run failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
   FAIL  routing      4 of 7 items passed
   Metal Spacing/Metal2: _02967_ and net19358 at 1893.120 1017.028 um
   Metal Spacing/Metal2: eco_net_23 and net2316 at 1378.080 576.447 um
   Short/Metal3: _32493_ and _33573_ at 1305.600 504.000 um

The routing markers had two causes in the scratch session, both in how the held
nets were built:

- The detailed router reads a special rectangle as a path along its longer side
  and extends both ends by half its width, so every held wire end looked 0.1 um
  longer than it is. The first four markers were against this phantom metal.
- The database's path iterator leaves out the routers' minimum-area patches
  (``RECT`` in the DEF), so 92,189 patches were missing from the held nets, and
  new routes were laid beside them. ``_02967_`` above has such a patch at
  (1893.12, 1017.09 to 1017.66).

Each held rectangle is now shortened by half its width, and the patches are
read from the DEF and held too. The neighbours are no longer released. The
electrical failure was the kit's fanout limit of 8 on four start nets that gain
more new loads than they lose. The netlist stage now puts the new loads of such
a net behind a buffer of their own.

.. code-block:: text

   _32329_: 4 new loads behind eco_buffer_0
   netlist change: 40 cells added, 33 removed, 112 nets changed
   patches held: 92189
   router violations: 0
   antenna violations: 0
   nets rerouted: 112
   unchanged nets compared: 59560, differing: 0

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - first layout
     - second layout
     - fix
   * - cells added
     - 36
     - 40
     - four fanout buffers
   * - nets rerouted
     - 111
     - 112
     - no neighbour released, four buffer nets
   * - sign-off routing markers
     - 19
     - see r19
     - held wires as the router reads them
   * - fanout over 8
     - 4 nets
     - none
     - buffers
   * - route stage
     - 787 s (two sessions)
     - 184 s
     -

The second layout's ECO-level sign-off run passed every check but two. The
rebuilt check failed because ``views/`` still held release 1.1's views, which
``make eco-views-update`` then replaced. The goal on ``nets_rerouted`` failed at
144 against 112, because the frozen check also counts the 32 routed nets that
go with the removed gates. The netlist stage now lists those nets (``gone``),
and the goal is 144, set from that list. The run used ``--record`` for the
figures in ``runs/signoff.csv``. The column's flow and flat timing on this
layout passed with the figures that r19 repeats.
