Cranesbill-MIS specification
============================

Cranesbill-MIS is a phase-coded mutual interference suppressor for one receive
channel of an automotive PMCW radar. It takes the channel's complex baseband
stream at one chip per ``clk`` cycle, finds the codes of other radars in the
listen period that opens each frame, subtracts up to three of them from the
periods that follow, and correlates the result with the radar's own code. One
complex range bin leaves the block in each of ``LANES`` cycles out of every 256.
The block is a hard macro in IHP SG13G2 with five SRAM macros, closed at
150 MHz from release 2.0 (140 MHz up to release 1.4). The SoC places four identical instances in a column, one for each
receive channel.

What is seen at the ports and in the ring registers, with the figures that a
testbench needs, is given in the *Cranesbill-MIS interface*. This document
describes how the block produces it and how the block is built. ``LANES`` is 48
(see `Lane count`_).

Function
--------

Frames and periods
~~~~~~~~~~~~~~~~~~

A period is 256 chips, one chip per ``clk`` cycle, and the stream never stalls.
A chip whose ``smp_valid`` is low keeps its place in the period and is processed
as a zero sample. ``rb_valid`` follows the bin schedule alone and does not mark
bins that contain such chips.

A frame begins with a listen period, in which the radar's own transmitter is
muted, and lasts ``FRAME_LENGTH`` periods (4 to 1023). The frame markers arrive
on the north edge with chip 0 of each period, are registered once, and leave on
the south edge one cycle later for the next instance. The input unit aligns its
chip counter to the first period start after reset and sequences frames by the
table in the *Cranesbill-MIS interface*, section "Samples and frame markers".

In this document T is the cycle in which the listen chip (chip 0 of the listen
period) of a frame is in the input register, and N is ``CODES_SEARCHED``. The
units work to the schedule below.

.. list-table:: Frame schedule
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - event
   * - T
     - frame start, configuration and hit list of the frame fixed
   * - T to T + 255
     - stage 1 loads its code while the listen period passes its input
   * - T + 258 to T + 513
     - stage 2 loads its code
   * - T + 516 to T + 771
     - stage 3 loads its code
   * - T + 776
     - code bank write slot
   * - T + 780
     - first listen-buffer read of the search (cycle R)
   * - R + 2048 N + 38
     - hit list final
   * - T + 256 ``FRAME_LENGTH``
     - next frame start

The three load windows are disjoint and end before the slot. Because a frame is
at least four periods long, the next frame's first window opens no earlier than
T + 1,024, after the slot and after the start of the search. A search that has
not finished when the next frame starts, or when an expected listen flag is
missed, stops there and keeps the hits ranked before that cycle. It completes if
818 + 2048 N < 256 ``FRAME_LENGTH``, so a search of all 16 codes needs
``FRAME_LENGTH`` 132. Its hit list is then final at T + 33,586, inside the
33,792 cycles of 132 periods, whereas 131 periods end at T + 33,536.

A missed listen flag ends the frame as well as the search. No frame then runs
until the next listen flag, and a bank write issued in that time is executed at
once (see `Code bank`_).

Interferer search
~~~~~~~~~~~~~~~~~

Each chip of the listen period is written into the listen buffer at its chip
number. From cycle R the search correlates codes 0 to N - 1 with the stored
period at every cyclic lag. The sum, magnitude, threshold and ranking rules are
those of the *Cranesbill-MIS interface*, section "Search and hits".

The correlator has 32 lanes and runs in passes of 256 cycles, eight passes for
each code. In pass p, lane j sums lag 32 (p mod 8) + j of code p div 8. The
listen buffer is read at address t mod 256, and all lanes see this one sample
stream. The code bank is read at an address that steps by one each cycle and
moves back by 32 at each pass boundary. Bit k of the word read feeds a 32-tap
code delay line whose tap j serves lane j. Lane j therefore runs j cycles behind
lane 0, one lane finishes in each cycle, and a single magnitude and ranking unit
serves all of them.

The ranking cycle of each candidate, given in the interface, is made of the 256
cycles of a lane's sum, the lane's offset of j cycles and a pipeline of seven
cycles (buffer and bank reads, delay line, magnitude and ranking). The last of
8N passes ends 2048 N cycles after R, and its lane 31 is ranked 38 cycles after
that. ``search_cycles``, counted from the first listen-buffer read to the cycle
in which the hit list is final, is therefore 2048 N + 38, which is 32,806 for
16 codes against the specification's 32,832. The workload run prints it as
``FIGURE search_cycles``.

The search sums are kept in 21 bits, which makes the single case S = +2^19 (all
products +2048) exact. The magnitude is at most 2^19 + 2^18 = 786,432 and fits
in 20 unsigned bits. The three strongest hits are used by stages 1 to 3 in the
next frame. The hit list is empty after ``rst_n``, and it is cleared when a bank
write is executed while no frame runs.

Code bank
~~~~~~~~~

The code bank holds sixteen codes of 256 chips. Bit k of word n is chip n of
code k, and a stored 0 stands for +1, a stored 1 for -1. The bank has a single
port and serves one access per cycle. Its users (stage loads, the write slot and
the search) take turns in a fixed order, and no request waits. They are listed
in the *Cranesbill-MIS interface*, section "Code bank".

The ring holds at most one pending bank write. While a frame runs, the write is
executed in the slot at T + 776. It then takes effect for the search of that
frame and for the loads of the next. A stage therefore loads the code with which
its hit was found. While no frame runs, the write is executed as soon as the
search has been idle for two cycles, and the hit list is cleared because the
hits may refer to the old code. A write that waits for the next frame's slot
when a frame ends by a missed listen flag is executed in the same way once the
frame has ended. If a frame starts before that, the write moves to that frame's
slot.

Cancellation stages
~~~~~~~~~~~~~~~~~~~

Three identical stages are chained. Each delays a period by 258 cycles and,
when active, subtracts its interferer's code scaled by the amplitude measured
over that period. The rule for an active stage and the arithmetic are given in
the *Cranesbill-MIS interface*, section "Cancellation stages".

Each stage stores the period in its own two-port period buffer as the word
{7'b0, code chip, Q[11:0], I[11:0]}. Port A writes chip n at address n. In the
same cycle port B reads a word of the previous period ahead of the write
address, not the word being written. The read data are captured in flops at
the macro pins with no logic in front.

While the period passes, the stage sums x[n] c[(n - lag) mod 256] in 21 bits for
I and Q. After chip 255 it forms the amplitude A in 13 bits (-2048 to +2048) and
replays the stored period, forming x - A c in 14 bits and saturating it to 12
bits. The 258 cycles come about as follows. Chip 255 is accumulated at the end
of its input cycle, and the rounded amplitude is ready one cycle later. The read
of chip 0, issued one cycle earlier, is then in its capture flops, and the
subtraction and saturation end in the output register in the next cycle.

Because the code chip is stored beside the sample, the replay does not read the
code register, which may be reloading for the next frame. An inactive stage uses
A = 0 through the same path and keeps the same delay. The stage's gate (active,
hit present, not a listen period) is sampled with chip 0 of each period at the
stage input and travels with that period's sum and amplitude. The replay of the
last period of a frame, which runs during the next frame's listen period, thus
uses its own frame's gate.

Code register loading
~~~~~~~~~~~~~~~~~~~~~

Each stage holds its code in 256 flops, arranged in 32 groups of eight behind
one clock gate each. While the listen period passes the stage input, the stage
reads the bank at address (n - lag) mod 256 for chip n and writes the returned
chip into position n of the register when it arrives, three cycles later.
Position m is first read 257 + m cycles after the window opens, by chip m of the
period after the listen period. The bank latency therefore needs no prediction
of the listen period. The first frame after reset or after a framing error is
loaded like any other. For the later chips a 256-to-1 multiplexer indexed by the
chip counter selects the code chip.

Range correlator
~~~~~~~~~~~~~~~~

Lane r (0 to ``LANES`` - 1) correlates the 256 chips that start at chip r of
each period with the own code, as defined in the *Cranesbill-MIS interface*,
section "Range bins". Lanes finish one per cycle, and the output is a
``LANES``-to-1 selection without shadow registers.

The own code passes through a delay line ``LANES`` taps long, fed with own[n] at
chip n, and lane r takes tap r. A lane whose window runs into the next period
therefore keeps the code of the period in which it started. A new ``OWN_CODE``
is loaded into the correlator's own copy when the listen period of the frame
that takes it reaches the correlator.

The 24-bit sample is registered at the entry of the correlator and again in one
copy for each group of eight lanes. Synthesis keeps these copies apart, and the
netlist is checked for it. Each lane adds or subtracts in one cycle from its
group register into a 20-bit accumulator. The accumulator wraps in two's
complement in the single case of 256 products of +2048. The selection has two
registered levels, eight lanes into each group's selection register and the
groups into the output register at the east pins.

Control ring
~~~~~~~~~~~~

Each instance is one node of a word-wide ring on ``ring_clk``. A ring word
enters at the north pins and leaves at the south pins one ring cycle later. The
input pins feed a small block of logic and then the node's single register,
which drives the output pins. That logic decrements the hop count of each
header and puts the addressed register's value into the data word of a read that
the node acts on. The decrement works whether or not ``ring_rst_n`` is
asserted, and the nodes below count hops correctly while one node is in reset.
A node in reset acts on nothing and forwards all other words unchanged.

The hop count is a 6-bit two's complement number. The SoC sends counts from 0
to 31, and a node acts on a unicast packet whose count is exactly 0 on arrival.
A returned count is negative when the packet passed the node it was addressed
to and zero or positive when it was addressed beyond the column. The addressed
node acted unless it was in ring reset, which the count does not show. The packet
format, the registers and their addresses are given in the *Cranesbill-MIS
interface*, sections "Ring" and "Registers".

Configuration hand-over
~~~~~~~~~~~~~~~~~~~~~~~

The ring writes a shadow set (``OWN_CODE``, ``THRESHOLD``, ``ACTIVE_STAGES``,
``CODES_SEARCHED`` and ``FRAME_LENGTH``) in the ring domain. A write of 1 to
``CONTROL`` bit 0 requests an APPLY, and the set is then held unchanged until
the compute domain acknowledges it. The compute domain stages a copy of the set
and takes it at the next frame start. Each unit switches to the new values when
the frame's first chip reaches it. Frame sequencing switches at T, the stage
gates with chip 0 of each period, the range correlator when the listen period
reaches it, and the search at R. No frame mixes two configurations.

The interface requires that an APPLY be taken by the first frame whose listen
chip reaches the west pins at least 400 ns after the APPLY's data word was at
the ring input pins. The longest path is about 330 ns. Writing ``CONTROL`` and
raising the request take up to two ring cycles (80 ns). If the previous APPLY
has only just been acknowledged, its acknowledge must first fall, which takes up
to about 190 ns (four clk cycles and four ring cycles). The two-flop
synchronizer and the four-cycle confirmation in the compute domain take 57 ns.
The same figure serves a bank write.

A ring reset between a frame start and its search start R leaves the APPLY
taken at that frame start without its request. The compute domain completes it,
and an APPLY accepted after the reset is staged when the search starts. The
next frame start comes at least 243 cycles (1.6 us) after R, since a frame lasts
at least four periods, so the rule above still holds for it.

Units
-----

One module per file. Cells and flops are those of a hierarchical synthesis at 48
lanes (``make unit-cells``, on the RTL of the freeze), with buffers, ties and
macros aside. The flat synthesis of the flow merges equal registers and logic
across units and gives 44,959 cells and 7,153 flops.

.. list-table::
   :header-rows: 1
   :widths: 16 19 39 12 7 7

   * - unit
     - module
     - function
     - macro
     - cells
     - flops
   * - input
     - ``mis_input``
     - sample and marker registers, marker pass-through, chip and period
       counters, frame sequencing, framing check
     -
     - 294
     - 54
   * - listen buffer
     - ``mis_listen``
     - stores the listen period, reads it for the search
     - 1P 256x32
     - 170
     - 67
   * - code bank
     - ``mis_code_bank``
     - stage loads, slot writes and search reads, one access a cycle
     - 1P 256x16
     - 179
     - 43
   * - interferer search
     - ``mis_search``
     - 32-lag complex correlator, magnitude, threshold, hit list, schedule
     -
     - 16,699
     - 1,865
   * - cancellation stage (3)
     - ``mis_cancel_stage``
     - period buffer, code register, complex correlator, replay and subtract
     - 2P 256x32
     - 5,487
     - 1,515
   * - range correlator
     - ``mis_range``, ``mis_range_lane``
     - ``LANES`` sliding lanes, own code delay line, output selection
     -
     - 23,291
     - 2,760
   * - control ring
     - ``mis_ring``
     - ring node and register file in the ring domain
     -
     - 1,377
     - 433
   * - domain crossing
     - ``mis_config_cdc``
     - APPLY, bank write and status handshakes, staged configuration
     -
     - 657
     - 447
   * - wrappers
     - ``mis_sram_*``, ``mis_clock_gate``, ``mis_sync``, ``mis_reset_sync``
     - SRAM macros, ``sg13g2_slgcp_1``, two-flop synchronizers, reset
       synchronizers
     -
     - 20
     - 8

The units total 48,174 cells and 7,192 flops. The wrappers row holds the two
reset synchronizers. Synchronizers and clock gates inside other units count
with those units.

The statement of work estimates about 32,000 cells, and the plan put a lane at
about 330 cells. A range lane costs 485 cells and 57 flops, because it holds two
20-bit accumulators, each with an add-or-subtract of a 12-bit sample, and their
result registers. The 32 search lanes cost 522 cells and 58 flops each with the
magnitude, threshold and hit list, for the same reason at 21 bits. The two lane
arrays are 83% of the cells. At the lowest accepted ``LANES`` of 48 the design
is therefore about 40% above the estimate. It is neither padded nor cut.

Pipeline and latency
--------------------

Latency is counted from the cycle in which chip 0 of a period is at the west
pins (cycle t) to the cycle in which its bin 0 is at the east pins. No
configuration changes the depth of the data path, so the latency is the same in
every configuration.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14

   * - chip 0 of the period, or its bin 0
     - cycle
     - segment
   * - at the west pins
     - t
     -
   * - in the input register
     - t + 1
     - 1
   * - in the output register of stage 1
     - t + 259
     - 258
   * - in the output register of stage 2
     - t + 517
     - 258
   * - in the output register of stage 3
     - t + 775
     - 258
   * - in the range entry register
     - t + 776
     - 1
   * - in the group registers
     - t + 777
     - 1
   * - lane 0 holds the sum of chips 0 to 255
     - t + 1,033
     - 256
   * - in the group selection register
     - t + 1,034
     - 1
   * - in the output register, at the east pins
     - t + 1,035
     - 1

