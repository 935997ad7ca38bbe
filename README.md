# Harebell-SBP

Harebell-SBP is the 406 MHz distress-beacon processor of a search-and-rescue
payload ASIC. It takes 12-bit complex samples from the digitizer, finds
first-generation beacon carriers with a 512-point FFT detector, tracks each
burst in one of 32 time-shared demodulator channels (400 bit/s biphase-L,
±1.1 rad residual carrier), and hands a 256-bit record of each decoded
message to the downlink formatter. It is one flat block, `harebell_sbp`, in
IHP SG13G2 with nine kit SRAMs, clocked at 115.2 MHz in PRI mode and
76.8 MHz in RED mode, with a scan shift mode on the same layout.

![Routed layout, run 023](doc/layout.png)

The picture is the routed block of run 023 after its ECO, made by
`flow/scripts/picture.tcl` with the settings of `make final-picture`.

## Status

**Release 1.1 (run 013, commit 095aa81) stays the hand-off.** The RTL after
it mends three faults that release 1.1 carries, and the constraints now
time the clock gates' enable checks; runs 022 and 023 built that RTL with
`make signoff` and are not signed off (below). The mends are:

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

Run 023 (`make signoff` of commit fd644b2 from the floorplan on, with the
die frozen at 1,711.20 x 1,372.14 um, a second hub cell for the branches
beyond eight, an inverter pair ahead of the clock root, and the ECO's
reroute script of commit 78d704b) is not signed off. Its sign-off command
passed 25 checks, DRC (3 of 3 decks, no waiver), LVS (16 of 16), crossings,
clocks, gate-level simulation, mutants and the goals among them, and failed
one target:

- `signoff run`, slack: hold in `shift` from the APB inputs to the slave's
  request registers, 29 endpoints at slow (worst -0.142 ns, `apb_paddr[10]`
  to `u_apb.u_slave.request_address[8]`), 22 at typical and 24 at fast.
  The ECO's `shift` sessions had left them at +0.060 ns. The path's input
  delay counts from the register nearest the mean `scan_clk` arrival,
  which the SDC picks when it is read. The ECO's sessions read the SDC
  ahead of the extraction and picked `u_alloc.u_guard.count[105]`;
  sign-off reads the extraction first and picks
  `u_fft.u_butterfly.bank1_capture[10]`. On run 023's final block with
  sign-off's slow extraction, a session that reads the SDC first reads the
  path at -0.06 ns and one that reads the extraction first at -0.14 ns, as
  sign-off does. From commit b70feaf the ECO's sessions and the own timing
  sessions read the extraction ahead of the SDC as well as after it.

Electrical and goals failed only on run 022's open-item rows, which no
longer fail and are gone. The own checks met the `core_clk` insertion
(**2.499 ns** PRI, **2.534 ns** RED on the sign-off extraction), the skew
(0.441 ns) and the clock-pin slew (0.289 ns at slow). The switching
simulation missed again at the clock gates' low phase, 4.298 ns at slow
and 4.300 ns at typical against 4.3 ns (sinks 4.308 ns at slow; fast
passes), with every record of the 200 switches checked. These stand in
`signoff/pending`, and the run's record is
`runs/023_frozen_die_hub_sides.rst`. Run 022 (`runs/022_issue22_tree.rst`)
missed on the hub's fanout, one net round the demodulator SRAMs, the die
area, the insertion (2.712 ns) and the clock-pin slew, which run 023 mends.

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
figures of run 018 (commit e1f3910, `runs/018_release.rst`), the last run
whose sign-off command said SIGNOFF PASS, and names the check behind each.
Run 023's figures, and the targets above that it misses, are in its run
record.

