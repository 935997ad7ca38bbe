Timestamp and record
====================

The timestamp and record unit (``u_record``, module ``record_builder``) keeps
the time of day disciplined by the payload's 1 PPS, and turns every finished
burst into a 256-bit record in the record store. The time base is a
submodule (``time_base``). The builder takes one record-pending channel at a
time, reads its four message words from the demodulator, divides the
frequency and power sums by the bit count, writes the record as four 64-bit
words and then releases the channel.

1 Time base
-----------

Time is held as seconds (32 bits) and a fraction (28 bits) counted in units of
1/230.4 MHz. Each ``core_clk`` cycle adds 2 in PRI and 3 in RED, which is
exact at both clock rates. The step follows ``core_mode_red`` of the cycle
before, because the mode is held in a flop beside the adder. The rules for one
cycle are applied in this order:

#. On a synchronised rising edge of ``pps``, the fraction becomes 0 (the step
   of that cycle is not added), ``pps_fraction`` takes the old fraction, and
   the seconds rise by one only when the old fraction is 115,200,000 or more.
#. Otherwise the step is added, and a sum of 230,400,000 or more has
   230,400,000 subtracted and raises the seconds by one.

A PPS edge that finds the fraction just past its wrap therefore does not count
the second twice, and a late edge finds the fraction near its end and counts
it once. Without PPS the count runs free on the reference. Reset clears the
seconds, the fraction and ``pps_fraction``.

``pps`` passes through a two-flop synchroniser and an edge register, so the
fraction is cleared at the end of the second or third cycle after ``pps``
rises. ``pps`` must stay high and low for at least two cycles of
``core_clk``. A ``pps`` that is high when reset ends counts as a rising edge.

The count stops while ``core_clk`` is paused during a mode switch, and
``core_mode_red`` follows the new clock one or two cycles late. A switch
therefore costs the time base up to about a microsecond, which the next PPS
edge removes.

The outputs are listed in the table. All come straight from flops.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``time_seconds``
     - seconds
   * - ``time_fraction``
     - fraction, 0 to 230,399,999
   * - ``pps_fraction``
     - fraction replaced at the last PPS edge

2 Record formation
------------------

2.1 Sequence
~~~~~~~~~~~~

When idle, the builder takes the lowest channel whose ``record_pending`` bit
is set. It then works through these steps:

#. Read words 0 to 3 of the channel in order (section 2.2).
#. Divide the sums of word 3 (section 2.3).
#. Write the record as four words to the store (section 2.4).
#. Pulse ``record_release_valid`` with the channel for one cycle, in the cycle
   after the last word is accepted. ``record_count`` rises by one in the same
   cycle.

The allocator clears the channel's ``record_pending`` bit at the end of the
release cycle, and the builder is idle again one cycle later, so it never
takes the same channel twice. Outside a sweep and with ``store_write_ready``
high, the release pulse comes 32 cycles after the cycle in which the channel
is taken.

2.2 Message RAM reads
~~~~~~~~~~~~~~~~~~~~~

The builder raises ``message_request`` with ``message_address`` = 4c + w
and holds both until ``message_grant``. In the cycle after a grant it presents
the next word, or lowers the request after word 3. Both are flop outputs, so
neither depends on ``message_grant`` in the same cycle. Words come back in
order with ``message_read_valid``, and the builder counts them without relying
on the read latency.

The demodulator grants the builder whenever it makes no message access of its
own, so its own accesses always come first. The builder reads a channel only
while it is record-pending, and the demodulator never writes the words of such
a channel, so the order of the builder's reads against the demodulator's
writes to other channels is free. A channel released by the builder can be
seeded again, and the demodulator then writes its words only after the reads
have finished.

2.3 Means
~~~~~~~~~

Word 3 holds the bit count n (8 bits), the frequency sum F, the flag U that
marks F as unsigned, and the power sum P (section 7 of the demodulator
engine). The mean frequency is the mean of the summed words around the circle
of the 20-bit NCO word. Both means are floors:

* mean frequency = floor(F / n) modulo 2^20, with F signed when U is 0 and
  unsigned when U is 1
* mean power = floor(P / n), 12 bits

Both are formed by restoring division, one quotient bit a cycle, with the
frequency and power dividers working side by side. For a signed F the
frequency divider divides F + n x 2^19, which is never negative, and inverts
bit 19 of the quotient. This gives the floor directly for a negative F. An
unsigned F is divided as it is. U is held from word 3 until the record is
written, and the power divider takes bits 19:0 of P.

The mean is exact while every word of the burst lies within a quarter turn
(2^18, 64 kHz in PRI) of its first word, which a tracked carrier always does.
The method relies on the ranges that the demodulator guarantees: n from 1 to
255, every summed frequency word within 20 bits, and every summed power at
most 4,095. A count of zero never occurs, and the mean fields of such a record
are not specified.

2.4 Record format
~~~~~~~~~~~~~~~~~

The record is eight 32-bit beats, sent beat 0 first. Fields come from the
message words (section 7 of the demodulator engine), the builder's channel and
the sequence number, as given in the table.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - 31:16
     - sequence number
   * - 0
     - 13:8
     - channel
   * - 0
     - 4
     - mode, 1 for RED (word 2 bit 0)
   * - 0
     - 1
     - self-test frame sync (word 2 bit 1)
   * - 0
     - 0
     - long message, message bit 25 (word 0 bit 63)
   * - 0
     - 15:14, 7:5, 3:2
     - zero
   * - 1 to 4
     - all
     - word 0 then word 1, so message bits 25 to 144 from beat 1 bit 31 on,
       with beat 4 bits 7:0 zero
   * - 5
     - 31:0
     - start seconds (word 2 bits 63:32)
   * - 6
     - 27:0
     - start fraction (word 2 bits 31:4), bits 31:28 zero
   * - 7
     - 31:12
     - mean frequency
   * - 7
     - 11:0
     - mean power

The sequence number is ``record_count`` when the record is built. It starts
at 0 after reset and counts every record built, including records that the
store drops when it is full.

2.5 Store writes
~~~~~~~~~~~~~~~~

Word w of the record is beats 2w (bits 63:32) and 2w+1 (bits 31:0). The
builder raises ``store_write_valid`` with word 0 and holds the word until
``store_write_ready`` is high, then presents the next one. ``store_write_last``
is high with word 3. The store decides whether to keep or drop the record, and
the builder releases the channel in either case.

3 Clock gating
--------------

The registers that hold each message word are clocked through one clock gate
a word, opened in the cycle that the word arrives. The gates take ``scan_en``
as their test enable.
