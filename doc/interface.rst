Cranesbill-MIS interface
========================

Cranesbill-MIS takes one receive channel's complex baseband stream at one chip
per ``clk`` cycle, removes up to three interfering phase codes found in the
listen period, and delivers one complex range bin per cycle for ``LANES`` of
every 256 cycles. This document gives what is seen at the ports and in the
ring registers, with every figure that a testbench needs. The function itself
is described in the specification.

This document describes release 2.0, which runs ``clk`` at 150 MHz. Releases
1.2 to 1.4 run it at 140 MHz and differ from release 2.0 otherwise only in the
release number that ``ID`` returns, and release 1.1 in having no ``ID`` register
as well (see `Registers`_). Every figure below in ``clk`` cycles holds at both
clock rates.

``LANES`` is 48. All arithmetic is two's complement.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - compute clock, 150 MHz (6.666 ns)
   * - ``rst_n``
     - 1
     - in
     - async
     - compute domain reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring domain reset, active low
   * - ``smp_valid``
     - 1
     - in
     - clk
     - sample valid; a chip with ``smp_valid`` low is processed as zero
   * - ``smp_i``, ``smp_q``
     - 12 each
     - in
     - clk
     - sample, in phase and quadrature
   * - ``fm_in_period_start``
     - 1
     - in
     - clk
     - high with chip 0 of every period
   * - ``fm_in_listen``
     - 1
     - in
     - clk
     - sampled with chip 0; high marks a listen period
   * - ``fm_out_period_start``, ``fm_out_listen``
     - 1 each
     - out
     - clk
     - the ``fm_in_*`` inputs one cycle later, for the next instance
   * - ``ring_in_valid``, ``ring_in_first``
     - 1 each
     - in
     - ring_clk
     - ring word valid; first word (header) of a packet
   * - ``ring_in_data``
     - 16
     - in
     - ring_clk
     - ring word
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - 1, 1, 16
     - out
     - ring_clk
     - ring word forwarded to the next instance
   * - ``rb_valid``
     - 1
     - out
     - clk
     - range bin valid
   * - ``rb_first``
     - 1
     - out
     - clk
     - bin 0 of a period
   * - ``rb_listen``
     - 1
     - out
     - clk
     - the bin belongs to the listen period of a frame
   * - ``rb_i``, ``rb_q``
     - 20 each
     - out
     - clk
     - range bin, in phase and quadrature
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - both
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 9 each
     - in, out
     - both
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

Every input is registered once inside with no logic in front of the register,
except the ring node's header decrement and read replacement. Every output comes
straight from a register.

Samples and frame markers
-------------------------

A sample at the west pins belongs to the chip whose markers are at the north
pins in the same cycle. A cycle with ``smp_valid`` low is still a chip, and its
sample is taken as zero in I and Q. The stream never stalls.

After ``rst_n`` is released, the first ``fm_in_period_start`` that is acted on
sets chip 0 of period 0. From then on the chip counter runs freely modulo 256.
A period start in any other chip, or a missing one in chip 0, sets the
framing-error status bit and is otherwise ignored.

``fm_in_listen`` is read only in chip 0. Its effect depends on the frame state,
where k is the number of periods since the last frame start and
``FRAME_LENGTH`` is the current frame's value.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - state at chip 0
     - listen
     - outcome
   * - no frame running
     - 1
     - a frame starts; this period is its listen period
   * - no frame running
     - 0
     - none
   * - running, k = ``FRAME_LENGTH``
     - 1
     - a new frame starts
   * - running, k = ``FRAME_LENGTH``
     - 0
     - framing error; the frame ends and no frame runs
   * - running, 1 <= k <= 3
     - 1
     - framing error; the flag is ignored
   * - running, 4 <= k < ``FRAME_LENGTH``
     - 1
     - framing error; a new frame starts
   * - running, k < ``FRAME_LENGTH``
     - 0
     - none

A frame start ends a search that has not finished (search truncated), and so
does the end of a frame by a missed listen flag. The hits ranked before that
cycle are kept.

``fm_out_period_start`` and ``fm_out_listen`` repeat ``fm_in_period_start`` and
``fm_in_listen`` one cycle later in every cycle, including while either reset is
asserted. Their registers have no reset.

Range bins
----------

Bin r of period p is

    B(r, p) = sum over j = 0 to 255 of y[256p + r + j] o_p[j]

for r = 0 to ``LANES`` - 1, where y is the stream after the third cancellation
stage and o_p[j] is +1 for a 0 and -1 for a 1 in bit j of the ``OWN_CODE`` that
is in force for period p. The sum is kept in 20 bits and wraps, so 256 products
of +2048 read as -524,288. I and Q are computed alike.