The latency is 1,035 cycles against the specification's 1,045. Bin r follows r
cycles after bin 0. The workload run prints the latency as
``FIGURE latency_cycles``.

Memories
--------

Each macro sits behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
BIST inputs to 0. Read data go straight into capture flops at the macro pins,
and each macro's clock pin is given an arrival no later than those flops'.

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - instance
     - macro
     - size (um)
     - use and ports
   * - period buffer 1 to 3
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - port A writes the incoming chip and port B reads a word of the previous
       period, both in each cycle
   * - listen buffer
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - written during the listen period, read at t mod 256 by the search
   * - code bank
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - stage loads, slot writes and search reads, at most one a cycle

The SRAM contents are not cleared by either reset.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - clock
     - func
     - shift
     - use
   * - ``clk``
     - 6.666 ns
     - 40 ns
     - compute domain, the five macros, scan chains 0 to 7
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node and register file, scan chain 8

The two clocks are asynchronous. Uncertainty is 0.2 ns for setup and 50 ps for
hold in both modes. Cell and net delays are derated by 5% early and late.

Clock gates
~~~~~~~~~~~

The clock gates are ``sg13g2_slgcp_1`` cells behind ``mis_clock_gate``, with the
test enable driven by ``scan_en``. The gates are placed as follows.

* Stage code registers, one gate for each group of eight positions (96 gates),
  open only while their group is loaded.
* Search lanes, idle outside the search.
* The staged and running configuration and the status snapshot in the compute
  domain, loaded at their handshakes and frame starts.
* The ring register file, one gate for each register.

A gate that drives eight flops or fewer is one leaf of the clock tree.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the east edge. A pre-placed, buffered trunk on
Metal4 and Metal5 with a double-width rule runs from there to the centre of the
core, where a balanced H-tree feeds four regions (north-west, south-west, centre
and east). Below the regional taps, CTS builds the leaves with clusters of at
most eight sinks, the kit's fanout limit. The macro clock pins hang on the tree
at the level of the flops around them, slightly early. From release 1.3 the
leaves have no dummy loads and are balanced by delay cells, and the macro clock
pins lead the flops by 0.15 ns (see `Clock tree and power recovery (release
1.3)`_).

Insertion delay must be at most 2.7 ns and skew at most 0.6 ns at each corner,
over all sinks with the macro clock pins included. The tree is the same in all
instances. The 7,000 or so ``clk`` flops make about 880 leaf clusters of
eight. Below the four regional taps, three levels of fanout eight reach up to
2,048 clusters, and two would reach only 256. The insertion delay is planned as follows.

=================================  ==========
part                               budget (ns)
=================================  ==========
trunk, east edge to centre         0.9
H-tree, centre to regional taps    0.6
leaf levels and clock gates        1.0
reserve                            0.2
total                              2.7
=================================  ==========

``ring_clk`` enters on the east edge near the ring node and has a separate small
tree with about 450 sinks.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are
active low. Each asserts at once and is released through a reset synchronizer
(``mis_reset_sync``) in its own domain. Flops are reset in one of three ways.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - flops
   * - asserted at once, released on the clock
     - other control state of both domains
   * - synchronous at both edges
     - flops that drive SRAM pins, the flops and logic that compute their next
       values (addresses, enables, the held bank write), and the compute side
       of the crossings
   * - none
     - frame-marker and ring pass-through registers, data path registers whose
       contents are overwritten before use, period buffer capture flops, snapshot
       registers of the status crossing

The SRAM pin flops and their input cones take a reset that is asserted and
released on ``clk`` edges, from a separate two-flop synchronizer. A reset that
asserted at once in part of the cone and on a clock edge elsewhere could, for up
to three cycles, combine a reset address with a write enable that is still high
and overwrite a word. With a single reset that changes only on clock edges, the
pins never change between edges and no stray word is written. The cone treats a
reset upstream state as idle, so a bank write whose execution has begun either
completes or is not done at all.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is asserted the sample inputs are ignored and ``rb_valid`` is low, and
the ring domain refuses APPLY and bank writes. A ring node in reset acts on no
packet. The frame markers and the ring words are forwarded through either reset.
What each reset alone does, and the first clock edge at which inputs are taken
after release, is given in the *Cranesbill-MIS interface*, section "Resets".
Both clocks must run while either reset is asserted, because each domain learns
of the other's reset through synchronizers and the SRAM pin flops take their
reset on ``clk`` edges.

A reset of one domain alone leaves the other domain running. ``rst_n`` alone
clears the chip alignment, the frame, the hit list and the applied
configuration and stops the range bins. The ring domain keeps its shadow set
and sticky bits and drops its pending APPLY or bank write. ``ring_rst_n`` alone
clears the shadow set and the pending and sticky bits. The compute domain goes
on with its configuration, frames and hits, and completes a transfer that it
has already taken.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 200 ns.

For ``rst_n`` the binding case is a pending APPLY or bank write. The ring domain
must see that the compute domain is in reset and drop its request before the
compute domain leaves reset, or the freshly reset compute domain would take a
transfer that the interface says is dropped. The compute domain's ready flag
falls after the synchronous reset has passed its two flops and the flag's own
register, which takes up to four ``clk`` edges (26.7 ns). The flag then passes a
two-flop synchronizer on ``ring_clk``, which takes up to three ring edges when
the first flop goes metastable (120 ns), and the ring domain drops the request
at the next ring edge (40 ns). The request is therefore low 186.7 ns after
``rst_n`` falls. The compute domain samples the request again no sooner than one
``clk`` cycle after ``rst_n`` rises, so the reset must last at least 180.0 ns,
and 200 ns leaves 20.0 ns of margin. At 7.142 ns (release 1.4) the same count
gave 181.5 ns.

For ``ring_rst_n`` the request levels and the ring's ready flag fall at once.
The compute domain sees them within three ``clk`` edges and acts at the next
edge (26.7 ns after assertion). It drops an acknowledge that it has raised and
discards an unconfirmed capture. An APPLY that it has taken at a frame start
but not yet acknowledged keeps its staged set until the search start R, where
it completes without an acknowledge, so that an APPLY accepted after the
release is not answered by it and is staged after R. The ring domain's reset
synchronizer keeps it in reset for at least one ring cycle (40 ns) after
release, and its request rises no sooner than two ring cycles after that, so a
stale acknowledge is not taken. ``ring_rst_n`` alone would need well under
200 ns. The same figure is required of it so that one reset length serves both,
alone and together.

Clock-domain crossings
----------------------

Each crossing uses a request and an acknowledge, each passed through a two-flop
synchronizer (``mis_sync``). The data that a request carries
are held stable from the request to its acknowledge. Besides its request, each
side also sees the other side's ready flag, which is low while that side is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - crossing
     - request
     - capture and confirmation
     - acknowledge
   * - APPLY (ring to ``clk``)
     - raised when an APPLY is accepted, shadow set held
     - the set is staged when the request is first seen, and kept only if the
       request is still there four cycles later, then taken at the next frame
       start
     - raised when the frame's search starts (R), after all units have
       their values, if the request taken is still there, and lowered when the
       request has fallen
   * - bank write (ring to ``clk``)
     - raised when a ``BANK_DATA`` write is accepted, address and data held
     - staged and confirmed as for APPLY, then executed in the slot or while
       idle
     - raised when the word is written
   * - framing error, search truncated (``clk`` to ring)
     - one level for each event, raised on the event, events merged while one
       is in flight
     - the ring domain sets the sticky bit when it sees the level
     - raised by the ring domain, after which the request falls
   * - hits and ``SEARCH_CYCLES`` (``clk`` to ring)
     - toggled each time the ring domain has taken the last copy
     - a snapshot, loaded with the toggle and on every cycle while the ring
       domain is in reset, is taken when the toggle is seen
     - the ring domain returns the toggle
   * - live bits (``clk`` to ring)
     - compute ready and frame running, each a single synchronized level
     -
     -

The confirmation protects the compute domain against a ring reset during a
capture. A reset that changes the held data before the capture edge also drops
the request before that edge, and the drop has passed the synchronizer by the
fourth cycle. The status snapshot needs no confirmation. It has no reset. It
is loaded on the clock edge at which the toggle changes, and on every edge
while the compute domain sees the ring's ready flag low, since the ring's reset
clears its acknowledge and the toggle then pending was raised before the
reset. After ``ring_rst_n`` is released, the ready flag rises at the first ring
edge and reaches ``clk`` within three ``clk`` edges (20 ns). The ring domain
takes a copy no sooner than two ring edges later (80 ns), when its own
synchronized copy of the compute ready flag has risen. The snapshot is
therefore stable whenever the ring domain can take it, and the first copy taken
after a ring reset was loaded after the release. A toggle caused by a compute
reset delivers the last snapshot again. While the ring domain sees the compute
domain in reset, it holds its copies of the compute domain's live bits, hits and
``SEARCH_CYCLES`` at their reset values. After ``ring_rst_n`` the copies read
their reset values until that first copy arrives.

The slowest status update is an event that arrives just after the previous
event's request was raised. That handshake takes up to about 380 ns to finish
(three ring edges to see the request and one to acknowledge, three ``clk`` edges
and one to drop the request, and the same again for the return to zero). The
new request then takes up to 160 ns to set the sticky bit, about 540 ns or 14
ring cycles in all. The interface allows 16.

All paths from one clock to the other are bounded by a maximum delay of one
``clk`` period (6.666 ns) and have no hold check. The held data are captured
only after their request has passed a two-flop synchronizer, which takes at
least one full period of the capturing clock. The bound keeps the data ahead of
the request.

Floorplan
---------

The die is a rectangle twice as wide as tall. The trial die is 2,080 x 1,040 um.
At RTL freeze the die is sized so that standard cells (without fill and decap)
and macros fill 54% of the core on the final layout, within one point, and it is
not changed afterwards. A later layout of the fixed die may fill less of it, for
instance after a re-spin that takes cells out; it is held only to the ceiling of
55%, above which the outline would no longer hold the design, and no cell is
added to reach a size (see `Utilization after the freeze`_). The core is inset by a margin of 10 um, rounded up to whole sites
(0.48 um) and rows (3.78 um), which gives a core of 2,059.68 x 1,016.82 um on
the trial die.

.. code-block:: text

   north  [ P1 stage 1, R0 ][ P2 stage 2, R0 ]      fm_in_*, ring_in_*
            stage 1 logic      stage 2 logic          ring node, pass-through
   west   input registers                             range correlator    east
   smp_*  search               stage 3 logic          output selection    rb_*, clk, test
          [ B, MX ][ L, MX ]  [ P3 stage 3, MX ]      fm_out_*, ring_out_*
   south

Macro rows
~~~~~~~~~~

The macros sit in two rows against the north and south core edges, starting at
the west core edge. The macro pins face the core, with the north row
placed R0 and the south row MX. Each macro has a halo of 20 um, cut off at the
core edge, and neighbours in a row are two halos (40 um) apart. Region
boundaries and the pin window are derived in the floorplan script from the
queried macro boxes plus halo rather than typed in.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - row
     - macros from west to east
     - extent from the west core edge, halo included
   * - north
     - P1, P2
     - 702.83 + 40 + 702.83 + 20 = 1,465.66 um
   * - south
     - B, L, P3
     - 236.80 + 40 + 416.64 + 40 + 702.83 + 20 = 1,456.27 um

With site rounding the north row ends at x = 1,475.95 um on the die, and the
eastern strip beyond it is 2,069.76 - 1,475.95 = 593.81 um wide. On a die of
2,000 um it would be 513.65 um. The north row with its halo is
136.97 + 20 = 156.97 um deep and the south row 118.78 + 20 = 138.78 um, which
leaves a middle band 721.07 um high. The band stays open for the west-to-east
flow on all layers, because the macros block Metal1 to Metal4.

Stage logic lies in the strip at its macro's pins, so the data run west to east
along the north row and return to stage 3 in the south. The search lies beside
the listen buffer and the code bank. The range correlator fills the eastern
strip and the east end of the middle band, with its output selection at the east
edge. The ring node and the pass-through registers lie in the eastern strip,
where neither macro row blocks a path from north to south. The pass-through
registers are placed midway between their north and south pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 60 10 18

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``smp_valid``, ``smp_i``, ``smp_q``, centred on the middle band
     - 25
     - Metal3
   * - north
     - ``fm_in_*``, ``ring_in_*``, in the eastern strip
     - 20
     - Metal2
   * - south
     - ``fm_out_*``, ``ring_out_*``, in the eastern strip
     - 20
     - Metal2
   * - east
     - ``clk`` at the middle, ``rb_*``, ``rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 67
     - Metal3

Pins are spaced ten tracks apart. Each south pin is placed at the x of its
north partner (``fm_out_listen`` under ``fm_in_listen``, ``ring_out_data[3]``
under ``ring_in_data[3]``), within one track of the pin layer, so that the
instances of the column abut. The supply pins are the TopMetal1 stripes of the
power grid.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. The standard-cell rails are on Metal1 and
are fed from vertical TopMetal1 stripes through via stacks where the two cross.
The TopMetal1 stripes are the block's supply pins. Horizontal Metal5 stripes are
kept to the SRAMs, where they cross each macro and join its ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins on Metal4, with ``VDDARRAY!`` on ``VDD``.

The plan had horizontal Metal5 stripes over the cells too. Each of them joined
the Metal1 rail under it with a via stack at every routing pitch along the core,
which left no vertical track on Metal2 to Metal4 under the stripe, and the first
global route overflowed in 22,300 gcells. Without them the route has no
overflow. TopMetal2 is left to the SoC, and no signal is routed
above Metal5.

The static drop must be at most 3% of the supply on each rail at the workload's
power, which is 36 mV at the typical corner's 1.2 V. An early estimate of about
90 mW gives about 75 mA. With TopMetal1 stripes about 75 um apart, a Metal1 VDD
rail carries less than 20 uA between two via stacks, and its drop is well below
1 mV. The larger drops are in the via stacks and in the Metal5 stripes that feed
the SRAM pins, which are sized by the power grid stage. The SoC's own drop to
the TopMetal1 pins adds to the block's and is the SoC's share of the chip's
budget.

Scan
----

All flops are scan flops. There are eight chains in the ``clk`` domain
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one in the ``ring_clk`` domain
(``scan_in[8]`` to ``scan_out[8]``), stitched by location. No chain ends on the
first stage of a synchronizer. At 64 lanes a ``clk`` chain holds about 870 flops
and the ring chain about 450.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns.
``test_mode`` bypasses the reset synchronizers, so that both resets reach their
flops straight from the pins, and each clock gate passes the clock through its
test enable. In functional mode both are 0.

