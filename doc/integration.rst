Cranesbill-MIS integration notes
================================

Cranesbill-MIS is a hard macro in IHP SG13G2 that suppresses the phase codes of
other radars in one receive channel. The SoC places four identical instances in
a column, one for each receive channel. Each instance takes its channel's
samples at the west edge and delivers range bins at the east edge. The frame
markers and the control ring enter at the north edge and leave at the south edge
for the next instance. The compute clock ``clk`` runs at 150 MHz and the ring
clock ``ring_clk`` at 25 MHz. What is seen at the ports is given in the
*Cranesbill-MIS interface*, and how the block is built in the
*Cranesbill-MIS specification*.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 42 26 16

   * - view
     - file
     - corner
     - mode
   * - layout (GDS)
     - ``build/eco/final/cranesbill_mis.gds``
     - all
     - all
   * - abstract (LEF)
     - ``views/cranesbill_mis.lef``
     - all
     - all
   * - timing model (Liberty)
     - ``views/cranesbill_mis_slow.lib``
     - slow, 1.08 V, 125 C
     - ``func``
   * - timing model (Liberty)
     - ``views/cranesbill_mis_typ.lib``
     - typical, 1.20 V, 25 C
     - ``func``
   * - timing model (Liberty)
     - ``views/cranesbill_mis_fast.lib``
     - fast, 1.32 V, -40 C
     - ``func``
   * - final netlist
     - ``build/eco/views/cranesbill_mis.v``
     - all
     - all
   * - parasitics (SPEF)
     - ``build/eco/views/cranesbill_mis_slow.spef``,
       ``build/eco/views/cranesbill_mis_typ.spef``,
       ``build/eco/views/cranesbill_mis_fast.spef``
     - one file for each corner
     - all
   * - constraints (SDC)
     - ``views/cranesbill_mis_func.sdc``
     - all
     - ``func``
   * - constraints (SDC)
     - ``views/cranesbill_mis_shift.sdc``
     - all
     - ``shift``
   * - pin order
     - ``views/cranesbill_mis_pins.csv``
     - all
     - all

The views are those of release 1.2. ``make eco-views`` builds them, with the
GDS, from the ECO'd database (``build/eco/final/cranesbill_mis.odb``).
``make views`` builds the same set for the release 1.1 layout in
``build/views``, where the model check of release 1.1 reads it. The
netlist is written without fill cells. The parasitics are extracted as the
sign-off timing extracts them, and each SPEF carries its corner's RC: the
maximum at the slow corner, the nominal at the typical corner and the minimum at
the fast corner. Each Liberty model is written in a separate OpenROAD session,
with only its corner and that corner's SPEF loaded, because a session with
several corners loaded gives the fast model the slow corner's clock-to-output
delays. Every input of the model, clocks included, has the transition of an
``sg13g2_buf_2`` into 20 fF at that corner (*Cranesbill-MIS specification*,
section "Timing models"), since setup and hold are single values. Clock to
output is a table over load. No derate or clock uncertainty is in the models,
and the SoC applies its own.

Each model gives a ``max_transition`` on every input pin and a
``max_capacitance`` on every output pin (*Cranesbill-MIS specification*,
section "Pin limits of the timing models"). A data input accepts up to
2.5074 ns, the limit of its first cells, and every port budget holds there, but
its setup and hold arcs are exact only near the model transition, so the SoC
should drive it with a similar edge. ``clk`` accepts 0.2351 ns at slow and
``ring_clk`` 0.1805 ns, at which the insertion stays within 5% of the models'
clock tree path arcs. An output drives up to 0.293 to 0.299 pF.

The files under ``views/`` are kept in the repository and come from the ECO'd
layout of the release run r19 (``make eco-views-update`` copies them). The
sign-off run of the ECO'd block checks that they equal a fresh build. The GDS,
the netlist and the SPEF stay in the build folder and are rebuilt from a
checkout. The model check of the ECO'd block times every boundary arc of each
model against the routed block at its corner. In run r19 all 1,263 arcs agreed
within 5%, the worst being a hold arc of ``ring_in_data[8]`` at fast, 0.46%
off.