The ``OWN_CODE`` in force for a period is the one taken at the last frame start
at or before that period, or the reset value before any.

If chip 0 of period p is at the west pins in cycle t, bin r of that period is at
the east pins in cycle t + 1035 + r, with ``rb_valid`` high, ``rb_first`` high
for r = 0, and ``rb_listen`` high if period p is the listen period of a frame.
In every other cycle ``rb_valid``, ``rb_first``, ``rb_listen``, ``rb_i`` and
``rb_q`` are zero. The latency of 1,035 cycles is the same in every
configuration. Bins are given for period 0 and every later period until
``rst_n`` is asserted, whether or not a frame runs.

Ring
----

Each instance is one node of a word-wide ring on ``ring_clk``. The word at the
ring input pins in ring cycle k is at the ring output pins in cycle k + 1,
changed only as follows.

* A header (``valid`` and ``first`` high) leaves with its hop count decremented
  by one, modulo 64. This holds in every cycle, ``ring_rst_n`` asserted or not.
* A data word (``valid`` high, ``first`` low) that directly follows a read
  header whose hop count was 0 on arrival leaves with the addressed register's
  value in place of its data, unless the node is in reset.
* Every other word, and every word while ``valid`` is low, is forwarded as it
  arrived.

A packet is a header followed in the next ring cycle by its data word. A header
that is not followed by a data word in the next cycle is discarded, and its
words are still forwarded.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:14
     - operation
     - 0 no operation, 1 write, 2 read, 3 broadcast write
   * - 13:8
     - hop count
     - 6-bit two's complement
   * - 7:0
     - address
     - register address

A node acts on a write or read whose hop count is exactly 0 on arrival, and on
every broadcast write whatever its hop count. A node in reset acts on nothing.
The SoC sends hop counts from 0 to 31. The count returned from the end of the
column is negative if the packet passed the node it was addressed to, and zero
or positive if it was addressed beyond the column. The addressed node acted
unless it was in ring reset, in which case a read returns its data field
unchanged, and the SoC cannot tell the two cases apart by the count. An ``ID``
read tells them apart (see `Registers`_). In a column of four, a read of
instance i sent with count i returns with count i - 4.

After ``ring_rst_n`` is released, a word sampled at the ring input pins at the
fourth rising edge of ``ring_clk`` or later is acted on. A word sampled at the
first edge is not. At the second and third edges either may happen. For a
packet, the edge at which its header is sampled counts. A node that acts at the
second or third edge may still see the compute domain in reset (``STATUS`` bit
5 set, an APPLY or bank write refused).

Registers
---------

A write takes effect in the ring cycle after its data word is at the input
pins. A read returns the value in the cycle in which its data word is at the
input pins. Reads of an address not listed return 0. Bits outside a register's
fields read 0. Writes to an address not listed, or to a read-only register, have
no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CONTROL``
     - W
     -
     - bit 0: 1 requests an APPLY. Reads 0.
   * - 0x01
     - ``STATUS``
     - R, W1C
     - 0
     - status bits below; writing 1 clears a sticky bit
   * - 0x02
     - ``THRESHOLD_LO``
     - RW
     - 0xFFFF
     - ``THRESHOLD`` bits 15:0
   * - 0x03
     - ``THRESHOLD_HI``
     - RW
     - 0xF
     - ``THRESHOLD`` bits 19:16 in bits 3:0
   * - 0x04
     - ``ACTIVE_STAGES``
     - RW
     - 0
     - bits 1:0, number of active cancellation stages, 0 to 3
   * - 0x05
     - ``CODES_SEARCHED``
     - RW
     - 16
     - bits 4:0, codes 0 to N - 1 are searched; a written 0 is taken as 1 and
       values above 16 as 16
   * - 0x06
     - ``FRAME_LENGTH``
     - RW
     - 256
     - bits 9:0, periods per frame; values below 4 are taken as 4
   * - 0x07
     - ``ID``
     - R
     - 0x2030
     - bits 15:12 major release (2), bits 11:8 minor release (0), bits 7:0
       ``LANES`` (48), a constant
   * - 0x08
     - ``BANK_ADDR``
     - RW
     - 0
     - bits 7:0, code bank word for the next bank write; incremented modulo
       256 when a bank write is accepted
   * - 0x09
     - ``BANK_DATA``
     - W
     -
     - writing requests a bank write of this word to ``BANK_ADDR``; reads 0
   * - 0x10 to 0x1F
     - ``OWN_CODE0`` to ``OWN_CODE15``
     - RW
     - 0
     - bit b of ``OWN_CODEw`` is chip 16w + b of the own code
   * - 0x20 to 0x22
     - ``HIT0`` to ``HIT2``
     - R
     - 0
     - bit 15 hit present, bits 11:8 code, bits 7:0 lag; ``HIT0`` is the
       strongest. From R until the search ends they show its list as it is
       ranked, which starts empty.
   * - 0x23
     - ``SEARCH_CYCLES``
     - R
     - 0
     - cycles of the last search that finished, from its first listen-buffer
       read to the cycle in which its hit list was final

