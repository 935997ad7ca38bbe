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

**Harebell-SBP is not signed off.** The switching simulation misses the
4.3 ns phase floor: the clock gates' shortest low phase reads **4.298 ns**
at the slow corner (4.303 ns typical, 4.313 ns fast), which
`signoff/pending` lists with its cause. The sign-off command's verdict on
the same layout is SIGNOFF PASS:

    SIGNOFF PASS harebell_sbp: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The layout is also not the result of one `make signoff` from a clean
checkout, which signing off requires. Run 024 reused run 023's synthesis,
floorplan and placement, whose stage inputs hash the same as commit
b70feaf's, and built the tree, the routes and the ECO's first two rounds at
b70feaf. Its third ECO round ran at commit 3b16318 and its fourth at
commit 69be8c1, each on the routed block of the round before, with the
commands kept in `runs/024_later_round.sh`, which neither the build nor CI
runs (run again for the fourth round, it gave the same database byte for
byte). The views, the own checks and the sign-off command then ran at
69be8c1 (`runs/024_reference_pick_eco_rounds.rst`). The stage stamps of
run 024's build equal those of the current commit, but a clean
`make signoff` of it would apply the repeater rule of the later rounds in
the second round already, so its ECO may differ.

**Release 1.2 is the hand-off**: run 024's layout, with the views that
`make views` built from its database and the integration notes in
`doc/integration.rst`. `signoff run --release` on its database (`-j 6`,
its own `--out`, in the run's build clone at commit e73768e, whose stage
stamps equal 69be8c1's) said

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

with the record check 19 of 19 and DRC 3 of 3 decks, as it did at 69be8c1.

The table compares the targets of the Harebell-SBP requirements with the
figures of run 024 and names the check behind each.

| Target | Limit | Measured (run 024) | Check |
|---|---|---|---|
| Setup, slow corner, 5% OCV, PRI 8.68 ns | slack >= 0 | met, worst +0.444 ns | `signoff run`, slack |
| Setup, slow corner, RED 13.02 ns and shift 40 ns | slack >= 0 | met, +3.602 and +16.020 ns | `signoff run`, slack |
| Hold at slow, typical and fast, all modes | slack >= 0 | met, worst +0.051 ns | `signoff run`, slack |
| `core_clk` insertion from either reference | <= 2.7 ns | 2.492 ns PRI, 2.524 ns RED | `make clock-tree` |
| `core_clk` skew, PRI and RED | <= 0.6 ns | 0.508 ns | `make clock-tree` |
| `pclk`, `dl_clk` skew | <= 0.5 ns | 0.061 ns, 0.093 ns | `make clock-tree` |
| Transition at slow, every mode | 1.0 ns on pins, 0.30 ns on clock paths | met; clock pins 0.240 ns at slow, 0.204 typical, 0.179 fast | `signoff run`, electrical; `make clock-slew` |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | met, 28 of 28 items | `signoff run`, electrical |
| Clocked and constrained registers | every register | met | `signoff run`, structure, crossings, constrained |
| Hold false paths inside `shift` | end at scan D pins with SCE at 1 | met, 23 and 602 endpoints | `make shift-exceptions` |
| Static IR drop per rail | <= 2.5% | met, 0.04% | `signoff run`, ir |
| Shortest `core_clk` phase over 200 switches, `clk_pri` at 49.9/50.1% | >= 4.3 ns | **missed**: clock gates low 4.298 ns slow, 4.303 typical, 4.313 fast; sinks high 4.307, 4.321, 4.323 and low 4.317, 4.313, 4.321; mux output 4.322 ns or more | `make switching` |
| Records across the 200 switches | none lost or corrupted | 128 of 128 checked at every corner, none lost, corrupted or repeated | `make switching` |
| Clock mux fall-minus-rise | <= 15 ps | 6.3 ps slow, 6.2 ps typical, 2.0 ps fast (Liberty, same cells since run 009) | `tools/clock_balance.py` |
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
does).

