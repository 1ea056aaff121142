# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,105.92 MHz (904 ps), with APB registers on their own 250 MHz clock.

![Routed layout of run 015: SRAMs in brown, registers of each unit highlighted in its own colour (intake, mapper and APB in the north-west, readout in the south-west, transform in the channel), clock wires shown](runs/layout_routed.png)

## Release 1.0

Release 1.0 of SLTX is commit `845059f`. Run 015 built it from a clean
clone with an empty build folder and gave **SIGNOFF PASS** with sign-off's
`--release` bar (30 checks, nothing open), and every own check passed.
Its figures are recorded in `runs/signoff.csv`. The released abstract and
timing models are in `views/`, and the release note lists every view, how
it was made and what was run on it.

## Targets and results

Every figure below is from run 015 of the run records, on the design of
commit `845059f`. Paths that touch the SRAMs rest on the SRAM's typical
view with a 10% derate, so their timing is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbol period, front end ready | at most 3,100 cycles | 3,082 | bench `workload` |
| Latency, last RE to first sample | at most 3,600 cycles | 3,495 (3,523 over all runs) | bench `workload` |
| Setup, func at SS 0.63 V 100 C, 5% OCV | 0 at 904 ps (closure aim +15 ps) | +23.2 ps | sign-off `slack` |
| Hold, func at SS / TT / FF | 0 (closure aim +10 ps at FF) | +35.2 / +24.4 / +13.2 ps | sign-off `slack` |
| Setup / hold, shift at 100 MHz, worst corner | 0 | +4,968 / +13.2 ps | sign-off `slack` |
| Hold between domains in scan capture, SS / FF | 0 | +45.4 / +17.8 ps | `make check-capture` |
| Instances | about 50,000 | 56,533 synthesized, 64,391 placed without taps and fill | sign-off `size`, `placement` |
| Outline at RTL freeze | 27,510 to 27,520 um2 | 27,517 um2 (140.184 x 196.290 um), 47.9% synthesized, 53.8% routed | sign-off `goals`, `make check-floorplan` |
| Outline shape | height 1.4 x width, long side west | 196.290 / 140.184 = 1.400 | `make check-floorplan` |
| SLVT share | at most 32% | 12.15% | `make check-vt` |
| M7 / M6 strap share | at most 20% / 10% | 6.5% / 8.9% | `flow/check_grid.tcl` |
| Static IR drop, worst rail | at most 3% | 1.69% (11.8 mV) | sign-off `ir` |
| No shape on M8, M9, V7, V8 | none | none in GDS and LEF | `make check-layers` |
| DRC / LVS | kit deck | pass / pass | sign-off `drc`, `lvs` |
| Clock slew | 60 ps | 28.4 ps | sign-off `clocks` |
| Clock insertion, clk at SS / TT / FF | | 309.3 / 234.7 / 192.9 ps | sign-off `clocks` |
| Power, workload at TT | | 75.4 mW (SRAMs 40.0 mW, clock 12.2 mW) | sign-off `power` |
| Coverage, lines / branches | 90% | 97.4% / 95.1% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors are proved equivalent | sign-off `mutants`, `make formal-dmrs formal-bank formal-bfp` |
| Scan chains | six, balanced | 2 chains of 1,219 and 4 of 1,218 flops, shift passes | `make check-scan` |
| Hand-off views | committed views equal the built ones | 7 of 7 equal; read-back passes | sign-off `rebuilt`, `make check-views` |

## Status

Closed: the block is signed off and released (run 015), with
`signoff/pending` empty. The closure of the frozen design met its aims,
hold at FF of at least +10 ps, setup at SS of at least +15 ps and fewer
placed cells than run 011, through these changes:

- The die and core are frozen in `flow/config.mk`, and the floorplan check
  fails on any other outline. The locked limits hold the die area as a goal.
- The flow's parasitic estimates take layer capacitance fitted to
  sign-off's extraction, so that the flow's slack follows sign-off's
  (run 013, `scripts/correlate.tcl`). The flow's margins are the aims plus
  the measured gap (run 014).
- Each RTL clock gate is cloned at its register clusters before the tree,
  which took the clock insertion at SS from 396 to 309 ps and removed a
  12-buffer delay chain. The SRAM inputs lost 40 ps of extra hold margin,
  and the shift-mode repair reads its constraints after the wires are
  estimated (run 014).
- Register arrays are mapped to flops before synthesis, so that every flop
  of the final netlist keeps its RTL name and sign-off's `rtl` pairs them
  whatever the buffering.
- The three surviving mutants are proved equivalent on the outputs by SBY
  proofs with bad inputs (verification notes, section 3).

The RTL is frozen from commit `c03a8f8` (specification, section 10.4).

Open and known weaknesses:

- Scan inputs still take most hold buffers (6,483 of 8,545 in run 015),
  because flops under different clones of one clock gate follow each other
  in a chain. Ordering the chains by leaf net after the tree was not tried.
- The clones raised clock skew from 57 to 74 ps and clock power from 7.8 to
  12.2 mW (total 75.4 mW against 71.5 mW in run 011).
- Sign-off's `rtl` check rests 151 of 23,476 compare points on random
  cycles and lists 27 folded register bits under `[[retimed]]`; run 011's
  netlist was proved in full.
- The worst hold endpoint at FF is an SRAM data input, and all SRAM paths
  rest on a typical-only view, so they are estimates.
- The TT and FF timing models are compared with the block by their pins
  only, and no top holding the abstract has been built. The timing models
  give the latest output change; the earliest is in `sltx_outputs.csv`.
- Scan capture is timed by an own script, because the locked limits name
  only `func` and `shift`.
- The release sign-off ran on the build that its clone made from
  `f1300a2`; no second clean build of `845059f` was made. No flow input
  differs between the two commits.
- Further limits of the verification are listed in the verification notes,
  section 3.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SBY with Yices and ABC for the survivor
proofs, KLayout with its Python module, and Python
3.11 with NumPy and pytest. The ASAP7 kit is read in place from
`$FLOW_HOME/platforms/asap7`, and its seven-metal variant is derived into
`build/` at build time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration: model checks, vectors, X check, bad-input runs, sign-off function checks, flow through placement, floorplan check, `signoff --early`, scan check |
| `make final` | clock tree, global and detailed route, fill, final database and GDS |
| `make signoff` | every stage from the RTL to GDS, the hand-off views, the whole sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, `SIGNOFF_RECORD=--release` applies the release bar (the two need runs of their own); run 015 used `NUM_CORES=8`, and runs repeat exactly only at a fixed count |
| `make handoff` | GDS, seven-metal LEF, Liberty per mode and corner, earliest and latest output times, netlist, SPEF, stand-alone SDC and pin order |
| `make check-views` | reads the hand-off views back in a small top: pins, edges, feed points, SS port timing and output times |
| `make release-views` | copies the abstract and timing models just built into `views/` |
| `make formal-dmrs formal-bank formal-bfp` | proofs that the three surviving mutants change no output, each with a bad input |
| `make bench` | sign-off lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases/` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification notes, release note |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, bank check, vector generator |
| `constraints/` | SDC of the `func`, `shift` and capture modes |
| `flow/` | platform derivation, flow settings and Tcl scripts |
| `scripts/` | own checks that sign-off does not make, the correlation and cell-count scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | generated vectors, unit benches, models for own simulations, formal proofs of the survivors |
| `views/` | released abstract and timing models; sign-off compares them with the views that `make handoff` builds |
| `runs/` | run records and the run table |
