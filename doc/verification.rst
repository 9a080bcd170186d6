Cranesbill-MIS verification
===========================

Cranesbill-MIS is verified at its ports by a self-checking testbench,
``cranesbill_mis_tb`` in ``tb/cranesbill_mis_tb.sv``, and by a second bench of
a column of four instances (section "Column of four"). The first holds one instance of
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
``tests/cases/NAME/``. The ``clk`` period is taken from ``+period_ns`` (7.142
when it is not given). The sign-off command adds ``+period_ns=7.142`` to every
run. The case files are written by ``python3 model/make_cases.py`` and are
described in the *Cranesbill-MIS reference model*.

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
     - n x 7.142 ns
     - c x 7.142 + 1 ns
     - (c + 1) x 7.142 - 1 ns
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
       ring word acted on after release, ``ring_rst_n`` two ring cycles after
       an APPLY at several ``clk`` phases
     - D4, D11, R1
   * - reset_both
     - both resets together at their minimum length from three random states,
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
the 20 is proved to change no output. All runs together
reach 99.7% of the lines (663 of 665) and 97.7% of the branches (257 of 263),
with no exclusion.

Two mutants that survived the earlier cases are caught by additions to the
ring and arithmetic cases. A write header directly followed by another header must be
discarded, so a node that takes the second header as the first one's data word
shows in the read-back. In the first listen period of the arithmetic case the Q
channel dominates the magnitude, its sum is an odd multiple of 128 and
``THRESHOLD`` equals the magnitude, so a bit 7 lost from the selected Q sum in
any search lane turns a candidate into a hit.

The other five survivors change no port, for the reasons below, so no run can
catch them. The reasons are argued from the design and are not proved.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why the ports do not show it
   * - code bank read data, bit 14 inverted
     - Code 14 then reads as its complement in the search and in every stage
       load alike. The magnitude of a search sum is the same for either sign,
       so hits and their order are unchanged, and a stage that cancels with
       the complement forms -A and subtracts the same product. The rounding is
       symmetric and no sum reaches -2^20, so the complement is exact.
   * - listen buffer read enable held high outside reset
     - The buffer macro then also reads while it is written, and its output
       follows the written word. Writes happen only in a listen period, whose
       chip 0 ends any search, and the search lanes are clocked only while a
       search runs and restart at each pass start, so no such word reaches a
       lane.
   * - stage 3, ``entry_listen`` loaded in every chip but chip 0
     - The listen flag at the input of stage 3 changes only at the stage's
       chip 0 and is 0 from reset until the first alignment, so the value
       handed on at chip 0 is the same.
   * - compute-side synchronizer of the bank request without reset (control)
     - The ring domain drops its request within about 160 ns of the fall of
       ``rst_n``, once it sees the compute reset. With ``rst_n`` held for the
       specified 200 ns the synchronizer holds 0 at release in either form.
   * - code bank data pin register loaded in every cycle without a write,
       instead of with one (control)
     - The bank write data are captured at least four cycles before the write
       and held, so the register holds the same word in the write cycle. The
       macro ignores its data pins in every other cycle.

The lines and branches not reached are the default arms of the APPLY and bank
write state machines (no unused state code is ever entered), their wait for a
request to fall after ``rst_n`` (the ring drops it before any legal ``rst_n``
ends), and the test mode arms of the reset synchronizer.

Column of four
--------------

A second testbench, ``cranesbill_mis_column_tb`` in
``tb/cranesbill_mis_column_tb.sv``, holds four instances of ``cranesbill_mis``
chained as the SoC places them (*Cranesbill-MIS specification*, section
"Integration in a column"). The bench drives the frame markers and the ring
into the north pins of instance 0, and the south pins of instance i drive the
north pins of instance i + 1. The ring output of instance 3 returns to the
bench. Each instance has its own ``rst_n``, ``ring_rst_n`` and receive channel,
and the samples of channel i reach the west pins of instance i i cycles after
the bench reads them from the case, as the SoC delays them. The two clocks are
shared and keep the time base of the single-instance bench.

