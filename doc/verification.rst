Cranesbill-MIS verification
===========================

Cranesbill-MIS is verified at its ports by a self-checking testbench,
``cranesbill_mis_tb`` in ``tb/cranesbill_mis_tb.sv``, and the column of four
instances by a second bench (section "Column of four"). The first holds one instance of
``cranesbill_mis`` (named ``dut``), replays the stimulus that the reference
model writes for a case, and compares every output in every cycle with the
values that the model expects. The bench was written from the
*Cranesbill-MIS interface* and the *Cranesbill-MIS specification*, not from the
RTL. It reaches nothing inside the design and uses only port names, so it runs
unchanged on the RTL and on the synthesized and final netlists.

Running
-------

The bench is built by Verilator (``--binary --timing``, time unit 1 ns,
precision 1 ps) and run once for each case, from the root of the repository:

.. code-block:: sh

   signoff run signoff/cranesbill_mis.toml --only design,bench

Each run takes one case, named by ``+case=NAME``, and reads its files from
``tests/cases/NAME/``. The ``clk`` period is taken from ``+period_ns`` (7.142,
release 1.4's period, when it is not given). The sign-off command adds
``+period_ns=6.666`` to every run. The cases are timed for that period, so a
run started by hand must give it too. The case files are written by
``python3 model/make_cases.py`` and are described in the *Cranesbill-MIS
reference model*.

The clocks, the run loop, the watchdog and the opening and line checks of the
case files are shared with the column's bench through ``tb/bench_common.svh``,
which both benches include in their module body. Each bench keeps its own
ports, case fields, drive and check tasks, summary line and figures.

Time base
---------

Both clocks start low at time 0. Every input is driven 1 ns after the rising
edge that opens its cycle and held through the edge that closes it, where the
design samples it. Every output is compared 1 ns before the edge that closes
its cycle. Inputs of cycle 0 stand from time 0, since no edge precedes them.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - clock
     - rising edge n
     - inputs of cycle c
     - outputs of cycle c
   * - ``clk``
     - n x 6.666 ns
     - c x 6.666 + 1 ns
     - (c + 1) x 6.666 - 1 ns
   * - ``ring_clk``
     - n x 40 + 3 ns
     - c x 40 + 4 ns
     - (c + 1) x 40 + 2 ns

A register that samples at the edge closing cycle c therefore shows its value
in cycle c + 1. Both resets are driven like any other input, ``rst_n`` per
``clk`` cycle and ``ring_rst_n`` per ring cycle. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - outputs
     - expected value
   * - ``rb_valid``, ``rb_first``, ``rb_listen``, ``rb_i``, ``rb_q``
     - The bin that ``rb.hex`` lists for the cycle, or zero on all five in a
       cycle that it does not list. Checked from two cycles after the first
       release of ``rst_n``.
   * - ``fm_out_period_start``, ``fm_out_listen``
     - ``fm_in_period_start`` and ``fm_in_listen`` of the cycle before, in
       every cycle from cycle 1, through both resets.
   * - ``ring_out_valid``, ``ring_out_first``
     - The value in ``ringout.hex``, in every ring cycle whose check bit is
       set.
   * - ``ring_out_data``
     - The value in ``ringout.hex`` in the bits that its mask selects, in every
       ring cycle whose check bit is set. The model clears a mask bit where the
       interface leaves the value free.

Latency is measured from the pins. For every ``rb_first`` that is seen, the
bench looks for ``fm_in_period_start`` 1,000 to 1,100 cycles earlier and takes
the distance as the latency of that period. Every latency in a run must be the
same and must equal the value in ``meta.hex`` (1,035). Should more than one
period start fall in that window, the one at the expected latency is taken.

``scan_out`` is not compared. The RTL ties it low, while in the final netlist
it carries the last flop of each scan chain, which has no defined functional
value.

Figures and verdict
-------------------

The workload run prints two figures, which the sign-off command reads:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - value
   * - ``FIGURE latency_cycles N``
     - the latency measured above, in ``clk`` cycles
   * - ``FIGURE search_cycles N``
     - ``ring_out_data`` of the ring word that ``ringout.hex`` marks as the
       ``SEARCH_CYCLES`` read, as the design returned it

The workload run also prints the smallest and largest number of bins seen
between two ``rb_first`` and the number of such periods, which is the
throughput (``LANES`` bins in every period of 256 cycles).

The bench stops at the eighth mismatch. Each mismatch is printed with its
cycle, port, expected and seen value. The last line is ``BENCH PASS`` if no
output differed, and ``BENCH FAIL`` otherwise. A run also fails when a case
file is missing or holds a line count or a field that disagrees with
``meta.hex``, when a figure that the case asks for cannot be measured, and when
a watchdog finds the run still going 100 ``clk`` cycles after the last cycle of
the case.

Case files
----------

A case is five files for ``$readmemh``, one hexadecimal value a line. The first
line may be a comment that names the command that wrote the file.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - file
     - lines
     - fields
   * - ``meta.hex``
     - 5
     - N (``clk`` cycles), M (ring cycles), B (expected bins), expected
       latency, flags (bit 0: the run prints the figures, bit 1: the run is
       the workload)
   * - ``stim.hex``
     - N
     - [27] ``rst_n``, [26] ``smp_valid``, [25] ``fm_in_period_start``,
       [24] ``fm_in_listen``, [23:12] ``smp_q``, [11:0] ``smp_i``
   * - ``ring.hex``
     - M
     - [19] ``ring_rst_n``, [18] ``ring_in_valid``, [17] ``ring_in_first``,
       [16] zero, [15:0] ``ring_in_data``
   * - ``rb.hex``
     - B
     - [71:48] cycle, [47:42] zero, [41] ``rb_listen``, [40] ``rb_first``,
       [39:20] ``rb_q``, [19:0] ``rb_i``, in rising cycle order
   * - ``ringout.hex``
     - M
     - [39] check, [38] ``SEARCH_CYCLES`` figure, [37] ``ring_out_valid``,
       [36] ``ring_out_first``, [35:32] zero, [31:16] data mask,
       [15:0] ``ring_out_data``

A case holds at most 262,144 ``clk`` cycles, 65,536 ring cycles and 65,536
bins.

Runs
----

The bench has twelve runs, one per case. The findings are those of the
*Cranesbill-MIS design review* (D1 to D12 from the first review, R1 to R6 from
the second).

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - content
     - findings
   * - smoke
     - reset, chip alignment, short frames with one interferer and no hits,
       ring writes and reads
     -
   * - workload
     - three frames of 132 periods, 16 codes searched, three interferers, all
       three stages active, the latency, search and throughput figures
     - D9, D12
   * - active_stages
     - ``ACTIVE_STAGES`` and the number of hits changed between frames, with
       the last period of each frame checked like every other
     - D6, R6
   * - codes_frame
     - ``CODES_SEARCHED`` 1 and 16, ``FRAME_LENGTH`` 4 and 131 with the
       truncation bit read back
     - D3, D9
   * - framing
     - early, late and missed listen flags, period starts at wrong chips, the
       first frames after a framing error with hits at lags 0, 1 and 255
     - D3, D10
   * - arithmetic
     - full-scale samples of both signs against all-0 and all-1 codes, stage
       sums at the rounding points, ranking ties and the threshold edge with
       the I and with the Q channel dominating the magnitude, the 20-bit wrap
       of a range bin
     - D8
   * - ring
     - unicast writes and reads at hop counts 0 to 4, 31 and 63, broadcast
       writes, headers without data, a write header directly followed by
       another header, the returned hop counts, every register, refused shadow
       writes, a broadcast APPLY on both sides of a listen chip
     - D1, D2, R4, R5
   * - bank_writes
     - bank writes in each load window, in the search and while idle, a
       refused second write, an idle write that clears the hits after a
       missed listen flag
     - D5, R2
   * - reset_compute
     - ``rst_n`` alone in mid-traffic at its minimum length, swept across an
       APPLY hand-over and a bank write, the first period start acted on after
       release, markers and ring words passed on during reset
     - D4, D11, R3
   * - reset_ring
     - ``ring_rst_n`` alone likewise, headers decremented in reset, the first
       ring word acted on after release, ``ring_rst_n`` right after the
       request of an APPLY and of an idle bank write rises, at six chosen
       ``clk`` phases. ``ring_rst_n`` between a frame start that has taken an
       APPLY and its search start, then a new set and APPLY before the search
       start: the apply-pending bit stays set until the next frame start takes
       the new set, whose own code, frame length and codes searched show in
       the bins and ``SEARCH_CYCLES``. ``ring_rst_n`` while the hit list and
       ``SEARCH_CYCLES`` change, with the copies read back to back from the
       first packet acted on after release: each reads 0 or a value that the
       compute domain holds since the release
     - D4, D11, R1
   * - reset_both
     - both resets together at their minimum length from three random states,
       with ``rst_n`` about 30 ns after, with and 30 ns before ``ring_rst_n``,
       then a clean configuration and frames
     - D4
   * - sample_valid
     - single chips and whole periods with ``smp_valid`` low, inside and
       outside frames
     - R6

D7 concerns the floorplan and is left to the CI floorplan check, and the ring
port budgets of D2 to sign-off timing. Neither is a bench run.

Checking the bench
------------------

Before the RTL existed, the bench was run against a replay model of the design
that plays back the expected outputs of a case and can inject one fault. With
no fault every run passed, with every ring data bit outside the mask inverted.
Each of the following made the run fail: a flipped ``rb_i`` bit, a
``rb_valid`` in a cycle that lists no bin, every bin one cycle late, a missing
bin, a wrong ``rb_first``, a wrong ``fm_out_listen``, a wrong
``ring_out_valid`` or ``ring_out_first``, and a wrong data bit under the mask.
So did these faults of the case files: a missing file, a short ``stim.hex``,
bins out of order, a wrong expected latency, a figure flag without a
``SEARCH_CYCLES`` word, a ring stimulus longer than the run (caught by the
watchdog), a missing ``+case`` and a ``clk`` period too short to drive and
sample. On the RTL, a copy of the smoke case with one flipped bit in
``rb.hex``, one in ``ringout.hex`` under a full mask, or an expected latency of
1,036 failed as well. So did a copy of reset_ring whose expected values were
written by a model that takes the first of the APPLYs that ``ring_rst_n``
drops right after acceptance, instead of dropping it.

The twelve runs also pass on the RTL, assertions included, from Verilator's
all-ones start and from its random start with seed 1
(``+verilator+rand+reset+1`` and ``+2``).

Mutants and coverage
--------------------

The sign-off command draws 30 mutants over the whole RTL and 20 more in the
control logic, and a mutant is caught when some run fails or hangs. In the
default draw the runs catch 27 of the 30 and 18 of the 20, where one more of
the 20 is proved to change no output and one of the 30 is set aside by the
command's rule for scan mode and drawn again. All runs together reach 99.7% of
the lines (668 of 670) and 97.6% of the branches (284 of 291), with no
exclusion. These are the figures of the current RTL and cases. The search was
changed for 6.666 ns, and the draw on the changed RTL holds the ranking's stop
instead of the stage 3 ``entry_listen`` mutant of release 1.4's draw, so the
survivors are still five.

Two mutants that survived the earlier cases are caught by additions to the
ring and arithmetic cases. A write header directly followed by another header must be
discarded, so a node that takes the second header as the first one's data word
shows in the read-back. In the first listen period of the arithmetic case the Q
channel dominates the magnitude, its sum is an odd multiple of 128 and
``THRESHOLD`` equals the magnitude, so a bit 7 lost from the selected Q sum in
any search lane turns a candidate into a hit.

The other five survivors change no port under any input sequence, so no run can
catch them and no case was added for them. Each reason below was worked through
the RTL, the *Cranesbill-MIS interface* and the kit's SRAM model. It covers
resets of either domain at their minimum length and at every cycle of a
transfer, chips with ``smp_valid`` low, framing errors, bank writes in each
phase, and ring reads of ``STATUS`` and the hit registers. None of the reasons
needs a rule of the interface beyond ``scan_en`` and ``test_mode`` held at 0,
so each holds for illegal sequences as well. The reasons are argued and not
proved.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mutant
     - why no input sequence shows it
   * - code bank read data, bit 14 inverted (``u_code_bank.u_bank.read_data``)
     - Bit 14 of the capture register holds code 14 alone, and it is read only
       by the search and the three stage loads, each of which selects one bit
       by code number. Code 14 is therefore read as its exact complement
       everywhere, whatever the bank holds and whenever it was written, and no
       other code changes. A stage fills all 256 positions from one code in
       one listen period, and a stage whose load was cut short by ``rst_n``
       stays inactive until its next full load. The complement negates every
       search sum and every stage sum exactly, because \|S\| is at most
       256 x 2,048 = 2^19 and no 21-bit sum reaches -2^20. The magnitude of S
       and of -S is the same, so hits, their order, ties and the threshold
       decision are unchanged, and the hit registers hold only code and lag. A
       stage rounds half away from zero, so A(-S) = -A(S), and x - (-A)(-c)
       equals x - A c bit for bit before saturation. The search pipeline also
       takes bit 14 at its fill and drain, where its code number is left over
       from another step (after a search of 14 codes, for example), but those
       chips reach each lane before its restart or after its window and are
       never ranked.
   * - listen buffer read enable held high outside reset (``u_listen.pin_read``)
     - ``A_REN`` acts only while ``A_MEN`` is high, which is in a listen write
       or a search read, and in a read the mutant equals the design. In a
       write the kit's model then writes through, so ``A_DOUT`` shows the
       written word instead of holding the last word read. ``A_DOUT`` goes only
       to the search, whose sample copies and lanes are clocked only while the
       search is busy. The listen buffer is written only in the listen period
       of a frame, and the frame start ends any search in its own cycle, one
       cycle before its write reaches the macro pins. A search starts only in
       period 3 of a frame, 522 cycles after the last write of its listen
       period reached the pins, and ``rst_n`` clears both the search and the
       pin flops. No write therefore falls in a busy cycle, whatever the
       markers, ``FRAME_LENGTH`` or resets. The written word enters the sample
       copies only in the first four cycles of the next search, before its
       first read returns, and every lane restarts its sum at its pass start,
       which arrives with that first read. The design drops the last word read
       at the same place.
   * - ranking open in the cycle in which the search stops
       (``u_search.rank_open``, ``~stop`` held at 1)
     - The kept hits then also take a candidate that is in the rank stage in
       the stop cycle. No candidate ever is, because the search keeps a fixed
       phase against the chip counter. Once aligned, the chip counter runs
       without a break until ``rst_n``, which clears the search at the same
       edge. A search starts in the cycle after chip 9 of period 3 of its
       frame, so step 0 falls on chip 11 and every busy cycle has the chip
       counter 11 steps ahead, modulo 256. A stop comes only with chip 0 (a
       frame start or a missed listen flag), which is step 245 of a pass. The
       candidate at lag 32 (p mod 8) + j of pass p is in the rank stage at step
       256 p + j + 264, which is step 8 to 39 of a pass (chips 19 to 50). A
       stop therefore falls 19 cycles before the first candidate of a pass is
       ranked and 206 cycles after the last one of the pass before. The next
       search starts 778 cycles after the frame start that stopped the last
       one, long after its rank stage has drained. Misplaced period starts,
       early or missed listen flags, ``FRAME_LENGTH`` and ``CODES_SEARCHED``
       move neither phase. A scratch copy of the RTL with this mutant passes
       all twelve runs, and in every busy cycle of the twelve runs the chip
       counter was found 11 steps ahead. Their 34 stops all fell on step 245
       of a pass, and every rank cycle on steps 8 to 39.
   * - compute-side synchronizer of the bank request, second flop without reset
       (``u_config.u_bank_sync.q``, control)
     - The first flop keeps its reset. The second can differ from the design
       only in the second cycle of a compute reset (``rst_n`` after its
       synchronizer), where it may still hold the request sampled before the
       reset. From the third cycle of the reset on, both flops are 0. In that
       second cycle the bank write state machine is in its reset state, which
       waits for a low request and neither captures, confirms nor executes a
       write. If the reset lasts a single cycle, the machine leaves the wait
       one cycle later than in the design, but in both it sees the request low
       in its first idle cycle and from then on has the same state and sees
       the same request. No port changes for any reset length, so the
       argument does not rest on the 200 ns minimum.
   * - code bank data pin register loaded in every cycle without a write,
       instead of with one (``u_code_bank.pin_data``, control)
     - In the cycle after a write is issued, the pins then carry the
       ``write_data`` of the cycle before the write instead of that of the
       write cycle. Both are the same word. ``write_data`` is the compute
       domain's held copy, which changes only at the capture edge, where the
       bank write state machine leaves its idle state. A write is issued from
       the staged or armed state, at least five cycles after the capture (four
       of them confirmation), and no capture can come before the machine is
       idle again. The macro reads ``A_DIN`` only while ``A_WEN`` is high.
       ``rst_n`` clears the pin register in both forms and no write follows it
       before a new capture, and ``ring_rst_n`` does not change the held copy.

The lines and branches not reached are the default arms of the APPLY and bank
write state machines (no unused state code is ever entered), their wait for a
request to fall after ``rst_n`` (the ring drops it before any legal ``rst_n``
ends), the test mode arms of the reset synchronizer, and the arm in which the
request of a taken APPLY falls in the cycle of the search start itself. That
arm needs ``ring_rst_n`` in one particular ``clk`` cycle before the search
start, and the ring resets of the reset_ring case fall 0.5 to 1.6 us after the
listen chip.

Column of four
--------------

The second testbench, ``cranesbill_mis_column_tb`` in
``tb/cranesbill_mis_column_tb.sv``, holds the column ``cranesbill_mis_column``
(named ``dut``), whose four instances of ``cranesbill_mis`` are chained as the
SoC places them (*Cranesbill-MIS specification*, section "Integration in a
column"). Like the block's bench it uses port names only. It covers what the
column adds to the block: the chaining of the markers and the ring through four
instances, a reset of one channel while the others run, ring addressing to each
instance and beyond the column, the timing of a broadcast APPLY against the
column rule, and the latency of every channel. The functions of the block itself
are left to the block's bench.

The bench is built and run by the sign-off command of the column's level, and
``make column`` runs the checks that CI runs on it:

.. code-block:: sh

   signoff run signoff/cranesbill_mis_column.toml --only lock,design,bench,coverage,mutants

Each run takes one case, named by ``+case=NAME``, from
``tests/cases/column/NAME/`` in release 1.1 and from
``tests/cases/eco/column/NAME/`` from release 1.2 on, whose column bench
runs on the patched RTL (see "ID register (release 1.2)"). The release 1.1
cases are written by ``python3 model/make_column_case.py`` (``make
column-case``), the ECO's cases by the patched model (``make
eco-column-cases``). The model runs the instances from the top of the column down, each on its own pins: the markers
and its channel ``c`` cycles late, and the ring words that the model gives at
the output of the instance above. The bench keeps the time base of the block's
bench. The samples of channel ``c`` reach its west pins ``c`` cycles after the
case gives them, as the SoC delays them to meet the markers.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outputs
     - expected value
   * - ``chN_rb_*``
     - The bin that the case lists for the channel and cycle, or zero on all
       five. Checked from two cycles after the first release of that
       channel's ``chN_rst_n``. Where a broadcast APPLY reaches the instance
       less than 400 ns before a listen chip, the case lists both outcomes of
       each bin that depends on it, and the bin must equal one of them. Every
       bin of that APPLY on the channel must take the same outcome.
   * - ``fm_out_period_start``, ``fm_out_listen``
     - ``fm_in_period_start`` and ``fm_in_listen`` of four cycles before, in
       every cycle from cycle 4, through every reset.
   * - ``ring_out_*``
     - The model's word at the output of instance 3 under its mask, in every
       ring cycle whose check bit is set. The first four ring cycles come from
       the pass-through registers, which have no reset, and are not checked.
   * - latency
     - For every ``chN_rb_first``, the distance from ``fm_in_period_start`` at
       the column's north pins, less ``N`` cycles, found as in the block's
       bench. It must be 1,035 on every channel and the same on all four.

The workload run prints ``FIGURE latency_cycles N`` once all four channels
have given the same latency and no output has differed. For every APPLY with
two outcomes, the run prints whether each channel took it at the first frame
start that it could or one frame later. A returned ring word that the case
marks is printed with its hop count, which shows the addressing in the log. ``scan_out`` of each channel is not compared, for the reason given
for the block. The bench stops at the sixteenth mismatch.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - file
     - lines
     - fields
   * - ``meta.hex``
     - 8
     - N (``clk`` cycles), M (ring cycles), bin lines of channels 0 to 3,
       expected latency, flags (bit 0: the run prints the latency figure,
       bits 15:8: the number of APPLY events with two outcomes)
   * - ``stim.hex``
     - N
     - [105:102] ``chN_rst_n`` of channels 3 to 0, [101]
       ``fm_in_period_start``, [100] ``fm_in_listen``, and from bit 25c for
       channel c: [24] ``smp_valid``, [23:12] ``smp_q``, [11:0] ``smp_i``,
       before the SoC's delay
   * - ``ring.hex``
     - M
     - [23:20] ``chN_ring_rst_n`` of channels 3 to 0, [19] zero, [18]
       ``ring_in_valid``, [17] ``ring_in_first``, [16] zero, [15:0]
       ``ring_in_data``
   * - ``rb.hex``
     - all bin lines
     - [87:84] channel, [83:76] APPLY event (0 for a bin with one outcome),
       [75:72] zero, [71:48] cycle, [47:43] zero, [42] outcome (0 taken at
       the first frame start, 1 one frame later), [41] ``rb_listen``, [40]
       ``rb_first``, [39:20] ``rb_q``, [19:0] ``rb_i``, by channel, then
       cycle, with the line of outcome 1 right after that of outcome 0
   * - ``ringout.hex``
     - M
     - as for the block, for ``ring_out_*`` of the column, with bit 38 marking
       a word to print in the log

A case holds at most 131,072 ``clk`` cycles, 32,768 ring cycles and 65,536 bin
lines.

Runs
~~~~

Every run configures all four instances with one broadcast set, whose own
code differs between the instances in word 15 (written by unicast), and a
broadcast APPLY whose data word is at the ring pins of instance 0 between 520
and 560 ns before the listen chip at its west pins. That is the column rule of
the *Cranesbill-MIS interface*, so all four switch in the same frame. Every
channel carries noise and an echo of the own code at its own delay and
amplitude. ``THRESHOLD`` keeps its reset value outside the workload, so no
stage cancels there.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - content
     - findings
   * - ring
     - Markers at odd cycles while every channel is in reset. Own code word
       14 written in each instance with hop counts 0 to 3, word 13 with 4, 5
       and 31, words 12 and 11 by broadcast with counts 2 and 31. Reads of
       word 15 with hop counts 0 to 5 and 31, which return with counts -4 to
       -1, 0, 1 and 27, and of words 11 to 14 in every instance. A header
       without its data word, then idle words with random data. The bins of
       every channel show its own words 14 and 15 and no trace of the writes
       beyond the column. 3,401 cycles.
     - D1, R4
   * - reset_compute
     - ``chN_rst_n`` of each channel alone for 31 cycles in mid-traffic,
       released three cycles before the period start that the instance acts
       on first, while the others run, with ``STATUS`` read in the reset.
       ``ch1_rst_n`` is held for 80 cycles across a listen chip, which still
       starts the frame of instances 2 and 3. Each instance runs the reset
       set until a unicast APPLY gives it the shadow set again from its next
       frame. 5,561 cycles.
     - D11
   * - reset_ring
     - ``chN_ring_rst_n`` of instances 0, 2 and 3, each alone for 10 ring
       cycles, with reads of every node and beyond in flight. The instance in
       reset passes every word on and decrements every header, acts on none,
       and answers the first reads after release with reset values.
       ``ch1_ring_rst_n`` is low while a new set and its broadcast APPLY pass,
       so instances 0, 2 and 3 switch their own code words 0 and 1 and
       instance 1 keeps its compute configuration. 5,049 cycles.
     - R1, R4, D11
   * - workload
     - The whole code bank written in every instance by 256 broadcast bank
       writes while no frame runs, then two frames of 12 periods and the start
       of a third, one code searched, ``THRESHOLD`` 25,000, all three stages
       active. Each channel carries three code 0 interferers at lags and
       phases of its own and 24 chips with ``smp_valid`` low. The hits of each
       instance are read back after its search. Prints the latency figure.
       57,720 cycles, of which the bank load takes about 49,000.
     -
   * - apply_timing
     - Thirteen broadcast APPLYs in frames of four periods, each with new own
       code words 0 and 1. The data word of the first reaches the ring pins
       of instance 0 521 ns before its listen chip, the second one ring cycle
       later (491 ns), and the others in the ring cycle nearest each 40 ns
       step of lead from 440 ns down to 40 ns (449 to 29 ns). Instance i sees
       each 33.3 i ns less, so instance 3 gets the first at 421 ns and the
       second at 391 ns, and the last two after the listen chip. Each APPLY
       is aimed three frames after the one before, so that the one before has
       cleared even if it was taken a frame late. 45,753 cycles.
     - R5

Result
~~~~~~

The five runs pass on the RTL under the sign-off command at 6.666 ns, with a
latency of 1,035 cycles on every channel. They simulate 117,484 cycles of the
column in about 5.0 s together (``rtl_simulation_s``), of which apply_timing
takes 2.2 s and the workload 2.1 s. The checks ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` take about 42 s on four threads. The case files
take 4.9 MB, most of them those of apply_timing and the workload.

In apply_timing every channel takes each APPLY with two outcomes in one frame,
the same for all its bins. The RTL takes an APPLY at the first frame start when
its data word reaches the instance at least 121.4 ns before the listen chip, and
one frame later at 112.7 ns or less, so the boundary lies well inside the
400 ns of the rule on every instance. These leads hold for the bench's clock
phases in a two-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - channel
     - least lead taken at the first frame start
     - most lead taken one frame later
   * - 0
     - 154.7 ns
     - 112.7 ns
   * - 1
     - 121.4 ns
     - 79.4 ns
   * - 2
     - 130.1 ns
     - 88.1 ns
   * - 3
     - 138.8 ns
     - 96.8 ns

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - result
     - bar
   * - coverage, lines
     - 96.7% (644 of 666)
     - 90%
   * - coverage, branches
     - 93.4% (267 of 286)
     - 90%
   * - mutants
     - 27 of 30 caught
     - 26 of 30

The block is kept free of mutants at this level (``[[mutants.keep]]`` in
``signoff/column/function.toml``), since the block's bench judges its mutants on
the same RTL. The mutants are therefore drawn from the column's own file, at the
pins of the four instances. The three survivors hold a ``chN_scan_in`` bit or
``scan_en`` at 0, which the bench holds at 0 as well. The control draw finds no
control logic in the column and is not judged. The block's modules stay in the
coverage check. With them left out, only the column's file is left, which has
no procedure, and the command finds nothing to measure. The column's runs reach
both bars on the block's RTL. The lines and branches not reached are the
default arms and request waits of the APPLY and bank write state machines, the
bank write slot in a running frame (the column writes the bank only while no
frame runs), the test mode arms of the reset synchronizer, and the clamping of
``CODES_SEARCHED`` and ``FRAME_LENGTH`` writes.

The bench failed, as it should, on a copy of the ring case with one flipped bit
in ``rb.hex``, with an expected latency of 1,036, with a wrong returned hop
count in ``ringout.hex``, and with ``ringout.hex`` missing, and without
``+case``. It failed on two patched copies of the column RTL as well: one with
the compute resets of channels 1 and 2 crossed (reset_compute fails, ring
passes), and one whose instance 3 takes its ring words from instance 1
(every run fails on the returned ring words). apply_timing failed on cases
written by two wrong models: one that takes every APPLY at the first frame
start after its data word (channel 3 fails at the APPLY that reaches it
96.8 ns before the listen chip), and one that always takes a free APPLY one
frame late (channel 3 fails at 391.1 ns). Both were run again on the cases for
6.666 ns. It also failed with the two outcomes of one APPLY exchanged in the
later bins of channel 0, and, as a case error, with one line of a pair
removed.

ID register (release 1.2)
-------------------------

Release 1.2 adds the read-only ``ID`` register at ring address 0x07. It reads
0x2030 at 48 lanes in release 2.0, 0x1430 in release 1.4, 0x1330 in release 1.3
and 0x1230 in release 1.2. The ECO's cases
are written for the current value and differ from release 1.2's only in the
returned ``ID`` words. The RTL, the model and both benches of release 1.1 are
not edited. Their changes are patches in ``eco/`` (``rtl.patch``,
``model.patch`` and ``tb.patch``), which ``make eco-sources`` applies to a copy
in ``build/eco/``. The patched benches differ from release 1.1's only in the
folder that they read their cases from.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - level
     - cases
     - written by
   * - ``cranesbill_mis``, ECO level
     - ``tests/cases/eco/NAME/``
     - ``make eco-cases``
   * - ``cranesbill_mis_column``
     - ``tests/cases/eco/column/NAME/``
     - ``make eco-column-cases``

Both targets run the patched model in ``build/eco/model``, and the first line
of every file they write names the target. The cases in ``tests/cases/`` and
``tests/cases/column/`` are written by the model without the patch, and the
release 1.1 bench still reads them at the block's own level, where 0x07 reads
0. The column's design file names the patched RTL of the block and the patched
column bench, so the column is verified on the ECO'd block.

The twelve runs of the block keep their names and stimulus. Eight cases equal
release 1.1's apart from the generator line. The ring, reset_compute,
reset_ring and reset_both cases add the ring words below and leave every bin as
before. Each ID read
carries the data word 0xFFFF, as the SoC sends it, so that a node in ring reset
returns 0xFFFF and is told apart from a node that replaced the word.

.. list-table::
   :header-rows: 1
   :widths: 16 18 38 28

   * - run
     - resets
     - ring words added
     - expected
   * - ring
     - none
     - ``ID`` before the first frame and 200 ns after the listen chip that
       starts it, and once with data word 0
     - 0x2030
   * - ring
     - none
     - reads of 0x03, 0x05, 0x06, 0x0F, 0x17, 0x27, 0x47 and 0x87, which
       differ from 0x07 in one bit
     - each register's own value, 0 at the unlisted addresses
   * - ring
     - none
     - ``ID`` read with hop counts 1 and 63
     - data word unchanged, count one lower
   * - ring
     - none
     - a write and a broadcast write of 0x1234 to 0x07 while an APPLY is
       pending, then ``STATUS``
     - configuration-refused bit clear
   * - ring
     - none
     - after the last frame, a write of 0xFFFF, a broadcast write of 0xFFFF
       and one of 0x0001 with hop count 17 to 0x07, then every register and
       ``ID``
     - every register as before the writes, ``ID`` 0x2030
   * - reset_compute
     - ``rst_n``
     - ``ID`` across the end of the 31-cycle reset and inside the long reset
     - 0x2030
   * - reset_ring
     - ``ring_rst_n``
     - ``ID`` in the last two cycles of the long ring reset, which is 22 ring
       cycles instead of 20, and again among the first packets acted on after
       its release
     - 0xFFFF in reset, 0x2030 after release
   * - reset_both
     - both
     - ``ID`` while both resets are asserted, in each of the three resets, and
       among the first packets after each release of ``ring_rst_n``, the first
       reset included
     - 0xFFFF in reset, 0x2030 after release

The column's ring case writes 0xFFFF to 0x07 in every instance (hop counts 0 to
3) and by a broadcast write, then reads ``ID`` with hop counts 0 to 5 and 31.
Instances 0 to 3 return 0x2030 with counts -4 to -1. The reads addressed beyond
the column return 0xFFFF with counts 0, 1 and 27, which the bench prints with
the other returned words. In the column's reset_ring case, the ring reset of
instances 0, 2 and 3 lasts 12 ring cycles instead of 10. An ``ID`` read
addressed to the instance in reset returns 0xFFFF, and one sent after its
release returns 0x2030. The other three cases of the column equal release
1.1's apart from the generator line.

.. code-block:: sh

   make eco-sources eco-cases eco-column-cases
   signoff run signoff/cranesbill_mis_eco.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/cranesbill_mis_column.toml --only lock,design,bench,coverage,mutants

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``cranesbill_mis``, 0x1230 cases
     - ``cranesbill_mis``, 0x1330 cases
     - column, 0x1230 cases
     - column, 0x1330 cases
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 5 of 5
     - 5 of 5
   * - simulation time of all runs (``rtl_simulation_s``)
     - 9.1 s
     - 9.9 s
     - 6.9 to 8.4 s
     - 7.6 s
   * - coverage, lines
     - 99.7% (668 of 670)
     - 99.7% (668 of 670)
     - 96.7% (648 of 670)
     - 96.7% (648 of 670)
   * - coverage, branches
     - 97.7% (260 of 266)
     - 97.7% (260 of 266)
     - 92.9% (247 of 266)
     - 92.9% (247 of 266)
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - not judged
     - not judged

The 0x1230 columns are those of release 1.2, and the 0x1330 columns those of the
same checks on release 1.3's patches and cases. Release 1.4's cases differ from
release 1.3's only in the returned ``ID`` words (20 words of six files). On
them the ECO level's sign-off run of run r26 passed its bench (12 runs, 6.0 s
of simulation), coverage and mutants (90% caught, control logic included), and
the column's passed its bench (5 runs, 5.2 s), coverage and mutants (90%). The start level's lock, design
and bench checks still pass on the release 1.1 cases.

Release 2.0's cases are timed for 6.666 ns, and differ from the same cases
written with release 1.4's patch only in those 20 ``ID`` words. On them the ECO
level passes its lock, design, bench, coverage and mutant checks on the release
2.0 RTL (12 runs, 7.3 s of simulation, 99.7% of lines (664 of 666) and 97.9% of
branches (280 of 286), 27 of 30 and 18 of 20 mutants caught), and so does the
column (5 runs, 5.0 s, 96.7% (644 of 666) and 93.4% (267 of 286), 27 of 30).
On the current RTL and cases the ECO level passes the same checks (12 runs,
10.3 s of simulation, 99.7% of lines (669 of 671) and 97.6% of branches (285 of
292), 27 of 30 and 18 of 20 mutants caught).

The ECO level's survivors are the block's five (section "Mutants and
coverage"). The column's three hold a scan input at 0, as in release 1.1. The
default draw puts no mutant into the new read decode, so the decode was also
checked by hand in a scratch copy of the patched RTL, one change at a time.
Each of these failed the ring, reset_compute, reset_ring and reset_both runs:
0x07 changed to 0x06, 0x0F, 0x17 or 0x87, the major release, minor release or
lane field off by one bit, bit 15 of the value inverted, and the ``ID`` line
removed. The release 1.1
RTL fails the same four runs. A read replacement that ignores ``ring_rst_n``
fails reset_ring and reset_both. A shadow-write decode that also takes 0x07
fails the ring run on the configuration-refused bit, and a ``FRAME_LENGTH``
write at 0x07 fails eleven of the twelve runs.

The ``ID`` value is checked at 48 lanes only, since the bench cannot override
``LANES``. No ``ID`` read is made within three ring cycles of a ring reset's
release, where the interface leaves open whether a packet is acted on, and none
of instance 1 of the column during its ring reset. The ``ID`` reads have not
been run on the synthesized or final netlists of the ECO.

Not covered
-----------

* apply_timing steps the lead of an APPLY by about 42 ns, so the boundary
  between the two outcomes is found only to that step. Only a broadcast APPLY is swept. Bank writes near the column
  rule are not run at the column, because a bank word shows at the outputs only
  through a search hit, which needs the whole bank in every instance, and the
  column model gives a bank write no free outcome. Each channel's
  ``chN_rst_n`` is asserted once and ``chN_ring_rst_n`` of each instance once,
  not swept across a transfer, and no two channels are reset together. The
  instances share both clocks at the same phase. The runs ring,
  reset_compute, reset_ring and workload pass on the column's synthesized
  netlist, with the instances as RTL, from three random starts and from all
  ones (gatesim), but have not yet been run on its final netlist.
  apply_timing has not been run on either netlist.
* Where the interface gives a crossing only a bound, the cases keep their
  events clear of the bound or mask the free ring bits, so the outcomes inside
  a bound are not compared. The broadcast APPLYs of the column's apply_timing
  are the exception.
* Range bins are not checked before two cycles after the first release of
  ``rst_n``, where the design may still hold its start state.
* The simulation has two states and no delays. Unknown values, metastability
  and the spread of synchronizer delays are not seen. At 6.666 ns the phase of
  ``ring_clk`` against ``clk`` moves by only 4 ps a ring cycle. The ring
  resets across a request and the two resets of reset_both are placed at
  chosen phases (*Cranesbill-MIS reference model*, section "Phases of the two
  clocks"). Every other crossing meets the phase that its place in the run
  gives it, which is nearly the same for events close together.
* ``scan_out`` and the shift mode are outside the bench.