Sizes and margins
-----------------

Area
~~~~

The five macros cover 3 x 96,266.6 + 49,488.5 + 28,127.1 = 366,415 um². The
trial core of 2,094,324 um² holds 1,130,935 um² at 54%, which leaves
764,519 um² for standard cells, or 23.9 um² per cell at 32,000 cells. The cell
area is estimated from the flops, which dominate it. This plan is the trial
die's. The synthesis at 48 lanes gave 44,959 cells of 705,433 um², and the die
was then set from the routed layout (see RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - flop group (64 lanes)
     - flops
   * - range accumulators, sample copies, own code, selection
     - 3,500
   * - search lanes, delay line, magnitude and hit list
     - 1,550
   * - three stages (code register, sums, pin and capture flops)
     - 1,400
   * - ring, shadow set, staged and running configuration
     - 800
   * - input, listen buffer and code bank control
     - 200
   * - total
     - 7,450

At about 66 um² for a scan flop with reset (``sg13g2_sdfrbp_1`` is 68.9 um²,
``sg13g2_sdfrbpq_1`` 63.5 um²) the flops take about 0.49 mm². The other 24,500
cells at about 10.5 um² add 0.26 mm², for 0.75 mm² in all. The trial die is
therefore about right. The die is set at RTL freeze from the synthesized area
and the growth seen in the trial placement. Its height H (in um) then satisfies
(2H - 20.16)(H - 22.68) = (cell area + 366,415) / 0.54, where the two terms are
the core's width and height.

Port timing
~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, as the sign-off
timing measures them, and the port registers sit on the tree near that mean.
Inputs go to their registers with no logic in front, except the ring node's
decrement and read replacement, and outputs come straight from registers. The
table gives what is left inside the block after the specification's port delay,
0.2 ns of uncertainty and, for inputs, about 0.3 ns of register setup. The
inside path is derated by 5% and must fit.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 40

   * - ports
     - clock
     - period (ns)
     - delay (ns)
     - inside (ns)
   * - ``smp_*``
     - clk
     - 6.666
     - in 2.9
     - 3.27, west pin to input register
   * - ``fm_in_*``
     - clk
     - 6.666
     - in 3.2
     - 2.97, north pin to the register at mid height (about 520 um)
   * - ``fm_out_*``
     - clk
     - 6.666
     - out 3.2
     - 3.27, register to south pin (about 520 um)
   * - ``rb_*``
     - clk
     - 6.666
     - out 3.6
     - 2.87, output register to east pin
   * - ``ring_in_*``
     - ring_clk
     - 40
     - in 18
     - 21.5, decrement and read replacement
   * - ``ring_out_*``
     - ring_clk
     - 40
     - out 18
     - 21.8, node register to south pin
   * - ``scan_in`` (shift)
     - chain's clock
     - 40
     - in 2.9
     - 36.6
   * - ``scan_out`` (shift)
     - chain's clock
     - 40
     - out 3.6
     - 36.2

The scan ports take the figures of the functional data ports (2.9 ns in, 3.6 ns
out) on their chain's clock in shift mode. ``scan_en`` and ``test_mode`` are
held by case analysis in each mode. The minimum port delays are 0. An input
register whose clock comes later than the mean therefore needs that much delay
from its pin, and hold repair adds it where it is short.

SRAM read path
~~~~~~~~~~~~~~

The period buffer read is the tightest path in the block. The figures below are
from the kit's Liberty at the slow corner (1.08 V, 125 C), for a clock slew of
0.19 ns and 5 fF on the read data.

=============================================  ==========
item                                           ns
=============================================  ==========
clock period                                   6.666
setup uncertainty                              -0.200
2P 256x32 access, B_CLK to B_DOUT              -5.331
5% late derate on the access                   -0.267
capture flop setup                             -0.30
remaining                                      0.568
=============================================  ==========

The single-port macros read in 5.20 ns (256x32) and 5.07 ns (256x16) and
leave 0.706 ns and 0.846 ns. The macro's clock arrives no later than its capture flops' clock,
and skew between them only adds to the margin. Logic between a macro and its
capture flops would come out of the remaining 0.57 ns and is not allowed. At
7.142 ns (release 1.4) the period buffer read left 1.04 ns.

Lane count
----------

``LANES`` is planned at 64 and may be set from 48 to 80. A range lane costs 485
cells (see Units). The first synthesis at 64 lanes gave 54,311 cells (logic cells, flops and
clock gates, with buffers and ties aside), well above the planned 32,000, so
``LANES`` is set to 48, the accepted value nearest that figure. A change of
``LANES`` changes the number of bins per period, but not the latency. The die
size follows from the synthesis at 48 lanes.

Integration in a column
-----------------------

The SoC drives the frame markers and the ring into the north pins of the first
instance. Each instance forwards them one cycle (markers) or one ring cycle
(ring words) later, so the markers reach instance i (counted from 0) i cycles
after instance 0. The SoC delays the samples of instance i by i cycles to match,
and its bins leave i cycles later. The ring output of the last instance returns
to the SoC.

A unicast packet for instance i is sent with hop count i and comes back with
count i - 4. A count of 4 or more comes back non-negative, and no node has acted
on it.

The 400 ns rule of the configuration hand-over holds for each instance on its
own. A broadcast APPLY reaches instance i 40 i ns after instance 0, while the
listen marker reaches it only 6.666 i ns later. For all four instances to switch
in the same frame, the SoC must send a broadcast APPLY whose data word reaches
the first instance at least 400 ns plus three ring hops (120 ns), 520 ns in all,
before the listen chip reaches that instance's west pins. Otherwise the SoC must
accept that the instances switch in different frames. A bank write follows the
same rule.

All instances have the same clock tree, which keeps the column balanced. Each
instance's resets may be asserted alone, and the markers and the ring pass
through an instance in reset.

Timing models
-------------

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
final layout, one corner to a session, with that corner's parasitics: slow
(1.08 V, 125 C) with maximum RC, typical (1.2 V, 25 C) with nominal RC and fast
(1.32 V, -40 C) with minimum RC, as the sign-off timing extracts them. The
timing-model SDC is the ``func`` SDC without driving cells, derates and clock
uncertainty, which the SoC applies itself. Every input, clocks included, is
given the transition that ``sg13g2_buf_2`` gives into 20 fF from an ideal input
at the same corner (79.8 ps rising and 69.6 ps falling at slow, 51.3 and
42.8 ps at typical, 33.7 and 28.8 ps at fast), because the models give setup and
hold as single values, which hold only at the transition they were written at.
Clock to output and the reset clear arcs are tables over an output load of 1 to
300 fF. The clock insertion is given as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``ring_clk``. The resets have no
setup, recovery or removal arc, since their release is synchronized inside, but
a clear arc to each output that they clear at once and a minimum low pulse of
200 ns. The scan ports carry their functional arcs, and ``test_mode`` has none.

``make check-model`` compares each model with the routed block at its corner.
Both are timed by OpenSTA, the block as the final netlist with that corner's
SPEF, the cells' and SRAMs' Liberty and the hand-off SDC without derates and
driving cells. Every input of both has the transition above, from the same
procedure, and every output drives 20 fF, the range bins' load and the largest
that the port entries give. The arcs compared are setup and hold for rising and
falling data at the rising clock edge, clock to output for both output edges,
the reset clear arcs, and the earliest and latest insertion of each clock. An
arc passes within 5% of the block's value. Near zero it also passes within
0.01 ps, the last digit that the model writes, because no model value can come
closer to the block than that.

Pin limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input pin of the Liberty models has a ``max_transition`` and every output
pin a ``max_capacitance``. The values come from the final layout and are
written by ``flow/views/limits.tcl`` as part of ``make views``. One OpenROAD
session is run for each corner and mode, with that corner's cells, SRAMs and
SPEF and the mode's SDC, clocks propagated and derates on. The SDC's driving
cell is left out so that the transition at the pin can be set directly, and
every pin not under study is at the model transition, the larger of its rising
and falling values. Each model receives the values found at its own corner,
taking the lower of the two modes. The transitions are rounded down to 0.1 ps
and the loads to 0.1 fF.
``flow/views/read_back.tcl`` fails when a pin of any model has no limit.

Data inputs start from the kit's ``max_transition`` of the first cells behind
the pin. These are the port buffers (``sg13g2_buf_1``, with an ``sg13g2_buf_8``
as well on ``scan_en``) and the hold delay cells placed in front of the port
buffers (``sg13g2_dlygate4sd3_1`` on ``smp_*`` and on ``scan_in[2]``,
``scan_in[3]``, ``scan_in[4]`` and ``scan_in[8]``). The limit is 2.5074 ns at
every corner, which is also the last transition index of these cells' delay
tables. Every input is then timed at that transition, and a pin whose port
budget fails for setup or hold would be searched down to the largest
transition that meets it. No pin failed, so every data input gets 2.5074 ns.
The mode SDCs set no ``set_max_transition`` of their own.

The clock pins are timed last, with every output at its load limit. They are
held to the port budgets, to the specification's insertion limit of 2.7 ns and
to the model accuracy bar. Because the SoC balances its tree against the
single-valued ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the
earliest and latest insertion, timed without derates as the models are, must
stay within 5% of their values at the model transition. The earliest insertion
sets the limit at every corner.

Outputs start from the port buffer's ``max_capacitance`` (0.3 pF for
``sg13g2_buf_1`` at every corner). The extracted wire from the buffer to the
pin, 0.7 to 6.9 fF, is subtracted, and the result is capped at the last load
index of the model's tables, which is also 0.3 pF. Every output is then loaded
with its value, and its port budget is timed for setup and hold. A pin that
failed would drop to the next lower table load until it met, but none did.
At 300 fF the model gives output transitions up to 1.88 ns at slow, below the
kit's 2.5074 ns input limit.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - pins
     - slow
     - typical
     - fast
     - set by
   * - data inputs, ``max_transition`` (ns)
     - 2.5074
     - 2.5074
     - 2.5074
     - first cells
   * - ``clk``, ``max_transition`` (ns)
     - 0.2351
     - 0.1568
     - 0.1206
     - model insertion
   * - ``ring_clk``, ``max_transition`` (ns)
     - 0.1805
     - 0.1322
     - 0.1055
     - model insertion
   * - outputs, ``max_capacitance`` (pF)
     - 0.2931 to 0.2991
     - 0.2938 to 0.2992
     - 0.2946 to 0.2993
     - port buffer less wire

The lowest output values are on the ``rb_q`` bits, whose port nets are the
longest. ``build/views/cranesbill_mis_limits.txt`` gives the range for each bus,
and ``limits_CORNER_MODE.txt`` in the same folder gives each pin's value with
its slack.

At the limits, every port budget of both modes still holds. The table gives
the worst slack over every pin, with each data input at 2.5074 ns and each
output at its ``max_capacitance``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - check
     - func, slow
     - shift, slow
     - func, fast
     - shift, fast
   * - input setup (ns)
     - 1.700 (``fm_in_period_start``)
     - 0.619 (``rst_n``)
     - 2.907
     - 4.603
   * - input hold (ns)
     - 0.557
     - 0.557
     - 0.180 (``scan_in[1]``)
     - 0.180
   * - output setup (ns)
     - 0.757 (``fm_out_listen``)
     - 18.333
     - 2.456
     - 20.500
   * - output hold (ns)
     - 1.412
     - 1.412
     - 0.551
     - 0.551

With ``clk`` at its slow limit, the insertion is 1.425 to 1.996 ns, against
1.357 to 1.928 ns at the model transition.

Note that the setup and hold arcs of the data inputs are single values, written
at the model transition (79.8 ps at slow). A slower edge at the pin delays the
block's own path behind it. At 2.5 ns on every data input, the setup slack of
the ``smp_*`` pins at slow in ``func`` falls from 2.569 to 1.860 ns and that
of ``fm_in_*`` from 2.099 to 1.705 ns, while the models' arcs stay as written.
The budgets hold across the whole range, but a model arc is within the 5% bar
only near the model transition. The SoC should therefore drive the pins with
edges close to that transition, and the column's flat timing, which uses the
real edges, is the check of that.

Column of four
--------------

The SoC places four instances of ``cranesbill_mis`` in a column, one for each
receive channel. The column, ``cranesbill_mis_column``, is built and signed off
as a second level, so that the abutment, the chained ports, the balance of the
clocks and the block's hand-off views are shown in use. It holds ``u_ch0``
(north) to ``u_ch3`` (south) of the block with no parameter override, each the
block of its own signed-off run, by its LEF abstract, its Liberty models and its
GDS. The column adds no register and no logic. Its own cells are the port
buffers, the clock feed and the repeaters of the shared test inputs. The RTL is
``rtl/cranesbill_mis_column.sv``, and the flow's stages are in ``flow/column``.

Ports
~~~~~

Channel N counts from 0 at the north end. Every port of a channel lies at the
position of the instance pin that it feeds, on that pin's layer and with its
size.

.. list-table::
   :header-rows: 1
   :widths: 26 14 44 16

   * - interface
     - edge
     - ports
     - instance
   * - samples of channel N
     - west
     - ``chN_smp_valid``, ``chN_smp_i[11:0]``, ``chN_smp_q[11:0]``
     - ``u_chN``
   * - range bins of channel N
     - east
     - ``chN_rb_valid``, ``chN_rb_first``, ``chN_rb_listen``,
       ``chN_rb_i[19:0]``, ``chN_rb_q[19:0]``
     - ``u_chN``
   * - frame markers
     - north in, south out
     - ``fm_in_period_start``, ``fm_in_listen``, ``fm_out_period_start``,
       ``fm_out_listen``
     - ``u_ch0`` in, ``u_ch3`` out
   * - ring
     - north in, south out
     - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - ``u_ch0`` in, ``u_ch3`` out
   * - resets of channel N
     - east
     - ``chN_rst_n``, ``chN_ring_rst_n``
     - ``u_chN``
   * - test
     - east
     - ``scan_en``, ``test_mode`` (shared), ``chN_scan_in[8:0]``,
       ``chN_scan_out[8:0]``
     - all, ``u_chN``
   * - clocks
     - east
     - ``clk``, ``ring_clk``
     - all

Inside the column, ``fm_out_*`` and ``ring_out_*`` of instance N meet
``fm_in_*`` and ``ring_in_*`` of instance N + 1 where the two instances abut.
The 20 pairs of pins touch at the seam, at an offset of 0 um, so the 60 nets
between the instances need no route. Each of them gets a Metal2 strap of the
pin width that lies on the two pin shapes alone, because the extraction leaves a
net without a wire unannotated. The resets stay per channel, so that one
channel can be reset while the others run.

