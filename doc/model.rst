Cranesbill-MIS reference model
==============================

The reference model predicts every output of one Cranesbill-MIS instance in
every cycle from the stimulus at its pins. It is written in Python with numpy
and follows the *Cranesbill-MIS interface* and, where that document leaves a
detail to the design, the *Cranesbill-MIS specification*. The model writes the
testbench cases in ``tests/cases/``. It does not read the RTL.

Running it
----------

``python3 model/make_cases.py`` writes all twelve cases in a few seconds, and
``python3 model/make_cases.py NAME`` writes one. The read-only ``ID`` register
of the ECO (ring address 0x07, 0x2030 at 48 lanes in release 2.0) is added by a
patch, ``eco/model.patch``, which ``make eco-sources`` applies to a copy of the
model in ``build/eco/model``. ``make eco-cases`` runs that copy and writes the ECO's
cases into ``tests/cases/eco/``. ``python3 model/check_model.py``
checks the arithmetic against its corner cases and against plain loops, and
prints ``model check PASS`` or the failures.

Organization
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``timing.py``
     - clock periods, the bounds of the interface, the fixed schedule
       (search start, bank slot, ranking cycle), the time of each edge and
       the phase of a ring edge against ``clk``
   * - ``arith.py``
     - rounding, magnitude, saturation, 20-bit wrap, search sums, one period
       through an active stage, range bins
   * - ``chip.py``
     - both clock domains, cycle by cycle in time order: chip alignment, frame
       sequencing and framing errors, configuration hand-over, bank writes,
       search and hit list, ring node and registers
   * - ``tracks.py``
     - the values that a ring register may show at a given time, when a change
       from the other domain lands somewhere inside a bound
   * - ``datapath.py``
     - the three stages and the range correlator, period by period, from the
       frame record that ``chip.py`` leaves
   * - ``scenario.py``
     - the stimulus of a case: pins per cycle, ring packets and traffic, and
       the ring cycles at a chosen ``clk`` phase
   * - ``cases.py``
     - the twelve cases
   * - ``casefiles.py``
     - the five files of a case, in the format that the testbench reads

The control part runs first. It steps both clocks in the order of their edges
(``clk`` at 6.666 ns, ``ring_clk`` at 40 ns with its first edge at 43 ns) and
records for every period since the last chip alignment its frame, whether it is
the frame's listen period, and the configuration in force. Each frame keeps its
hit list, its ``ACTIVE_STAGES`` and a copy of the code bank as its stages load
it. The search of a frame is computed at the bank slot, with the bank as the
slot leaves it, and ranked when the search ends, so that a truncation keeps
exactly the candidates ranked before the cycle that ends it. The data path then
runs each segment between a chip alignment and the next ``rst_n``.

What is modelled exactly
------------------------

Everything at the ports is exact except where the interface gives a bound. This
covers the input unit (alignment, chip counter, the framing table, frame
sequencing and the markers acted on after release), the listen buffer, the
code bank with its slot and idle writes, the search with its candidate order,
tie rule, threshold and truncation, the three stages with their per-period gate,
21-bit sums, rounding and saturation, the range correlator with ``LANES`` lanes
and 20-bit wrap, the own code per frame, the ring node (decrement in every cycle,
read replacement, broadcast, discarded headers, no action in reset or on the
first word after release), every register with its clamping, ``STATUS``
with its sticky bits, and the APPLY hand-over at frame starts.

Bounds
------

A crossing that the interface gives only as a bound (an APPLY or bank write
400 ns before a listen chip, an idle bank write within 400 ns, a pending bit
cleared within 400 ns or 1,300 cycles, a compute event seen in the ring
registers within 16 ring cycles, ``rst_n`` and ``ring_rst_n`` releases) is
modelled by its bound. A case keeps every event that depends on a bound at
least 64 ``clk`` cycles (427 ns) away from either edge of the bound. The model
checks this on every run and stops with ``Ambiguity`` when a case breaks it.
Times are taken at the sampling edge: a listen chip at the pins in cycle c at
(c + 1) x 6.666 ns, a ring data word in ring cycle k at (k + 1) x 40 + 3 ns.

The ``clk`` period is held once, as ``CLK_PS`` in ``timing.py``. Every case
and scenario takes its times from it and from the bounds beside it, so a new
period needs only that constant and the case folders written again. The cycle
counts of the design (``LATENCY``, ``SEARCH_START``, ``BANK_SLOT``,
``RANK_OFFSET`` and the search length) are held there as well. A reset is held
for the shortest whole number of cycles that reaches 200 ns, which is 31
``clk`` cycles (207 ns) or 5 ring cycles.

A ring read whose value is still free at its time has the free bits masked in
``ringout.hex``. Besides the windows of the bounds, three readings are
deliberately loose, because the interface does not fix them:

* ``HIT0`` to ``HIT2`` are masked from each frame start until that frame's
  search has ended and the result has had 16 ring cycles to arrive, since the
  list changes while candidates are ranked.
