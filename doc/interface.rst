######################
Harebell-SBP Interface
######################

=======
1 Ports
=======

Harebell-SBP has 169 signal ports on four sides. Every budget below counts
from the mean clock arrival at the block's registers, as for a block whose
clock the chip balances. Every input is driven by ``sg13g2_buf_4`` at the
chip and every output drives 20 fF.

1.1 Ports by side
=================

The ports are listed in the following table, side by side as they are
placed.

=========== ===================== ===== ===== ============== ================================================
Side        Port                  Dir   Bits  Clock          Budget
=========== ===================== ===== ===== ============== ================================================
West        ``smp_i``             in    12    ``core_clk``   input 3.5 ns in PRI, 5.2 ns in RED
West        ``smp_q``             in    12    ``core_clk``   input 3.5 ns in PRI, 5.2 ns in RED
West        ``smp_valid``         in    1     ``core_clk``   input 3.5 ns in PRI, 5.2 ns in RED
North       ``clk_pri``           in    1     clock          duty 50 +/- 0.1%  
North       ``clk_red``           in    1     clock          duty 34% to 66%
North       ``rst_n``             in    1     asynchronous   minimum length in section 9
North       ``pclk``              in    1     clock
North       ``presetn``           in    1     asynchronous   minimum length in section 9
North       ``apb_paddr``         in    12    ``pclk``       input 11 ns
North       ``apb_psel``          in    1     ``pclk``       input 11 ns
North       ``apb_penable``       in    1     ``pclk``       input 11 ns
North       ``apb_pwrite``        in    1     ``pclk``       input 11 ns
North       ``apb_pwdata``        in    32    ``pclk``       input 11 ns
North       ``apb_prdata``        out   32    ``pclk``       output 11 ns
North       ``apb_pready``        out   1     ``pclk``       output 11 ns
North       ``apb_pslverr``       out   1     ``pclk``       output 11 ns
East        ``dl_clk``            in    1     clock
East        ``dl_rst_n``          in    1     asynchronous   minimum length in section 9
East        ``dl_data``           out   32    ``dl_clk``     output 24 ns
East        ``dl_valid``          out   1     ``dl_clk``     output 24 ns
East        ``dl_last``           out   1     ``dl_clk``     output 24 ns
East        ``dl_ready``          in    1     ``dl_clk``     input 24 ns
South       ``scan_clk``          in    1     clock          shift only
South       ``scan_mode``         in    1     static         held at 0, or at 1 for the whole of a test
South       ``scan_en``           in    1     ``scan_clk``   input 12 ns in shift
South       ``scan_in``           in    8     ``scan_clk``   input 12 ns in shift
South       ``scan_out``          out   8     ``scan_clk``   output 12 ns in shift
South       ``pps``               in    1     asynchronous   high and low for at least 2 ``core_clk`` cycles
South       ``irq``               out   1     ``pclk``       output 11 ns
=========== ===================== ===== ===== ============== ================================================

The samples are timed against ``core_clk``, which is the selected reference
at the block's registers. The scan budgets are 30% of the period of the
clock at the chain registers, which is 12 ns of ``scan_clk`` in shift (and
2.6 ns in PRI and 3.9 ns in RED, where the chains are idle). In shift every
other data port is given 12 ns of ``scan_clk`` as well. ``irq`` comes from a ``pclk`` flop and is given the APB budget. The
reset ports and ``pps`` are synchronised inside the block, so only their
lengths are specified.

1.2 Samples
===========

A sample is presented on ``smp_i`` and ``smp_q`` (12 bits each, two's
complement) with ``smp_valid`` high for exactly one ``core_clk`` cycle. It is
captured in that cycle. The digitizer sends one sample every 450 cycles in
PRI (256 ksps) and every 400 cycles in RED (192 ksps), synchronous to the
selected reference. Strobes closer together than one demodulator sweep are
not supported. The demodulator ignores a strobe that comes before its sweep
has ended, and the front end needs strobes at least three cycles apart.
Samples presented while ``core_clk`` is stopped for a mode switch or while
``rst_n`` is asserted are lost.

==========
2 APB Bus
==========

The APB3 slave runs on ``pclk`` with a 32-bit data bus and a 12-bit byte
address. ``apb_paddr[1:0]`` are ignored. A transfer has the usual setup phase (``apb_psel`` high, ``apb_penable`` low)
and an access phase that lasts until ``apb_pready`` is high. ``apb_prdata``
and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high.

