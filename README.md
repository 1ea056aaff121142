# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,105.92 MHz (904 ps), with APB registers on their own 250 MHz clock.

![Placed layout: SRAM columns in grey, units coloured](runs/layout_placed.png)

## Targets and results

The figures below come from commit `COMMIT` unless a row names a run.
Timing figures before routing use estimated wires and the SRAM's typical
view, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbol period, front end ready | at most 3,100 cycles | 3,082 | bench `workload`, `bench_symbol_cycles` |
| Latency, last RE to first sample | at most 3,600 cycles | 3,495 | bench `workload`, `bench_latency_cycles` |
| Core clock, SS 0.63 V 100 C, OCV | 904 ps, WNS >= 0 | -1.6 ps placed (estimate) | run 003 |
| Hold, SS and FF | >= 0 | not measured after the tree | open |
| Instances | about 50,000 | 53,331 placed without taps | run 003 |
| Utilization at the start | 48% | 48.0% of the core (139.6 x 195.5 um die) | run 003 |
| SLVT share | at most 32% | 12.0% placed | run 003 |
| M7 / M6 strap share | at most 20% / 10% | 6.4% / 8.7% | flow/check_grid.tcl, run 001 |
| Static IR drop per rail | at most 3% | not measured | open |
| No shape on M8, M9, V7, V8 | none | no GDS yet | open |
| Coverage, lines / branches | 90% | 98.0% / 96.6% | sign-off coverage, first bench |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants, first bench |

## Status

Closed: the specification, the bit-exact model, the full RTL at
`SAMPLE_WIDTH` 16, the self-checking bench (eleven runs, all passing), the
constraints of both modes, and the flow through placement with the
floorplan, power grid and scan chains. Placed timing is within the trial
bound of -45 ps.

Open: the clock tree, routing, GDS, hand-off views and the whole sign-off
run. The block is **not signed off**. The items still missing are listed in
`signoff/pending`.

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
