Demodulator engine
==================

The demodulator engine (``u_demod``, module ``demodulator``) updates every
active channel once per input sample with one time-shared pipeline. A channel
is a residual-carrier phase-locked receiver for one first-generation beacon
burst. Its NCO mixes the sample to baseband, an integrate-and-dump decimator
reduces the rate, and a second-order carrier loop on the quadrature arm steers
the NCO. The residual carrier keeps the in-phase arm positive, so the data
(+/-1.1 rad biphase-L) appears with its own sign in the quadrature arm. A
half-bit integrator with a transition tracking loop recovers the bit timing,
a pattern match on half-bit decisions finds frame sync, and the message bits
are then written one at a time into the channel's words of the message RAM.

Every channel keeps 128 bits of state in ``u_state0_ram`` (bits 63:0) and
``u_state1_ram`` (bits 127:64). The NCO frequency word is the loop integrator.
It is not kept in the state RAMs, because the allocator holds every channel's
frequency in flip-flops, returns it at issue (``issue_frequency``) and copies
the new value from every write-back (``writeback_frequency``).

1 Conventions
-------------

Signed quantities are two's complement, ``x >>> k`` is an arithmetic shift
(floor), and sat14 clamps a sum to -8192 to 8191. A bit 1 is sent as
+1.1 rad in its first half and -1.1 rad in its second half, and a bit 0 the
reverse. A half-bit is called positive when its quadrature sum is zero or
more. Bits are numbered from 1 as in the beacon format, so bits 1 to 15 are
the bit-sync ones, bits 16 to 24 the frame-sync word and bit 25 the format
flag (1 for a long message).

2 Ports
-------

The ports are exactly those connected at the top level. The table lists the
ones whose timing this unit defines.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - one sample, captured in the cycle of the strobe
   * - ``issue_channel``
     - out
     - channel looked up in the allocator, presented from the cycle before its issue cycle
   * - ``issue_active``, ``issue_seed_pending``, ``issue_frequency``
     - in
     - allocator lookup, valid the cycle after the issue cycle
   * - ``writeback_valid``, ``writeback_channel``, ``writeback_frequency``
     - out
     - state written for a channel that was active and not seed-pending
   * - ``seed_done_valid``, ``seed_done_channel``
     - out
     - first pass of a seeded channel written
   * - ``release_valid``, ``release_channel``
     - out
     - channel given up without a record
   * - ``pending_valid``, ``pending_channel``
     - out
     - all message words of a finished burst written
   * - ``message_request``, ``message_address``
     - in
     - record builder read, held until granted
   * - ``message_grant``, ``message_read_valid``, ``message_read_data``
     - out
     - grant, then the word two cycles later
   * - ``sweep_cycles``
     - out
     - cycles from the sample strobe to the last state write of the sweep
   * - ``sync_loss_count``, ``lock_loss_count``
     - out
     - releases by cause, 16 bits, wrapping

Every event output is a one-cycle pulse. ``mode_switch`` restarts the dump
counter (section 4.2). Channels are released at a switch by the allocator, and
the engine raises no event of its own for it. The pipeline registers sit
behind one clock gate that is open during a sweep, with ``scan_en`` as its
test enable.

3 Schedule
----------

3.1 Sweep
~~~~~~~~~

A sweep starts at every ``sample_valid`` and issues channels 0 to CHANNELS-1
with an issue interval of 4 cycles. Cycle 0 is the cycle in which
``sample_valid`` is high. Channel c is issued in cycle T = 4c + 1, which
means that ``issue_channel`` and the read of both state RAMs are presented
in that cycle. Its state is written back in cycle T + 7, so reads fall in
cycles 1 modulo 4, writes in cycles 0 modulo 4, and at most two channels are
in flight. A sample strobe that arrives before the previous sweep has ended
is ignored, so samples must be at least 4 x CHANNELS + 9 cycles apart.

The sweep figures for both channel counts are given below. ``sweep_cycles``
reports the measured cycle of the last state write, which is
4 x CHANNELS + 4.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Last issue
     - Last state write (``sweep_cycles``)
     - Last message access
     - Sweep ends
     - Cycles a sample (RED)
   * - 48
     - 189
     - 196
     - 199
     - 200
     - 400
   * - 64
     - 253
     - 260
     - 263
     - 264
     - 400

3.2 Pipeline
~~~~~~~~~~~~