The hand-off SDCs stand alone. Their port delays count from the clock pins:
the specification's budget plus the block's mean clock insertion for an input,
minus it for an output. One file serves every corner, so ``-max`` takes the
smaller and ``-min`` the larger of the slow and fast results. The SoC therefore
gives up to 0.9 ns of ``clk`` window and 0.5 ns of ``ring_clk`` window at any
one corner.

Placement in the column
-----------------------

The die is 2,280 x 1,140 um. It was fixed at RTL freeze (*Cranesbill-MIS
specification*, section "RTL freeze"). The four instances are placed in R0, one under the other, with their
west and east edges aligned and no gap between them. Instance 0 lies at the
north end, and the column is 2,280 x 4,560 um. The pins are placed for this
orientation. A mirrored instance would have its samples on the east edge or its
marker and ring inputs on the south edge.

The marker and ring pins are on Metal2, 0.2 um wide and
1.0 um deep from the die edge, 4.8 um apart between x = 1,827.36 um and
x = 1,918.56 um. Each south pin lies at the x of its north partner
(``fm_out_listen`` under ``fm_in_listen``, ``ring_out_data[3]`` under
``ring_in_data[3]``), and in run r12 all 20 pairs were at an offset of 0 um.
``views/cranesbill_mis_pins.csv`` gives every pin with its edge, order, layer
and centre. Where two
instances abut, the ``fm_out_*`` and ``ring_out_*`` pins of instance i therefore
meet the ``fm_in_*`` and ``ring_in_*`` pins of instance i + 1 on the common edge
and are joined without routing. If the SoC leaves a channel between two
instances, each pair is joined by a straight Metal2 wire, and the wire's delay
adds to the path between the two instances' registers.

The SoC drives ``fm_in_*`` and ``ring_in_*`` of instance 0. The ``fm_out_*``
pins of instance 3 become the column's ``fm_out_*`` ports, which the SoC may
leave unconnected, and its ``ring_out_*`` pins return to the SoC.
Each instance registers the markers once, so instance i sees them i ``clk``
cycles after instance 0. The SoC delays the samples of channel i by i cycles, so
that each chip is at the west pins of an instance in the same cycle as its
markers are at that instance's north pins. The bins of instance i then leave i
cycles after those of instance 0. With chip 0 of a period at the north pins of
instance 0 in cycle t, the column runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - instance
     - markers at the north pins
     - sample of chip 0 at the west pins
     - bin r at the east pins
   * - 0
     - t
     - t
     - t + 1,035 + r
   * - 1
     - t + 1
     - t + 1
     - t + 1,036 + r
   * - 2
     - t + 2
     - t + 2
     - t + 1,037 + r
   * - 3
     - t + 3
     - t + 3
     - t + 1,038 + r

The latency of 1,035 cycles is the same in every configuration (*Cranesbill-MIS
interface*, section "Range bins"), and the workload run of r17 measured it at
1,035 cycles on every channel of the column.

Column level
------------