Registers 0x02 to 0x06 and 0x10 to 0x1F form the shadow set. Bit k of code bank
word n is chip n of code k. A read of a clamped field returns the clamped
value.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 25 12 55

   * - bit
     - name
     - kind
     - set when
   * - 0
     - apply pending
     - live
     - an APPLY is accepted; cleared once the compute domain has taken it
   * - 1
     - bank write pending
     - live
     - a bank write is accepted; cleared once it has been executed
   * - 2
     - bank write refused
     - sticky
     - ``BANK_DATA`` is written while a bank write is pending or the compute
       domain is in reset
   * - 3
     - search truncated
     - sticky
     - a search is ended by a frame start or by a missed listen flag
   * - 4
     - framing error
     - sticky
     - any framing error above
   * - 5
     - compute in reset
     - live
     - the compute domain is in reset
   * - 6
     - configuration refused
     - sticky
     - a shadow register is written while an APPLY is pending, or an APPLY is
       requested while the compute domain is in reset
   * - 7
     - frame running
     - live
     - a frame runs in the compute domain

Live bits from the compute domain, the sticky bits 3 and 4, the hit registers
and ``SEARCH_CYCLES`` reach the ring registers within 16 ring cycles of the
event. A framing error or search truncation in the first 200 ns after
``ring_rst_n`` is released may be lost. So may one decided from markers sampled
in the last 50 ns before ``rst_n`` falls, and markers sampled at the first or
second rising edge of ``clk`` after ``rst_n`` falls may still set bit 3 or 4.

``ID`` gives the release and the number of range bins per period, which equals
``LANES``. It reads 0x2030 in release 2.0, 0x1430 in release 1.4, 0x1330 in
release 1.3 and 0x1230 in release 1.2, and no reset changes it. A write or broadcast write to 0x07 changes
no register and sets no status bit, whether or not an APPLY is pending. In
release 1.1, 0x07 is an address not listed and reads 0. A node in ring reset
returns the data word of a read unchanged, so a read sent with the data word 0
would return 0x0000 from such a node, the answer of release 1.1. The SoC
therefore sends 0xFFFF as the data word of every ``ID`` read, and the word
returned by the addressed node means the following.

.. list-table:: Answers to an ID read sent with the data word 0xFFFF
   :header-rows: 1
   :widths: 20 80

   * - data word
     - meaning
   * - 0x2030
     - The node acted on the read and is of release 2.0 with 48 lanes.
   * - 0x1430
     - The node acted on the read and is of release 1.4 with 48 lanes.
   * - 0x1330
     - The node acted on the read and is of release 1.3 with 48 lanes.
   * - 0x1230
     - The node acted on the read and is of release 1.2 with 48 lanes.
   * - 0x0000
     - The node acted on the read and is of release 1.1.
   * - 0xFFFF
     - The node was in ring reset and did not act. The SoC reads ``ID`` again
       after ``ring_rst_n`` is released.

A read addressed beyond the column also returns 0xFFFF, and its count, zero or
positive, shows it.

Configuration hand-over
-----------------------

A write of 1 to ``CONTROL`` bit 0 requests an APPLY. It is accepted unless an
APPLY is already pending (then it has no effect) or the compute domain is in
reset (then the configuration-refused bit is set). While an APPLY is pending,
writes to the shadow set are refused and leave it unchanged.

An accepted APPLY is taken at a frame start. The whole shadow set then applies
from the first chip of that frame, as the frame reaches each unit:
``FRAME_LENGTH`` for the frame sequencing, ``ACTIVE_STAGES`` for the stages'
gates, ``THRESHOLD`` and ``CODES_SEARCHED`` for the frame's search, and
``OWN_CODE`` for the range bins of the frame's periods. No frame mixes two
configurations.

The frame start that takes an APPLY is the first one whose listen chip is at
the west pins at least 400 ns after the APPLY's data word was at the ring input
pins. A frame start whose listen chip comes before that data word never takes
it. In between, the outcome is free. The apply-pending bit clears within 1,300
``clk`` cycles after the frame start that takes it.

Code bank
---------

