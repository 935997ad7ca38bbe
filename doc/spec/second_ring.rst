Second ring
===========

The second ring holds the logic between the processing units and the
outside of the block. It contains four units. The reset control
(``u_reset``, module ``reset_control``) synchronises the three reset ports
into the five clock domains. The clock control (``u_clock``, module
``clock_control``) puts a test mux on every clock port and switches
``core_clk`` between ``clk_pri`` and ``clk_red`` without a glitch. The
register file (``u_apb``, module ``apb_registers``) is an APB3 slave in
``pclk`` whose configuration and status registers live in the core domain.
The record store (``u_store``, module ``record_store``) keeps up to 128
records in a 512x64 SRAM and sends them to the downlink formatter on
``dl_clk``.

Every crossing between clock domains is a two-flop synchroniser on a level,
a Gray-coded pointer, or data held stable by a four-phase handshake. No
crossing carries a pulse.

1 Clock control
---------------

1.1 Test muxes
~~~~~~~~~~~~~~

Each clock port passes through a ``clock_mux`` cell that selects
``scan_clk`` while ``scan_mode`` is 1. The mux outputs are the domain clocks
in the table below.

.. list-table::
   :header-rows: 1

   * - Output
     - Source in functional mode
     - Domain
   * - ``pri_clock``
     - ``clk_pri``
     - PRI side of the glitch-free mux
   * - ``red_clock``
     - ``clk_red``
     - RED side of the glitch-free mux
   * - ``apb_clock``
     - ``pclk``
     - APB slave, ``MODE``, ``irq``
   * - ``downlink_clock``
     - ``dl_clk``
     - FIFO read side and downlink sender
   * - ``core_clock``
     - ``pri_clock`` or ``red_clock`` through the glitch-free mux
     - every processing unit, store, FIFO write side, register storage

1.2 Glitch-free mux
~~~~~~~~~~~~~~~~~~~

Each reference has a latch-based clock gate (kit cell ``sg13g2_slgcp_1``),
whose latch is transparent while its clock is low. The two gated clocks are
inverted and combined by a NAND, which gives their OR. ``core_clock`` is
therefore low whenever both gates are closed.

Each side has an enable flop in its own reference domain and two
synchronisers in the same domain, one for the requested mode
(``mode_select_red``, from the ``MODE`` register) and one for the other
side's enable. The PRI enable opens when the request is PRI and the RED
enable is seen closed, and closes as soon as the request is RED. The RED
enable behaves the same way with the roles exchanged. Because a gate opens
only after the other is seen closed, ``core_clock`` stops low between
sources for at least two cycles of the new reference, and every high and low
phase of ``core_clock`` is a whole phase of one reference.

The enables are the outputs ``pri_open`` and ``red_open``, each in its own
reference domain. The register file synchronises them into ``pclk``.

1.3 Switching sequence
~~~~~~~~~~~~~~~~~~~~~~

A switch from PRI to RED runs as in the table below. P1 is the first
rising edge of ``clk_pri`` after ``mode_select_red`` rises, and R1 is the
first rising edge of ``clk_red`` after ``pri_open`` falls. A switch from RED
to PRI is the same with the references exchanged.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``pclk``
     - ``MODE[0]`` is written to 1 and ``mode_select_red`` rises
   * - P1, P2
     - the request passes the PRI synchroniser (P1 may miss it, adding one
       cycle)
   * - P3
     - ``pri_open`` falls. The ``core_clock`` high phase that begins at P3
       is the last one from ``clk_pri``
   * - falling edge after P3
     - the PRI latch closes and ``core_clock`` stays low
   * - R1, R2
     - the RED side sees ``pri_open`` low (R1 may miss it)
   * - R3
     - ``red_open`` rises
   * - falling edge after R3
     - the RED latch opens
   * - R4
     - first rising edge of ``core_clock`` from ``clk_red`` (core cycle 1)
   * - core edge 2
     - ``core_mode_red`` becomes 1, and ``mode_switch`` is high for the
       cycle that follows
   * - two or three ``pclk`` edges after R3
     - the register file sees the RED gate open and the PRI gate closed,
       and the ``MODE`` write completes

