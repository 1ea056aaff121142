# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,105.92 MHz (904 ps), with APB registers on their own 250 MHz clock.

![Routed layout of release 2.0 (run 019): SRAMs in brown, registers of each unit highlighted in its own colour (intake, mapper and APB in the north-west, readout in the south-west, transform in the channel), clock wires shown](runs/layout_routed.png)

## Releases

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 2.1 (ECO 2, level `sltx_eco2`) | `2887eb4` | 021 | **SIGNOFF PASS** with `--release` for `sltx` and `sltx_eco2`, every own check of both levels passing |
| 2.0 | `3052635` | 019 | **SIGNOFF PASS** with `--release`, every own check passing |
| 1.2 (ECO 1, level `sltx_eco1`) | `75a5dc3` | 018 | **SIGNOFF PASS** with `--release` for `sltx` and `sltx_eco1`, every own check of both levels passing |
| 1.1 | `4cd6c9f` | 017 | **SIGNOFF PASS** with `--release`, every own check passing; built again from a clean clone in run 018 with an identical final database |
| 1.0 | `845059f` | 015 | **SIGNOFF PASS** with `--release`, every own check passing |

Each release is built again by checking out its commit into a clean folder
and running `make signoff NUM_CORES=8`, which builds it from the RTL to GDS,
writes its views, signs it off and runs its own checks. At `75a5dc3` the
same command first builds release 1.1 and then applies ECO 1 on its final
database.

Release 2.1 is ECO 2 on release 2.0's layout: STATUS bit CLAMPED and
IRQ_STATUS and IRQ_ENABLE bits CLAMPED and COMMIT_DONE (SLTX Interface
Specification, section 3), made in metal only on 79 of release 2.0's spare
cells (64 gates, 14 flops and a delay cell), with every cell, its place
and the fill unchanged. `make signoff` on main builds release 2.0 from the
RTL, applies ECO 2 on its final database and signs off both levels. The
eleven metal and via masks M1 to M6 and V1 to V5 change; nothing below M1
does. Its views are in `views/eco2`. The readout takes the clamps as the
beats leave its output FIFO, in three group flags that each sit in the
spare group beside their values' saturation logic, so the late selects
pass two gates to a flop (specification, section 10.9; run 021). The first
form, which carried each beat's clamp to the front end, missed setup by
10.4 ps (run 020).

Release 2.0 is the next base of the block. PSFCH_SHIFT (OUTPUT bits 12:8,
reset 5), which release 1.2 added as ECO 1 on release 1.1's layout, is part
of the RTL, model and bench. The RTL holds no register bit that only a
constant loads, so synthesis keeps every register without an init value
(663 synthesized cells fewer than release 1.2's RTL). The layout carries 68
spare-cell groups (1,088 spares, 136 of them scan flops, and 204 ties) for
a later metal-only change (specification, section 10.8). The die, pins, pin
order and feed points are release 1.1's. The release note in `doc/` lists
what changed and what was run, and the integration notes say what changes
for the integrator.

ECO 1's stage scripts stay in `eco/` as a library for later ECOs
(`netlist.tcl`, `place.tcl`, `scan.tcl`, `route.tcl`, `extract.tcl`,
`repair.tcl`, `fill.tcl`), with the correlation script
(`scripts/correlate.tcl`), the ECO-cell picture (`scripts/eco_picture.tcl`)
and the cell and endpoint counts (`scripts/eco_cells.py`,
`scripts/eco_endpoints.py`). The make targets that drove them for ECO 1
are at `75a5dc3`; on main no target runs them.

## Targets of release 2.1

The targets of the specification, section 10.9, against release 2.0 and
the measured figures of release 2.1, from the record run of run 021 in a
clean clone (level `sltx` for the rebuilt base, level `sltx_eco2` for the
ECO) and its own checks, are listed below.

| Figure | Target | 2.0 (base rebuilt, run 021) | 2.1 (run 021) |
|---|---|---|---|
| Function, `sltx` / `sltx_eco2` | release 2.0's bench at `sltx`; patched bench and new vectors at `sltx_eco2` | pass | pass (bench 16 of 16, coverage 97.9% / 96.2%, mutants 28 of 30 and 19 of 20; readout bench passes) |
| `frozen`; cells added, removed, moved, resized | keep passes; 0 | | pass; 0, 0, 0, 0 |
| Nets changed / rerouted | rerouted at most 369 | | 219 / 253 |
| Spares | used ones listed, the rest tied, open and in place | 1,088 free | 79 used in 16 groups (64 gates, 14 flops, a delay cell), the rest tied, open and in place |
| Masks | listed, none below M1 | | M1 to M6, V1 to V5 |
| `rtl`, `equiv` | every register, no init value or keep | pass | pass (7,364 registers) |
| Setup, func at SS | at least +15 ps | +27.0 ps | +22.8 ps (new paths +39.9 ps and more) |
| Hold, func / shift at FF; scan capture | at least +10 ps; at least 0 | +13.0 / +13.0 ps; +35.3 ps | +13.0 / +13.0 ps; +35.3 ps |
| Clock skew / insertion at SS / slew | at most 74.2 / 309 / 60 ps | 57.0 / 296.7 / 38.3 ps | 56.8 / 297.2 / 53.1 ps |
| Power / clock power at TT | at most 71.5 / 9.0 mW | 68.4 / 6.4 mW | 68.5 / 6.4 mW |
| IR drop, SLVT share, DRC, LVS | 3%, the base's share, pass | 1.64%, 10.55%, pass | 1.64%, 10.55%, pass |
| Scan | six chains within one flop | 6 x 1,224 | 1,227 x 2 and 1,226 x 4 |
| Abstract | equal to release 1.1's | equal | equal (byte-identical to 2.0's) |
| CI | green, within 20 minutes | | 15.8 min (commit `b9c5648`, a clean clone with an empty HOME; this commit changes only this line) |