Floorplan and margin
~~~~~~~~~~~~~~~~~~~~

The four instances are placed in R0, abutted north to south with no gap and
with their west and east edges aligned, which makes a stack of
2,280 x 4,560 um. A margin with standard-cell rows surrounds the stack. It is
as narrow as its cells and straps allow, and each width below is found by the
floorplan script from the kit's site and row, the block's LEF and the cells
named in ``flow/column/config.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - part
     - derivation
     - um
   * - die edge to the first site
     - port depth of 1.00 um, rounded up to sites (0.48 um)
     - 1.44
   * - die edge to the first row
     - port depth, rounded up to a row (3.78 um)
     - 3.78
   * - west band
     - TopMetal1 strap pair (2.2 + 2.0 + 2.2 um) and a port buffer
       (``sg13g2_buf_4``, 3.84 um), rounded up to 22 sites
     - 10.56
   * - east band
     - strap pair and the feed's branch buffer (``sg13g2_buf_16``, 12.00 um),
       rounded up to 39 sites
     - 18.72
   * - clearance to the stack, east and west
     - Metal1 spacing of 0.18 um, rounded up to a site
     - 0.48
   * - clearance to the stack, north and south
     - half a Metal1 rail (0.22 um) and its spacing (0.18 um), rounded up to a
       track (0.42 um)
     - 0.42
   * - north and south bands
     - one TopMetal2 stripe pair (2.0 + 2.0 + 2.0 um), rounded up to two rows
     - 7.56
   * - north gap
     - from the top of the stack to the next row of the grid
     - 2.04

The margins are 12.48 um (west), 20.64 um (east), 11.76 um (south) and
13.38 um (north), and the die is 2,313.12 x 4,585.14 um. The rows stop short
of the stack by the clearances, because a rail that reached the block's edge
would touch its Metal1 obstruction.

.. figure:: images/column.png
   :width: 30%

   The routed column of run r17, ``u_ch0`` at the north. The port pins are
   green, the marker and ring pins of ``u_ch0`` and ``u_ch3`` red.

.. figure:: images/column_seam.png
   :width: 100%

   The seam between ``u_ch0`` and ``u_ch1`` over the 20 marker and ring pins,
   each pair joined by its strap.

The port buffers sit in the bands next to their ports, one for each port that
switches, so that no port of the column drives or loads an instance pin
directly. The north and south bands hold the marker and ring buffers under the
pass-through pins of ``u_ch0`` and ``u_ch3``. ``scan_en`` and ``test_mode`` run
the height of the column to all four instances, with a repeater every
millimetre.

Clock feed
~~~~~~~~~~

``clk`` and ``ring_clk`` enter at one pin each on the east edge, near the middle
of the column, and reach the four instances' clock pins through a buffered H in
the east band. A root buffer beside the port drives two branch buffers, each
midway between the pins of two neighbouring instances, and each branch drives
two leaf buffers, one at each instance pin. Every branch of a level has the same
length, the same cell and the same load, so the four arrivals match at every
corner without tuning. The feed's wires are routed with double width and
spacing.

The block's models were written with every input driven from ``sg13g2_buf_2``
into 20 fF. Each clock's leaf cell is the one whose transition at the instance
pins lies nearest that (79.8 ps rising and 69.6 ps falling at the slow corner):
``sg13g2_buf_2`` for ``clk``, whose pin carries about 18 fF, and
``sg13g2_buf_16`` for ``ring_clk``, whose pin carries about 145 fF. The four pin
arrivals must lie within 40 ps of each other at every corner, which is the room
left by the block's own skew of 0.555 ns at the slow corner under the limit of
0.6 ns over every sink of the column.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - clock
     - corner
     - pin arrival (ns)
     - spread (ps)
     - transition, rise and fall (ps)
   * - ``clk``
     - slow
     - 0.931 to 0.934
     - 3.4
     - 76 to 77, 67
   * - ``clk``
     - typical
     - 0.716 to 0.719
     - 3.0
     - 52 to 53, 44
   * - ``clk``
     - fast
     - 0.585 to 0.588
     - 2.7
     - 36 to 37, 32
   * - ``ring_clk``
     - slow
     - 0.979 to 0.983
     - 3.4
     - 80, 71
   * - ``ring_clk``
     - typical
     - 0.753 to 0.756
     - 3.1
     - 51, 44 to 45
   * - ``ring_clk``
     - fast
     - 0.618 to 0.621
     - 2.8
     - 34, 31

The figures are the flow's report on the final layout of run r17, with
extracted parasitics and derates (``build/column/flow/reports/final_feed.txt``).
The flat timing below measures the same pins from the column's clock ports
without derates.

Power grid
~~~~~~~~~~

Horizontal TopMetal2 stripe pairs run over the four instances and the margin,
2.0 um wide and 2.0 um apart, at a pitch of 76.17 um from the middle of the
south band to the middle of the north band, which puts one pair in each. Over
the instances each stripe joins the block's TopMetal1 supply stripes where they
cross, with 420 vias for each net and instance. In the margin, the rows' Metal1
rails are fed from one TopMetal1 strap pair at the outer side of the west and
east bands, which the TopMetal2 stripes cross. The column's supply pins are its
TopMetal2 stripes. No signal is routed above Metal5 or over an instance.

The static drop of the column's grid and the block's own drop add, and their sum
must be at most 3% of the supply on each rail. The block keeps its own budget
and the column takes the rest, so the column's grid must drop less than
3% - 0.122% = 2.878% at the workload's power, which is four times the block's.

Port budgets
~~~~~~~~~~~~

The column contains no register, so the sign-off timing, which counts port
budgets from the mean clock arrival of the level's own registers, would count
the column's budgets from the ideal edge at its clock ports and charge the
blocks' internal insertion to the SoC. The column's constraints therefore take
the block's hand-off budgets, which count from the block's clock pin, and give
each of them the clock pin of the instance behind the port as its reference
(``-reference_pin u_chN/clk`` or ``u_chN/ring_clk``). The timer then counts each
budget from the clock's arrival at that pin, so the feed delay F drops out at
every corner and no measured figure is typed into the constraints. The port
buffer lies inside the timed path and is paid from the block's own slack at its
pin.

The block's hand-off constraints hold at every corner from one set of numbers.
With the block's mean register arrival I from an ideal edge at its clock pin
(release 1.3: ``clk`` 1.711 ns at slow and 0.737 ns at fast, ``ring_clk``
0.884 ns and 0.402 ns, from the ECO'd block's hand-off SDC), an input budget B
becomes B + I and an output budget B - I. The
maximum takes the smaller of the slow and fast results and the minimum the
larger, which is the window that holds at both corners. The same numbers serve
the ``shift`` mode, and the column's sign-off configuration states them as its
port limits.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - interface
     - clock
     - specification (ns)
     - from the instance pin, max (ns)
     - from the instance pin, min (ns)
   * - samples in, scan in (chains 0 to 7)
     - clk
     - 2.9
     - 3.637
     - 1.711
   * - range bins out, scan out (chains 0 to 7)
     - clk
     - 3.6
     - 1.889
     - -0.737
   * - markers in (north)
     - clk
     - 3.2
     - 3.937
     - 1.711
   * - markers out (south)
     - clk
     - 3.2
     - 1.489
     - -0.737
   * - ring in (north)
     - ring_clk
     - 18
     - 18.402
     - 0.884
   * - ring out (south)
     - ring_clk
     - 18
     - 17.116
     - -0.402
   * - scan in, chain 8
     - ring_clk
     - 2.9
     - 3.302
     - 0.883
   * - scan out, chain 8
     - ring_clk
     - 3.6
     - 2.717
     - -0.402

Referred to an ideal edge at the column's clock port, an input budget grows by F
and an output budget shrinks by F. In run r17, without derates and measured to
the first cells on each instance's clock net, F is 0.598 to 0.603 ns for
``clk`` and 0.665 to 0.674 ns for ``ring_clk`` at the slow corner, and 0.264 to
0.267 ns and 0.316 to 0.323 ns at the fast corner. The SoC therefore sees, for
example, a sample budget of 4.254 ns at slow and 3.920 ns at fast from the
column's ``clk`` port. Against the mean register arrival of all four instances
(2.309 ns at slow and 1.034 ns at fast) the specification's 2.9 ns would stand
at 5.209 ns and 3.934 ns, so the hand-off form is 0.96 ns tighter for the SoC
at the slow corner and within 14 ps at the fast one, as one set of numbers for
both corners requires.

The hand-off budgets do not prove the specification's own by themselves. The
project's flat timing of the column (``make check-column-timing``) links the
column's final netlist with the block's final netlist in each instance, reads
the column's parasitics and the block's for each instance, and holds every port
to 2.9, 3.6, 3.2 and 18 ns against the mean register arrival over all four
instances, at slow, typical and fast and in both modes. It also times the marker
and ring links between the instances, measures the insertion from the column's
clock ports and the skew over every sink of the column (at most 2.7 ns and
0.6 ns), gives each instance's clock pin arrival and transition (within 40 ps of
each other), and compares the worst slack of each path group with the same
constraints timed on the block's Liberty models.

A net that crosses an instance's edge is read whole. OpenSTA does not join the
parts of such a net that come from separate parasitics files, so the check
writes one file that holds each crossing net with its column part and each
instance's part, and reads it after the others. The models are written without
derates, so the comparison is made with the derates off on both sides. A group
passes when the two slacks agree within 5% of the block's latest clock tree path
at that corner plus 25 ps.

RTL freeze
----------

The RTL is frozen at commit 759eebf, the last commit that changes rtl/. The
first full pass to GDS and its sign-off runs called for no RTL change: their
misses were hold and slew at SRAM inputs, which the physical flow repaired. From
the freeze on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

``LANES`` is 48. The die is 2,280 x 1,140 um (2,599,200 um2), with a core of
2,259.84 x 1,115.10 um (2,519,948 um2). On the routed layout of that die (run
r08) the standard cells without fill (1,010,588 um2) and the macros
(366,415 um2) fill 54.64% of the core. A die of about 2,294 x 1,147 um
(2,631,218 um2) would give 54.0% exactly. The difference is within one point of
the target, so the outline is fixed at 2,280 x 1,140 um and is not changed
afterwards. On the release layout (run r12), after synthesis without ABC's
fanout buffers, the standard cells cover 995,287 um2 and the utilization is
54.04%.

Functional ECO (release 1.2)
----------------------------

Release 1.2 adds a read-only identification register to the control ring and
removes one clock tree buffer that drives nothing. Release 1.1 (commit 76499f0)
is the frozen design. Its RTL, benches and block flow scripts are not edited, so
``make`` rebuilds its routed database as before, and the change is made by an
ECO on that database. Release 1.1 itself is rebuilt and signed off from a
checkout of 76499f0 with ``make signoff RELEASE=1``. The names and figures in
this section are those of release 1.2 (runs r18 and r19). Release 1.3 replays
the same ECO on its own layout, as described in `Clock tree and power recovery
(release 1.3)`_.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - part
     - change
     - reason
   * - function
     - read-only register ``ID`` at ring address 0x07, which reads 0x1230
       (0x1330 in release 1.3, 0x1430 in release 1.4, 0x2030 in release 2.0)
     - The SoC's software needs the number of range bins per period, which
       equals ``LANES`` (accepted from 48 to 80), and must tell a release 1.2
       block from release 1.1.
   * - layout
     - ``clkbuf_leaf_15_clock_centre_2`` (``sg13g2_buf_16``) removed
     - Its output net has no sink. It was found by the column's flat timing.

ID register
~~~~~~~~~~~

``ID`` holds the lane count in bits 7:0, the minor release number in bits 11:8
and the major release number in bits 15:12. At 48 lanes it reads 0x1230 in
release 1.2, 0x1330 in release 1.3, 0x1430 in release 1.4 and 0x2030 in
release 2.0. It is
a constant in ``mis_ring``, which now takes ``LANES`` as a parameter from
``cranesbill_mis``, and it is read through the node's read replacement in front
of the node register, in the ``ring_clk`` domain. Address 0x07 lies outside the
decode of the shadow set, so a write or broadcast write to it has no effect. No
flop is added, and the scan chains, clock gates and crossings of release 1.1
are kept. The read rules, with the data word 0xFFFF that the SoC sends, are
given in the *Cranesbill-MIS interface*, section "Registers".