* ``SEARCH_CYCLES`` may read 0 or its old value after ``rst_n``, until the next
  search finishes.
* After ``ring_rst_n`` the ring copies of the hits and of ``SEARCH_CYCLES`` may
  read 0 until the compute domain next changes them, and the live bits for 16
  ring cycles. Besides 0, a copy of the hits or of ``SEARCH_CYCLES`` shows only
  a value that the compute domain still held 427 ns before the release or
  later, since the ring takes them from a snapshot loaded after the release.

The sticky bits 3 and 4 are ring registers and keep their value through
``rst_n``.

A pending bit follows its own request. ``ring_rst_n`` ends every APPLY and bank
write accepted before it, so the bound in which a taken APPLY or an executed
bank write clears its pending bit does not apply after the reset. A request
accepted after the reset clears only when it is taken or executed itself.

Resets swept across a transfer
------------------------------

Where a reset meets a transfer inside its bound, the interface allows the old or
the new state. The cases choose stimulus for which both give the same outputs
and any other state does not:

* A bank write swept by a reset writes a word that differs from the old one only
  in bits of codes that no later search or stage uses. The model marks those
  bits unknown and stops if a search or a stage load would read one, so a wrong
  word, a word at a wrong address or a half-reset word shows in the bins.
* An APPLY swept by ``ring_rst_n`` carries the configuration already in force,
  which differs from the reset configuration in every field. A half-reset
  capture shows in the bins, the frame lengths and the hits.
* A request that the ring domain accepts in the last 427 ns before ``rst_n``
  falls may also have been refused, so the refused bit and ``BANK_ADDR`` are
  masked until they are written again.

The model counts every framing error and search truncation decided before the
first edge that samples ``rst_n`` low, and none decided at or after it. It does
not model the window around the fall of ``rst_n`` in which the interface lets
such an event be lost or lets markers sampled after the fall still set bit 3 or
4, and it does not check on each run that a case keeps clear of that window.
The present cases, at the block, the ECO level and the column, decide none of
these events in the last 550 ns before a fall of ``rst_n``, and none at the
first edge after it.

Phases of the two clocks
------------------------

Six ``clk`` periods of 6.666 ns are 4 ps shorter than one ring period, so the
phase of a ring edge against ``clk`` moves by only 4 ps a ring cycle and comes
round once in about 1,667 ring cycles (67 us). Events that lie within a few
microseconds of each other therefore meet the other clock at nearly the same
phase. The phase is given here as the time from a ring edge to the next
``clk`` edge (``ring_phase``). Where a case needs an event at several phases,
it places each one at a chosen phase, within 20 ps, and takes the phases in the
order in which the drift reaches them, so a set of phases costs at most one
turn.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - case
     - event
     - phases
   * - reset_ring
     - ``ring_rst_n`` asserted 1 ns after the ring edge that raises the
       request of an APPLY, and likewise of an idle bank write 14 ring cycles
       later
     - 200, 500, 800, 1,500, 3,000 and 5,000 ps, so the compute domain sees
       the request for one cycle at the first three and not at all at the
       others
   * - reset_both
     - ``rst_n`` falling against ``ring_rst_n`` in the three random states
     - about 30 ns after, together and 30 ns before, to the nearest ``clk``
       edge, so that the ring domain is released about 35 ns before, 6 ns
       before and 24 ns after the compute domain
   * - reset_compute
     - ``rst_n`` swept one ``clk`` cycle at a time over an idle bank write (72
       cycles) and at 26 offsets of an APPLY hand-over
     - every one of the six ``clk`` edges within a ring period
   * - column apply_timing
     - the data word of a broadcast APPLY against the listen chip at instance 0
     - 521 ns, 491 ns, then the ring cycle nearest each 40 ns step from 440 ns
       down to 40 ns (449 to 29 ns)

The 13 frames of reset_ring that sweep ``ring_rst_n`` across an APPLY
hand-over or a bank slot are 8 periods long, which moves each listen chip 12 ns
against ``ring_clk`` from one trial to the next.

Cases
-----