The pipeline has seven stages between the read and the write. The table gives
the work done in each cycle after the issue of a channel in cycle T.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - T
     - ``issue_channel`` and state read presented
   * - T+1
     - RAM access and allocator lookup, both captured in flip-flops
   * - T+2
     - seed or RAM state selected, sine and cosine looked up
   * - T+3
     - four 12 x 8 mixer products from registered operands, added in pairs
   * - T+4
     - mixer sums rounded and added into the dump accumulators
   * - T+5
     - at a dump, loop corrections, lock count, half-bit and transition sums
   * - T+6
     - phase and frequency update, timing step, half-bit decision, frame-sync
       match, bit decision, timeout and release
   * - T+7
     - state write, ``writeback_valid``, ``seed_done_valid`` and
       ``release_valid``
   * - T+7 to T+10
     - message RAM window of the channel (section 3.3)
   * - T+11
     - ``pending_valid`` after the last message write of a burst

3.3 Message RAM access
~~~~~~~~~~~~~~~~~~~~~~

The message RAM is used in a window of four cycles per channel, from T + 7 to
T + 10, and windows of successive channels do not overlap. Word w of channel
c is at address 4c + w. The table gives the use of each cycle of the window.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bit pass
     - Frame-sync pass
   * - T+7
     - read word 3
     - write word 1 (all zero)
   * - T+8
     - write the bit into word 0 or word 1 with a one-bit mask
     - free
   * - T+9
     - free
     - write word 2 (start time)
   * - T+10
     - write word 3 (sums updated)
     - write word 3 (all zero)

The record builder is granted in every cycle in which the engine makes no
message access. During a sweep it waits at most three cycles, and outside a
sweep it is granted at once. ``message_grant`` is high for one cycle while
``message_request`` is high, and the RAM reads ``message_address`` at the end
of that cycle. ``message_read_valid`` is high with ``message_read_data`` in
the second cycle after the grant cycle. The grant depends on
``message_request`` in the same cycle, so the builder must not make the
request depend on the grant.

4 Signal path
-------------

4.1 NCO and mixer
~~~~~~~~~~~~~~~~~

The phase is 20 bits in units of 2^-20 cycle. The sine table holds a quarter
wave of 64 entries, T[k] = round(127 sin(2 pi (k + 0.5) / 256)), addressed by
phase bits 17:12 (a) with the quadrant in bits 19:18. The half-entry offset
makes the four quadrants fold exactly, and no entry is zero. Sine and cosine
are taken by quadrant as given in the table.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - sin
     - cos
   * - 0
     - T[a]
     - T[63-a]
   * - 1
     - T[63-a]
     - -T[a]
   * - 2
     - -T[a]
     - -T[63-a]
   * - 3
     - -T[63-a]
     - T[a]

The mixer turns the sample back by the NCO phase and rounds to 9 bits:

* y_i = (x_i cos + x_q sin + 1024) >>> 11
* y_q = (x_q cos - x_i sin + 1024) >>> 11

The result is at most 180 in magnitude. A carrier of 256 LSB per rail gives
y of about 15.9.

4.2 Decimator
~~~~~~~~~~~~~

One dump counter serves all channels. It counts samples from 0 to D - 1,
where D is ``settings.decimation`` (1 to 31) taken at each sample strobe, and
the sample at D - 1 completes a dump in every channel. The counter restarts at reset and at
``mode_switch``. Each channel adds y_i and y_q into 14-bit accumulators a_i
and a_q, which cannot overflow (31 x 180 < 8192) and are cleared after the
dump. The quadrature dump value is d_q = a_q >>> s, with s = floor(log2 D),
so that it stays near the mean per-sample value for any D. A seeded channel
starts from zero accumulators, so its first dump may be short.

4.3 Phase and frequency update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pass advances the phase by the frequency word f read at issue. At a dump
the proportional correction is added to the phase and the integral correction
to f:

* e = d_q x 2^12
* phase = phase + f + R(e, kp) at a dump, phase + f otherwise (modulo 2^20)
* f = f + R(e, ki) at a dump (modulo 2^20)

kp is ``proportional_shift`` and ki is ``integral_shift``. R rounds half away
from zero, with R(e, 0) = e and R(e, k) = (e + 2^(k-1) - [e < 0]) >>> k.
Floor shifting is avoided because it would bias f by about 6 Hz at ki = 14.
The shift amounts are registered from kp, ki and s one cycle before they are
used, so a new ``LOOP_GAIN`` value reaches the loop one cycle later than the
other settings.
The integrator would then balance a mean error, and the proportional path
turns that error into a frequency offset. ``writeback_frequency`` is the new
f.

4.4 Loop gains
~~~~~~~~~~~~~~

With carrier amplitude A per rail, d_q is about (127/2048) A sin(theta) for
a phase error theta during the unmodulated carrier, and cos(1.1) = 0.45 of
that during data. The loop gains per dump are then:

* proportional, G_p = (127/2048) A x 2^(12-kp) x 2 pi / 2^20
* integral, G_i = G_p x 2^(kp-ki) x D

At the reset values (kp = 3, ki = 14, D = 16, A = 256) this is G_p = 0.049
and G_i = 3.8e-4, a natural frequency of 50 Hz and a damping of 1.25 at
16,000 dumps a second in PRI. The damping is high on purpose. It falls with
the square root of A, so a burst 5 dB under the specified level still has a
damping of about 0.9. The loop acquires an offset of up to half an FFT bin from the seed within the 160 ms
carrier at C/N0 = 45 dB-Hz, which is 250 Hz in PRI and 187.5 Hz in RED. The
gains scale with A, and G_i also with D. A testbench that shortens the bit
period through ``decimation`` and ``half_bit_dumps`` keeps the same gains per
dump by lowering ki by log2 of the factor by which it lowers D (ki = 12 at
D = 4).

The reset values of ``LOOP_GAIN`` are therefore a proportional shift of 3 and
an integral shift of 14.

5 Bit timing and decisions
--------------------------

5.1 Half-bits
~~~~~~~~~~~~~

The dump count n runs from 0 to H - 1, where H is ``settings.half_bit_dumps``
(at least 4). A half-bit ends at the dump with n = H - 1. The half sum h adds
d_q over the half-bit with sat14 and gives the half-bit decision. The
half-bit count b counts the half-bits that have ended, from the seed until
frame sync and again from frame sync on.

5.2 Transition tracking
~~~~~~~~~~~~~~~~~~~~~~~

A transition sum m adds d_q with sat14 over a window of H dumps centred on
every second half-bit boundary. The window opens at the dump n = floor(H/2)
of a half-bit with b even and closes before the same dump of the next
half-bit. At the end of that next half-bit (b odd), both half-bit decisions
are known. When they differ and m is not zero, the boundary is moved by one
dump:

* m with the sign of the earlier half-bit: the boundary is early. n is set to
  H - 1 and the slip flag is set, so the next dump is a skipped end that is
  discarded, and the boundary moves one dump later.
* m with the sign of the later half-bit: the boundary is late. The next
  half-bit starts at n = 1, so it is one dump shorter.

m is then cleared. One step is 1/H of a half-bit, 5% at the reset values,
and one step every two half-bits follows a bit rate error of 1%. Before the
preamble m holds only noise, so the timing wanders, and the 15 bit-sync ones
pull it in. After frame sync the window is centred on the mid-bit boundary,
where biphase-L always has a transition.

5.3 Frame sync
~~~~~~~~~~~~~~

Before frame sync every half-bit decision is shifted into the history field,
the newest in bit 0 and a positive half-bit as 1. Frame sync is found when
the history equals the half-bits of a bit-sync one followed by a frame-sync
word, as given in the table.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits 15 to 24
     - History
   * - normal
     - 1 000101111
     - 0x959AA
   * - self-test
     - 1 011010000
     - 0x9A655

The match also fixes the bit boundary, so no other parity decision is made.
Random half-bits match with a probability of 2^-19 per half-bit. At frame
sync b and m are cleared.

5.4 Bit decision
~~~~~~~~~~~~~~~~

After frame sync the half sum at odd b is kept as the first half h1. At even
b = 2k, bit 24 + k is decided from the second half sum h2. It is 1 when
h1 - h2 is zero or more. Bit 25 sets the long flag. The burst ends with bit
112 (b = 176) for a short message and with bit 144 (b = 240) for a long one.

5.5 Release
~~~~~~~~~~~

A channel is released without a record, with ``release_valid``, in two cases:

* Sync loss. Frame sync is not found by the half-bit at which b reaches
  ``sync_timeout``. Counted in ``sync_loss_count``.
* Lock loss. After frame sync, a lock count rises by one at every dump whose
  in-phase accumulator a_i is below ``lock_level`` and falls by one, not below
  zero, at every other dump. The channel is released when the count reaches
  ``lock_loss_dumps`` (at least 1). Counted in ``lock_loss_count``.

The lock count is an up and down count, not a run of consecutive dumps,
because a single dump is too noisy at the specified level. Locked on a
carrier of 256 LSB per rail during data, a_i averages 115 with a deviation of
128 at D = 16, against 0 when unlocked. With a lock level of 32 the count
falls by about 0.5 a dump when locked and rises by about 0.2 a dump when not,
so a channel whose carrier has gone is released after about 20 ms at the
reset values, and a burst 5 dB under the specified level (a_i about 65) still
holds its lock. The reset value of
``lock_level`` is therefore 0x0020, and ``lock_loss_dumps`` stays at 64. Lock
is not judged before frame sync, because the loop may still be pulling in,
and the sync timeout covers that time. A release in the same pass as a bit
decision cancels the bit and the burst end.