## Targets of release 2.0

The targets of the specification, section 10.6, against the measured
figures of each release are listed below. Release 1.1's figures are from
run 017, release 1.2's from run 018 and release 2.0's from the record run of
run 019, recorded in commit `3052635`.

| Figure | Target | 1.1 (run 017) | 1.2 (run 018) | 2.0 (run 019) |
|---|---|---|---|---|
| Function | release 1.2's bench and vectors pass unchanged | | pass | pass |
| `rtl` | every register proved, no init value or keep | 7,628 of 7,628 with init values | 7,628 of 7,628 with init values | 7,609 of 7,609, none set |
| Placed cells without taps and fill, spares and ties included | at most 58,500 | 57,042 | 57,190 | 57,487 (1,088 spares and 204 ties) |
| Spare cells | 1,088 and 204 ties, 1.5% to 2%, at least 10% flops, each type within 21 um (west 12 um) | | | 1.89%, 12.5% flops, 19.59 um (west 11.18 um) |
| Hold buffers, all classes | at most 2,700 | 1,544 | 1,559 | 1,430 |
| Setup, func at SS | at least +15 ps | +28.6 ps | +28.5 ps | +27.0 ps |
| Hold, func / shift at FF | at least +10 ps | +12.0 / +12.0 ps | +12.0 / +11.4 ps | +13.0 / +13.0 ps |
| Power at TT on the workload | at most 71.5 mW | 68.7 mW | 68.7 mW | 68.4 mW |
| Clock power at TT | at most 9.0 mW | 6.5 mW | 6.5 mW | 6.4 mW |
| Clock skew (sign-off) | at most 74.2 ps | 49.6 ps | 49.5 ps | 57.0 ps |
| Clock insertion at SS | at most 309 ps | 278.3 ps | 278.5 ps | 296.7 ps |
| Clock slew | at most 60 ps | 43.6 ps | 46.1 ps | 38.3 ps |
| IR drop | at most 3% | 1.64% | 1.64% | 1.64% |
| SLVT share | at most 32% | 11.29% | 11.27% | 10.55% |
| Layers, DRC, LVS | nothing on M8, M9, V7, V8; pass | pass | pass | pass |
| Die, pins, pin order, feed points | equal to release 1.1's | | equal | equal (`make check-abstract`) |
| CI | green, within 20 minutes | | 9.2 min | 11.6 min (commit `12f9089`) |

## Targets and results