2.1 Wait states
===============

The number of wait states depends on where the register lives. The
following table gives the cases.

=================================================== =====================================================
Access                                              Access phase
=================================================== =====================================================
``MODE`` read                                       two ``pclk`` cycles
``MODE`` write of the requested mode                two ``pclk`` cycles, during a switch too
``MODE`` write that starts a switch                 until the switch is done (section 4), about 150 ns
``MODE`` write of the other mode during a switch    until the running switch is done, then as above
Core register read or write                         6 or 7 ``pclk`` cycles in PRI, 7 in RED
Core access during a switch                         waits for the switch, then as above
``WINDOW`` or ``TWIDDLE`` read                      8 ``pclk`` cycles in PRI, 9 in RED
=================================================== =====================================================

Every access phase lasts at least two cycles, and ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` come from flops. A core access crosses
into ``core_clk`` and back by a four-phase handshake. The slave raises the
request at the second ``pclk`` edge of the access phase. The core side sees
it through two flops and raises the acknowledge t = 2 to 3 ``core_clk``
periods after that edge, or 6 to 7 periods for a table read, which waits
four cycles for the RAM. The acknowledge passes two ``pclk`` flops, and
``apb_pready`` is raised at the next edge. The access phase therefore lasts
5 + ceil(t / 25 ns) cycles with ``pclk`` at 40 MHz, which gives the ranges
in the table.

2.2 Error responses
===================

A transfer ends with ``apb_pslverr`` high, and changes nothing, in the cases
given in the following table.

=========================================================== =======================================
Case                                                        Condition
=========================================================== =======================================
Any core register while the core domain is in reset         ``rst_n`` asserted, or its release not
                                                            yet seen in ``pclk`` (three edges)
``MODE`` write while the core domain is in reset            as above
Unmapped address                                            any
Write to a read-only register                               ``ID``, ``STATUS``, counters, time
``WINDOW`` or ``TWIDDLE`` access with ``detector_enable``   the tables are in use
Any access that has waited 4,096 ``pclk`` cycles            a reference is not running
=========================================================== =======================================

An access that times out changes nothing, with two exceptions. A ``MODE``
write whose request was already written keeps it (section 4). A core access
may still be performed if ``core_clk`` restarts in the cycle in which the
slave gives up. With a failed reference every core access therefore ends
with ``apb_pslverr`` after 4,096 cycles, until a power-on reset returns
``MODE`` to PRI.

================
3 Register Map
================

Registers are 32 bits wide. Unused bits read as zero and are ignored on
writes. ``MODE`` lives in the ``pclk`` domain. Every other register lives in
the core domain and is reset by ``rst_n``. Counters are 16 bits and wrap.
The registers are listed in the following table.

======== ======================== ====== ========= ===============================================================
Address  Name                     Access Reset     Fields
======== ======================== ====== ========= ===============================================================
0x000    ``ID``                   RO     see field [31:0] 0x4842_5331
0x004    ``CONTROL``              RW     0         [0] detector_enable, [1] demod_enable
0x008    ``MODE``                 RW     0         [0] request (0 PRI, 1 RED), read only: [1] RED gate open,
                                                   [2] PRI gate open, [3] switch busy
0x00C    ``STATUS``               RO     0         [0] core mode RED, [15:8] active channels, [23:16] records in
                                                   store
0x010    ``IRQ_PENDING``          RO/W1C 0         [0] store holds a record (level), [1] record dropped (sticky,
                                                   W1C), [2] mode switch done (sticky, W1C)
0x014    ``IRQ_ENABLE``           RW     0         [2:0] enable of each pending bit
0x020    ``THRESHOLD``            RW     0x0200    [15:0] threshold on averaged bin power
0x024    ``TOLERANCE``            RW     0x01000   [19:0] allocator match tolerance, NCO units (two bins)
0x028    ``GUARD_FRAMES``         RW     32        [7:0] frames a released frequency blocks seeding
0x02C    ``DC_SHIFT``             RW     10        [3:0] high-pass shift
0x030    ``TIMING_PRI``           RW     see field  [4:0] samples per dump (16), [15:8] dumps per half-bit (20)
0x034    ``TIMING_RED``           RW     see field  [4:0] samples per dump (16), [15:8] dumps per half-bit (15)
0x038    ``LOOP_GAIN``            RW     see field  [3:0] proportional shift (3), [11:8] integral shift (14)
0x03C    ``SYNC_TIMEOUT``         RW     288       [11:0] half-bits from seed to frame sync before release
0x040    ``LOCK``                 RW     see field  [7:0] lock-loss dumps (64), [31:16] lock level (0x0020)
0x044    ``START_OFFSET``         RW     50688000  [27:0] burst start to frame-sync decision, 1/230.4 MHz units
0x050    ``TIME_SECONDS``         RO     0         [31:0] seconds, a read latches the fraction
0x054    ``TIME_FRACTION``        RO     0         [27:0] fraction latched by the last ``TIME_SECONDS`` read
0x058    ``PPS_FRACTION``         RO     0         [27:0] fraction replaced at the last ``pps`` edge
0x060    ``SWEEP_CYCLES``         RO     0         [15:0] cycles from the last sample strobe to the last write-back
0x064    ``CHANNELS``             RO     32        [7:0] value of ``CHANNELS``
0x070    ``CANDIDATE_COUNT``      RO     0         [15:0] candidates pushed by the detector
0x074    ``SEED_COUNT``           RO     0         [15:0] channels seeded
0x078    ``SWITCH_RELEASE_COUNT`` RO     0         [15:0] channels released by a mode switch
0x07C    ``SYNC_LOSS_COUNT``      RO     0         [15:0] channels released for no frame sync in time
0x080    ``LOCK_LOSS_COUNT``      RO     0         [15:0] channels released for lost lock
0x084    ``RECORD_COUNT``         RO     0         [15:0] records built, dropped ones included
0x088    ``DROP_COUNT``           RO     0         [15:0] records dropped on a full store
0x400    ``WINDOW[n]``            RW     none      [15:0] window coefficient n = 0 to 255 at 0x400 + 4n, unsigned
0x800    ``TWIDDLE[k]``           RW     none      [31:16] cos, [15:0] -sin of 2 pi k / 512, Q1.15, k = 0 to 255
                                                   at 0x800 + 4k
======== ======================== ====== ========= ===============================================================

The reset values given as "see field" are in the fields column, in
parentheses or as the value. ``MODE`` is reset only while ``rst_n`` and ``presetn`` are both
asserted. ``IRQ_PENDING`` bit 0 follows the store and cannot be cleared. A write of 1
clears bit 1 or bit 2, and an event in the same cycle wins.
``CHANNELS`` reads the value set after the first synthesis, 32.
The window and twiddle tables are RAM and have no reset value. The values
used by the testbench and the model are printed by ``tools/tables.py`` and
given in the specification, Sample front end, section 4, and FFT detector,
section 4.1.

``SWEEP_CYCLES`` gives the sweep in ``core_clk`` cycles and must not exceed
400. The frequency fields are NCO words of 2^-20 cycle a sample, which is
0.244 Hz in PRI and 0.183 Hz in RED. The allocator compares frequencies in
steps of 512 NCO units (a quarter bin), so bits 8:0 of ``TOLERANCE`` are
ignored.

================
4 Mode Switch
================

Software commands a switch by writing ``MODE.request``. Both references must
be running from a ``MODE`` write that changes the request until the switch
is done (``MODE`` bit 3 low). At any other time the reference that is not
selected may stop. The following rules apply, in this order:

#. A ``MODE`` write while the core domain is in reset ends with
   ``apb_pslverr`` and changes nothing.
#. A ``MODE`` write that changes the request while a switch is in progress
   (``MODE`` bit 3) waits with ``apb_pready`` low until that switch is done,
   so two switches never overlap and the gates are never both open.
#. A write of the mode already requested completes at once and does
   nothing, even during a switch.
#. Otherwise the request is written, the switch starts, and the write
   completes when the requested gate is seen open and the other closed,
   through the synchronisers into ``pclk``. ``IRQ_PENDING`` bit 2 is set.
#. If the requested gate has not opened 4,096 ``pclk`` cycles after the
   switch started, the write ends with ``apb_pslverr``. The request stays
   written, bit 3 stays set, and the switch completes when the reference
   runs.

The switch keeps every register and every record. Its effect on the
processing is given in the specification, Mode switch. Software should
read ``STATUS`` bit 0 or ``MODE`` bits 2:1 to learn the mode in use.

==========
5 Downlink
==========

5.1 Protocol
============

The downlink sends each record as eight 32-bit beats on ``dl_clk``, beat 0
first. A beat moves at a rising edge of ``dl_clk`` at which ``dl_valid`` and
``dl_ready`` are both high. While ``dl_valid`` is high and ``dl_ready`` is
low, ``dl_data`` and ``dl_last`` are held. ``dl_last`` is high with beat 7.
``dl_valid`` may fall between beats. A record leaves the store only after
beat 7 has moved and has been confirmed back to the core domain. A record
cut short by a reset ends without ``dl_last``, and it is sent again from
beat 0 unless ``rst_n`` emptied the store. A record is therefore always the
last eight beats before a ``dl_last``, and beats before them since the
previous ``dl_last`` belong to a cut record and are discarded. A
``dl_rst_n`` that comes within about three ``core_clk`` cycles after beat 7
has moved makes the store send that record again in full. The formatter then
sees it twice with the same sequence number and must drop the second copy.

5.2 Record format
=================

The record is 256 bits. The beats are given in the following table. Message
bits are numbered from 1 as in the beacon format, so bit 25 is the format
flag and the first bit sent after frame sync.

===== ======== ===================================================================
Beat  Bits     Contents
===== ======== ===================================================================
0     31:16    sequence number, from 0 after ``rst_n``, one per record built
0     13:8     channel
0     4        mode of the burst, 1 for RED
0     1        self-test frame sync (011010000) received
0     0        long message (message bit 25)
0     others   zero
1     31:0     message bits 25 to 56, bit 25 in bit 31
2     31:0     message bits 57 to 88, bit 57 in bit 31
3     31:0     message bits 89 to 120, bit 89 in bit 31
4     31:8     message bits 121 to 144, bit 121 in bit 31
4     7:0      zero
5     31:0     start seconds
6     27:0     start fraction, 1/230.4 MHz units
6     31:28    zero
7     31:12    circular mean NCO frequency word over the message bits, signed
7     11:0     mean power of a message bit, unsigned
===== ======== ===================================================================

For a short message (112 bits), beat 3 holds bits 89 to 112 in bits 31:8,
and bits 7:0 of beat 3 and all of beat 4 are zero. The sequence number
counts records dropped on a full store too, so a gap in the sequence shows a
drop. The start time and the mode are those of the burst, captured at frame
sync, and the mode is unchanged by a later switch. The mean frequency is
taken around the circle of the NCO word, so a carrier on bin -256 reads close
to 0x80000 (-524,288).

5.3 Record store
================

The store holds 128 records in a circular buffer and sends them in the
order in which they were built, one at a time. When it is full a new record
is dropped whole, ``DROP_COUNT`` rises and ``IRQ_PENDING`` bit 1 is set.

========================
6 Interrupt and PPS
========================

``irq`` is active high and is the OR of ``IRQ_PENDING`` and ``IRQ_ENABLE``
bit by bit, formed in a core flop and passed through a synchroniser on
``pclk``. It follows the pending bits three to four ``pclk`` cycles late. It
is a level and falls when the cause is cleared or disabled, and at
``presetn`` or ``rst_n``.

``pps`` is the payload's 1 PPS, asynchronous to every clock. Its rising edge
is synchronised into ``core_clk`` and restarts the time fraction, as given in
the specification, Time base. ``pps`` must stay high and low for at least
two ``core_clk`` cycles. A ``pps`` that is high when ``rst_n`` is released
counts as a rising edge.

========
7 Scan
========

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted by
``scan_clk`` while ``scan_en`` is high. ``scan_mode`` must be high for the
whole of a test and low in service. While it is high, every clock of the
block is ``scan_clk`` through a test mux, the PRI clock gate is forced open
and the RED gate shut, and every asynchronous reset is held inactive. Clock
gates take ``scan_en`` as their test enable. A chain stays within one clock
tree or crosses it through a lockup latch, and no chain ends on the first
stage of a synchroniser. The chains are stitched by placement, so the chain
order and lengths are given with the netlist.

==================
8 Ordering
==================

Where two requests can meet on one address or one resource, the outcome is
given in the following table. Requests on different channels, and
everything not listed, are free in order.

================================================= ===============================================================
Requests that meet                                Outcome
================================================= ===============================================================
APB write of a core register while a unit uses    The register changes in one ``core_clk`` cycle, and every unit
the value                                         sees the old value before it and the new value after it.
                                                  Channels of one sweep may see different values.
                                                  ``TOLERANCE`` is taken once per candidate.
``TIMING_PRI`` or ``TIMING_RED`` write while      The order is free, and a channel in a burst may lose it. Change
channels are active                               them only while ``STATUS`` shows no active channel.
APB read of a counter, ``STATUS`` or               The value of one cycle, before or after the change.
``IRQ_PENDING`` as it changes
``TIME_SECONDS`` read at a ``pps`` edge or a wrap The seconds and the latched fraction come from the same cycle.
Seed of channel c against its write-back          The write-back is ignored and c holds the seed word. The first
                                                  pass after the seed starts from the seeded state.
Seed against its channel's pass                   With the candidate FIFO empty, the candidate of bin k is taken
                                                  in cycle 10,273 + 3k counted from the ``smp_valid`` cycle of
                                                  the frame's last sample (index 511). It is decided three
                                                  cycles later, or four when that cycle holds a write-back. A
                                                  pass uses the seed only when it is issued after the decision
                                                  cycle.
Seed against a release of channel c               c is not free until its guard entry is written, so the seed
                                                  takes another channel.
Seed against ``mode_switch``                      No seed, the candidate is dropped.
Candidates one cycle apart                        Decided at least four cycles apart, the second against a table
                                                  that holds the first.
Record builder against demodulator on the         The demodulator's own access wins, and the builder waits at most
message RAM                                       three cycles in a sweep. The builder reads only record-pending
                                                  channels, which the demodulator no longer writes.
Window or twiddle access against the detector     Refused with ``apb_pslverr`` while ``detector_enable`` is 1. With
                                                  the detector off, a window access that meets a sample takes the
                                                  RAM, and the unused windowed sample is undefined.
``MODE`` write against a switch in progress       A write that changes the request waits until the switch is
                                                  done, and a write of the requested mode completes at once
                                                  (section 4).
``MODE`` write against ``rst_n``                  ``apb_pslverr``. A request already written is kept, and the
                                                  mux reopens into it.
Core access against ``rst_n``                     ``apb_pslverr``, nothing changes.
Release of a channel against ``mode_switch``      The channel is released once, by the demodulator, with no guard.
Burst end in flight against ``mode_switch``       The channel stays record-pending and its record is built.
Store write against a downlink read               The builder's word write takes the SRAM, and the read waits
                                                  for the next cycle without a write. A record is read only after
                                                  its last word is written, so a read never meets its own slot.
W1C of ``IRQ_PENDING`` against a new event        The event wins and the bit stays set. Bits 1 and 2 are cleared
                                                  and set each on its own, and a 1 written to bit 0 or to a bit
                                                  that is not pending changes nothing.
APB write of a RW register against the core       Free, since the core never writes a configuration register.
                                                  ``IRQ_PENDING`` is the only register that both write.
Record write against a full store                 The whole record is dropped and counted.
Core access against a mode switch                 The access waits for the switch to end.
``dl_rst_n`` during a record                      The record ends without ``dl_last`` and is sent again from beat 0.
``dl_rst_n`` just after beat 7                    The record is sent again, with the same sequence number.
``rst_n`` during a record                         ``dl_valid`` falls at once, the record ends without ``dl_last``,
                                                  and the store is emptied, so nothing is sent again.
``presetn`` during an APB transfer                The transfer is lost, and a core access cut by it may or may
                                                  not have been performed.
APB access in the first cycle after ``rst_n``     ``apb_pslverr`` until the release is seen in ``pclk``.
================================================= ===============================================================

==========
9 Resets
==========

The three reset ports are active low and asynchronous, and each is released
through a two-flop synchroniser in every domain it clears. No port accepts a
transfer while the logic behind it is in reset. The minimum lengths are
given in the following table.

============== ========== =================================================================
Port           Minimum    After release
============== ========== =================================================================
``rst_n``      50 ns      core accesses end with ``apb_pslverr`` until the release is seen
                          in ``pclk``, ``dl_valid`` stays low until the FIFO handshake ends
``presetn``    25 ns      the slave leaves reset two ``pclk`` edges after the release, and
                          a transfer begun before then waits with ``apb_pready`` low and
                          is then answered as usual
``dl_rst_n``   50 ns      ``dl_valid`` stays low until both FIFO sides have seen the release
============== ========== =================================================================

At power-on ``rst_n`` and ``presetn`` must be low together for at least
25 ns with ``pclk`` running, so that ``MODE`` returns to PRI. What a reset of
one domain alone does is given in the specification, Resets.