| Target | Limit | Measured (run 018) | Check |
|---|---|---|---|
| Setup, slow corner, 5% OCV, PRI 8.68 ns | slack >= 0 | met, worst +0.519 ns | `signoff run`, slack |
| Setup, slow corner, RED 13.02 ns and shift 40 ns | slack >= 0 | met | `signoff run`, slack |
| Hold at slow, typical and fast, all modes | slack >= 0 | met, worst +0.059 ns | `signoff run`, slack |
| `core_clk` insertion from either reference | <= 2.7 ns | **2.701 ns PRI, 2.703 ns RED** (flow's extraction 2.610, 2.612 ns; release 1.1: 2.599, 2.608 ns) | `make clock-tree` |
| `core_clk` skew, PRI and RED | <= 0.6 ns | 0.578 ns (flow's extraction 0.552 ns; release 1.1: 0.397 ns) | `make clock-tree` |
| `pclk`, `dl_clk` skew | <= 0.5 ns | 0.056 ns, 0.059 ns | `make clock-tree` |
| Transition at slow, every mode | 1.0 ns on pins, 0.30 ns on clock paths | met; clock pins 0.267 ns at slow, 0.206 typical, 0.173 fast | `signoff run`, electrical; `make clock-slew` |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | met, 28 of 28 items | `signoff run`, electrical |
| Clocked and constrained registers | every register | met | `signoff run`, structure, crossings, constrained |
| Hold false paths inside `shift` | end at scan D pins with SCE at 1 | met, 602 endpoints | `make shift-exceptions` |
| Static IR drop per rail | <= 2.5% | met | `signoff run`, ir |
| Shortest `core_clk` phase over 200 switches, `clk_pri` at 49.9/50.1% | >= 4.3 ns | mux output 4.325 ns or more; sinks high **4.287 ns** slow, 4.317 typical, 4.322 fast; low 4.346, 4.322, 4.325; clock gates low 4.324, 4.308, 4.314 | `make switching` |
| Records across the 200 switches | none lost or corrupted | 128 of 128 checked at every corner, none lost, corrupted or repeated | `make switching` |
| Clock mux fall-minus-rise | <= 15 ps | 6.3 ps slow, 6.2 ps typical, 2.0 ps fast (run 009, same mux) | `tools/clock_balance.py` |
| Sweep of all channels | <= 400 cycles | 132 cycles | bench `+test=workload` |
| Channels | 32 to 64 | 32 | bench `+test=workload` |
| Planned size | about 31,000 cells | 32,699 logic cells | `signoff run`, size |
| Utilisation over the core less the keep-out | 53% at start | 53.0% synthesised, 67.1% in the layout | `make utilisation` |
| Coverage over all runs | 90% of lines and branches | pass | `signoff run`, coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff run`, mutants |
| Scan shift through every chain | 8 chains | 8 of 8 shift (5,369 flops) | `make scan-shift` |
| DRC and LVS, no waiver | clean | clean, no waiver (DRC 3 of 3 decks, LVS 16 of 16) | `signoff run`, drc, lvs |

The clock figures are read at the slow corner with the 5% late derate on
the routed block with the sign-off extraction (`make clock-tree` and
`make clock-slew` with `SPEF` set to the views' SPEF, as `make signoff`
does from commit 80adbd7). Run records are in `runs/`; run 018's is
`runs/018_release.rst`, run 013's (release 1.1) `runs/013_signoff.rst`,
and run 009's (release 1.0) `runs/009_release.rst`.

## Next

Run 024 is a `make signoff` of commit b70feaf: its tree step builds the
hub cells by side, so the ECO's timing sessions see the tree that is
routed; its ECO sessions pick the port budgets' reference register with
the extraction loaded, as sign-off does; its ECO puts SRAM input diodes
back outside their SRAM before each reroute; and an `sg13g2_inv_4` ahead
of an `sg13g2_inv_2` leads the root (4.316 ns at the sinks and 4.308 ns at
the gates on run 023's placed tree, against 4.322 and 4.303 ns for the
pair that run 023 built, whose routed block lost 14 and 5 ps from those).
Then `signoff run --release` if it meets every target that release 1.1
meets.

## Run 018, not released

Run 018 built, from a clean checkout at commit e1f3910, everything a
release holds: GDS, LEF, Liberty for `pri`, `red` and `shift` at the slow,
typical and fast corners (one session each), netlist, SPEF, SDC by mode and
pin order, as `make views` builds them, with the transition limits in its
views. `signoff run --release` on the same database (in the build clone,
`-j 8`, its own `--out`, after `make signoff`) said:

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

with the record check 19 of 19 against run 018's `runs/signoff.csv`.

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
scripts' misses under keys without a colon (the slow sink phase and the
insertion on the sign-off extraction), and the testbench's open cases. The locked limits give no
port budget for `scan_in`, `scan_out` and `irq`, or for any port in shift,
so `signoff/harebell_sbp.toml` adds the budgets that the specification
chooses (30% of the chain clock's period for scan, 11 ns of `pclk` for
`irq`). The reference model lists one demodulator weakness as an expected
failure (a noise-free burst whose loop rests 7.8 Hz off can lose frame
sync).

The bench's time budget is not shown to be met: the requirements allow
twelve runs totalling under 40 seconds. Commit 74dbb91 keeps stopped clocks
and held samples from ticking and gives the lock, window and band-edge runs
a sample every 140 cycles; the ten listed runs then took 40.4 and 41.1 s by
the sign-off command's note (from 49.9 and 53.1 s), and with the checks
of commit d16a50d 36.4 s in a bench check, 35.4 s by Verilator's wall
times in run 023's sign-off (which gave no run-time note) and 42 s by the
note in a CI check on six cores, each on a machine loaded by a layout run,
where the same binary varied by 30 to 50% from run to run. No run was timed on
an idle machine. The detect run keeps its 200-cycle interval: at 150 cycles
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
30 and 17 of 20 in control logic (run 023's sign-off, with commit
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