The RTL change is ``eco/rtl.patch``. It gives ``mis_ring`` the parameter
``LANES``, the address ``ADDR_ID`` (8'h07), the constants ``RELEASE_MAJOR`` (1)
and ``RELEASE_MINOR`` (2 in release 1.2, 3 in release 1.3, 4 in release 1.4)
and the read case ``{RELEASE_MAJOR, RELEASE_MINOR, 8'(LANES)}``, and it passes
``LANES`` to ``u_ring`` in ``cranesbill_mis``. The model and bench changes are
``eco/model.patch`` and ``eco/tb.patch``.
``make eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco``
and applies the three patches there. The patched model writes the block's cases
into ``tests/cases/eco/`` and the column's into ``tests/cases/eco/column/``. The
release 1.1 cases stay in ``tests/cases/`` and still pass on the start, where
0x07 reads 0. The cases that read ``ID`` are listed in the *Cranesbill-MIS
verification*, section "ID register (release 1.2)".

Netlist change
~~~~~~~~~~~~~~

No installed tool computes a functional patch, so the change is found by
comparing two syntheses. The patched RTL is synthesized with the block's own
synthesis settings (``make eco-synth``). That netlist,
``build/eco/synth/cranesbill_mis.v``, is the ECO level's ``files.synth`` and the
reference of its equivalence check. Registers, clock gates, macros and ports
keep their names in both netlists, while gates and nets do not.
``flow/eco/cones.py`` takes every input pin of a register, clock gate or macro
as an endpoint. The outputs of those cells and the input ports are the named
leaves at which every cone ends.

Each endpoint's input cone is first hashed by structure, with drive strength and
buffers left out. A small change of the RTL moves ABC's restructuring far beyond
it, and 3,973 endpoints have a cone of another structure in the new netlist.
Each of these is compared by function. Both cones are simulated over 1,024
random vectors of the named leaves, and where the results agree, the equality
is proved with a SAT solver (CaDiCaL, through the python-sat package from
PyPI). 3,969 endpoints are proved equal. Four differ, the D pins of
``u_ring/ring_out_data[4]``, ``[5]``, ``[9]`` and ``[12]``, which are the four
1 bits of 0x1230. In the replay of release 1.3 five differ (see `ECO and
column`_). The proof cannot be left out, because ``ID`` is decoded from a
read header with hop count 0 and address 0x07. About one random vector in 2^18
meets that condition, and 1,024 vectors would almost always find the changed
cones equal.

The new cone of each changed endpoint is walked back from the endpoint. The walk
stops at each net for which a start net is proved to compute the same function,
and the gates passed on the way are the new ones. ``flow/eco/netlist.tcl``
copies the 36 new gates into the routed start database
(``build/final/cranesbill_mis.odb``) as ``eco_0`` to ``eco_35``, with output
nets ``eco_net_0`` to ``eco_net_35``, and joins their inputs to the 53 start
nets found. An input port is joined behind its port buffer, because the
synthesized netlist has no port buffers. The four D pins are then moved to the
new cones. The start gates that are left without a load are swept backwards
from the old D nets, which removes 32 gates of the four bits' read
multiplexer. The buffer without a sink is removed in the same stage, and its
input net ``clknet_2_2_0_clock_centre_2`` loses one load.

Four start nets (``_32329_``, ``_32330_``, ``_32438_`` and ``_32441_``) would
then drive more than the kit's fanout limit of 8, because they gain more new
loads than they lose old ones. The stage puts the new gates' loads of each such
net behind a ``sg13g2_buf_1`` of their own (``eco_buffer_0`` to
``eco_buffer_3``), and leaves the start loads where they are. The first layout
without these buffers failed the fanout limit at every corner.

The stage writes every cell added and removed, the 112 nets whose pins changed
and the 32 routed nets that go with the removed gates into
``build/eco/reports/netlist_change.txt``. Of the 112 nets, 40 are new and 72
are start nets, the clock net above among them.

Placement and route
~~~~~~~~~~~~~~~~~~~

The new cells are placed in free sites next to the ring node's read logic. Fill
cells are taken out there for the placement and put back after the route. No
start cell moves. A stock detailed route on the routed database would also move
the wires of neighbouring nets and the clock trunks. The changed nets are
therefore routed in a scratch session read from the DEF, in which every other
net is held as special wiring, and their wires are spliced back into the
database. The wiring of every other net, the ``clk`` tree's included, stays as
in release 1.1. The antenna check, fill, extraction at the slow, typical and
fast corners, the GDS and the hand-off views follow (``make eco-views``). Each
stage saves its database under ``build/eco/``, apart from the start's folders.

``flow/eco/place.tcl`` aims each new cell at the mean of the centres of its
nets, counting only placed pins, so that a cell fed only by other new cells
follows them. It then takes the nearest free site, within about 30 um and six
rows, at which every signal pin of the cell has a free Metal2 landing, and
removes only the fill under the cell. The start cells are set FIRM while
``detailed_placement`` checks the result, and get their status back. The stage
compares every start cell's location and orientation with the start and stops
on any difference.

``flow/eco/route.tcl`` removes the wires and guides of the changed nets and
writes the DEF. ``flow/eco/route_scratch.tcl`` reads that DEF in a session of
its own, turns the wire of every other net into special wiring shape for shape,
and routes the changed nets on Metal2 to Metal5 (global route, antenna jumpers,
then ``detailed_route`` with eight access points a pin, since every neighbour
is fixed). The clocks are defined in that session, so that the global router
keeps the rerouted clock net on Metal4 and Metal5. The detailed router reads a
special rectangle as a path along its longer side and extends both ends by half
its width. Each held rectangle is therefore shortened by that much, because the
router otherwise sees every held wire end 0.1 um longer than it is and leaves
spacing markers beside it that no route can clear. The path iterator of the
database leaves out the routers' minimum-area patches (RECT in the DEF), so
these are read from the DEF and held too, since routes beside them broke Metal2
spacing in the first run. Diodes are not used, because
a diode would be a cell that the netlist change does not list. The routed wires
are written net by net and read back into the ECO's database. Every net outside
the changed ones is then compared shape for shape with the start, and the stage
stops on any difference. ``flow/eco/final.tcl`` puts fill back with the plain
fill cells and writes the final database, DEF and netlist.

In run r19 the new cells lay at most 10.5 um from their targets, and 118 fill
cells were taken out for them. The scratch session held 59,558 nets and 92,189
patches, and the route of the 112 changed nets ended with no router violation
and no antenna violation, with one jumper from the global route's antenna
repair. The other 59,560 nets compared equal to the start, and 135 fill cells
went back (more than were taken out, because the 33 removed cells freed their
sites). The route stage took 184 s on 8 threads.

Frozen layout
~~~~~~~~~~~~~

The ECO level is signed off by ``signoff/cranesbill_mis_eco.toml``. It includes
the block's locked limits and the settings that it shares with the start level
(``signoff/block/``), so the limits are the same. Its design file,
``designs/cranesbill_mis_eco.json``, lists the patched copy of the RTL and the
bench. Its ``[frozen]`` table starts from ``build/final/cranesbill_mis.odb`` and
keeps the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kept
     - meaning
   * - ports
     - the port list
   * - pins
     - the pin shapes
   * - pin_order
     - the edge and order of every pin
   * - outline
     - die and core
   * - placement
     - no start cell moved or removed
   * - clock_tree
     - the tree's cells, their places and its sinks

The ``except`` list names the cells that the change removes, as the netlist
stage lists them: the buffer without a sink and the 32 swept gates. The frozen
check does not compare fill cells, and an entry for the fill taken out and put
back would match no change and fail. Fill is therefore not listed.

The ECO level's own targets are goals on the frozen check's figures. They were
set from the netlist stage's list before the change was placed and routed, so
that they hold the layout to the change instead of following it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - figure
     - goal
     - derivation
   * - ``cells_moved``
     - at most 0
     - The placement holds every start cell and fails if one moves.
   * - ``cells_added``
     - exactly 40
     - the gates ``eco_0`` to ``eco_35`` and the buffers ``eco_buffer_0`` to
       ``eco_buffer_3`` of the netlist change
   * - ``cells_removed``
     - exactly 33
     - the 32 swept gates and the buffer without a sink
   * - ``nets_rerouted``
     - at most 144
     - The 112 nets whose pins changed and the 32 routed nets of the removed
       cells, whose wires go with them (``gone`` in the list). Every other net
       keeps its wire. A changed net whose new route equals its old one is not
       counted, so the bound is an upper one.

.. list-table:: Frozen check of the ECO level, run r19
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - run r19
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 40
     - 40
   * - ``cells_removed``
     - 33
     - 33
   * - ``nets_rerouted``
     - at most 144
     - 144

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The new gates lie in front of four bits of the node register on the 40 ns ring
clock, on paths from the ring input pins and the ring registers that the read
replacement of release 1.1 already used. The input paths keep the 21.5 ns that
the 18 ns port budget leaves (see `Port timing`_). The ``clk`` tree loses one
leaf buffer, which lightens the load on ``clknet_2_2_0_clock_centre_2`` and moves
the arrival at the sinks below that net. The ECO level's own clock check
therefore measures insertion and skew over every sink again, and its sign-off
run gives setup and hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1, run r17
     - release 1.2, run r19
   * - setup slack, slow, typical, fast (ns)
     - +0.161, +2.758, +2.998
     - +0.161, +2.761, +2.998
   * - hold slack, slow, typical, fast (ns)
     - +0.180, +0.099, +0.026
     - +0.180, +0.099, +0.026
   * - ``clk`` insertion and skew at slow (ns)
     - 1.919 and 0.555
     - 1.918 and 0.555
   * - ``clk`` insertion and skew at typical (ns)
     - 1.281 and 0.376
     - 1.280 and 0.376
   * - ``clk`` insertion and skew at fast (ns)
     - 0.916 and 0.264
     - 0.916 and 0.264
   * - power on the workload
     - 112.3 mW
     - 112.3 mW
   * - utilization
     - 54.04%
     - 54.04%
   * - Liberty models within 5% of the routed block
     - 1,263 arcs, worst 0.59%
     - 1,263 arcs, worst 0.46%

Levels
~~~~~~

Release 1.2 has three sign-off levels, each with its own configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - level
     - configuration
     - layout
     - RTL and cases
   * - start, ``cranesbill_mis`` of release 1.1
     - ``signoff/cranesbill_mis.toml``
     - ``build/final/``, from the frozen scripts
     - ``rtl/``, ``tests/cases/``
   * - ECO'd block, ``cranesbill_mis_eco``
     - ``signoff/cranesbill_mis_eco.toml``
     - ``build/eco/final/``
     - ``build/eco/rtl/``, ``tests/cases/eco/``
   * - column on the ECO'd block
     - ``signoff/cranesbill_mis_column.toml``
     - ``build/column/final/``
     - ``build/eco/rtl/`` and the column's RTL, ``tests/cases/eco/column/``

The start level keeps the checks of release 1.1, the sign-off command's whole
run and the project's own checks (scan shift, four-state reset, clock insertion
and skew, utilization and outline, pin matching, and model accuracy against its
own fresh views in ``build/views``). It no longer compares views with the
committed files, because ``views/`` now holds the ECO'd block's views, and an
arc that the ECO moves by more than the comparison allows would fail there.

The ECO level gets the sign-off command's whole run on the ECO'd layout, its
frozen check and its own targets included. The equivalence check proves the
ECO'd netlist against the resynthesized netlist and the RTL check against the
patched RTL. Its ``[[rebuilt]]`` entries compare the committed LEF, the Liberty
models at slow, typical and fast, the ``func`` and ``shift`` SDC and the pin
order in ``views/`` with a fresh build in ``build/eco/views``. The GDS, the
netlist and the SPEF are built and never committed. The project's own checks
run again on the ECO'd layout and its views (``make eco-checks``), with scan
shift through all nine chains, four-state reset, clock insertion and skew over
every sink, utilization and outline, pin matching and model accuracy.

The column takes the ECO'd block. Its ``[[macro]]`` names the ECO'd GDS
(``build/eco/final/cranesbill_mis.gds``) and the ECO level's report
(``build/signoff/cranesbill_mis_eco/report.json``), its stream merges the ECO'd
GDS, its flat timing reads the ECO'd netlist and parasitics from
``build/eco/views``, and its bench simulates the patched RTL of the block. Its
own RTL, floorplan and clock feed are unchanged. Its ``cells`` bound is 1,
because the size check counts the cells of the column's own synthesized
netlist, which holds the four instances and nothing else. The port buffers and
the feed are placed later in the flow. In release 1.2 the ECO moved the block's insertion, and
with it the hand-off budgets, by 1 ps, and the column kept the release 1.1
figures. Release 1.3's tree moves them by up to 44 ps, so the column's
constraints and port entries are derived again from the ECO'd block's hand-off
SDC, as in "Port budgets". The flat timing holds the
column's ports to the requirements' budgets against the measured arrivals in
either case.

Build and CI
~~~~~~~~~~~~

``make eco-sources`` runs before every check that reads the patched copy. CI
(``make ci``) adds to the start level's checks the ECO level's lock, design,
bench, coverage and mutant checks (``make eco-ci``), its early run on the
resynthesized netlist (``make eco-early``), and the column's checks on the
patched RTL. ``make signoff RELEASE=1`` builds and signs off the start block,
then applies the ECO and signs off the ECO'd block with its own checks, and
then builds and signs off the column on it with its flat timing.

In run r19 the sign-off command gave SIGNOFF PASS with ``--release`` at all
three levels: 30 checks at the start, 32 at the ECO level and 31 at the column.

Clock tree and power recovery (release 1.3)
-------------------------------------------

Release 1.3 re-spins the block's physical design from the clock tree on. The
synthesized netlist, floorplan, pins, power grid and placement are those of
release 1.2, and the placed database (``build/flow/3_3_place.odb``) is
byte-identical to release 1.2's. The RTL and benches are still release 1.1's.
The ECO of release 1.2 is replayed on the new routed block with the minor number
3 in ``ID`` (0x1330 at 48 lanes), so that software can tell the new layout from
release 1.2, and the column is rebuilt on the new ECO'd block. Release 1.2 is
commit cd72fc8, with its documents completed at a4ae6e5, and it is still built
and signed off from a checkout of that commit.

Release 1.2 meets the clock limits with little room. Its skew over every ``clk``
sink is 0.555 ns at the slow corner against the limit of 0.6 ns, and 0.576 ns
over the column, 24 ps from the limit. Its tree was balanced in whole
``sg13g2_buf_16`` stages on placement parasitics, and the stages after the tree
added about 0.2 ns of skew (0.356 ns after the tree in run r04). The tree
builder also left 812 cells on the tree whose only job is to load a net, and the
clock network is the largest part of the workload's power.

Targets
~~~~~~~

The locked limits are unchanged. The release's own targets are the following.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2, run r19
     - release 1.3
   * - ``clk`` skew over every sink, macro clock pins included, at each
       corner (own check)
     - 0.555 ns at slow, 0.376 ns at typical, 0.264 ns at fast
     - at most 0.30 ns
   * - ``clk`` insertion at slow (own check)
     - 1.918 ns
     - at most 1.90 ns
   * - clock tree cells whose output drives no sink (own check)
     - 812
     - 0
   * - ``clock_power_mw`` (sign-off)
     - 37.34 mW
     - at most 28.0 mW
   * - ``power_mw`` (sign-off)
     - 112.27 mW
     - at most 105.0 mW
   * - setup slack at slow (sign-off)
     - +0.161 ns
     - at least +0.161 ns
   * - hold slack at fast (sign-off)
     - +0.0256 ns
     - at least +0.0256 ns
   * - ``cell_area_um2`` (sign-off)
     - 995,287 um2 (start), 995,296 um2 (ECO'd block)
     - at most 995,287 um2
   * - column ``clk`` skew over every sink at slow (flat timing)
     - 0.576 ns
     - at most 0.35 ns

The 812 cells are those of the ECO'd block, 810 dummy loads on ``clk`` and 2 on
``ring_clk``. The start block has one more, the buffer that the ECO removes.
Release 1.2's power is that of run r20, which measured the same layout again
with the sign-off power check alone, because run r19's sign-off reports were not
kept. For the ECO'd block it gives 37.34 mW of clock, 33.34 mW sequential, 14.40
mW combinational, 27.19 mW in the macros and 0.014 mW of leakage, 112.27 mW in
all.

The skew bar is half the specification's 0.6 ns. The other half is left for the
column and its routing, where the four instances' clock pins may differ by up to
40 ps. The lead of the macro clock pins lies inside the 0.30 ns, because the
check counts every sink. The insertion bar keeps the insertion below release
1.2's 1.918 ns, so the new tree does not move the models' clock tree path arcs
or the column's budgets later. A tree cell that drives no sink serves no
function and loads the clock. The clock power bar is 25% below release 1.2's
37.34 mW. It follows from removing the dummy loads (12,599 um2 of cells, 91 of
them ``sg13g2_buf_16``) and from driving the leaves with ``sg13g2_buf_2`` to
``sg13g2_buf_8`` in place of ``sg13g2_buf_16``. With the clock at 28.0 mW and
the other parts as in release 1.2, the block would draw 102.9 mW, and the 105.0
mW bar leaves about 2 mW for changes of the other parts. Setup at slow, hold at
fast and the cell area must be no worse than in release 1.2. The area bar is the
start block's figure, which the ECO'd block must meet as well. The column's bar
is the block's 0.30 ns plus at most 40 ps of spread between the instances' clock
pins (run r19 added 21 ps).

The goals on sign-off figures are ``[[goal]]`` entries in
``signoff/block/goals.toml``, which the block's and the ECO level's
configurations both include. The own-check bars are options of the clock check
(``CLOCK_FLAGS`` in ``scripts/checks.mk``), beside the specification's 2.7 ns
and 0.6 ns, and a tree cell without a sink fails that check at any count. The
column's skew is read from the flat timing's clock table, whose limit stays the
specification's 0.6 ns.

Stage order
~~~~~~~~~~~

Every step that adds, sizes or moves a cell comes before the clock is routed,
apart from antenna diodes, fill and the trim, which swaps cells at the same
origin and reroutes only their nets. At the end of the repair stage the flops,
the clock gates and every cell of the clock network are set FIRM, so that
antenna repair and routing cannot move a sink away from the wire that it was
balanced for. The databases are in ``build/flow/``, except the final one in
``build/final/``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - stage
     - database
     - adds
     - sizes or moves
   * - clock tree
     - ``4_1_clock_tree.odb``
     - trunk and H-tree, leaves, drive buffers of small gates, feeds of large
       gates and macros, feeds of late branches, pads and group drivers, less
       every cell without a sink
     - legalizes the placement around the new cells
   * - repair
     - ``4_2_repair.odb``
     - macro input buffers, repair buffers and hold buffers
     - design repair, setup repair and downsizing, legalization, then sinks and
       tree set FIRM
   * - global route
     - ``5_1_global_route.odb``
     - antenna diodes
     - nothing, no repair
   * - detailed route
     - ``5_2_route.odb``
     - antenna diodes, in up to three rounds
     - nothing
   * - clock trim
     - ``5_3_clock_trim.odb``
     - nothing
     - swaps leaf drivers and the cells above them, at the same origin
   * - final
     - ``cranesbill_mis.odb``
     - fill
     - nothing

The own clock check is run on the database of each stage that can change the
skew, and not only at sign-off (``make check-clock-stage
CLOCK_STAGE_DB=build/flow/5_2_route.odb``, for example). It estimates placement
parasitics on a database without routing and extracts a routed one with OpenRCX.
A missed bar is written to the stage's report under ``build/checks/stages/`` and
fails the target only with ``CLOCK_STAGE_STRICT=1``.

Tree
~~~~

The trunk and the H-tree to the four regional taps are those of release 1.2,
built of ``sg13g2_buf_16`` with the double-width rule (see `Clock tree`_). CTS
builds the leaves below the taps, below ``ring_clk`` and below each clock gate
over more than eight flops, with ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8``, clusters of eight sinks within 60 um, and no dummy loads
(``-dont_use_dummy_load``). CTS leaves out the buffers of H-tree levels whose
segments are shorter than the 300 um between buffers, so a tree buffer can be
left driving more than eight loads. Such a buffer gets copies beside it on its
own input net, and its loads are split among them along the longer side of
their spread, which adds no level.

A gate over eight flops or fewer drives them through a buffer amid them, since
the gate cell alone gives them too slow an edge. Because the buffer adds a stage
that the flops beside the gate do not see, the gate's clock pin moves one level
up the tree where the net above has room for it. A large gate whose flops arrive
0.1 ns or more after the ungated flops of its region is fed by a buffer at the
gate from the net above whose arrival makes up the difference. Each macro keeps
its clock buffer at its pins, fed from above the nearest leaf.

The leaves are then balanced to a target arrival, the arrival below which 97% of
the leaves lie on placement parasitics (``CLOCK_TARGET_SHARE``). The few later
leaves are left out of the target, because a pad only adds delay. Flops are
aimed at the target and the macro clock pins 0.15 ns earlier
(``CLOCK_MACRO_LEAD``), which lies within the lead of 0.1 to 0.2 ns that the
SRAM read path needs and counts in the skew. A branch whose leaves are all later
than the target is first fed by a buffer from the latest ungated net above it,
within 150 um, that brings its latest leaf to the target or earlier.

The early leaves get pads, which are buffers and delay cells placed ahead of a
tree cell, at most one chain ahead of each cell.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pad cell
     - delay before the first measurement (ns)
   * - ``sg13g2_buf_4``
     - 0.12
   * - ``sg13g2_dlygate4sd1_1``
     - 0.30
   * - ``sg13g2_dlygate4sd2_1``
     - 0.45
   * - ``sg13g2_dlygate4sd3_1``
     - 0.65

The pads are placed from the top of each region down. A cell gets the least
delay that every leaf below it still needs, so a branch that is early as a whole
takes one pad at its top instead of one at each leaf. A chain never passes that
delay, except ahead of a macro's own clock buffer. There the last pad may pass
it by up to 0.06 ns (0.4 of the lead) where that comes nearer, since the
shortest pad is about 0.16 ns and a macro left that much early widens the skew
by as much. The balance runs up to
four rounds. After each round the median measured delay of each pad cell
replaces its delay, the measured delay of a chain scales the next chain ahead of
the same cell, and a chain is changed only when the change brings it closer to
the wanted delay. Flops that share a net with late branches get an
``sg13g2_buf_4`` of their own, which the next round can pad. Finally every
buffer, delay cell and inverter on a clock net whose output reaches no sink is
removed, until none is left, and the placement is legalized.

Trim
~~~~

After signal routing and antenna repair, the block is extracted at the slow
corner with OpenRCX and timed without derates, as the clock check times it. A
leaf is the cell that drives flops or macro clock pins of ``clk``, together with
the buffers and delay cells above it up to the first net that feeds other leaves
(clock gates are passed through). The spread is taken over every leaf, with the
macro clock pins counted at their arrival plus the lead.

The leaves furthest from the middle of the spread are taken in turn, at most 150
of them (``CLOCK_TRIM_LIMIT``). Each of a leaf's cells may be swapped for a
buffer or delay cell of the same or a smaller width at the same origin, so no
neighbour and no held wire is overlapped, and the leaf driver itself stays a
buffer. The effect of a swap is the change of the delay from the top of the
leaf's cells to its sinks. A swap is kept only if it brings the leaf nearer the
middle, does not widen the spread, and keeps the slew at the leaf's sinks at
0.15 ns or less at the slow corner. The selection runs in a session of its own
and writes only the list of swaps and their nets, because the extraction
reorders the wires of the database.

A second session applies the swaps to the routed database and reroutes the nets
at the swapped cells' pins in a scratch session, in which every other net is
held as special wiring, as in the ECO route. The held shapes (paths, vias and
the router's minimum-area patches) are read by the same procedure as the ECO
route's, in ``flow/held_shapes.tcl``. A smaller cell can put a pin under a held
Metal2 wire. Where the router is left with violations at a swapped cell, that
swap is undone and the nets are routed again, up to three times. The trimmed
nets must pass the antenna check, and the wiring of every other net is compared
with the routed database, which fails the stage on any difference.

Hold and downsizing
~~~~~~~~~~~~~~~~~~~

The repair stage times the block at the slow, typical and fast corners and
changes cells in the following order.

#. Design repair, an ``sg13g2_buf_4`` at each macro input above half its slew
   limit, and design repair again.
#. Setup repair to a margin of 0.3 ns (``SETUP_MARGIN``).
#. Hold repair to 0.05 ns (``HOLD_MARGIN``), with 0.15 ns more at the macro
   inputs through a larger hold uncertainty on the macro clock pins.
#. Downsizing to a setup margin of 0.5 ns (``DOWNSIZE_MARGIN``). The macro input
   buffers, the hold buffers, the clock cells and every cell on a path within
   the margin are kept, because the resizer's power recovery also takes paths
   below its margin.
#. Setup repair again, as in step 2, because the power recovery still took
   the worst path from +0.244 to +0.163 ns in runs r21 and r22. Then hold
   repair again, as in step 3, and legalization.
#. A global route of this placement. On its parasitics, design repair runs
   again, every macro input still above 70% of its slew limit gets a buffer,
   and hold is repaired again.
#. Legalization, and the flops, clock gates and clock cells set FIRM.

Hold stays repaired at all three corners with the extra margin at the macro
inputs, because an SRAM's hold requirement grows with its input slew and is
largest at slow with maximum RC. Run r07 failed hold at slow into
``u_stage1/u_buffer/u_macro/A_DIN[0]`` by -0.114 ns, with slews up to 0.715 ns
at the macro inputs against their limit of 0.595 ns. The macro input buffers are
therefore kept through the downsizing, and hold is repaired after it.

The flow times at nominal RC and sign-off at maximum RC. Run r09 read one path
at +0.326 ns in the flow and at +0.139 ns at sign-off, a gap of 0.19 ns, so
paths downsized to the flow's 0.3 ns margin would land near +0.11 ns, under the
goal of +0.161 ns. The downsizing margin is therefore 0.3 ns plus that gap,
rounded up to 0.5 ns. The downsizing runs before the clock is routed, because a
cell sized after the route would need its nets routed again.

ECO and column
~~~~~~~~~~~~~~

The ECO stages run unchanged on the new start. The start level is now the
release 1.3 block, and the three levels of release 1.2 stay. The cone comparison
finds five changed endpoints, the D pins of ``u_ring/ring_out_data[4]``,
``[5]``, ``[8]``, ``[9]`` and ``[12]``, because 0x1330 has a 1 in bit 8 as well
as in the four bits of 0x1230. The ``except`` list of the ECO configuration and
its frozen goals are written again from the netlist stage's output on the new
start, before the change is placed and routed. The netlist stage finds clock
buffers without a sink by query, and the new tree has none, so the ECO's
physical part is empty and no clock buffer is removed or listed. The ECO's
cases, written by the patched model, expect 0x1330.

The column's RTL, floorplan and clock feed are unchanged. Because the new tree
changes the block's insertion and with it the hand-off budgets, the column's
constraints and port entries are derived again from the new hand-off views, by
the rule of `Port budgets`_.

Results
~~~~~~~

Run r22 built the first complete layout of the three levels, and runs r23 and
r24 built them again from a clean checkout with ``make signoff RELEASE=1`` and
gave the same figures (byte-identical DEFs). Every goal and own-check bar of the
release is met. Run r24, with the utilization goal of `Utilization after the
freeze`_, gave SIGNOFF PASS with ``--release`` at all three levels. The ECO'd
block's figures are the following.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2, run r19
     - release 1.3, runs r22 and r23
   * - ``clk`` skew at slow, typical, fast (own check)
     - 0.555, 0.376, 0.264 ns
     - 0.260, 0.165, 0.110 ns
   * - ``clk`` insertion at slow (own check)
     - 1.918 ns
     - 1.845 ns
   * - clock tree cells whose output drives no sink
     - 812
     - 0
   * - ``clock_power_mw``
     - 37.34 mW
     - 20.62 mW
   * - ``power_mw``
     - 112.27 mW
     - 95.46 mW
   * - setup slack at slow, hold slack at fast
     - +0.161 and +0.026 ns
     - +0.200 and +0.040 ns
   * - ``cell_area_um2``
     - 995,296 um2
     - 946,455 um2
   * - column ``clk`` skew at slow (flat timing)
     - 0.576 ns
     - 0.286 ns
   * - hold buffers, pads, downsized cells
     - 671, none, none
     - 352, 115, 99
   * - tree buffers
     - 1,605 (1,501 ``sg13g2_buf_16``)
     - 1,650 (1,578 ``sg13g2_buf_8``)

The skew after the tree is 0.289 ns at slow on placement parasitics, and
routing brings it to 0.260 ns extracted. The trim selects 30 swaps, of which the
held-net route keeps 24, and moves the spread only from 0.260 to 0.259 ns,
because the leaves are balanced against the macro clock pins' lead and little
is left to trim. The tree, the repair and the downsizing take 48,933 um2 of
cells out (413 um2 of it by downsizing 99 cells), so that the standard cells
and macros fill 52.10% of the fixed core, against 54.04% in release 1.2 (see
`Utilization after the freeze`_). The ECO adds 54 cells and one antenna diode,
removes 39 gates, moves none and reroutes 167 nets.

Utilization after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's goal on utilization was first written as a band of 53 to 55% on
every final layout, and the own outline check held the final layout to 54%
within one point. Release 1.3 met something that its plan did not foresee: its
targets ask for less cell area and less power inside the outline that was fixed
at RTL freeze, and the re-spin takes 48,933 um2 of cells out, which leaves
52.10% (runs r22 and r23), below the band. The band's floor could then be met
only by adding cells, which the statement of work puts out of scope ("logic
added to reach a size", section Deliverables and acceptance), or by a smaller
die, which the freeze, the specification's die area and the ECO's frozen
outline rule out.

The cause is the goal's reading, not the layout. The statement of work (section
Targets) sizes the outline at 54% at RTL freeze and then fixes it; the
specification's limits hold it as the die area (2,599,000 to 2,599,400 um2),
and run r08's layout, on which it was fixed, filled 54.64%. From release 1.3
on, the goal in ``signoff/block/layout.toml`` keeps the die's width and height
and the ceiling of 55%, and the own outline check (``scripts/outline.py
--final``) holds the final layout to the same ceiling and the 2:1 ratio; the
floor is gone. The ceiling stays because a layout above it would mean that the
fixed outline no longer holds the design within one point of the figure that
sized it. The check fails on run r23's database when the sizing figure is given
as 50.5%. Releases 1.0 to 1.2, at 54.04%, pass both readings.

Spare cells (release 1.4)
-------------------------

Release 1.3 has no spare cells, so any change to it after its masks are made
needs new base layers. Release 1.4 places spare cells in the base layers of the
start block and replays the ECO of release 1.2 on them as a change in metal only
(see `Metal-only ECO (release 1.4)`_). The RTL and benches are still release
1.1's. Release 1.3 is commit d85c40b, which run r24 built and signed off from a
clean checkout, and it is still built from a checkout of that commit.

The start block of release 1.4 is laid out again from detailed placement on. The
synthesized netlist, floorplan, pins, power grid and global placement are those
of release 1.3, and so are the clock tree, repair, route and trim stages. The
stage ``spares`` (``flow/spares.tcl``) adds the clusters to the globally placed
database and saves ``build/flow/3_2_spares.odb``. It runs before the scan chains
are stitched, because the chains take the spare flops. Every spare cell is
placed FIRM at a fixed grid position, and detailed placement then legalizes the
logic around the clusters. The fixed buffer sites of the clock tree stage and
the macro input buffers of the repair stage treat the clusters as obstacles.

Clusters
~~~~~~~~

Every cluster holds the same 16 cells, 205.0 um2 by the Liberty areas. In the
instance and net names, K is the cluster's number from 0.

.. list-table::
   :header-rows: 1
   :widths: 24 22 26 28

   * - instances
     - cell
     - connections in the start block
     - use
   * - ``spare_K_nand2_0``, ``spare_K_nand2_1``
     - ``sg13g2_nand2_1``
     - inputs on ``spare_K_low``, output open
     - general logic
   * - ``spare_K_nor2_0``, ``spare_K_nor2_1``
     - ``sg13g2_nor2_1``
     - inputs on ``spare_K_low``, output open
     - general logic
   * - ``spare_K_inv_0``, ``spare_K_inv_1``
     - ``sg13g2_inv_1``
     - input on ``spare_K_low``, output open
     - general logic
   * - ``spare_K_a21oi``
     - ``sg13g2_a21oi_1``
     - inputs on ``spare_K_low``, output open
     - an AND into a NOR in one cell
   * - ``spare_K_o21ai``
     - ``sg13g2_o21ai_1``
     - inputs on ``spare_K_low``, output open
     - an OR into a NAND in one cell
   * - ``spare_K_mux2``
     - ``sg13g2_mux2_1``
     - inputs on ``spare_K_low``, output open
     - a select, such as a bit of a read multiplexer
   * - ``spare_K_xor2``
     - ``sg13g2_xor2_1``
     - inputs on ``spare_K_low``, output open
     - a compare or an inversion under control
   * - ``spare_K_buf``
     - ``sg13g2_buf_4``
     - input on ``spare_K_low``, output open
     - drive on a long ECO net
   * - ``spare_K_delay``
     - ``sg13g2_dlygate4sd3_1``
     - input on ``spare_K_low``, output open
     - hold repair on an ECO path
   * - ``spare_K_flop``
     - ``sg13g2_sdfrbpq_1``
     - see `Spare flop`_
     - a register, in a scan chain
   * - ``spare_K_diode``
     - ``sg13g2_antennanp``
     - pin A open
     - antenna repair of an ECO net
   * - ``spare_K_tielo``
     - ``sg13g2_tielo``
     - drives ``spare_K_low``
     - tie source of the cluster
   * - ``spare_K_tiehi``
     - ``sg13g2_tiehi``
     - output open
     - a constant 1 for an ECO

The gates cover small changes of decode and data path logic with one cell per
function where possible, so that a patch draws on few clusters. The two-input
gates and inverters are the most common cells of a mapped patch, and each
cluster has two of them. The buffer drives an ECO net that runs to a spare up
to a pitch away, and the delay cell mends a hold miss that a change can bring.
A changed net can break the antenna rule after its new route, and the ECO may
add no cell, so each cluster carries a diode.

Every instance except the flop is dont_touch, and so is the net
``spare_K_low``. Tie repair in detailed placement would otherwise give each tie
load a tie cell of its own, and the repair stages would size or buffer the
spares. The flop is left free, because the tree builder stops on a dont_touch
sink.

Ties
~~~~

Every gate input of a cluster and the data input of its flop are tied low to
the cluster's ``sg13g2_tielo``, through the net ``spare_K_low``. The tie net has
24 loads, above the kit's fanout limit of 8. Design repair and the sign-off
fanout check skip constant drivers, so the net stands as it is. Tied inputs keep
every spare output at a defined level and draw no crossing current. The outputs
are left open, with no net, so that an ECO connects them without cutting a start
wire. The ``sg13g2_tiehi`` output is open as well. It is the constant 1 of an
ECO, while ``spare_K_low`` gives the constant 0.

Spare flop
~~~~~~~~~~

The spare flop is the scan flop of the chains, ``sg13g2_sdfrbpq_1``, and is an
ordinary scan flop in the base layers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - connection
   * - ``CLK``
     - the clock that most flops around the cluster take (``clk`` or
       ``ring_clk``), a leaf sink of that clock's tree after the tree stage
   * - ``RESET_B``
     - the synchronized reset of the same domain
   * - ``D``
     - ``spare_K_low``
   * - ``SCE``
     - ``scan_en``
   * - ``SCD``, ``Q``
     - stitched into a chain of its domain by the scan chain stage, with
       ``Q`` on the net ``spare_K_q``

A flop with a tied clock and reset would be an unclocked register to the
constraint check at the end of detailed placement, which stops the flow on it,
to the tree scripts, which stop on a sink without an arrival, and to the
floorplan and scan checks, which find a flop on no chain. The spare flop is
therefore clocked, reset and scanned like the flops around it, and shifts with
its chain. In functional mode it holds 0. An ECO that uses it rewires only its
data input and its output.

Count and pitch
~~~~~~~~~~~~~~~

The spares must be at least 2% of the start block's standard cells by count,
with fill and decap left out and the spares counted among the cells, and every
logic cell must lie within 200 um of a cluster (Manhattan, centre to centre).
The project's own spare check measures both on the start block and lists the
clusters.

Run r22 placed 59,441 standard cells without fill and decap. A count s of
spares with s = 0.02 (59,441 + s) gives 1,213 spares, or 76 clusters of 16.
The free standard-cell area is the middle band between the macro rows, about
1,466 x 820 um, and the eastern strip, about 794 x 1,115 um, about 2.09 mm2 in
all. Spread over it at a square pitch, 76 clusters are 166 um apart, so the
pitch is set to ``SPARE_PITCH`` = 165 um (``flow/config.mk``).

The stage cuts the core width into columns of at most one pitch, which gives 14
columns of 161.4 um. In each column it finds the free heights between the macro
halos and spreads clusters evenly over each, at most one pitch apart. The nine
columns over the middle band have 819 um of free height and take five clusters
each, 163.9 um apart. The five columns over the eastern strip have the full
core height of 1,115.1 um and take seven each, 159.3 um apart.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - clusters
     - 45 + 35 = 80
   * - spare cells
     - 1,280
   * - share of 59,441 + 1,280 cells
     - 2.11%
   * - other cells at which the share falls to 2%
     - 62,720, or 3,279 more than run r22
   * - farthest cell from a cluster, half a column plus half a spacing
     - 80.7 + 81.9 = 162.6 um
   * - area by Liberty
     - 16,402 um2
   * - share of the core (2,519,948 um2)
     - 0.65 points of utilization

The cell area goal of release 1.4, 970,000 um2, is release 1.3's cell area
(946,355 um2), the spares, and about 0.8% for the repair stages.

On run r26's start block the own spare check counted 1,280 spares among 60,833
standard cells (2.10%), and the farthest logic cell, a tie cell of a macro input
beside the listen buffer's halo, lies 166.71 um from its nearest cluster. The
cell area was 964,466 um2 and the utilization 52.81%.

Metal2 blockage over spare outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the global route stage on, every open output pin of a spare gate and of the
``sg13g2_tiehi`` lies under a Metal2 routing obstruction over its pin shapes,
so that no start net runs Metal2 across it. The flop's output is on its chain
and has no obstruction. The ECO routes its changed nets with every other net
held (see `Metal-only ECO (release 1.4)`_). An ``sg13g2_nand2_1`` output has
about two Metal2 access tracks, and Metal2 takes about a fifth of its tracks
over the cell area, so among the 60 to 80 outputs of a patch one that a start
wire has made unreachable is likely. Inputs need no obstruction, because the
tie net's own wire lands on every one of them and is routed again when a spare
is used. The ECO removes the obstruction over each output that it connects.

Other changes to the start block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes of release 1.4's start block come from its first layout, run
r25, and from the antenna deck without the drivers' diffusion credit on release
1.3.

Macro input buffers at detailed placement. The one marker of that deck in
release 1.3 was not on a tie net. It was on stage 1's ``A_ADDR[3]``, driven by
a buffer 210.6 um from the pin over 179.7 um of Metal3. The marked gate lies
inside the macro, near ``B_BIST_CLK`` and ``B_BIST_MEN``, because the macro's
own Metal3 runs west from the pin. That metal, up to 17 um2 a pin, is not in the
LEF's antenna figures, so the flow's check read 186.3 where the deck read 200.5
against 200. Every SRAM tie pin already had a tie cell of its own within
61.3 um. Detailed placement now gives every macro data, address and control
input whose net spans over 60 um an ``sg13g2_buf_4`` beside the pin, outside
the halo, and makes the net from that buffer to the pin dont_touch, so that no
later stage lengthens it. The stage stops if a macro input net spans over 80 um
after legalization. In run r26 181 of the 197 signal inputs got a buffer, the
widest macro input net spans 55.1 um, and the repair stage added no slew buffer at a
macro input, where release 1.3 added 130.

Spare flop shift hops. A spare flop hangs on an ungated leaf of its region,
ahead of the gated leaves of most flops that it shifts into, which arrive up to
0.17 ns later. Run r25 read the worst hold path of the block at +0.025 ns at the
fast corner on such a hop, where the flow had read +0.090 ns. After the last
hold repair, every hop out of a spare flop with less than 0.15 ns of hold at the
fast corner gets an ``sg13g2_dlygate4sd1_1`` at the scan input (25 hops in run
r26).

Setup margin. Sign-off at maximum RC read the worst path 0.16 to 0.17 ns below
the repair stage's last estimate (+0.374 to +0.200 ns in run r24, +0.321 to
+0.158 ns in run r25). ``SETUP_MARGIN`` is therefore 0.35 ns, the goal of
+0.161 ns plus that gap. The downsizing margin stays 0.5 ns, and setup is
repaired again after the downsizing.

Metal-only ECO (release 1.4)
----------------------------

The ECO of release 1.4 is release 1.3's with the minor number 4 in ``ID``
(0x1430 at 48 lanes). Its changed endpoints are the D pins of
``u_ring/ring_out_data[4]``, ``[5]``, ``[10]`` and ``[12]``, the 1 bits of
0x1430, four cones in the ring domain with more than 20 ns of slack. It is made
in metal only. No cell is added, removed, moved or resized, fill is neither
taken out nor put back, and no antenna diode is added. The patch is built from
the spare cells of `Spare cells (release 1.4)`_ and from start gates that the
change leaves without a load.

Mapping onto spare types
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist stage synthesizes the patched RTL with the block's own settings and
compares the cones of the two netlists as in release 1.2 (see `Netlist
change`_). The new cones are then mapped onto the spare gate types alone:
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_xor2_1``, with
``sg13g2_buf_4`` for drive and ``sg13g2_dlygate4sd3_1`` for hold. The patch
adds no register, so no spare flop is used.

Assignment
~~~~~~~~~~

Each patch gate is assigned to the nearest free spare of its type, measured from
the placed pins of its nets. A spare is taken only where every one of its pins
has a free Metal2 landing apart from its own obstruction, by the test that the
ECO placement of release 1.2 uses for a free site. Its inputs leave
``spare_K_low`` for the patch nets and its output joins its patch net. The
route stage removes the obstruction over each output that the change connects,
and checks that every other obstruction stays.

A start gate that the change leaves without a load stays in place. Its inputs
are disconnected from their start nets and tied to the ``sg13g2_tielo`` of the
nearest cluster, and it becomes a spare. Release 1.3's ECO removed such gates
(39 of them). Release 1.4 keeps them, so the frozen check finds no removed
cell.

Route and held layers
~~~~~~~~~~~~~~~~~~~~~

The changed nets are routed in the scratch session of release 1.2, with every
other net held as special wiring (see `Placement and route`_). They are the
patch nets, the start nets that gain or lose a pin, and the tie nets of the
clusters that give up or take in a pin. Via4, Metal5, TopVia1 and TopMetal1 are
held, so new wiring lies on Metal4 and below.

The ECO route removes and rebuilds the whole wire of a changed net. A changed net
that has Via4 or Metal5 wiring in the start keeps those segments held, and only
its wiring below Metal5 is cut or extended. In release 1.3, 62 of the 128
changed nets were start nets reused as cone inputs, and Metal5 carries signal
wiring in the eastern strip, so such nets are likely. The netlist stage lists
them, and the Via4 and Metal5 shapes of the listed nets are counted before and
after the ECO. Where a changed net's Metal5 wiring cannot be kept, Via4 and
Metal5 join the ECO's masks, the frozen table holds TopVia1 and TopMetal1 only,
and the run record gives the nets and the reason.

In the scratch session each held Via4 and Metal5 shape of such a net becomes a
routing obstruction, and each Via4 gets a pin on its Metal4 pad. The net's cell
pins are shared out, each to its nearest pad, and each pad is routed with its
pins as a net of its own on Metal2 to Metal4, so that the held Metal5 joins the
pieces again as in the start. After the route the pieces go back to one net,
and the held shapes are written back into its wire exactly as they were. A
start gate left without a load whose output net has Via4 or Metal5 wiring keeps
that net, so that the wiring stays, and the route cuts it back to the driver.
In run r26 four changed nets held 8 Via4 and 4 Metal5 shapes, and all of them
are unchanged after the ECO.

An antenna violation of a changed net is repaired with a spare
``sg13g2_antennanp`` or a change of layer below Metal5, never with a new diode.
The global route of the scratch session puts in jumpers, and a violation that
the detailed route leaves gets the free spare diode nearest to the violating
pin, after which the nets are routed again (one diode in run r26).

Frozen layout
~~~~~~~~~~~~~

The ``[frozen]`` table of the ECO level starts from the routed start block
(``build/final/cranesbill_mis.odb``) and keeps the following.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - kept
     - meaning
   * - ports, pins, pin_order, outline
     - as in release 1.2
   * - base_layers
     - the same cells in the same places, fill included
   * - clock_tree
     - the tree's cells, their places and its sinks
   * - layers
     - the wires, vias and fill of Via4, Metal5, TopVia1 and TopMetal1

The ``except`` list is empty. The spare cells that the ECO uses and the start
gates that it ties off stay in their places, so nothing is removed. The goals
are set from the netlist stage's list before the change is applied.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - 0
     - the patch takes spares only
   * - ``cells_removed``
     - 0
     - gates left without a load are tied off and kept
   * - ``cells_moved``
     - 0
     - spares are used where they stand
   * - ``cells_resized``
     - 0
     - each patch gate is mapped onto a spare of its own type
   * - ``nets_rerouted``
     - at most the netlist stage's count of changed nets
     - the patch nets, the start nets that gain or lose a pin and the tie
       nets that change. A changed net whose new route equals its old one is
       not counted, so the bound is an upper one.

Mask list
~~~~~~~~~

The project's own mask check compares the start GDS and the ECO'd GDS layer by
layer and lists every layer that differs. It fails where a base layer (every
layer below Metal1, Cont included), TopVia1 or TopMetal1 differs, or where Via4
or Metal5 differs without the frozen table's reason. The expected list is
Metal1 to Metal4 and Via1 to Via3, and Via4 and Metal5 only for listed nets that
have start wiring there. The list is what a later metal ECO orders from the mask
shop, and the *Cranesbill-MIS integration notes* give it for release 1.4.

150 MHz speed grade (release 2.0)
---------------------------------

Release 2.0 is the block of release 1.4 closed at 150 MHz, with ``clk`` at
6.666 ns in the ``func`` mode. The function, ``LANES`` (48), the die of
2,280 x 1,140 um, the macro places, the pins and pin order, the power grid, the
spare clusters, the nine scan chains, the metal-only ECO and the column of four
are those of release 1.4. Everything that the statement of work fixes in
nanoseconds or cycles is unchanged: the port delays, ``ring_clk`` and the shift
clocks at 40 ns, the uncertainty, the 5% OCV, the insertion and skew limits,
the latency of at most 1,045 cycles and the search of at most 32,832 cycles.
Hold does not depend on the period, so the block also meets 140 MHz. Release
1.4 is commit 91b0ee4 and is still built from a checkout of that commit.

The RTL changes only where a path misses 6.666 ns at its cause, and synthesis
and every later stage run again on the new netlist, so the start block is a new
layout on the old floorplan. The ECO sets ``ID`` to 0x2030 and is replayed as a
change in metal only on the new start.

Budgets
~~~~~~~

The table gives what each fixed path leaves at the slow corner with 0.2 ns of
uncertainty and the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - path
     - fixed part (ns)
     - left (ns)
   * - 2P 256x32 read, ``B_CLK`` to capture flop
     - access 5.331, derate 0.267, setup 0.30
     - 0.568
   * - 1P 256x32 read
     - 5.20, 0.26, 0.30
     - 0.706
   * - 1P 256x16 read
     - 5.07, 0.25, 0.30
     - 0.846
   * - ``smp_*`` pin to input register
     - input 2.9, setup 0.3
     - 3.27
   * - ``fm_in_*`` pin to the register at mid height
     - input 3.2, setup 0.3
     - 2.97
   * - ``fm_out_*`` register to pin
     - output 3.2
     - 3.27
   * - ``rb_*`` register to pin
     - output 3.6
     - 2.87

The SRAM reads keep their capture flops at the macro pins with no logic in
between, and each macro's clock still arrives ahead of its capture flops'. The
port registers are placed as in release 1.4, and their paths fit.

Paths that fail at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shorter period takes 0.476 ns from every setup path, so every path with less
than 0.476 ns of setup slack at slow in release 1.4's sign-off fails at
6.666 ns. Release 1.4's sign-off (run r27, ``func`` mode, slow corner) has 14
such endpoints, all in the search unit.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - unit
     - endpoints
     - paths
   * - search
     - 14
     - lane sums of six lanes in groups 0 to 2, from the lane's pass-start
       tap (13) or code tap (1) through its buffer tree and the 21-bit
       accumulate, worst +0.166 ns
   * - every other unit
     - 0
     -

No recovery, removal or output path is under 0.476 ns (recovery worst
+1.174 ns at a spare flop), and the ``shift`` mode keeps its 40 ns period.

A trial synthesized release 1.4's RTL at 6.666 ns and placed it on the fixed
floorplan with scan flops, spares and clock gates (run r28). Its placement,
with ideal clocks, placement parasitics, OCV and uncertainty, read -0.521 ns
(7.8% of the period) at 52 endpoints:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - unit
     - endpoints
     - paths
   * - search
     - 41
     - hit list (``kept_magnitude`` 21, ``kept_lag`` 12, ``kept_code`` 8),
       from the input unit's frame decode through the ranking, worst
       -0.521 ns
   * - spare flops
     - 11
     - recovery, on the synchronized reset before design repair buffers its
       net, worst -0.341 ns
   * - every other unit
     - 0
     -

After the clock tree and repair the same trial read +0.374 ns on placement
parasitics, so the misses are at the paths' structure, not spread over the
block.

RTL changes
~~~~~~~~~~~

Two changes in the search unit remove both causes. Neither adds a cycle, so the
latency stays 1,035 cycles and the 16-code search 32,806 cycles, as the
workload run measures them.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - change
     - cause
     - how
   * - tap copies in each lane (``mis_search_lane``)
     - one pass-start tap and one code tap drive the 42 adder inputs of both
       sums through a buffer tree in front of the one-cycle accumulate
     - the I and Q sums each take their own registered copies of the two taps
       (``restart_i``, ``restart_q``, ``negate_i``, ``negate_q``), kept apart in
       synthesis; the accumulate stays a one-cycle loop
   * - stop applied last in the ranking (``mis_search``)
     - the search stop (a frame start or end, decoded in the input unit from the
       marker registers and the synchronized reset) entered the comparator and
       shift logic of the hit list at its start
     - the three slot loads are formed from the compares alone as nets that
       synthesis keeps, and the stop gates them in the last gate before the
       kept hits
   
The tap copies add 128 flops. The ranking change keeps every register, and a
Yosys ``equiv_induct`` run of the old and new search units (both with the new
lanes) proved all 5,879 register and output points equal. The one point left
unproven is the internal net ``rank_hit``, which no longer carries the stop.
The tap copies were not proved formally against the old lane. They are checked
by the benches and by sign-off's equivalence of the RTL and the netlist.

With both changes the trial placement (run r29) read -0.316 ns (4.7% of the
period) at 11 endpoints: the 8 spare flop recovery paths, which design repair
buffers, and three ``clk`` paths from the frame decode to stage 1's bank
request (-0.205 ns), the code bank's read pin flop (-0.160 ns) and the input
unit's alignment flag (-0.057 ns). After the tree and repair it read
+0.381 ns on placement parasitics, with 61,371 cells at 53.28% utilization.

Crossings at a period ratio of 6.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``clk`` and ``ring_clk`` is a four-phase handshake on
levels, or a single level, through two-flop synchronizers, and none depends on
the ratio of the periods. The bounds that involve ``clk`` are given again at
6.666 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - bound
     - 7.142 ns
     - 6.666 ns
     - required
   * - maximum delay of every path between the clocks (one ``clk`` period)
     - 7.142 ns
     - 6.666 ns
     - ahead of the request's two synchronizer flops
   * - compute ready flag low after ``rst_n`` falls (four ``clk`` edges)
     - 28.6 ns
     - 26.7 ns
     - within one ring period
   * - capture confirmation of APPLY and bank write (four ``clk`` cycles)
     - 28.6 ns
     - 26.7 ns
     - after a ring-side drop has passed the synchronizer
   * - slowest status update (14 ring cycles allowed 16)
     - about 540 ns
     - about 533 ns
     - 640 ns

A level held in the compute domain for a number of ``clk`` cycles is never
relied on to be seen by the ring domain. Every compute-side request stays until
the ring domain acknowledges it. At a ratio of 6.0 the edges of the two clocks
drift by only 4 ps a ring cycle, so a sequence of events does not sweep the
phases by itself. The reset and crossing cases of the bench therefore place
their events at chosen phases (see the *Cranesbill-MIS reference model*,
section "Phases of the two clocks").

Reset lengths
~~~~~~~~~~~~~

Each reset must still be held low for at least 200 ns. For ``rst_n`` the binding
case needs 180.0 ns at 6.666 ns (181.5 ns at 7.142 ns), which leaves 20.0 ns
(see `Minimum length`_). ``ring_rst_n`` needs about 67 ns (26.7 ns until the
compute domain drops its acknowledges, and one ring cycle of release). The
bench holds each reset for 31 ``clk`` cycles (206.6 ns), the fewest whole
cycles that reach 200 ns.

Spare count
~~~~~~~~~~~

The spares must stay at least 2% of the final standard cells. The trial of run
r29 ended repair with 61,371 cells, and the route stages added 113 cells in
release 1.4 (run r27), so about 61,500 are expected. With 2% in hand
(62,700 cells) that needs 1,254 spares, or 79 clusters of 16. The grid of
``flow/spares.tcl`` lays 80 clusters at a pitch of 165 um and 84 at 162 um, so
the pitch stays 165 um. Its 80 clusters hold 2% up to 64,000 cells, 4% above
the expected count, and the distance check runs again on the new layout.

Setup margin
~~~~~~~~~~~~

Sign-off read the worst setup path 0.163 to 0.190 ns below the flow's last
estimate at the end of repair in runs r24 to r27. The repair stages keep their
margin of 0.35 ns, which covers the largest gap with 0.16 ns in hand, so the
expected sign-off slack at slow is about +0.16 ns.

ECO
~~~

The patch sets ``ID`` to 0x2030 (major 2, minor 0, 48 lanes). Against the start
block, which reads 0 at address 0x07, it changes ``ring_out_data[4]``, ``[5]``
and ``[13]``. The stages, the frozen table and the mask list are release 1.4's,
and the ``nets_rerouted`` goal is taken again from the new change list.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - figure
     - release 1.4 (r26, r27)
     - release 2.0
   * - ``clk`` period, ``func``
     - 7.142 ns
     - 6.666 ns
   * - setup, every corner and both modes, every level (sign-off)
     - +0.166 ns at slow
     - met
   * - hold at fast, every level (sign-off)
     - +0.054 ns
     - met
   * - latency, search cycles (bench)
     - 1,035, 32,806
     - at most 1,045 and equal in every configuration, at most 32,832
   * - ``clk`` skew at each corner, insertion at slow (own check)
     - 0.238, 1.860 ns
     - at most 0.30, at most 1.90 ns
   * - clock tree cells driving no sink (own check)
     - 0
     - 0
   * - ``clock_power_mw``, ``power_mw`` on the workload (sign-off)
     - 21.04, 96.40 mW
     - at most 24.5, at most 108 mW
   * - utilization on the fixed die (own check)
     - 52.81%
     - at most 55%
   * - spare cells (own check)
     - 2.10%, 166.71 um
     - at least 2% of the final cells, within 200 um
   * - ECO cells added, removed, moved, resized (frozen)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``ID`` at ring address 0x07
     - 0x1430
     - 0x2030
   * - column ``clk`` skew over every sink at slow (flat)
     - 0.259 ns
     - at most 0.35 ns
   * - Liberty models against the routed block
     - worst 0.33%
     - within 5%

The power bars are release 1.4's figures scaled by 150/140, with about 4% for
the added registers and the larger cells of the faster clock.

Clock tree at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~

On the first complete layout (run r30) the own clock check read 0.312 ns of
``clk`` skew at slow, over the release's bar of 0.30 ns. The latest sinks were
the 24 flops behind the bank write clock gate of the configuration crossing, at
1.883 to 1.886 ns, 0.05 ns after every other sink. The tree builder gives a gate
over eight flops a subtree of its own, and this gate was still fed from a leaf
buffer, so its flops sat a level after those beside the gate. No pad can make a
leaf earlier, and the trim can only slow a leaf.

From release 2.0 the tree stage gives such a gate a ``sg13g2_buf_8`` of its own,
fed from the highest net of its region with room and placed at that net's
driver, and the balance step then pads the gate's branch back to the target.
Removing the subtree's root buffer instead was tried and made the bank write
flops 0.22 ns later, because the gate cell is too weak to drive the leaf
buffers. The clock trim also reads the extraction back through a SPEF, as the
clock check does, counts a macro clock pin at its own arrival at the early end
of the spread, and never takes a macro past the earliest flop that captures its
read data.

Results
~~~~~~~

The first complete release 2.0 layout (run r30) gave SIGNOFF PASS at the block,
the ECO'd block and the column, and missed only the own clock check's skew bar
(0.312 ns at slow). With the tree corrected as above, run r31 gave SIGNOFF PASS
at all three levels and passed every own check. Its block read +0.375 ns of
setup at slow and +0.051 ns of hold at fast, 23.09 mW of clock power and
103.91 mW in all, with 61,441 cells at 53.27% utilization and the spares at
2.08%. The own clock check read 1.840 ns of insertion and 0.268 ns of skew at
slow. The ECO took 52 spare gates and 2 spare diodes in 17 clusters, tied off 25
start gates and rerouted 159 nets, changing Metal1 to Metal4 and Via1 to Via3
only. Sign-off read setup 0.04 ns above the flow's last estimate at the end of
repair (+0.335 ns), where runs r24 to r27 read it 0.16 to 0.19 ns below, so the
setup margin of 0.35 ns keeps its hand.

The first release run (run r32, commit 76fabad) built another layout than run
r31 from the same commit, because ``optimize_mirroring`` took one of two
results for the same database in a session that had run the resizer on several
threads. Its start block passed, and the ECO level failed only its ``rebuilt``
check against run r31's committed views. From release 2.0's release commit the
flow runs the mirroring on the database just written, in a session of its own,
and sets the orientations that changed (flow detail in run record r32). The
views were taken again from that flow (run r33), and the release run r34
rebuilt the same layout from a clean checkout and gave SIGNOFF PASS with
``--release`` at all three levels. Its start block reads +0.384 ns of setup at
slow and +0.050 ns of hold at fast, 23.09 mW of clock power and 103.91 mW in
all, 61,447 cells at 53.27% utilization, and the own clock check 1.839 ns of
insertion and 0.267 ns of skew at slow.

The mended configuration crossing (see `Clock-domain crossings`_) adds a state
to the apply state machine and was laid out again on the same floorplan. Run
r35 missed the skew bar (0.338 ns), because the clock pins of the code bank and
the listen buffer were left 0.12 ns ahead of their aim by the shortest pad; run
r36 passed it but left the apply gate's root driving sixteen buffers; run r37
passed both, and its ECO route took up two held nets that blocked the changed
ones. Its sign-off (run r38) reads +0.368 ns of setup at slow and +0.050 ns of
hold at fast at the start block, 22.45 mW of clock power and 103.17 mW in all,
61,098 cells at 53.19% utilization with the spares at 2.09%, and the own clock
check 1.886 ns of insertion and 0.251 ns of skew at slow. The release run r39
rebuilt the same layout from a clean checkout and gave SIGNOFF PASS with
``--release`` at all three levels, with the same figures.