The RTL is frozen at commit 5ede547, with the later changes of commits
b34f611 (mean frequency) and fbb8759 (register handshake), each of which
came with tests that fail on the RTL before it. The synthesis has 32,699
logic cells and nine SRAMs, without the synthesis buffers that the flow
removes (41,246 cells with them). The die is **1,711.20 x 1,372.14 um**
(1.247:1), sized at 52.7% of the core less the keep-out from 508,056 um2
of cells and 626,626 um2 of SRAM, with the keep-out at x 1,282.56 to
1,711.20 um and y 1,028.16 to 1,372.14 um.

## Releases

Every release is listed in the following table. None is signed off.

| Release | Run | Commits | Sign-off command | Not signed off because |
|---|---|---|---|---|
| 1.2 | 024 | b70feaf, 3b16318, 69be8c1 | SIGNOFF PASS (`make signoff`: 28 passed; `--release`: 29 passed) | the clock gates' low phase reads 4.298 ns at slow against 4.3 ns, and the layout comes from three commits |
| 1.1 | 013 | 095aa81 | SIGNOFF PASS (`make signoff`: 28 passed; `--release`: 29 passed) | a gated register's high phase reads 4.290 ns at slow against 4.3 ns |
| 1.0 | 009 | b9accfa | SIGNOFF FAIL (`make signoff` and `--release`: 21 passed) | the sign-off command failed on crossings, routing, DRC, LVS, parasitics, slack (setup -0.013 ns, hold -0.129 ns) and electrical |

Each release is the views of its run's final database, built by
`make views` in that run's build folder and not committed. Release 1.2
replaces release 1.1, and its run record lists what changed between them.

## Next

The gates' low phase and the sinks' high phase share about 5 ps above
4.3 ns at slow. The two orders of the cells ahead of the root read within
2 ps of each other in the routed block, so widening that margin needs a
change to the gate clones' load or cells. A clean `make signoff` of the
current commit has not been run.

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
| `make eco` | ECO on the routed block with the sign-off parasitics (`.../eco`), the layout that sign-off reads |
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
in the switching simulation at slow), and the testbench's open cases. The
locked limits give no port budget for `scan_in`, `scan_out` and `irq`, or
for any port in shift, so `signoff/harebell_sbp.toml` adds the budgets
that the specification chooses (30% of the chain clock's period for scan,
11 ns of `pclk` for `irq`). The reference model lists one demodulator
weakness as an expected failure (a noise-free burst whose loop rests
7.8 Hz off can lose frame sync).

The requirements allow twelve bench runs totalling under 40 seconds. By
the sum of Verilator's wall times, the ten listed runs took 27.6 s in run
024's sign-off, 28.5 s in a CI check of commit 1cdccbb and 39.5 s in one
of commit 0a05138, each on a machine loaded by a layout or sign-off run. No run was timed on an idle
machine. The detect run keeps a sample every 200 cycles, where the lock,
window and band-edge runs take one every 140. At 150 cycles it failed with
"beat 4 of a record was never offered": its downlink reset comes 1 ns
after the last beat and the store sender drops its confirmation request in
that reset, so whether the core sees the confirmation likely depends on
where a `core_clk` edge falls. It passes at 200 cycles with seed 1, and
other seeds were not tried.

Seven mutants survive the listed bench runs (7, 9, 15, 32, 91, 92 and
107), and the sign-off's mutant check passes with 26 of 30 and 17 of 20 in
control logic (run 024). The specification's verification section gives
why six of them change no port under any input that the interface
supports. The seventh, `past_half` stuck at 0 in the time base, is a real
fault that only half a second of simulated time shows, which the listed
runs cannot reach. `+test=pps_second` among the long runs checks that
edge, but it has not been run against the mutant.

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
| `runs/` | run table, run records, the sign-off figures, and the commands of run 024's third and fourth ECO rounds |
| `tools/` | own checks: clock tree, clock-pin slew, shift exceptions, utilisation, GDS keep-out, scan shift, reset, handshake and switching simulations, and the clock phase report |
| `tests/cases/` | bad inputs and the scripts that show each own check failing on them, and the testbench's sample trace with its generator |
