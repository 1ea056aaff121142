# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,105.92 MHz (904 ps), with APB registers on their own 250 MHz clock.

![Routed layout of run 011: SRAMs in brown, registers of each unit highlighted in its own colour (intake, mapper and APB in the north-west, readout in the south-west, transform in the channel), clock wires shown](runs/layout_routed.png)

## Targets and results

Every figure below is from run 011 of the run records: one `make signoff`
in a fresh clone of commit `f863fa8` with an empty build folder, which
rebuilt every stage from synthesis to GDS, gave **SIGNOFF PASS** in both
modes at SS, TT and FF, and passed the own checks. Paths that touch the
SRAMs rest on the SRAM's typical view with a 10% derate, so their timing
is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbol period, front end ready | at most 3,100 cycles | 3,082 | bench `workload` |
| Latency, last RE to first sample | at most 3,600 cycles | 3,495 (3,523 over all runs) | bench `workload` |
| Setup, func at SS 0.63 V 100 C, 5% OCV | 0 at 904 ps | +19.8 ps | sign-off `slack` |
| Hold, func at SS / TT / FF | 0 | +35.3 / +19.1 / +5.0 ps | sign-off `slack` |
| Setup / hold, shift at 100 MHz, worst corner | 0 | +5,031 / +5.0 ps | sign-off `slack` |
| Hold between domains in scan capture, SS / FF | 0 | +45.0 / +17.5 ps | `make check-capture` |
| Instances | about 50,000 | 56,857 synthesized, 69,309 placed without taps and fill | sign-off `size`, `placement` |
| Utilization at RTL freeze | 48% | 48.0% (140.184 x 196.290 um die), 54.6% routed | `make check-floorplan`, sign-off |
| Outline | height 1.4 x width, long side west | 196.290 / 140.184 = 1.400 | `make check-floorplan` |
| SLVT share | at most 32% | 8.64% | `make check-vt` |
| M7 / M6 strap share | at most 20% / 10% | 6.5% / 8.9% | `flow/check_grid.tcl` |
| Static IR drop, worst rail | at most 3% | 1.82% (12.8 mV) | sign-off `ir` |
| No shape on M8, M9, V7, V8 | none | none in GDS and LEF | `make check-layers` |
| DRC / LVS | kit deck | pass / pass | sign-off `drc`, `lvs` |
| Clock slew | 60 ps | 45.1 ps | sign-off `clocks` |
| Power, workload at TT | | 71.5 mW (SRAMs 40.0 mW) | sign-off `power` |
| Coverage, lines / branches | 90% | 97.4% / 95.1% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Scan chains | six, balanced | 6 chains of 1,242 flops, shift passes | `make check-scan` |

## Status

The block is **signed off**: run 011 gave SIGNOFF PASS and every own
check passed, and `signoff/pending` is empty. Its figures are recorded in
`runs/signoff.csv`.

The RTL is frozen from commit `c03a8f8` (specification, section 10.4).
At 48% utilization the frozen netlist gives a die of 140.184 um by
196.290 um, height 1.4 times width, long side to the west. From the
freeze on, an RTL change needs a reason from a report, a review finding or
a failing test.

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits name only the `func` and `shift` modes, so scan capture
(`test_mode` 1, `scan_en` 0) is timed by an own script,
`scripts/capture_hold.py`, not by sign-off. The thinnest margin is hold at
FF, +5.0 ps, on one path from the readout's slot counter into the status
send register. A flow hold margin of 40 ps (run 012) raised it to +19.9 ps
but cost 18 ps of setup and 8% of cell area, and was not taken. Known
weaknesses of the verification (surviving mutants and the limits of the
four-state run) are listed in the verification notes, section 3.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout with its Python module, and Python
3.11 with NumPy and pytest. The ASAP7 kit is read in place from
`$FLOW_HOME/platforms/asap7`, and its seven-metal variant is derived into
`build/` at build time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration: model checks, vectors, X check, bad-input runs, sign-off function checks, flow through placement, floorplan check, `signoff --early`, scan check |
| `make final` | clock tree, global and detailed route, fill, final database and GDS |
| `make signoff` | every stage from the RTL to GDS, the whole sign-off run, the hand-off views and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | GDS, seven-metal LEF, Liberty per mode and corner, netlist, SPEF, SDC and pin order |
| `make bench` | sign-off lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, bank check, vector generator |
| `constraints/` | SDC of the `func`, `shift` and capture modes |
| `flow/` | platform derivation, flow settings and Tcl scripts |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | generated vectors, unit benches, models for own simulations |
| `runs/` | run records and the run table |
