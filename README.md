# Harebell-SBP

Harebell-SBP is the 406 MHz distress-beacon processor of a search-and-rescue
payload ASIC. It takes 12-bit complex samples from the digitizer, finds
first-generation beacon carriers with a 512-point FFT detector, tracks each
burst in one of 32 time-shared demodulator channels (400 bit/s biphase-L,
±1.1 rad residual carrier), and hands a 256-bit record of each decoded
message to the downlink formatter. It is one flat block, `harebell_sbp`, in
IHP SG13G2 with nine kit SRAMs, clocked at 115.2 MHz in PRI mode and
76.8 MHz in RED mode, with a scan shift mode on the same layout.

![Routed layout, run 024](doc/layout.png)

The picture is the routed block of run 024 after its ECO, made by
`flow/scripts/picture.tcl` with the settings of `make final-picture`.

## Status

**Release 1.1 (run 013, commit 095aa81) stays the hand-off.** The RTL after
it mends three faults that release 1.1 carries, and the constraints now
time the clock gates' enable checks; runs 022, 023 and 024 built that RTL
with `make signoff`, and run 024 is signed off (below) but not released.
The mends are:

- the record's mean frequency is the circular mean of the NCO word, so a
  carrier on bin -256 reads 0x7ffea where it read 0x0ba19 (bench run
  `band_edges`; model tests of bins -256 and 255);
- the APB slave decides every access from one `pclk` sample of the core
  reset, the request and response words keep their values through the
  owner's reset, the core reset sets the response's error flag, and after
  its own reset the register file waits to see the request low
  (`make handshake-resets`: every one of 201 reset positions passes in each
  of three cases, against 6, 2 and 9 misses on the RTL of commit 789c8ae);
- only the closed gate's output is held by case analysis, so both gates'
  setup and hold checks on GATE are timed in `pri` and `red`, at slow and
  fast (run 021's sign-off tables: setup +7.406 and +11.657 ns, hold
  +0.283 and +0.272 ns at fast).

Run 024 (`make signoff` of commit b70feaf from the tree step on, with
later ECO rounds of commits 3b16318 and 69be8c1, `runs/024_reference_pick_eco_rounds.rst`)
is signed off: its sign-off command said

    SIGNOFF PASS harebell_sbp: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

and its own scripts passed but for one figure of the switching simulation
(below). It mends the miss of run 023's sign-off command and one that
its own first sign-off start read:

- hold in `shift` from the APB inputs to the slave's request registers
  (run 023: -0.142 ns at slow). The path's input delay counts from the
  register nearest the mean `scan_clk` arrival, which the SDC picks when
  it is read. Run 023's ECO sessions read the SDC ahead of the extraction
  and picked `u_alloc.u_guard.count[105]`, where sign-off, which reads the
  extraction first, picks `u_fft.u_butterfly.bank1_capture[10]`: on run
  023's final block with sign-off's slow extraction, a session that reads
  the SDC first reads the path at -0.06 ns, one that reads the extraction
  first at -0.14 ns. From commit b70feaf the ECO's sessions and the own
  timing sessions read the extraction before and after the SDC; run 024's
  `shift` session read -0.150 ns, put delay cells at the ports and ended at
  +0.061 ns, and sign-off passed every hold item;
- a far load over the 1.0 ns transition limit behind a single-load
  `buf_16` whose route the ECO's full reroute took round the demodulator
  SRAMs (1.052 ns after the second round, 1.041 ns at another such load
  after a third). From commits 3b16318 and 69be8c1 the ECO runs up to two
  more rounds of extraction, upsizing and reroute while a pin is over the
  limit, and a single load over the limit gets a `buf_8` repeater at its
  route's point farthest from both pins. Run 024's fourth round left
  electrical at 28 of 28.

Its own checks met the `core_clk` insertion (**2.492 ns** PRI, **2.524 ns**
RED on the sign-off extraction), the skew (0.508 ns) and the clock-pin slew
(0.240 ns at slow). The switching simulation (200 switches, `clk_pri` at
49.9/50.1%) checked 128 of 128 records at every corner and missed at one
figure: the clock gates' shortest low phase at slow, **4.298 ns** against
4.3 ns (typical 4.303 ns, fast 4.313 ns; the sinks' high phase 4.307,
4.321 and 4.323 ns). An `sg13g2_inv_4` ahead of an `sg13g2_inv_2` leads the
root in place of run 023's reverse order, which took the placed tree's
figures at slow from 4.322 and 4.303 ns to 4.319 and 4.309 ns but left
the routed block's within 2 ps of run 023's. The two figures share about
5 ps above 4.3 ns at slow (`signoff/pending`). Runs 022 and 023
(`runs/022_issue22_tree.rst`, `runs/023_frozen_die_hub_sides.rst`) are
the two before it.