``core_clock`` therefore pauses for 34.7 to 60.8 ns in a switch to RED and
for 19.5 to 36.9 ns in a switch to PRI, the upper figures applying when a
synchroniser misses its first edge. A ``MODE`` write that switches takes 175
to 225 ns in simulation, APB setup and access cycles included. A write of
the mode already requested changes nothing.

1.4 Scan, reset and the kept mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_mode`` is 1 the PRI gate is held open by its test enable and
the RED gate is held shut, so ``core_clock`` carries ``scan_clk``.

``rst_n`` clears both enable flops, which closes both gates within half a
reference cycle. The synchronisers of each side are reset to the safe value
(the other gate open, the request for the other side), so after ``rst_n``
rises neither gate opens until both synchronisers have seen the true state.
The requested enable then rises at the third edge of its reference after
that side's reset releases, and the gate passes the fourth, into the mode
kept in ``MODE``. The core domain leaves
reset two ``core_clock`` edges later, about eight reference cycles after
``rst_n`` rises.

1.5 Core-domain mode
~~~~~~~~~~~~~~~~~~~~

``core_mode_red`` is the RED enable passed through a synchroniser on
``core_clock``. The enable is stable from a cycle before the new gate opens,
so ``core_mode_red`` takes its new value at the second ``core_clock`` edge
of the new reference. For the first two cycles on a new reference the core
still sees the old mode.

``mode_switch`` is high for one ``core_clock`` cycle whenever
``core_mode_red`` changes. It never rises for the mode that is first seen
after a reset. The synchroniser has no reset, so it already holds the true
mode when the core domain leaves reset.

1.6 Duty balance
~~~~~~~~~~~~~~~~

A 50% ``clk_pri`` gives phases of 4.34 ns, 40 ps above the 4.3 ns floor.
The cells on the mux path are chosen so that the sum over the path of fall
delay less rise delay stays within 15 ps at the slow, typical and fast
corners. The mux and the clock gate nearly cancel each other. The inverter in
front of the combining NAND is a second NAND with one input tied high, so
that its slow pull-down cancels that of the combining NAND.

The script ``tools/clock_balance.py`` checks the sum from the kit's Liberty
tables, propagating the transition from stage to stage. It assumes a port
transition of 0.05 ns (an ``sg13g2_buf_4`` driver), seven flip-flop clock
pins besides the gate on each test mux output, 4 fF of wire on each inner
net and 12 fF on ``core_clk``. The table gives its result for both paths of
the chain built here and for a plain OR chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - mux, gate, NAND, NAND, PRI path
     - 6.3
     - 6.2
     - 2.0
   * - mux, gate, NAND, NAND, RED path
     - 6.3
     - 5.0
     - 0.6
   * - mux, gate, OR2
     - 101.1
     - 67.4
     - 40.6

The sum rises by about 1.1 ps for every femtofarad on ``core_clk`` and moves
by less than 5 ps over port transitions from 0.03 to 0.3 ns. The combining
cell must therefore drive only the root buffer of the tree, an
``sg13g2_buf_8`` placed beside it, with at most 16 fF on the net. No buffer
may be inserted between the cells of the table in section 1.7. The path
from a port to ``core_clk`` takes 0.62 ns at the slow corner.