The code bank has one port and one access per cycle. Its users and their
order are fixed, so no request ever waits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - user
     - when
   * - stage s load (s = 1, 2, 3)
     - while the frame's listen period passes the input of stage s, one read a
       cycle
   * - bank write in a frame
     - one slot, after the third load and before the search
   * - search
     - from its start to its end or truncation, one read a cycle
   * - bank write with no frame running
     - at once

A ``BANK_DATA`` write is accepted unless a bank write is pending or the compute
domain is in reset, in which cases the bank-write-refused bit is set and
``BANK_ADDR`` is unchanged. An accepted write is executed in the slot of the
first frame whose listen chip is at the west pins at least 400 ns after the
write's data word was at the ring input pins, or within 400 ns if no frame runs
then. In the first case it takes effect for that frame's search and the next
frame's stage loads, so a stage always loads the code that its hit was found
with. In the second case the hit list is cleared when the write is executed,
for the same reason. The bank-write-pending bit clears within 400 ns after the
write is executed. Near the boundary between the two cases the outcome is free.
A write that waits for a slot when a frame ends by a missed listen flag is
executed within 400 ns, and the hit list is cleared.

Search and hits
---------------

Let T be the cycle in which the listen chip of a frame is in the input
register, one cycle after it was at the west pins. The search reads the listen
buffer first in cycle R = T + 780 and the code bank slot is cycle T + 776. The
search correlates codes 0 to N - 1 (N = ``CODES_SEARCHED``) with the frame's
listen period at every cyclic lag. For code k and lag l the sum is

    S = sum over n = 0 to 255 of x[n] c_k[(n - l) mod 256]

with c = +1 for a stored 0 and -1 for a stored 1, kept in 21 bits for I and Q.
Its magnitude is ``max(|S_I|, |S_Q|) + (min(|S_I|, |S_Q|) >> 1)``. A candidate is
a hit if its magnitude is above ``THRESHOLD``. Candidates are ranked in
ascending (code, lag) order, and a candidate displaces a kept hit only if it is
strictly stronger, so the earlier of two equal candidates stays ahead. The
three strongest are kept, strongest first.

Candidate (k, l) is ranked in cycle R + 256 (8k + l div 32) + (l mod 32) + 263.
The hit list is final in cycle R + 2048 N + 38, so a search that finishes takes
2048 N + 38 cycles (32,806 for 16 codes). A frame start or a missed listen flag
in cycle T' ends a search that has not finished, and only candidates ranked
before T' count. A full search of 16 codes therefore needs ``FRAME_LENGTH`` of
at least 132.

The hits in force when a frame starts are used by that frame's stages: hit 0
by stage 1, hit 1 by stage 2 and hit 2 by stage 3. After reset the hit list is
empty.

Cancellation stages
-------------------

Stage s is active in a period if s <= ``ACTIVE_STAGES`` of the period's frame,
hit s - 1 is present for that frame, and the period is not the frame's listen
period. Periods while no frame runs pass every stage unchanged. For an active
stage with hit (k, l), over one period with input x[n],

    S = sum over n of x[n] c_k[(n - l) mod 256]    (21 bits)

    A = (S + 128 - (S < 0)) >>> 8                   (13 bits)

and the output is x[n] - A c_k[(n - l) mod 256], formed in 14 bits and
saturated to -2048 and +2047. An inactive stage gives x[n]. A stage's output
for a period leaves it 258 cycles after its input.

Resets
------

Each reset must be held low for at least 200 ns. A reset asserts at once and is
released through a synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - The compute domain returns to its reset state: no chip alignment, no
       frame, empty hit list, reset configuration, range bins off. It sets no
       sticky bit, and ``SEARCH_CYCLES`` reads 0 until a search finishes. The
       ring domain sees the compute-in-reset bit and drops any APPLY or bank
       write that was pending. It refuses APPLY and bank writes from at most
       200 ns after ``rst_n`` falls until at most 200 ns after it rises. A bank
       write whose execution had begun is complete or not done at all. A bank
       write due in the first three ``clk`` cycles after ``rst_n`` falls may
       still be executed. Status events near the fall are given in
       "Registers". Markers at the north pins are acted on from the
       fourth rising edge of ``clk`` after release; those at the first edge
       are ignored, and at the second and third either may happen.
   * - ``ring_rst_n``
     - The ring domain returns to its reset state: shadow set, pending and
       sticky bits at their reset values. Headers are still decremented and
       words still forwarded. An APPLY or bank write that the compute domain
       has not yet taken or executed is dropped; one already taken completes.
       The compute domain keeps its configuration, frames and hits.

The SRAM contents are not cleared by a reset, and a reset never writes a word.
A scan shift writes arbitrary words into the SRAMs, so the code bank must be
written again after a scan test.