**RTL freeze.** The RTL is frozen at commit 5ede547. The synthesis of the
frozen RTL has 32,699 logic cells and nine SRAMs, without the synthesis
buffers that the flow removes (41,246 cells with them). The outline is
fixed at a die of **1,711.20 x 1,372.14 um** (1.247:1), sized at 52.7% of
the core less the keep-out from 508,056 um2 of cells and 626,626 um2 of
SRAM, with the keep-out at x 1,282.56 to 1,711.20 um and y 1,028.16 to
1,372.14 um. A later RTL change needs a reason from a report, a review or a
failing test: commits b34f611 (mean frequency) and fbb8759 (register
handshake) each came with tests that fail on the RTL before them.

The table compares the targets of the Harebell-SBP requirements with the
figures of run 024 (commits b70feaf and 69be8c1,
`runs/024_reference_pick_eco_rounds.rst`), the last run whose sign-off
command said SIGNOFF PASS, and names the check behind each.

| Target | Limit | Measured (run 024) | Check |
|---|---|---|---|
| Setup, slow corner, 5% OCV, PRI 8.68 ns | slack >= 0 | met, worst +0.444 ns | `signoff run`, slack |
| Setup, slow corner, RED 13.02 ns and shift 40 ns | slack >= 0 | met, +3.602 and +16.020 ns | `signoff run`, slack |
| Hold at slow, typical and fast, all modes | slack >= 0 | met, worst +0.051 ns | `signoff run`, slack |
| `core_clk` insertion from either reference | <= 2.7 ns | 2.492 ns PRI, 2.524 ns RED (release 1.1: 2.599, 2.608 ns on the flow's extraction) | `make clock-tree` |
| `core_clk` skew, PRI and RED | <= 0.6 ns | 0.508 ns (release 1.1: 0.397 ns) | `make clock-tree` |
| `pclk`, `dl_clk` skew | <= 0.5 ns | 0.061 ns, 0.093 ns | `make clock-tree` |
| Transition at slow, every mode | 1.0 ns on pins, 0.30 ns on clock paths | met; clock pins 0.240 ns at slow, 0.204 typical, 0.179 fast | `signoff run`, electrical; `make clock-slew` |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | met, 28 of 28 items | `signoff run`, electrical |
| Clocked and constrained registers | every register | met | `signoff run`, structure, crossings, constrained |
| Hold false paths inside `shift` | end at scan D pins with SCE at 1 | met, 23 and 602 endpoints | `make shift-exceptions` |
| Static IR drop per rail | <= 2.5% | met, 0.04% | `signoff run`, ir |
| Shortest `core_clk` phase over 200 switches, `clk_pri` at 49.9/50.1% | >= 4.3 ns | mux output 4.322 ns or more; sinks high 4.307 ns slow, 4.321 typical, 4.323 fast; low 4.317, 4.313, 4.321; clock gates low **4.298**, 4.303, 4.313 | `make switching` |
| Records across the 200 switches | none lost or corrupted | 128 of 128 checked at every corner, none lost, corrupted or repeated | `make switching` |
| Clock mux fall-minus-rise | <= 15 ps | 6.3 ps slow, 6.2 ps typical, 2.0 ps fast (run 009, same mux) | `tools/clock_balance.py` |
| Sweep of all channels | <= 400 cycles | 132 cycles | bench `+test=workload` |
| Channels | 32 to 64 | 32 | bench `+test=workload` |
| Planned size | about 31,000 cells | 32,874 logic cells by sign-off's count | `signoff run`, size |
| Utilisation over the core less the keep-out | 53% at start | 53.0% synthesised, 67.4% in the layout | `make utilisation` |
| Coverage over all runs | 90% of lines and branches | 98.4% of lines, 97.2% of branches | `signoff run`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff run`, mutants |
| Scan shift through every chain | 8 chains | 8 of 8 shift (5,370 flops) | `make scan-shift` |
| DRC and LVS, no waiver | clean | clean, no waiver (DRC 3 of 3 decks, LVS 16 of 16) | `signoff run`, drc, lvs |

The clock figures are read at the slow corner with the 5% late derate on
the routed block with the sign-off extraction (`make clock-tree` and
`make clock-slew` with `SPEF` set to the views' SPEF, as `make signoff`
does from commit 80adbd7). Run records are in `runs/`; run 024's is
`runs/024_reference_pick_eco_rounds.rst`, run 018's
`runs/018_release.rst`, run 013's (release 1.1) `runs/013_signoff.rst`,
and run 009's (release 1.0) `runs/009_release.rst`.

## Next

Run 024 meets every target that release 1.1 meets; both miss the 4.3 ns
phase floor of the switching simulation, release 1.1 at a gated
register's high phase (4.290 ns at slow), run 024 at the clock gates' low
phase (4.298 ns at slow). `signoff run --release` on run 024's database
(in its build clone, `-j 8`, its own `--out`, after `make signoff`, 18:25
to 19:01) said

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

so a release 1.2 can be declared from it with the integration notes at its
figures. The gates' low phase and the sinks' high phase share
about 5 ps of margin at slow; widening it needs a change to the gate
clones' load or cells, not to the cells ahead of the root. No clean
`make signoff` of the current commit has been run: run 024 took its third
and fourth ECO rounds from commits 3b16318 and 69be8c1 on its routed
database, and a clean run applies the repeater rule in the second round
already.

## Run 018, not released

Run 018 built, from a clean checkout at commit e1f3910, everything a
release holds: GDS, LEF, Liberty for `pri`, `red` and `shift` at the slow,
typical and fast corners (one session each), netlist, SPEF, SDC by mode and
pin order, as `make views` builds them, with the transition limits in its
views. `signoff run --release` on the same database (in the build clone,
`-j 8`, its own `--out`, after `make signoff`) said:

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

with the record check 19 of 19 against run 018's figures, which
`runs/signoff.csv` held until run 024's sign-off wrote its own.

It is signed off by the sign-off command, and two requirements are not met:
the shortest `core_clk` high phase at a sink is 4.287 ns at slow against
4.3 ns, and the `core_clk` insertion on the sign-off extraction is 2.701 ns
(PRI) and 2.703 ns (RED) against 2.7 ns. Release 1.1 meets the second, so
run 018 is not released; `signoff/pending` and the integration notes state
both.

## Release 1.1

Release 1.1 is the hand-off of run 013, built from a clean checkout at
commit 095aa81: GDS, LEF, Liberty for `pri`, `red` and `shift` at the
slow, typical and fast corners, netlist, SPEF, SDC by mode and pin order,
as `make views` builds them, with the integration notes in
`doc/integration.rst`. `signoff run --release` on the same database (in
the build clone, `-j 8`, after `make signoff`) said:

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

with the record check 19 of 19 against run 013's `runs/signoff.csv`
(`runs/signoff.csv` now holds run 018's figures). It is signed off by the
sign-off command, and one requirement is not met: the shortest `core_clk`
high phase at a sink is 4.290 ns at slow against 4.3 ns, which the
integration notes and `signoff/pending` state. Its constraints set no
transition limit, so its slews are held only by the Liberty ceiling
(2.507 ns). The commits after 095aa81 change the flow and have not been
released.

## Release 1.0

Release 1.0 was the hand-off of run 009 at commit b9accfa, made from the
best routed database while sign-off was open; it was **not signed off**.
The sign-off verdict of its `make signoff` run was SIGNOFF FAIL, and
`signoff run --release` on the same database said SIGNOFF FAIL with 21
checks passed and, besides the same failures, a record check that found
the figures moved from run 006's (setup -0.013 ns against -0.954 ns, cell
area, power, wire length).

## Building and testing

The project needs the installed `signoff` command (the sign-off), with
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with `read_slang`, OpenROAD, KLayout with its Python module,
Verilator, Icarus Verilog, and Python 3 with NumPy and pytest. The test
command, which CI runs through `.ci/run`, is:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the register handshake under a reset of one side (`make handshake-resets`:
the APB slave, register file and reset control as gate netlists with a
delay on every gate, each reset swept over 201 positions around its edge),
synthesis through placement, `signoff run --early` on the placed database,
the project's placement checks (`tools/check_placed.tcl`,
`tools/check_floorplan.py`), and shows the placement checks and the own
layout checks failing on damaged inputs.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the ECO
on the routed block, builds the hand-off views, runs the own checks, and runs
the switching simulation and the long bench runs beside `signoff run`. Run
018 took 40 minutes to the routed block, 67 minutes for the ECO's two
rounds and their reroutes, and 61 minutes for the sign-off command, beside
which the views, the own checks, the switching simulation and the long
runs finished, on 8 threads, with trials and run 020 on the same machine.
`make signoff` ends with an error when an own check or the switching
simulation misses, as run 018's did on the slow sink phase. The targets
behind it can be run alone.

| Target | Result |
|---|---|
| `make final` | routed block and GDS (`build/flow/results/.../base`) |
| `make eco` | ECO on the routed block with the sign-off parasitics (`.../eco`), the layout that is signed off |
| `make views` | GDS, LEF, Liberty for `pri`, `red` and `shift` at each corner (one session each), netlist, SPEF, SDC and pin order in `build/views/` |
| `make views-compare` | the `pri` slow model against the block's own timing of one input and one output per interface |
| `make layout-checks` | clock insertion and skew, clock-pin slew against the SDC's clock-path limit in every mode and corner, the `shift` hold false paths' endpoints, utilisation, GDS keep-out, scan shift, four-state reset |
| `make clock-phase` | a report of the shortest `core_clk` sink high phase and the gates' shortest low phase at each corner, for judging a tree on a placed or routed database |
| `make -j3 switching` | clock switching simulation at each corner |
| `make long-runs` | the testbench runs too long for sign-off's bench list (full store, PPS at half a second, dumps of several samples), four at a time |
| `make handshake-resets-negative` | the handshake test on a copy of `rtl/` with the handshake of commit 789c8ae restored, where every case must fail |
| `make negative-layout-checks negative-simulations switching-negative long-runs-negative` | each own check on its bad input |

`build/` is best made a link to a folder outside the checkout.

## Open items

The open items stand in `signoff/pending`: the sign-off items, the own
scripts' misses under keys without a colon (the clock gates' low phase
in the switching simulation at slow), and the testbench's open cases. The locked limits give no
port budget for `scan_in`, `scan_out` and `irq`, or for any port in shift,
so `signoff/harebell_sbp.toml` adds the budgets that the specification
chooses (30% of the chain clock's period for scan, 11 ns of `pclk` for
`irq`). The reference model lists one demodulator weakness as an expected
failure (a noise-free burst whose loop rests 7.8 Hz off can lose frame
sync).

The requirements allow twelve bench runs totalling under 40 seconds. Commit
74dbb91 keeps stopped clocks and held samples from ticking and gives the
lock, window and band-edge runs a sample every 140 cycles. By the sum of
Verilator's wall times, the ten listed runs took 27.6 s in run 024's
sign-off, 22.5 s and 30.7 s in its two stopped sign-off starts, 36.3 s in a
`signoff run --only bench` beside its ECO, and 39.5 s in a CI check of
commit 0a05138 on six cores beside it, each on a machine loaded by the
layout run; a CI check of commit 78d704b read 42 s by the sign-off
command's note, on a machine loaded the same way. No run was timed on an
idle machine. The detect run keeps its 200-cycle interval: at 150 cycles
it failed with "beat 4 of a record was never offered", since its downlink
reset comes 1 ns after the last beat and the store sender drops its
confirmation request in that reset, so whether the core sees the
confirmation likely depends on where a `core_clk` edge falls. That run
passes at 200 cycles with seed 1; other seeds were not tried.

Seven mutants survive the listed bench runs (7, 9, 15, 32, 91, 92 and
107). The specification's verification section gives why six of them
change no port under any input that the interface supports. The seventh,
`past_half` stuck at 0 in the time base, is a real fault that only half a
second of simulated time shows; the listed runs cannot reach it.
`+test=pps_second` among the long runs checks that edge, but it has not
been run against the mutant. Mutant 105 (the slave's `core_request` raised
one `pclk` cycle late) survived from the handshake mend of commit fbb8759
until commit d16a50d, whose registers run checks the wait states of
back-to-back core accesses. The sign-off's mutant check passes with 26 of
30 and 17 of 20 in control logic (run 024's sign-off, with commit
d16a50d's bench).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model and its tests |
| `constraints/` | SDC by mode (`pri`, `red`, `shift`) and the flow SDC |
| `flow/` | ORFS configuration and hook scripts, clock tree and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the sign-off figures |
| `tools/` | own checks: clock tree, clock-pin slew, shift exceptions, utilisation, GDS keep-out, scan shift, reset, handshake and switching simulations, and the clock phase report |
| `tests/cases/` | bad inputs and the scripts that show each own check failing on them, and the testbench's sample trace with its generator |