Every case starts with both resets asserted. A case that searches first writes
all 256 code bank words over the ring while no frame runs, one every 32 ring
cycles (the 400 ns of execution and 400 ns of pending bit, plus the margin),
which takes 49,000 cycles. Cases that need no codes keep ``THRESHOLD`` above the
largest possible magnitude.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - case
     - content
     - findings
   * - smoke
     - reset, alignment, frames of 6 periods with one interferer and an echo,
       no hits, ring writes and reads
     -
   * - workload
     - three frames of 132 periods, 16 codes searched, three interferers, all
       three stages active from the second frame, single invalid chips and one
       invalid period, the ``SEARCH_CYCLES`` read marked as the figure
     - D9 (132 completes), D12
   * - active_stages
     - ``ACTIVE_STAGES`` 3, 2, 3, 0, 1, 3 and three, two, none and one hits across
       ten frames, one listen period with ``smp_valid`` low throughout
     - D6, R6
   * - codes_frame
     - ``CODES_SEARCHED`` 1 and 16, ``FRAME_LENGTH`` 4, 12 and 131, the truncation
       bit read and cleared
     - D3, D9
   * - framing
     - listen flags at periods 1, 2, 3 and 13 of a frame, a missed and a late
       one, period starts at chips 100 and none at chip 0, a listen flag
       outside chip 0, the first frames after a framing error with hits at lags
       0, 1 and 255
     - D3, D10
   * - arithmetic
     - code 0 all 0 and code 1 all 1, ties of every lag and of both codes,
       ``THRESHOLD`` equal to the magnitude with the Q channel dominating and a
       Q sum that is an odd multiple of 128, one below it with the I channel
       dominating, full-scale samples
       of both signs, stage sums of +/-127, 128, 383 and 384, range bins at
       +2^19, slot writes that switch the winning code
     - D8
   * - ring
     - unicast writes and reads with hop counts 0 to 4, 31 and 63, broadcast
       writes, no-operation headers, headers without data, a write header and
       a read header each directly followed by another header, every register
       and clamp, shadow writes refused while an APPLY is pending, a refused second
       bank write, a broadcast APPLY before and after a listen chip
     - D1, D2, R4, R5
   * - bank_writes
     - bank writes in the load windows of stages 1, 2 and 3, during the search
       and while idle, a refused second write, a search cut by a missed listen
       flag and an idle write that clears its hits
     - D5, R2
   * - reset_compute
     - ``rst_n`` for 207 ns in mid-traffic with the next period start the first
       acted on, a long ``rst_n`` with markers and ring requests, ``rst_n``
       swept over 26 offsets of an APPLY hand-over and over 72 cycles of an
       idle bank write, then a search and cancellation with code 0
     - D4, D11, R3
   * - reset_ring
     - ``ring_rst_n`` for 200 ns with packets in flight and the first word acted
       on after release, 20 cycles of headers decremented in reset,
       ``ring_rst_n`` swept across APPLY hand-overs, bank slots and idle bank
       writes, ``ring_rst_n`` right after the request of an APPLY and of an
       idle bank write rises, at six ``clk`` phases, then a search and
       cancellation with code 0. After both resets, five frames of 8 periods
       whose frame start takes an APPLY, each with ``ring_rst_n`` for 200 ns
       0.5 to 1.6 us after its listen chip and a new set in every field with
       its APPLY 3.2 to 4.7 us after it, before the search start at 5.2 us
       (the fifth at 6.0 us, after it), with ``STATUS`` read around the search
       start and the next frame start. After both resets again, frames of 26
       periods searching one and two codes in turn, code 0 at lag 0xC9 and a
       stronger code 1 at lag 0xAA ranked after it, ``ring_rst_n`` from 2,060
       to 4,370 cycles after the search start of both two-code frames, the
       hits and ``SEARCH_CYCLES`` read back to back from the first packet
       acted on after release, and ``ring_rst_n`` for 200 ns ending 600 ns
       after a hit list is final
     - D4, D11, R1
   * - reset_both
     - three random states (frames, framing errors, pending APPLY and bank
       write, refused requests), both resets together for their minimum
       length with ``rst_n`` 30 ns after, with and 30 ns before
       ``ring_rst_n``, the first period start and ring word after release, a
       clean configuration and frames
     - D4
   * - sample_valid
     - single chips and whole periods with ``smp_valid`` low and junk on the
       sample pins, inside and outside frames and listen periods
     - R6

After ``rst_n`` the hit list is empty, so no stage is active in the first frame
after reset. The frame start from a state with no frame running is exercised with
hits at lags 0, 1 and 255 in framing, where a late listen flag follows a missed
one.

Limits
------

The bench holds one instance, and the 400 ns rule for an APPLY is tested at
that instance alone. The column of four, with its three extra ring hops, has a
case of its own, written by ``model/make_column_case.py`` with the column model
in ``model/cranesbill_mis/column.py`` and run by ``make column``. Where the
specification leaves an instance free to take an APPLY in one frame or the next,
that case holds the bins of both outcomes.

A refused second bank write is tested only while the first waits for its slot.
An idle write's pending bit may clear at once within the bounds, so a second
idle write has no fixed outcome. The cases also avoid a frame that ends by a
missed listen flag while a bank write waits for its slot, which the interface
does not settle.

The testbench finds each bin's period start 1,000 to 1,100 cycles before its
first bin. A missing period start is therefore placed where its bins fall after
the end of the run, and extra period starts lie between chips 36 and 190.

The twelve cases hold about 838,000 ``clk`` cycles and 10.4 MB of files.
Seven of them carry the 49,000-cycle bank load, reset_ring twice.