1.7 Cells named in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints refer to the cells in the table by their fixed instance
names. In a netlist flattened with the stock separator the instance
``u_clock/u_pri_gate/u_cell`` is named ``u_clock.u_pri_gate.u_cell``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Pins
     - Use
   * - ``u_clock/u_pri_test_mux/u_cell``
     - ``sg13g2_mux2_2``
     - A0 ``clk_pri``, A1 ``scan_clk``, S, X
     - PRI test mux
   * - ``u_clock/u_red_test_mux/u_cell``
     - ``sg13g2_mux2_2``
     - A0 ``clk_red``, A1, S, X
     - RED test mux
   * - ``u_clock/u_apb_test_mux/u_cell``
     - ``sg13g2_mux2_2``
     - A0 ``pclk``, A1, S, X
     - ``pclk`` test mux
   * - ``u_clock/u_downlink_test_mux/u_cell``
     - ``sg13g2_mux2_2``
     - A0 ``dl_clk``, A1, S, X
     - ``dl_clk`` test mux
   * - ``u_clock/u_pri_gate/u_cell``
     - ``sg13g2_slgcp_1``
     - CLK, GATE, SCE, GCLK
     - PRI gate, GCLK held low by case analysis in ``red``
   * - ``u_clock/u_red_gate/u_cell``
     - ``sg13g2_slgcp_1``
     - CLK, GATE, SCE (tied low), GCLK
     - RED gate, GCLK held low by case analysis in ``pri`` and ``shift``
   * - ``u_clock/u_pri_invert/u_cell``
     - ``sg13g2_nand2_1``
     - A, B (tied high), Y
     - PRI inversion
   * - ``u_clock/u_red_invert/u_cell``
     - ``sg13g2_nand2_1``
     - A, B (tied high), Y
     - RED inversion
   * - ``u_clock/u_combine/u_cell``
     - ``sg13g2_nand2_2``
     - A (PRI), B (RED), Y
     - ``core_clk`` source pin Y

2 Reset control
---------------

Each domain has its own reset, asserted asynchronously and released by a
two-flop reset synchroniser on the domain's clock. The outputs are listed in
the table below.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Asserted by
   * - ``core_reset_n``
     - ``core_clock``
     - ``rst_n``
   * - ``pri_reset_n``
     - ``pri_clock``
     - ``rst_n``
   * - ``red_reset_n``
     - ``red_clock``
     - ``rst_n``
   * - ``apb_reset_n``
     - ``apb_clock``
     - ``presetn``
   * - ``downlink_reset_n``
     - ``downlink_clock``
     - ``dl_rst_n`` or ``core_reset_n``
   * - ``mode_reset_n``
     - ``apb_clock``
     - ``rst_n`` and ``presetn`` together

The downlink domain holds only the read side of the record FIFO, which is
reset as one unit with its write side, so a core reset resets it too. Its
synchroniser takes ``core_reset_n`` rather than ``rst_n``, so the downlink
side leaves reset only after the core has. ``mode_reset_n`` is asserted only
while ``rst_n`` and ``presetn`` are both low, which happens at power-on, so a
reset of either domain alone never switches the clock. While ``scan_mode`` is
1 every reset output is held high.

2.1 A reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets every core-domain register, empties the record store and the
       FIFO (both sides), and closes both clock gates. ``MODE`` is kept, and
       the mux reopens into it. An access to a core register, or a ``MODE``
       write, that is waiting or arrives before the core reset is seen
       released in ``pclk`` ends with ``apb_pslverr``. ``MODE`` reads are
       answered as usual. ``dl_valid`` falls at once, and a record being
       sent ends without ``dl_last``.
   * - ``presetn``
     - Resets the APB slave, ``irq`` and the ``pclk`` side of every
       handshake. ``MODE``, the core registers, the store and any switch in
       progress are kept. An access cut by the reset may or may not have been
       performed by the core.
   * - ``dl_rst_n``
     - Resets the downlink sender and the FIFO read side, and through a
       handshake clears the FIFO write side. The store keeps its records.
       The record being sent ends without ``dl_last`` and is sent again from
       its first beat.

2.2 Minimum lengths
~~~~~~~~~~~~~~~~~~~

