=============
FFT Detector
=============

1 Function
==========

The FFT detector (``u_fft``, module ``fft_detector``) finds carriers in the
windowed sample stream. It collects 512 windowed samples into one frame bank
while the other bank is transformed in place by a radix-2, 512-point complex
FFT with one butterfly. The bin powers are then averaged over about four
frames in the power RAM, and a threshold and three-bin peak search pushes
carrier candidates (bin, power) into an eight-entry FIFO for the channel
allocator. A frame is 512 samples, which is 230,400 cycles in PRI and
204,800 in RED, and the transform, power pass and search of one frame take
about 11,800 cycles.

The detector holds four RAMs, all single-port, as listed in the following
table.

=================== ======= ================================================
Instance            Size    Contents
=================== ======= ================================================
``u_bank0_ram``     512x32  Frame bank 0, I in [31:16], Q in [15:0]
``u_bank1_ram``     512x32  Frame bank 1, same format
``u_twiddle_ram``   256x32  Twiddle k, cos in [31:16], -sin in [15:0], Q1.15
``u_power_ram``     512x16  Averaged power of bin k, unsigned
=================== ======= ================================================

All values are two's complement unless stated as unsigned. The operator
``>>>`` is an arithmetic right shift, which rounds towards minus infinity.

2 Ports
=======

The ports are listed in the following table. Every signal is synchronous to
``clock`` (``core_clk``) and every flip-flop is reset asynchronously by
``reset_n``.

====================== ===== ====== ===============================================
Port                   Dir   Bits   Description
====================== ===== ====== ===============================================
``clock``              in    1      ``core_clk``
``reset_n``            in    1      Core reset, active low
``scan_en``            in    1      Test enable of the datapath clock gate
``detector_enable``    in    1      ``CONTROL.detector_enable``
``threshold``          in    16     ``THRESHOLD``, unsigned
``mode_switch``        in    1      One cycle at every PRI/RED switch
``window_valid``       in    1      Windowed sample strobe from the front end
``window_i/q``         in    16     Windowed sample
``window_index``       in    9      Frame index n of the sample
``frame_restart``      out   1      Restart of the front end frame index
``table_request``      in    1      Table access strobe from the register file
``table_twiddle``      in    1      Access is for the twiddle table
``table_write``        in    1      Write (1) or read (0)
``table_address``      in    8      Twiddle index k
``table_write_data``   in    32     Twiddle to write
``twiddle_read_data``  out   32     Twiddle read back
``candidate_valid``    out   1      FIFO not empty
``candidate_ready``    in    1      Pop the head entry
``candidate_bin``      out   9      Signed bin, -256 to 255
``candidate_power``    out   16     Averaged power of that bin
``frame_done``         out   1      One cycle after every completed search
``candidate_count``    out   16     Candidates pushed, wraps
====================== ===== ====== ===============================================

3 Frame Collection
==================

While ``detector_enable`` is 1, every windowed sample is written to the
collecting bank at the bit-reversed address ``bitrev9(n)`` of its index n,
in the cycle in which ``window_valid`` is high. After a restart or enable,
collection starts with the first sample of index 0, and samples before it are
ignored. The write of index 511 completes the frame. If the previous frame is
no longer being processed, the two banks then swap roles and the transform
starts in the next cycle. Otherwise the new frame is dropped and the next
frame is collected into the same bank. This can only happen when the search
has waited on a full FIFO for most of a frame.

A sample write and the transform never use the same bank, so the single
ports need no arbitration.

4 Transform
===========

4.1 Twiddles
------------

The twiddle RAM holds ``W(k) = c(k) + j s(k)`` for k = 0 to 255, with
``c(k)`` in [31:16] and ``s(k)`` in [15:0]. The table written by
``tools/tables.py`` is

.. code-block:: text

   c(k) = min(32767, floor(32768 * cos(2 pi k / 512) + 0.5))
   s(k) = floor(-32768 * sin(2 pi k / 512) + 0.5)

