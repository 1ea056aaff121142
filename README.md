# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,105.92 MHz (904 ps), with APB registers on their own 250 MHz clock.

![Routed layout of run 008: SRAM columns in grey, clock tree in red, units coloured](runs/layout_routed.png)

## Targets and results

Timing, power, IR and layout figures are from the first whole sign-off run
(run 007 of the run records), on the routed database of run 006, which was
built from the RTL of commit `72d5e47` and its flow without the SRAM gap
that the commit added to the floorplan. Bench figures are from the same
run. They rest on the SRAM's typical view
with a 10% derate, so the timing figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbol period, front end ready | at most 3,100 cycles | 3,082 | bench `workload` |
| Latency, last RE to first sample | at most 3,600 cycles | 3,495 (3,523 over all runs) | bench `workload` |
| Setup, SS 0.63 V 100 C, 5% OCV | 0 at 904 ps | -0.7 ps on 1 endpoint | run 007, open |
| Hold, func at SS / TT / FF | 0 | +17.8 / +8.5 / -1.4 ps | run 007, open |
| Hold, shift | 0 | -430 ps at SS | run 007, open |
| Hold between domains in scan capture, SS / FF | 0 | +44.6 / +17.5 ps | `make check-capture` on run 006 |
| Instances | about 50,000 | 53,331 placed without taps, 60,320 routed | runs 003 and 007 |
| Utilization at the start | 48% | 48.0% (139.6 x 195.5 um die), 52.5% routed | runs 003 and 007 |
| SLVT share | at most 32% | 11.6% | `make check-vt` on run 006 |
| M7 / M6 strap share | at most 20% / 10% | 6.4% / 8.7% | `flow/check_grid.tcl` |
| Static IR drop, VDD / VSS | at most 3% | 1.66% / 1.54% | run 007 |
| No shape on M8, M9, V7, V8 | none | none in GDS and LEF | `make check-layers` on run 006 |
| DRC / LVS | kit deck | pass / pass | run 007 |
| Clock slew at register pins, TT | 60 ps | 48.2 ps | run 007 |
| Power, workload at TT | | 70.4 mW (SRAMs 40.0 mW) | run 007 |
| Coverage, lines / branches | 90% | 97.5% / 95.2% | run 007 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 007 |
| Scan chains | six, balanced | 6 chains, lengths within one flop, shift passes | `make check-scan` on run 006 |

## Status

The block is **not signed off**. The first whole sign-off run gives SIGNOFF
FAIL. Its open items stand in `signoff/pending`, each with its figure:

- the reset synchronizers' first stages drive the early reset term of the
  ready outputs, which the reset crossing scheme does not allow (an RTL
  change: a third synchronizer stage),
- six M4 spacing markers where stacked SRAMs abut (the committed floorplan
  leaves one row between them, and run 008 routes with no marker),
- setup -0.7 ps at SS and hold -1.4 ps at FF in `func`, and hold -430 ps in
  `shift` from a delay chain that the tree builder put ahead of the test
  clock mux. Run 008, with the committed flow, takes the chain out and
  overshoots (shift hold -107 ps, APB registers clocked 85 ps early), and
  its `fe_ready` setup miss grew to -7.4 ps, so that path needs the RTL
  change of registering the output store's shift select,
- no run has been recorded in `runs/signoff.csv` yet.

Closed: the specification, the bit-exact model, the full RTL at
`SAMPLE_WIDTH` 16, the bench (twelve runs, all passing, on the RTL and on
both netlists), equivalence, the floorplan, power grid and scan chains, IR
drop, DRC and LVS. RTL freeze is not declared yet. The block is flat, so
flat timing across a hierarchy does not apply.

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
| `make signoff` | every stage from the RTL to GDS, the whole sign-off run, the hand-off views and the own checks |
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