Every domain takes each reset asynchronously, and every handshake holds the
other side's reset state as a level until it is acknowledged, so no clock
needs to run while a reset is asserted and no reset has to outlast a
handshake. The minimum lengths in the table are one cycle of the slowest
clock of the domains that each reset reaches. They leave a wide margin over
the reset pins' pulse width at every corner, and the testbench applies
exactly these lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest clock reached
     - Minimum length
   * - ``rst_n``
     - ``dl_clk`` (through ``downlink_reset_n``)
     - 50 ns
   * - ``presetn``
     - ``pclk``
     - 25 ns
   * - ``dl_rst_n``
     - ``dl_clk``
     - 50 ns

Power-on needs ``rst_n`` and ``presetn`` low together for at least 25 ns,
so that ``MODE`` is reset to PRI.

3 Register file
---------------

3.1 APB slave
~~~~~~~~~~~~~

The slave follows APB3 with 12-bit byte addresses. ``apb_paddr[1:0]`` are
ignored. Every access takes at least two cycles of the access phase, and
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from flops and are
valid in the cycle in which ``apb_pready`` is high. ``MODE`` lives in
``pclk``. Every other register lives in the core domain and is reached by a
four-phase handshake. The slave raises a request with the address, the write
flag and the write data held in flops. The core side performs the access
once, holds the read data and an error flag, and raises an acknowledge. The
slave takes the response, lowers the request, and raises no new request
until it sees the acknowledge low. The held words have no reset, so a reset
of one side never changes a word that the other side may be taking, and
after its own reset each side waits to see the other's level low before it
starts an access. Every decision of the slave reads one registered sample of
the core reset. The wait states are given in the Harebell-SBP interface,
section 2.1.

3.2 Error responses
~~~~~~~~~~~~~~~~~~~

An access ends with ``apb_pslverr`` in the cases listed below, and then
changes nothing unless the list says otherwise.

* The core domain is in reset, or its reset has not yet been seen released
  in ``pclk`` (three ``pclk`` edges after ``core_reset_n`` rises). The core
  reset also sets the response's error flag, so a core access that the
  slave completes after the reset has begun ends with ``apb_pslverr``. This
  applies to ``MODE`` writes too, and a ``MODE`` write whose request was
  already written when the reset arrived keeps it, so the mux reopens into
  the new mode. ``MODE`` reads are always answered.
* The address is not in the register map.
* A write to a read-only register.
* A ``WINDOW`` or ``TWIDDLE`` access while ``CONTROL.detector_enable`` is 1.
* Any access that has waited 4096 ``pclk`` cycles. A ``MODE`` write whose
  request was already written keeps it, and the switch completes when the
  reference runs. A core access cut this way may still be performed if the
  core clock restarts in the cycle that the slave gives up.

A core access waits without raising its request while a switch is in
progress, because ``core_clock`` may be paused. With a failed reference the
register file therefore answers every core access with ``apb_pslverr``
after 4096 cycles until a power-on reset returns ``MODE`` to PRI.

3.3 MODE register
~~~~~~~~~~~~~~~~~

``MODE`` (0x008) holds the requested mode in bit 0 and reads the state of
the mux as given in the table.

.. list-table::
   :header-rows: 1

   * - Bit
     - Read
     - Write
   * - 0
     - requested mode (1 RED), reset to PRI at power-on only
     - requested mode
   * - 1
     - RED gate open, as seen in ``pclk``
     - ignored
   * - 2
     - PRI gate open, as seen in ``pclk``
     - ignored
   * - 3
     - switch busy
     - ignored

A switch is busy while the gate of the requested mode is not seen open or
the other gate is not seen closed. A write of the mode already requested
completes at once and changes nothing. A write of the other mode waits while
a switch is busy, then writes the request, and completes only when the
requested gate is seen open and the other closed. Two switches therefore
never overlap. Without this rule a reversal during a switch could open the
first gate again before its side had seen the second gate open, and give a
runt phase of ``core_clk``.