so that W(k) is e^(-j 2 pi k / 512) in Q1.15 (W(0) = 32767, W(128) = -j
exactly).

4.2 Butterfly Order
-------------------

The transform is a decimation-in-time FFT with bit-reversed input and
natural-order output, in nine stages s = 0 to 8 of 256 butterflies each.
Butterfly b (0 to 255) of stage s works on the pair of addresses and the
twiddle given below.

.. code-block:: text

   j = b mod 2^s
   a = (b >> s) * 2^(s+1) + j
   b' = a + 2^s
   k = j * 2^(8-s)

Butterflies run in the order b = 0 to 255 within a stage, and stages in the
order 0 to 8. After stage 8, bank address k holds bin k.

4.3 Arithmetic
--------------

Each butterfly reads ``A`` from address a and ``B`` from address b', forms the
twiddle product exactly and rounds once per stage, with a scaling of 1/2.

.. code-block:: text

   Pr = Br * c(k) - Bi * s(k)                      (33 bits)
   Pi = Br * s(k) + Bi * c(k)
   X  = sat16((A * 2^15 + P + 2^15) >>> 16)        written to a
   Y  = sat16((A * 2^15 - P + 2^15) >>> 16)        written to b'

The real and imaginary parts are treated alike, ``sat16`` limits to -32768 to
32767, and the added 2^15 rounds half up. Over the nine stages the bin is
the DFT ``X[k] = sum x[n] e^(-j 2 pi k n / 512)`` divided by 512. While no
saturation occurs, every bin is within 13 LSB (complex magnitude) of that
exact value. The bound adds, for each stage, 0.71 LSB of rounding and up to
0.71 LSB from the twiddle quantisation at the largest input. Saturation can
only occur when both rails of the input are near full scale at once.

4.4 Schedule
------------

The butterfly uses four single-port accesses of the transform bank, so
butterfly i takes a slot of four cycles with the accesses shown in the
following table. The twiddle is read in phase 0.

====== ===================================
Phase  Bank access
====== ===================================
0      read B of butterfly i
1      read A of butterfly i
2      write X of butterfly i-2
3      write Y of butterfly i-2
====== ===================================

One 16x16 multiplier forms the four products of a butterfly in consecutive
cycles (Br c, Bi s, Br s, Bi c). It has registered operands and two
stages, the first of which registers the products of the multiplicand with
the low and the high byte of the multiplier, and the second their sum. B is
read before A because it is needed first. Two further stages form P and then
the rounded and saturated butterfly outputs, which are ready two slots after
the reads. The 2,304 butterflies therefore take 2,306 slots, the last two of
which only write, and the transform takes 9,224 cycles.

The pipeline needs no stall between stages. When stage s+1 starts, the only
writes still pending are those of the last two butterflies of stage s, at
addresses 510 - 2^s, 510, 511 - 2^s and 511 (508 to 511 for s = 0). The
first two butterflies of stage s+1 read addresses 0, 2^(s+1), 1 and
1 + 2^(s+1), which are never among them.

5 Power and Averaging
=====================

After the transform, the bins are read in the order k = 0 to 511 and the
power of each is

.. code-block:: text

   p = min(65535, (re^2 + im^2) >>> 11)

with S = 11. The averaged power in the power RAM is then updated as

.. code-block:: text

   avg = avg + ((p - avg) >>> 2)          (17-bit difference)

except in the first frame processed after a restart (section 8), which
writes ``avg = p``. The power pass uses the butterfly multiplier for the two
squares and takes two cycles a bin, one for the power RAM read and one for
its write. The average of bin k is written back five bins after the bank
read of bin k, so the pass lasts 1,033 cycles.

The shift S = 11 places the default threshold (0x0200) between the carrier
and the noise floor for a beacon at the input level given in the following
table. The figures are from the bit-accurate model over 40 frames with the
Hann window of the front end and ``DC_SHIFT`` = 10.