The column is built and signed off as a level of its own,
``cranesbill_mis_column`` (*Cranesbill-MIS specification*, section "Column of
four"), and its layout is the reference for the SoC's placement. It holds the
four instances as described above, in a die of 2,313.12 x 4,585.14 um with a
margin of 12.48 um (west), 20.64 um (east), 11.76 um (south) and 13.38 um
(north). The margin holds one buffer for each port, the clock feed and the
straps of the supply. The column's ports are at the instance pins' positions on
the west, east, north and south edges, and its clocks, resets and test inputs
on the east edge. The 60 marker and ring nets between the instances join where
the pins touch, each with a Metal2 strap that lies on the two pin shapes alone.
``make column-gds`` builds it, and ``make signoff`` builds it after the ECO'd
block and runs its sign-off and its flat timing.

The clock feed brings ``clk`` and ``ring_clk`` from one pin each to the four
instances through a symmetric buffered H. In run r17 the four pin arrivals lay
within 3.4 ps of each other at every corner, with a transition at the pins of
76 to 80 ps rising at the slow corner, against the models' 79.8 ps. An SoC that
builds its own feed should keep the pins within 40 ps of each other, since the
block's own skew leaves only that much of the 0.6 ns limit.

Run r17 gave, at the column level, SIGNOFF PASS with ``--release`` and a flat
timing of the four instances' final netlists and parasitics that meets every
port budget of the specification against the mean register arrival of the
column. The worst path between two instances is the marker link from ``u_ch1``
to ``u_ch2``, with 3.909 ns of setup slack at slow and 0.563 ns of hold slack at
fast. Over every sink of the column, ``clk`` has an insertion of 2.527 ns and a
skew of 0.576 ns at slow, against 2.7 ns and 0.6 ns.

In release 1.2 the column is built on the ECO'd block. Run r19 gave SIGNOFF
PASS with ``--release`` at the column level, and over every sink of the column
an insertion of 2.526 ns and a skew of 0.576 ns at slow. The marker link from
``u_ch1`` to ``u_ch2`` has 3.913 ns of setup slack at slow and 0.563 ns of hold
slack at fast, and the worst ring link 32.24 ns of setup slack at slow.

Supplies
--------

The block has one supply, ``VDD``, with its ground ``VSS``. The SRAM array
supply is joined to ``VDD`` inside the block. Both nets are brought out as
vertical TopMetal1 stripes, which are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 12 20 26

   * - net
     - layer
     - stripes
     - width (um)
     - pitch (um)
     - x of the first (um)
     - y (um)
   * - ``VDD``
     - TopMetal1
     - 30
     - 2.2
     - 75.6
     - 29.88
     - 11.12 to 1,127.07
   * - ``VSS``
     - TopMetal1
     - 30
     - 2.2
     - 75.6
     - 23.68
     - 10.71 to 1,126.66

The stripes stop short of the north and south edges, so the stripes of two
abutted instances do not touch, and each instance is fed separately. The block
uses Metal1 to Metal5 for its cells, signals and SRAM straps, and TopMetal1 for
its stripes alone. TopMetal2 is left free over the whole block, and the SoC's
grid reaches the stripes from TopMetal2 wherever the two cross.

The static drop in the block is limited to 3% of the supply on each rail, which
is 36 mV at the typical 1.2 V. It is measured at the workload's power with ideal
supplies on all TopMetal1 stripes. The SoC's drop up to the stripes adds to the
block's, so the two levels share the chip's budget. In run r12 the block drew
112.3 mW at the typical corner (about 94 mA) and dropped 1.40 mV on ``VDD`` and
1.46 mV on ``VSS``, 0.12% on each rail. Of a budget of 3% for the whole path,
the SoC's grid can therefore take up to 2.88% (34.5 mV) at the stripes of each
instance. The column's own grid of TopMetal2 stripes, fed over all its stripes,
dropped 2.06 mV (0.17%) at each instance in run r17, which leaves 2.71% for the
SoC's grid up to the column's TopMetal2 pins. The power comes from the workload's activity in a simulation without
cell delays, so glitch power is not counted.

Clocks
------

``clk`` enters at the middle of the east edge and ``ring_clk`` higher on the
same edge, both on Metal3 (at y = 569.94 um and y = 763.14 um).
``clk`` runs at 150 MHz (6.666 ns) in the ``func`` mode and at 25 MHz in the
``shift`` mode, and ``ring_clk`` at 25 MHz in both. The two clocks are
asynchronous, and the block needs no phase relation between them. Inside,
``clk`` feeds a pre-placed trunk to the centre of the core and a balanced H-tree
to four regions, whose leaves are built by CTS. ``ring_clk`` has a separate
small tree (*Cranesbill-MIS specification*, section "Clock tree").

.. list-table:: Insertion delay in the Liberty models of the ECO'd block, run r37
   :header-rows: 1
   :widths: 22 39 39

   * - corner
     - ``clk``, earliest to latest register (ns)
     - ``ring_clk``, earliest to latest register (ns)
   * - slow
     - 1.638 to 1.904
     - 0.756 to 1.156
   * - typical
     - 1.040 to 1.206
     - 0.501 to 0.734
   * - fast
     - 0.692 to 0.822
     - 0.346 to 0.493

The models give these as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, from a rising pin edge of the models' input transition, without derates.
The project's own clock check counts from the ``clk`` pin driven by an
``sg13g2_buf_2`` to each of the 6,933 sinks, the eight SRAM clock pins
included. On the ECO'd block of run r37 (checked in run r38) it gives an
insertion of 1.886, 1.232 and 0.865 ns and a skew of 0.251, 0.166 and 0.130 ns
at the slow, typical and fast corners, against limits of 2.7 ns and 0.6 ns. The
SRAM clock pins arrive 1.647 to 1.698 ns at slow, among the earliest tenth of
the sinks (1.635 to 1.886 ns), because each macro is clocked slightly ahead of
its capture flops.

Every instance is the same layout, with the same netlist, placement and routed
tree, and with its clock pins in the same place. The insertion delay is
therefore the same in every instance, apart from the slew that the SoC delivers
at the pin, the supply drop and on-chip variation. To keep the column balanced,
the SoC brings ``clk`` to the four ``clk`` pins with matched arrival and slew,
and likewise ``ring_clk``. The SoC's skew between two instances' pins adds
directly to the marker and ring paths between them.

Port timing
-----------

The port budgets are given in the *Cranesbill-MIS specification*, section "Port
timing". Inside the block they count from the mean clock arrival at the
registers. The hand-off SDC refers them to the clock pins, so its port delays
include the insertion delay. The block was closed with each input driven by an
``sg13g2_buf_2`` and each output loaded with 10 fF (20 fF on ``rb_*``), with
0.2 ns of setup and 50 ps of hold uncertainty and 5% derates early and late. The
paths between two instances, from the marker or ring register of one to the
register of the next, are top-level paths. The column level times them with the
Liberty models in its sign-off and flat, through both instances' final
netlists and parasitics, in its own check. Without derates the two agree within
24 ps on every path group in run r17. A model's setup arc carries no derate on
the block's internal data and clock paths, so with the 5% derates on, the
models read optimistic on long internal paths: on the ring links at slow the
flat setup slack with derates is up to 0.38 ns below the models' slack without
them. An SoC that times the column on the models should keep that margin on
the ring paths, which have more than 33 ns of slack.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are
active low, assert at once and are released through synchronizers inside, so the
SoC need not time them to either clock. Each must be held low for at least
200 ns, alone or together with the other, and both clocks must run while either
is low (*Cranesbill-MIS specification*, section "Minimum length").

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - reset
     - shortest low
     - effect of this reset alone
     - first edge that takes inputs after release
   * - ``rst_n``
     - 200 ns
     - The compute domain returns to its reset state, with no frame, an empty
       hit list and the reset configuration, and ``rb_valid`` stays low. The
       ring domain keeps its shadow set and sticky bits, refuses APPLY and bank
       writes around the reset, and drops any that were pending.
     - fourth rising edge of ``clk``, for the markers
   * - ``ring_rst_n``
     - 200 ns
     - The ring domain returns to its reset state (shadow set, pending and
       sticky bits). The compute domain keeps its configuration, frames and
       hits.
     - fourth rising edge of ``ring_clk``, for the ring words

The markers and the ring words pass through an instance in either reset, and a
node in ring reset still decrements the hop counts. One instance can therefore
be reset alone while the others run. Neither reset clears the SRAM contents. The
full effect of each reset is given in the *Cranesbill-MIS interface*, section
"Resets".

Ring and configuration
----------------------

The SoC drives ``ring_in_*`` of instance 0 on ``ring_clk`` and receives
``ring_out_*`` of instance 3 four ring cycles (160 ns) later. A unicast packet
for instance i is sent with hop count i and returns with count i - 4. A packet
sent with count 4 or more returns with a count of zero or more, and no instance
has acted on it. A broadcast write is acted on by all instances. The packet
format and the registers are given in the *Cranesbill-MIS interface*, sections
"Ring" and "Registers".

A configuration is written to the shadow registers and handed to the compute
domain by an APPLY, which takes effect at a frame start. A bank write crosses to
the compute domain by a similar handshake and is executed in a fixed slot of the
frame. While frames run, both follow the rules below.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - scope
     - rule
     - time
   * - each instance
     - An APPLY or bank write is taken by the first frame whose listen chip is
       at the instance's west pins this long after the data word was at its
       ring input pins.
     - at least 400 ns
   * - column of four
     - A broadcast APPLY or bank write is taken by all four instances in the
       same frame if its data word is at the ring input pins of instance 0 this
       long before the listen chip is at the west pins of instance 0.
     - at least 520 ns

The 520 ns are the 400 ns of one instance plus three ring hops of 40 ns to
instance 3. The listen chip reaches instance i 6.666 i ns after instance 0,
which only adds to the margin. A frame whose listen chip comes before the data
word never takes it. Between the two bounds an instance may take it in that
frame or in the next, so a later broadcast can leave the instances switching in
different frames (*Cranesbill-MIS specification*, section "Integration in a
column"). While no frame runs, a bank write is executed within 400 ns.

The apply-pending bit (``STATUS`` bit 0) of an instance clears within 1,300
``clk`` cycles of the frame start that takes the APPLY. Shadow writes before
then are refused and set the configuration-refused bit (``STATUS`` bit 6), and a
second bank write while one is pending is refused as well (``STATUS`` bit 2).
The SoC should therefore read ``STATUS`` of each instance before it writes the
next configuration or bank word.

Releases
--------

Release 1.2 is an ECO on the routed layout of release 1.1. It adds the
read-only ``ID`` register at ring address 0x07 and removes one clock tree
buffer whose output net had no sink (*Cranesbill-MIS specification*, section
"Functional ECO (release 1.2)"). The ports, the pin shapes and positions, the
pin order and the outline are those of release 1.1. The sign-off run of the
ECO'd block checks them against the release 1.1 layout, with the place of every
cell that the ECO keeps. The power grid is not touched. A floorplan made for
release 1.1 therefore takes release 1.2 as it is. The 40 new cells lie next to
the ring node's read logic.

The views must be taken as one set from one release. Those of release 1.2 are
regenerated from the ECO'd layout, whose new cells and removed buffer can change
the Liberty arcs through the ring node and the clock tree path arcs. Figures in these notes that
name runs r12 to r17 were measured on release 1.1. The ECO changes none of the
pins, supplies, scan chains or the latency, and its effect on timing is given in
the same section of the specification. Release 1.1 stays available as commit
76499f0, which builds its layout and views with ``make signoff RELEASE=1``.

Release 1.3 lays the block out again from the clock tree onward, on the
synthesized netlist, floorplan, pins, power grid and global placement of
release 1.1, and applies the ECO of release 1.2 to the new layout. Its function
differs from release 1.2 only in the minor release number that ``ID`` returns.
Its pins, views and port budgets keep their form, but the new tree moves the
block's mean clock insertion from an ideal edge at its pin to 1.711 ns at slow
and 0.737 ns at fast for ``clk`` (0.884 and 0.402 ns for ``ring_clk``), against
1.665 and 0.755 ns (0.904 and 0.427 ns) in release 1.2, so the hand-off SDCs and
the Liberty models of release 1.3 must be used together. In runs r22 to r24 the own
clock check gave an insertion of 1.845, 1.204 and 0.833 ns and a skew of 0.260,
0.165 and 0.110 ns at the slow, typical and fast corners, and the column's flat
timing a ``clk`` insertion of 2.472 ns and a skew of 0.286 ns at slow over every
sink of the column, with the four instance clock pins within 4 ps.

The SoC reads ``ID`` to learn the release and the number of range bins per
period of each instance. The read of instance i is a packet of two words at the
ring input of instance 0, and it returns from instance 3 four ring cycles later
with its count lowered by four.

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - word
     - content
     - sent
     - returned
   * - header
     - operation 2 (read), hop count i, address 0x07
     - 0x8007 + 256 i
     - 0xBC07 + 256 i
   * - data
     - replaced by ``ID`` at the addressed instance
     - 0xFFFF
     - answer

The answer tells the releases apart, and its low byte gives the bins per
period.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - answer
     - instance
   * - 0x2030
     - release 2.0, 48 lanes
   * - 0x1430
     - release 1.4, 48 lanes
   * - 0x1330
     - release 1.3, 48 lanes
   * - 0x1230
     - release 1.2, 48 lanes
   * - 0x0000
     - release 1.1, where 0x07 is an unlisted address and reads 0
   * - 0xFFFF
     - in ring reset, which returns the data word unchanged. The SoC reads
       ``ID`` again after the reset.

A data word of 0 would make an instance in ring reset read like release 1.1.
The rules are given in the *Cranesbill-MIS interface*, section "Registers".

Spare cells and metal ECOs
--------------------------

From release 1.4 the block carries spare cells in its base layers, so that a
late fix can be made in metal only. They stand in 80 clusters of 16 cells on a
grid of about 165 um over the standard-cell area, and every logic cell lies
within about 163 um of a cluster. Each cluster holds the cells below
(*Cranesbill-MIS specification*, section "Spare cells (release 1.4)").

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - use in an ECO
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - general logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - general logic
   * - ``sg13g2_buf_4``
     - 1
     - drive on a long net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, clocked, reset and scanned in its domain
   * - ``sg13g2_antennanp``
     - 1
     - antenna repair
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the constants 0 and 1

The cells of cluster K are named ``spare_K_nand2_0``, ``spare_K_mux2``,
``spare_K_flop`` and so on, and the cluster's ``sg13g2_tielo`` drives the net
``spare_K_low``, on which every gate input and the flop's data input are tied.
A spare gate is free while its output has no net. The start gates that the
release 1.4 ECO left without a load are tied to the nearest ``spare_K_low`` in
the same way and serve as spares too. They are listed in the report of the
ECO's netlist stage. The spare flop is clocked by the clock that most flops
around its cluster take, reset by that domain's synchronized reset and stitched
into one of its chains. An ECO that needs a register takes a cluster whose flop
is in the right domain, and rewires only the flop's data input and output. Its
output stays on the chain as well, so the chains keep their length and order.

Every open spare output lies under a Metal2 routing obstruction in the block's
database, which keeps start wires off it. The obstruction is a routing blockage,
not a mask shape. An ECO removes it over each output that it connects and leaves
the others, so that the next ECO still finds them reachable. An ECO routes only
its changed nets, with every other net held, as the block's own ECO route does.

A metal ECO keeps the following.

* Every cell and fill cell in its place and size, so no cell is added, removed,
  moved or resized. An antenna is repaired with a spare diode or a change of
  layer.
* The ports, pins, pin order and outline, so the LEF abstract and the SoC's
  floorplan stay as they are.
* The clock tree.
* Via4, Metal5, TopVia1 and TopMetal1, which hold the power grid and the
  block's supply pins. A changed net with Via4 or Metal5 wiring in the start
  keeps that wiring, and only its wiring below Metal5 changes.

The ECO level's sign-off run checks these with its frozen table against the
start database, and the project's own mask check compares the start and the
ECO'd GDS layer by layer. It lists the layers that differ and fails where a base
layer, TopVia1 or TopMetal1 differs, or Via4 or Metal5 without a reason given
in the frozen table. The layers that it lists are the masks that the ECO orders.
The Liberty models and the hand-off SDCs must be taken again from the ECO'd
layout, because the changed nets can move arcs through the changed logic.

The release 2.0 ECO changed these masks (own mask check on run r37's layout,
start GDS against ECO'd GDS, flattened from the top cell). Release 1.4's ECO
(run r26) changed the same seven layers. Every other layer of the GDS, the base
layers, Via4, Metal5, TopVia1, TopMetal1 and every pin and text layer
among them, is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 22

   * - mask
     - GDS layer
     - polygons in the difference
     - area of the difference (um2)
   * - Metal1
     - 8/0
     - 76
     - 0.5
   * - Via1
     - 19/0
     - 1,686
     - 8.0
   * - Metal2
     - 10/0
     - 9,602
     - 2,382.4
   * - Via2
     - 29/0
     - 1,333
     - 48.1
   * - Metal3
     - 30/0
     - 3,464
     - 2,931.8
   * - Via3
     - 49/0
     - 294
     - 10.6
   * - Metal4
     - 50/0
     - 449
     - 1,093.0

Scan
----

All 7,282 flops of the design and the 80 spare flops are scan flops in nine
chains, stitched by location after placement. Chains 0 to 7 are clocked by
``clk`` and chain 8 by ``ring_clk``. The lengths are those of the flow's chain
report for the layout of run r37, whose sign-off is run r38. A spare flop takes
the clock of the flops nearest to it, so chain 8 has one flop fewer than in run
r34. Release 1.4 had 129 flops fewer, before the search lanes took copies of
their taps and the apply state machine its seventh state.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 866
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 865
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 866
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 866
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 865
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 866
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 865
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 866
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 437

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clocks run at
25 MHz (40 ns), and ``rst_n`` and ``ring_rst_n`` are held high. ``scan_en``
opens every clock gate through its test enable, and ``test_mode`` bypasses the
reset synchronizers, so a reset asserted during shift would clear the chains.
Each chain lies in one clock domain, and the two clocks need no phase relation
during shift. ``scan_in`` has an input budget of 2.9 ns and ``scan_out`` an
output budget of 3.6 ns on the chain's clock. In the ``func`` mode ``scan_en``
and ``test_mode`` are 0.

A shift leaves arbitrary words in the SRAMs, as the *Cranesbill-MIS interface*
states in section "Resets".

The chains exist only in the netlist. The RTL ties ``scan_out`` low, and the
equivalence of RTL and netlist is proved with ``scan_en`` and ``test_mode`` at
0. On run r37's layout a shift simulation of the final netlist passed 31,185 bits through
all nine chains without a mismatch.

Not checked
-----------

* The sign-off DRC does not check density, and DRC and LVS treat the five SRAM
  macros as black boxes. The kit's extra DRC rules, which the sign-off command
  leaves out of a release over 10,000 cells, were run on their own on the ECO'd
  block's GDS of release 1.4 (run r26's GDS, recorded in run r27, whose DEFs
  are byte-identical to it) and found no marker in the block's own layout.
  Their 774 markers lie inside the kit's SRAM cells (off-grid Metal1 pins in
  the single-port SRAMs, Metal2 via enclosures in the two-port SRAM's row
  decoder), which the sign-off DRC treats as black boxes. Release 1.3's run, on
  a GDS without the SRAMs, found nothing. On release 2.0's ECO'd GDS of run
  r31, and on the ECO'd GDS of run r37, the layout of the release (rebuilt
  equal by run r39), they found the same 774 markers inside the SRAM cells and
  none in the block's own layout. The antenna deck without the drivers' diffusion
  credit found no marker on the ECO'd GDS of runs r30, r31, r33 and r37.