3.4 Register map
~~~~~~~~~~~~~~~~

The core-domain registers are listed in the table. Counters wrap, and
read-only fields come straight from the unit that owns them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x4842_5331
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] detector_enable (0), [1] demod_enable (0)
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``core_mode_red``, [15:8] active channels, [23:16] records in
       store
   * - 0x010
     - ``IRQ_PENDING``
     - RO, W1C
     - [0] store holds a record (level), [1] record dropped (sticky),
       [2] mode switch done (sticky)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [2:0] (0)
   * - 0x020
     - ``THRESHOLD``
     - RW
     - [15:0] (0x0200)
   * - 0x024
     - ``TOLERANCE``
     - RW
     - [19:0] (0x01000)
   * - 0x028
     - ``GUARD_FRAMES``
     - RW
     - [7:0] (32)
   * - 0x02C
     - ``DC_SHIFT``
     - RW
     - [3:0] (10)
   * - 0x030
     - ``TIMING_PRI``
     - RW
     - [4:0] samples per dump (16), [15:8] dumps per half-bit (20)
   * - 0x034
     - ``TIMING_RED``
     - RW
     - [4:0] samples per dump (16), [15:8] dumps per half-bit (15)
   * - 0x038
     - ``LOOP_GAIN``
     - RW
     - [3:0] proportional shift (3), [11:8] integral shift (14)
   * - 0x03C
     - ``SYNC_TIMEOUT``
     - RW
     - [11:0] (288)
   * - 0x040
     - ``LOCK``
     - RW
     - [7:0] lock-loss dumps (64), [31:16] lock level (0x0020)
   * - 0x044
     - ``START_OFFSET``
     - RW
     - [27:0] (50,688,000)
   * - 0x050
     - ``TIME_SECONDS``
     - RO
     - seconds. A read latches the fraction for 0x054
   * - 0x054
     - ``TIME_FRACTION``
     - RO
     - [27:0] fraction latched by the last ``TIME_SECONDS`` read (0)
   * - 0x058
     - ``PPS_FRACTION``
     - RO
     - [27:0]
   * - 0x060
     - ``SWEEP_CYCLES``
     - RO
     - [15:0]
   * - 0x064
     - ``CHANNELS``
     - RO
     - the ``CHANNELS`` parameter
   * - 0x070
     - ``CANDIDATE_COUNT``
     - RO
     - [15:0]
   * - 0x074
     - ``SEED_COUNT``
     - RO
     - [15:0]
   * - 0x078
     - ``SWITCH_RELEASE_COUNT``
     - RO
     - [15:0]
   * - 0x07C
     - ``SYNC_LOSS_COUNT``
     - RO
     - [15:0]
   * - 0x080
     - ``LOCK_LOSS_COUNT``
     - RO
     - [15:0]
   * - 0x084
     - ``RECORD_COUNT``
     - RO
     - [15:0]
   * - 0x088
     - ``DROP_COUNT``
     - RO
     - [15:0]
   * - 0x400 to 0x7FC
     - ``WINDOW[n]``
     - RW
     - [15:0] window coefficient n (no reset)
   * - 0x800 to 0xBFC
     - ``TWIDDLE[k]``
     - RW
     - [31:16] cos, [15:0] minus sin (no reset)

Unused bits read 0 and ignore writes. A write of 1 to bit 1 or 2 of
``IRQ_PENDING`` clears it, and a set in the same cycle wins. Bit 1 is set by
the store's ``record_dropped`` pulse and bit 2 by ``mode_switch``.

3.5 Settings and tables
~~~~~~~~~~~~~~~~~~~~~~~

The ``settings`` output carries the register fields straight from their
flops. ``decimation`` and ``half_bit_dumps`` come from ``TIMING_RED`` while
``core_mode_red`` is 1 and from ``TIMING_PRI`` otherwise, in the same cycle.