Every figure below is from the record run of run 019 on the design of
release 2.0. Paths that touch the SRAMs rest on the SRAM's typical view
with a 10% derate, so their timing is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Symbol period, front end ready | at most 3,100 cycles | 3,082 | bench `workload` |
| Latency, last RE to first sample | at most 3,600 cycles | 3,495 (3,523 over all runs) | bench `workload` |
| Setup, func at SS 0.63 V 100 C, 5% OCV | 0 at 904 ps (aim +15 ps) | +27.0 ps | sign-off `slack` |
| Hold, func at SS / TT / FF | 0 (aim +10 ps at FF) | +37.4 / +21.3 / +13.0 ps | sign-off `slack` |
| Setup / hold, shift at 100 MHz, worst corner | 0 | +4,973 / +13.0 ps | sign-off `slack` |
| Hold between domains in scan capture, SS / FF | 0 | +79.1 / +35.3 ps | `make check-capture` |
| Instances | about 50,000 | 56,621 synthesized, 57,487 placed without taps and fill | synthesis report, sign-off `placement` |
| Outline at RTL freeze | 27,510 to 27,520 um2 | 27,517 um2 (140.184 x 196.290 um), 47.9% synthesized, 51.6% routed | sign-off `goals`, `make check-floorplan` |
| Outline shape | height 1.4 x width, long side west | 196.290 / 140.184 = 1.400 | `make check-floorplan` |
| SLVT share | at most 32% | 10.55% (10.79% without spares) | `make check-vt` |
| M7 / M6 strap share | at most 20% / 10% | 6.5% / 8.9% | `flow/check_grid.tcl` |
| Static IR drop, worst rail | at most 3% | 1.64% (11.5 mV) | sign-off `ir` |
| No shape on M8, M9, V7, V8 | none | none in GDS and LEF | `make check-layers` |
| DRC / LVS | kit deck | pass / pass | sign-off `drc`, `lvs` |
| Clock slew | 60 ps | 38.3 ps | sign-off `clocks` |
| Clock insertion, clk at SS / TT / FF | | 296.7 / 223.6 / 182.7 ps | sign-off `clocks` |
| Power, workload at TT | | 68.4 mW (SRAMs 40.0 mW, clock 6.4 mW) | sign-off `power` |
| Coverage, lines / branches | 90% | 97.8% / 96.0% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors and ECO 1's hand mutant are proved equivalent | sign-off `mutants`, `make formal-dmrs formal-bank formal-bfp formal-psfch` |
| Scan chains | six, balanced | 6 chains of 1,224 flops, shift passes; 136 spare flops outside | `make check-scan`, `make check-chains` |
| Equivalence to the RTL | every register | 7,609 of 7,609 next states proved | sign-off `rtl` |
| Spare cells | section 10.8 of the specification | 68 groups, every input tied, every output open, all in place | `make check-spares` |
| Abstract | equal to release 1.1's | die, pins, shapes, edges and order equal | `make check-abstract` |
| Hand-off views | committed views equal the built ones | 10 of 10 equal; read-back of all six models passes (0.2 ps) | sign-off `rebuilt`, `make check-views` |

## Status

Release 2.1 (ECO 2) is signed off; it is commit `2887eb4`. In run 021, a
clean clone with an empty build folder rebuilt release 2.0 (its database,
DEF and netlist byte-identical to runs 019 and 020), applied ECO 2 in its
second form and, in one `make signoff` run, gave SIGNOFF PASS with
`--record` for `sltx` (29 checks) and `sltx_eco2` (30 checks), every own
check of both levels passing. At `2887eb4`, which holds that record,
`make signoff SIGNOFF_RECORD=--release` gave SIGNOFF PASS for `sltx` (30
checks: rebuilt 10 of 10, record 17 of 17, goals 13 of 13) and
`sltx_eco2` (31 checks: rebuilt 12 of 12, record 17 of 17, goals 18 of
18), every own check passing again. Every target of the specification,
section 10.9, is met. `signoff/pending` holds only the `tool:` row of ECO
2's `--early` run (below). The figures above are from run 021; later
commits change only documents.

Closed: release 2.0 meets every target of the specification, section 10.6,
and is signed off. In run 019 a clean clone with an empty build folder gave
SIGNOFF PASS with `--record` (29 checks) and then, at commit `3052635`,
with `--release` (30 checks), every own check passing both times. The RTL
is frozen from commit `9869c84` (specification, section 10.4). Releases
1.2, 1.1 and 1.0 are signed off and stay buildable from their commits.

Open and known weaknesses:

- `signoff --early` on ECO 2's synthesized netlist fails `exceptions` on
  the scan-input bound into the APB domain, though no chain exists there
  yet; it stays a `tool:` row in `signoff/pending` (tried again with
  signoff 1.6d in run 021). The whole run of the level judges the same
  bound and passes.
- CI runs ECO 2's patch through synthesis and `--early`, but not its
  mapping onto the spares, which needs release 2.0's routed database.
- Four hand mutants of ECO 2's readout survive the block bench and two of
  them the readout bench too; each is argued to change no readable flag
  (symbol 13 is a guard of zeros, a core reset lasts many edges), not
  proved (verification notes, section 2.2).
- ECO 2's chain balance moved one flop whose predecessor sits on another
  leaf, since chains 2 and 3 share a single leaf; a later change with more
  flops there will need longer scan links or a delay cell each.
- The spare plan was written back after its first use (specification,
  section 10.8): chains are evened out across shared clock nets, not at
  chain ends, and a used TIEHI counts as an added cell.