* The block is delivered without fill. The kit's density rules, run on their
  own on the same GDS with the SRAMs, fail every minimum: Activ 30.7%, Metal1
  to Metal5 25.4, 12.7, 14.9, 10.9 and 5.0% against 35%, and TopMetal1 5.7%
  against 25%. Fill must be added over the block before the SoC passes them.
* At the column level, DRC and LVS treat each instance as a black box, checked
  inside by the block's own run. They check the column's own shapes, the
  straps on the abutted pins and the spacing to the instances' pins and
  obstructions, not the inside of the blocks across a seam.
* The LEF abstract was used in the column's route and antenna check, which
  found no violation with the LEF's antenna areas. The areas take no credit for
  diodes. The kit's antenna deck, with the credit that it gives to a driver's
  diffusion taken out, was run on run r22's column GDS with the blocks merged
  in (recorded in run r23). It marks one gate inside the stage 1 period buffer's SRAM, on the
  tie net of a BIST input, at a ratio of 200.5 against 200, which the kit's own
  deck passes because the tie cell's diffusion protects it.
* The column bench runs on the RTL and, in the sign-off gate-level check, on
  the column's netlists with the block as RTL. Both clocks have the same phase
  in all four instances. It leaves out bank writes near the 520 ns rule, resets
  swept across a transfer or of two channels together, and the scan ports.
* The flat timing of the column reads no parasitics for 125 drivers in
  each instance in run r23, all of them unused SRAM outputs that drive no
  load. In release 1.2 (run r19) there were 937, with the 812 dummy loads of
  the clock tree that release 1.3 removes. The flat timing times the column's ports against the mean
  register arrival, not the hand-off constraints' reference pins, which
  OpenSTA does not take on a hierarchical pin.
* The drop was computed statically, with ideal supplies at the stripes and the
  power of the typical corner. Dynamic drop and the SoC's grid were not
  analysed.
* No ATPG patterns are delivered, and capture is not timed as a separate
  mode. Only the shift through all nine chains was simulated.