A ``WINDOW`` or ``TWIDDLE`` access raises ``table_request`` for one cycle
with ``table_twiddle``, ``table_write``, ``table_address`` (bits 9:2 of the
address) and ``table_write_data``. For a read, the core side takes
``window_read_data`` or ``twiddle_read_data`` at the end of the third cycle
after ``table_request`` and returns it zero-extended.

3.6 Interrupt
~~~~~~~~~~~~~

The core side holds a flop of the OR of ``IRQ_PENDING`` and ``IRQ_ENABLE``
taken bit by bit. ``irq`` is that flop passed through a synchroniser on
``pclk``, so it follows the pending bits three to four ``pclk`` cycles late
and falls when the core is reset.

4 Record store
--------------

4.1 Store
~~~~~~~~~

The store is the SRAM ``u_store/u_record_ram`` (512x64), holding 128 slots
of four words, with the word at address 4s + w. A head and a tail slot
pointer in the core domain make a circular buffer, and ``store_count`` is
their difference (0 to 128).

The record builder writes a record as four words with
``store_write_valid``, ``store_write_ready`` and ``store_write_last`` on the
fourth word. ``store_write_ready`` is low while the core domain is in reset
and in the first cycle after, and high otherwise. A write always takes the
SRAM, and a read for the downlink waits for a cycle without one. The store
decides at the first word. If it holds 128 records then, the whole record is
taken and dropped. ``record_dropped`` is then high for one cycle and
``drop_count`` rises by one, both in the cycle after the fourth word is
taken. Otherwise the words go into the tail
slot, and the tail advances with the fourth word.

4.2 Sending
~~~~~~~~~~~

While the store is not empty, the reader takes the head record one word at
a time, captures each SRAM output in a flop, and pushes the word into the
FIFO as two beats, bits 63:32 first. The eighth beat carries a last flag. The
reader then waits for the confirmation of the record before it reads
another, so at most one record is in the FIFO.

The FIFO holds eight entries of a 32-bit beat and its last flag, in flops,
with Gray-coded pointers crossing through two-flop synchronisers. The
downlink sender on ``dl_clk`` loads the next entry into its output flops
whenever they are empty or accepted. A beat moves when ``dl_valid`` and
``dl_ready`` are both high, and ``dl_last`` is high with the eighth beat.
``dl_ready`` may stay low for any time.

When the eighth beat is accepted, the sender raises a confirm request. The
reader sees it through a synchroniser, advances the head so that the record
leaves the store, and raises an acknowledge. The sender then lowers its
request, and the reader lowers the acknowledge and takes the next record.

4.3 Reset of the FIFO
~~~~~~~~~~~~~~~~~~~~~

The FIFO is reset as one unit by either reset. A core reset clears the write
side at once and reaches the read side asynchronously through
``downlink_reset_n``, whose release waits for the core to leave reset. A
downlink reset clears the read side at once and sets a reset notice, held
until the write side acknowledges it. While the write side sees the notice
it holds its pointer at zero and its reader stopped at the first beat of the
head record. The sender keeps ``dl_valid`` low until the notice and its
acknowledge have both fallen, so each side has seen the other's reset end
before a beat moves. The same notice runs once after every core reset too.

A record cut short by a reset therefore ends without ``dl_last``. After a
downlink reset it is sent again from its first beat. After a core reset the
store is empty and nothing is sent again.

A downlink reset that arrives after the eighth beat of a record is accepted
but before the reader has seen the confirm request (within about three
``core_clock`` cycles) makes the store send that record again in full. The
receiver sees it twice, with the same sequence number.

4.4 Ports
~~~~~~~~~

The store's ports outside those of the record builder and the downlink are
listed in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``store_count``
     - ``core_clock``
     - records held, 0 to 128
   * - ``drop_count``
     - ``core_clock``
     - records dropped on a full store, wraps at 16 bits
   * - ``record_dropped``
     - ``core_clock``
     - one-cycle pulse after the last word of a dropped record