5.6 Burst end
~~~~~~~~~~~~~

After the last bit the done flag is set and ``pending_valid`` follows the last
message write (cycle T + 11). A channel with the done flag set is read at every
issue and left alone, with no write and no event. The allocator keeps it
active and record-pending until the record builder releases it.

5.7 Seeded and idle channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel issued with ``issue_active`` low does nothing. A channel issued with
``issue_seed_pending`` high ignores the RAM data, writes the initial state
(all fields zero) without using the sample of that sweep, and raises
``seed_done_valid`` instead of ``writeback_valid``. Its frequency stays at
``issue_frequency``. Every other active channel that is not done raises
``writeback_valid`` in its write cycle, also in the pass that releases it.

6 State layout
--------------

The 128-bit state of a channel is laid out as given in the table. All fields
are zero in the initial state.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - phase
     - NCO phase for this sample, 2^-20 cycle
   * - 33:20
     - in-phase accumulator
     - a_i, signed
   * - 47:34
     - quadrature accumulator
     - a_q, signed
   * - 55:48
     - dump count
     - n
   * - 63:56
     - lock count
     - 0 to 255
   * - 77:64
     - half sum
     - h, signed
   * - 91:78
     - transition sum
     - m, signed
   * - 111:92
     - history
     - 20 half-bit decisions before frame sync, h1 in the low 14 bits after
   * - 123:112
     - half-bit count
     - b
   * - 124
     - synced
     - frame sync found
   * - 125
     - long
     - bit 25 was 1
   * - 126
     - slip
     - the next half-bit end is skipped
   * - 127
     - done
     - burst ended, channel idle

7 Message words
---------------

Each channel owns words 4c to 4c + 3 of the message RAM. The engine writes
words 1, 2 and 3 at frame sync and every bit of word 0 and word 1 during the
burst, so all four words hold the burst when ``pending_valid`` is raised.
The layout is given in the table.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 63:0
     - message bits 25 to 88, bit n at position 88 - n
   * - 1
     - 63:8
     - message bits 89 to 144, bit n at position 152 - n (zero above bit 112
       for a short message)
   * - 1
     - 7:0
     - zero
   * - 2
     - 63:32
     - start seconds
   * - 2
     - 31:4
     - start fraction, 1/230.4 MHz units
   * - 2
     - 3:2
     - zero
   * - 2
     - 1
     - self-test frame sync (011010000)
   * - 2
     - 0
     - ``core_mode_red`` at frame sync
   * - 3
     - 63:56
     - number of bits summed (88 or 120)
   * - 3
     - 55:28
     - frequency sum, signed or unsigned as bit 27 gives
   * - 3
     - 27
     - frequency sum unsigned
   * - 3
     - 26:0
     - power sum, unsigned

The start time is ``time_seconds`` and ``time_fraction`` in cycle T + 7 of the
frame-sync pass, less ``start_offset``. When the fraction goes negative,
230,400,000 is added and one second is borrowed, so ``start_offset`` must be
less than one second.

Every message bit from bit 25 on adds one to the count, the frequency word
read at issue of its pass to the frequency sum, and its power to the power
sum. The word of the first bit sets how the burst's words are added. When its
bits 19:18 are 01 or 10 the carrier lies within a quarter turn of -fs/2, and
every word is added as an unsigned number with bit 27 set, because a word
near -fs/2 dithers between 0x7FFxx and 0x800xx from pass to pass and signed
words on the two sides of the wrap would cancel. Otherwise every word is added
as a signed number with bit 27 clear. The power of a bit is p = floor(v^2 / 16), with
v = min(255, floor(abs(h1 - h2) / 4)), so it never exceeds 4064. The record
builder forms the mean frequency word and the mean power by dividing each sum
by the count. At the reset settings a noise-free carrier of 256 LSB per rail
gives a mean power of about 740 in PRI and 510 in RED in the bit-accurate
model.

8 Verification figures
----------------------

The figures that a test needs are collected in the table.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - State write after its read
     - 7 cycles
   * - Issue interval
     - 4 cycles
   * - ``sweep_cycles``
     - 4 x CHANNELS + 4 (196 at 48 channels)
   * - ``message_read_valid`` after the grant cycle
     - 2 cycles
   * - Longest grant wait during a sweep
     - 3 cycles
   * - ``pending_valid`` after the issue of the pass that ends the burst
     - 11 cycles
   * - Smallest ``half_bit_dumps``
     - 4
   * - ``decimation``
     - 1 to 31