The column runs outside the sign-off command, whose bench holds the design once
and repeats every run for each mutant. It is built by Verilator with the kit's
SRAM models and run from the root of the repository:

.. code-block:: sh

   make column

The build (two threads) and the log go to ``build/column``. Verilator cannot
use the kit's Verilog model of ``sg13g2_slgcp_1``, whose inputs pass through
nets that only its specify block drives, so the bench file also holds a
behavioural model of that cell: a latch that is open while ``CLK`` is low,
followed by an AND with ``CLK``.

The case in ``tests/cases/column/`` is written by
``python3 model/make_column_case.py``. The model takes the instances from the
top of the column down, each on its own pins: the markers and its channel i
cycles late, and the ring words that the model gives at the output of
instance i - 1. Where the interface leaves an APPLY free, it models both
outcomes.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outputs
     - expected value
   * - ``rb_*`` of each instance
     - The bin that the case lists for the instance and cycle, or zero on all
       five. Checked from two cycles after the first release of that
       instance's ``rst_n``.
   * - ``fm_out_*`` of instance i
     - The markers that the bench drove i + 1 cycles before, from cycle i + 1.
   * - ``ring_out_*`` of each instance
     - The model's word under its mask, in every ring cycle after cycle i.
       Earlier words come from the pass-through registers above, which have
       no reset.
   * - latency
     - 1,035 cycles at every instance, from the period start at its own north
       pins.

A broadcast APPLY whose data word reaches an instance less than 400 ns before a
listen chip, and not after it, may be taken by that frame start or by the next.
For such an instance the case lists the bins of both outcomes, and the bench
accepts either, but only one of them for all bins of that APPLY. A frame that
mixed the two sets would match neither. The bench prints the outcome that each
instance took. Ring reads whose value depends on the outcome are masked.

The case is five files in the manner of the single-instance cases.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - file
     - lines
     - fields
   * - ``meta.hex``
     - 8
     - N (``clk`` cycles), M (ring cycles), bin lines of instances 0 to 3,
       expected latency, APPLY events
   * - ``stim.hex``
     - N
     - [105:102] ``rst_n`` of instances 3 to 0, [101] ``fm_in_period_start``,
       [100] ``fm_in_listen``, and from bit 25c for channel c: [24]
       ``smp_valid``, [23:12] ``smp_q``, [11:0] ``smp_i``, before the SoC's
       delay
   * - ``ring.hex``
     - M
     - [23:20] ``ring_rst_n`` of instances 3 to 0, [18] ``ring_in_valid``,
       [17] ``ring_in_first``, [15:0] ``ring_in_data`` of instance 0
   * - ``rb.hex``
     - all bin lines
     - [87:84] instance, [83:76] APPLY event (0 where the bin is fixed),
       [71:48] cycle, [42] outcome (0 taken at the first frame start, 1 one
       frame later), [41] ``rb_listen``, [40] ``rb_first``, [39:20] ``rb_q``,
       [19:0] ``rb_i``, by instance, then cycle
   * - ``ringout.hex``
     - M
     - 40 bits from bit 40i for instance i: [39] check, [38] printed in the
       log, [37] ``ring_out_valid``, [36] ``ring_out_first``, [31:16] data
       mask, [15:0] ``ring_out_data``

Content
~~~~~~~

