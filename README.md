# Harebell-SBP

Harebell-SBP is the 406 MHz distress-beacon processor of a search-and-rescue
payload ASIC. It takes 12-bit complex samples from the digitizer, finds
first-generation beacon carriers with a 512-point FFT detector, tracks each
burst in one of 32 time-shared demodulator channels (400 bit/s biphase-L,
±1.1 rad residual carrier), and hands a 256-bit record of each decoded
message to the downlink formatter. It is one flat block, `harebell_sbp`, in
IHP SG13G2 with nine kit SRAMs, clocked at 115.2 MHz in PRI mode and
76.8 MHz in RED mode, with a scan shift mode on the same layout.

![Placed layout, run 002b](doc/placed.png)

## Status

The design is **not signed off**. The RTL, the testbench, the reference
model and the constraints are complete at full size, and the flow reaches a
placed, scan-stitched database. The clock tree, routing, GDS and the full
`signoff run` have not been run yet, so every layout, power and timing
figure below is from placement with ideal clocks.

The table compares the targets of the Harebell-SBP requirements with the
figures measured so far and names the run that made each. The RTL has not
changed since commit 88402ab, from which every figure below comes; the
placement figures were read before `global_connect` was added after the
placement repair, which changes no timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, PRI 8.68 ns | slack >= 0 | -0.038 ns (placed, ideal clocks) | runs/002 (002b) |
| Setup, slow corner, RED 13.02 ns | slack >= 0 | +3.428 ns (placed, ideal clocks) | runs/002 (002b) |
| Setup, slow corner, shift 40 ns | slack >= 0 | +16.918 ns (placed, ideal clocks) | runs/002 (002b) |
| Hold at slow and fast, all modes | slack >= 0 | not measured (no clock tree) | |
| `core_clk` skew, PRI and RED | <= 0.6 ns | not measured | |
| Insertion from either reference | <= 2.7 ns | not measured; mux path 0.62 ns at slow (Liberty estimate) | second-ring section |
| `pclk`, `dl_clk` skew | <= 0.5 ns | not measured | |
| Static IR drop per rail | <= 2.5% | not measured | |
| Shortest `core_clk` phase over 200 switches | >= 4.3 ns | 4.340 ns in a zero-delay unit simulation only | second-ring section |
| Clock mux fall-minus-rise | <= 15 ps | 6.3 ps slow, 6.2 ps typical, 2.0 ps fast | `tools/clock_balance.py` |
| Sweep of all channels | <= 400 cycles | 132 cycles | bench `+test=workload` |
| Channels | 32 to 64 | 32 | runs/001 |
| Planned size | about 31,000 cells | 36,674 logic cells at 32 channels; planned size corrected | runs/001 |
| Utilisation over the core less the keep-out | 53% at start | 53.0% synthesised, 59.1% placed | runs/002 |

## Building and testing

The project needs the installed `signoff` command (the sign-off), with
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with `read_slang`, OpenROAD, Verilator, and Python 3 with NumPy and
pytest. The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's tests, `signoff run --only lock,design,bench,mutants`,
synthesis through placement, `signoff run --early` on the placed database,
and the project's own placement checks (`tools/check_placed.tcl` for legal
macros and connected supplies, `tools/check_floorplan.py` for the outline,
keep-out, pin sides, macro orientation, layers and scan chains), and shows
both checks failing on a damaged copy of the database. It took 20 minutes on
8 threads in a clean clone. `build/` is best made a link to a folder outside
the checkout.

## Open items

The open items stand in `tb/pending`.
The mutant score is 22 of 30 (73%) against a bar of 85%, with the control
set passing. The locked limits give no port budget for `scan_in`,
`scan_out` and `irq`, or for any port in shift, so `signoff/harebell_sbp.toml`
adds the budgets that the specification chooses (30% of the chain clock's
period for scan, 11 ns of `pclk` for `irq`). The reference model lists two
demodulator weaknesses as expected failures (a noise-free burst whose loop
rests 7.8 Hz off can lose frame sync, and the mean power reads about 700 in
PRI and 490 in RED against the 1,250 that the demodulator section states).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model and its tests |
| `constraints/` | SDC by mode (`pri`, `red`, `shift`) and the flow SDC |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | table generator, clock balance script, placement checks |