======================================================= ============== ==========
Input (12-bit samples, 256 ksps)                        Averaged power Threshold
======================================================= ============== ==========
Carrier of 256 LSB per rail alone, centred on a bin     2,040          512
Carrier of 256 LSB per rail alone, between two bins     1,471          512
White noise at C/N0 = 45 dB-Hz for that carrier, mean   48             512
White noise at C/N0 = 45 dB-Hz, highest of 512 bins     127            512
======================================================= ============== ==========

A carrier saturates ``p`` from about 1,450 LSB of amplitude per rail.

6 Peak Search
=============

When the power pass ends, the search reads the averaged powers in the order
511, 0, 1, ..., 511, 0 and examines each bin k with its circular neighbours.
Bin k is a candidate when

.. code-block:: text

   avg[k] >= threshold  and  avg[k] > avg[k-1]  and  avg[k] >= avg[k+1]

with indices taken modulo 512. The unequal comparisons break a tie between
two equal neighbouring bins in favour of the lower one, so that such a pair
gives one candidate and not none. A carrier near the middle of two bins is
reported at whichever of them is higher in that frame. Candidates are
pushed in bin order as ``candidate_bin`` = k as a signed 9-bit number (bins
256 to 511 are -256 to -1) and ``candidate_power`` = avg[k]. The search
takes three cycles for each of its 514 reads. When the FIFO is full it waits
on the candidate until an entry is popped. ``frame_done`` is high for one
cycle after bin 511 has been examined.

7 Candidate FIFO
================

The FIFO holds eight entries. ``candidate_valid`` is high while it is not
empty, with the oldest entry on ``candidate_bin`` and ``candidate_power``.
The entry is popped at a clock edge where ``candidate_valid`` and
``candidate_ready`` are both high. A push and a pop may happen in the same
cycle. ``candidate_count`` counts every push, one cycle after the entry is
written, and is cleared only by reset.

8 Restart
=========

The detector restarts in the cycle in which ``detector_enable`` rises, and in
any cycle in which ``mode_switch`` is high while ``detector_enable`` is 1. A
restart has the following effects:

- the collection, transform, power pass and search of any frame are
  abandoned, and no ``frame_done`` is given for it,
- the FIFO is emptied,
- ``frame_restart`` is high for one cycle in the next cycle, so that the
  front end numbers the next sample 0,
- collection waits for the next sample of index 0, and
- the first frame processed afterwards writes its bin powers into the power
  RAM instead of averaging them.

Neither unknown power RAM contents after power-up nor bins measured at the
old sample rate can therefore produce a candidate. While ``detector_enable``
is 0 the detector is idle, collects nothing and keeps the FIFO empty. Its
RAMs keep their contents.

9 Frame Timing
==============

The timing of one frame, counted from the cycle in which the sample of index
511 is written, is given in the following table for a FIFO that never fills.

================================== ================== =========
Step                               Cycles             Length
================================== ================== =========
Transform                          1 to 9,224         9,224
Power pass                         9,225 to 10,257    1,033
Search                             10,258 to 11,799   1,542
Bin k taken from an empty FIFO     10,267 + 3k        1
``frame_done``                     11,800             1
================================== ================== =========

Each cycle that the search waits on a full FIFO delays ``frame_done`` by one
cycle. The processing ends long before the next frame is complete (204,800
cycles in RED).

10 Twiddle Table Access
=======================

A ``table_request`` with ``table_twiddle`` = 1 is carried out on the twiddle
RAM in the next cycle, at address ``table_address``. A read returns the
twiddle on ``twiddle_read_data`` from the third cycle after the request, and
the value is held until the next twiddle read, including those of a
transform. The register file accepts table requests only while the detector
is disabled. If one meets a transform, the table access takes the RAM and
that frame's bins are undefined.

11 Reset
========

``reset_n`` empties the FIFO, clears ``candidate_count`` and leaves the
detector idle, as after a restart with ``detector_enable`` at 0. The RAM
contents are not changed by reset and are unknown after power-up.