The broadcast APPLYs alternate between two sets that differ in every field:
``THRESHOLD`` 90,000 or 25,000 (one hit or three), ``ACTIVE_STAGES`` 3 or 2,
``CODES_SEARCHED`` 1 or 2 and ``FRAME_LENGTH`` 12 or 13, and each brings new
``OWN_CODE`` words 0 and 1. Every channel carries three code 0 interferers at
its own phases, so each field changes the bins, except ``CODES_SEARCHED``,
which shows only in the search-truncated bit. The lead is the time from the
data word at the ring pins of instance 0 to the listen chip at its west pins.
It is 32.9 ns shorter at each instance below.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - part
     - content
     - findings
   * - ring
     - own code word 15 written in each instance with hop counts 0 to 3, a
       write with hop count 4, reads with hop counts 0 to 5 and 31, which
       return with counts -4 to -1 and 0, 1 and 27
     - R4
   * - bank
     - the whole code bank in every instance by broadcast bank writes while no
       frame runs, then the first set
     -
   * - column rule
     - a broadcast APPLY with a lead of 520.3 ns (421.7 ns at instance 3),
       taken by all four in the same frame
     - R5
   * - one ring cycle later
     - lead 480.7 ns: instances 0 to 2 switch, instance 3 (382.2 ns) may
       switch one frame later
     - R5
   * - lead sweep
     - leads from 457.9 ns down to 65.9 ns in steps of about 40 ns, the last
       two with the data word after the listen chip at instance 3, which then
       switches one frame later
     - R5
   * - ``ring_rst_n`` of instance 1
     - 28 ring cycles with reads of every node and a broadcast APPLY in
       flight, the first read acted on at the fourth edge after release.
       Instances 0, 2 and 3 switch, instance 1 keeps its configuration
     - R1
   * - ``ring_rst_n`` of instances 3 and 0
     - each alone, with reads of every node and beyond in flight
     - R1
   * - ``rst_n`` of instance 2
     - across a listen chip, which still starts the frame of instance 3.
       Instance 2 aligns again and runs the reset set until a unicast APPLY
       gives it the shadow set
     - D11

A read sent to an instance in ring reset returns with a negative count and its
data word unchanged, since every node decrements the count in reset and a node
in reset acts on nothing. The case holds 145,449 ``clk`` cycles, 25,970 ring
cycles and 7.8 MB of files. The bank load takes the first 47,000 cycles.

Result
~~~~~~

The run passes on the RTL, with a latency of 1,035 cycles at every instance.
The build takes about 25 s and the run about 10 s. In the 40 free outcomes, an
instance took the APPLY at the first frame start when the data word reached it
88.7 ns or more before its own listen chip, and waited for the next frame at
55.9 ns or less. In between the outcome depended on the phase of the two
clocks: 62.6 ns was taken and 65.9 ns was not. With no earlier acknowledge
still to fall, the RTL thus needs less than 90 ns of the 400 ns.

The bench failed, as it should, on each of the following: one flipped bit of a
bin, the bins of one APPLY taken half by one outcome and half by the other, a
wrong returned hop count, a missing case file, and a case from a model that
leaves every free APPLY for the next frame. It failed on three patched copies of
the RTL as well: a node that stops decrementing headers in ring reset, a
listen marker register cleared by ``rst_n``, and a range correlator that loads a
staged ``OWN_CODE`` before a frame start has taken it.

Not covered
-----------

* The column run covers one APPLY at each lead and no bank write near the
  rule, which the specification gives bank writes as well. It asserts
  ``rst_n`` of one instance and ``ring_rst_n`` of three, each alone and once,
  not swept across a transfer. The instances share both clocks at the same
  phase, every sample is valid, searches cover one or two codes, and the run
  is on the RTL only, outside the mutant and coverage checks.
* Where the interface gives a crossing only a bound, the cases keep their
  events clear of the bound or mask the free ring bits, so the outcomes inside
  a bound are not compared.
* Range bins are not checked before two cycles after the first release of
  ``rst_n``, where the design may still hold its start state.
* The simulation has two states and no delays. Unknown values, metastability
  and the spread of synchronizer delays are not seen. The relative phase of the
  two clocks moves by 4.29 ns (40 ns modulo 7.142 ns) every ring cycle, so the
  crossings see many phases, but always in the same order.
* ``scan_out`` and the shift mode are outside the bench.