- Clock insertion and skew rose against release 1.1 through one more level
  of the clone tree (run 020's record gives the cause); the fix belongs to
  a later base.
- No proof compares the changed mapper or framer with its release 1.2
  form; the locked bench and sign-off's `rtl` cover them. The multiplier's
  change is proved (`make formal-cmul`).
- The flow's estimate after global routing reads some clock branches up to
  20 ps late against sign-off's extraction since the clones drive their
  registers directly; setup and hold on such paths reach their aims only
  through the threshold-voltage ECO, which times the flow's own extraction
  (run 019: +20.5 / +13.0 ps there against sign-off's +27.0 / +13.0 ps).
- The margin of shift paths within a clock leaf (14 ps) rests on the
  shortfall measured in two routed runs of release 1.1.
- The worst hold endpoint at FF is a read-data register of bank 7, and all SRAM
  paths rest on a typical-only view, so they are estimates.
- No top holding the abstract has been built. The timing models give the
  latest output change; the earliest is in `sltx_outputs.csv`.
- Scan capture is timed by an own script, because the locked limits name
  only `func` and `shift`; no scan patterns were generated for the chains.
- The header-edge COMMIT is tested at two placements only. PSFCH_SHIFT
  under random back-pressure and in malformed slots is tested in ECO 2's
  bench only (level `sltx_eco2`).
- Further limits of the verification are listed in the verification notes,
  section 3.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, SBY with Yices, Z3 and ABC for the survivor
proofs, KLayout with its Python module, and Python
3.11 with NumPy and pytest. The ASAP7 kit is read in place from
`$FLOW_HOME/platforms/asap7`, and its seven-metal variant is derived into
`build/` at build time.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command of continuous integration: model checks, the three vector sets, X check, bad-input runs (the spare, abstract and period checks' included), sign-off's function checks, the readout clamp bench and its bad input, the period check, flow through detailed placement with the spares in, floorplan check, `signoff --early` on the placed design, scan and spare checks of the placed design |
| `make final` | clock tree, global and detailed route, fill, final database and GDS |
| `make signoff` | every stage from the RTL to GDS, the hand-off views (six timing models side by side), the whole sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, `SIGNOFF_RECORD=--release` applies the release bar (the two need runs of their own); runs 015 to 023 used `NUM_CORES=8`, and runs repeat exactly only at a fixed count |
| `make handoff` | GDS, seven-metal LEF, Liberty per mode and corner, earliest and latest output times, netlist, SPEF, stand-alone SDC, pin order and spare list; `make -j 6 handoff` writes them side by side at `VIEW_THREADS` threads each |
| `make check-views check-abstract` | reads the hand-off views back in a small top (pins, edges, feed points, port timing and output times of all six models at their own corner), and compares the abstract with release 1.1's |
| `make check-spares` | the spare groups of the routed design against the plan: counts, distances by type, ties, open outputs, places, supplies |
| `make check-chains check-hold-cells` | the routed design's scan chains against the chain rules, and its hold buffers by class against the target |
| `make check-period` | every copy of the core period (design file, synthesis target, SDCs) against `constraints/sltx_clocks.tcl` |
| `make release-views` | copies the abstract, timing models, SDCs and spare list just built into `views/` |
| `make spare-picture` | the routed layout with the spare groups highlighted |
| `make formal-dmrs formal-bank formal-bfp formal-psfch formal-cmul formal-clamp` | proofs that the four surviving mutants of sign-off's draw and ECO 1, and the five clamp-record mutants of ECO 2, change no output, and of the trimmed multiplier against its release 1.2 form, each with a bad input |
| `make readout-tb readout-tb-bad` | the readout's clamp record at its own ports against a slot model, and its run on a bad input |
| `make bench` | sign-off lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan, power grid, scan, placement and spare groups |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases/` (`--eco1 --out eco/cases` for those of PSFCH_SHIFT, `--eco2 --out eco2/cases` for those of CLAMPED and COMMIT_DONE) |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification notes, release note |
| `rtl/` | SystemVerilog of the block, one module per file |
| `eco/` | ECO 1's vectors (read by the bench) and its stage scripts, kept as a library for later ECOs |
| `eco2/` | ECO 2's vectors (read by the bench) and, as a library for later metal-only changes, its logic on release 2.0's nets (`patch.v`, `clamp.v`) and scripted stages (taps, map, spare choice and connections, scan, routing); the patches and make targets are at `2887eb4` |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, bank check, vector generator |
| `constraints/` | SDC of the `func`, `shift` and capture modes, and the core period (`sltx_clocks.tcl`) |
| `flow/` | platform derivation, flow settings and Tcl scripts, spare groups |
| `scripts/` | own checks that sign-off does not make, the correlation, cell-count, hold-class, delay-cell, worst-path and picture scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | generated vectors, bad inputs, release 1.1's abstract as the reference, unit benches, models for own simulations, formal proofs |
| `views/` | released abstract, timing models, SDCs and spare list of release 3.0; sign-off compares them with the views just built |
| `runs/` | run records and the run table |
