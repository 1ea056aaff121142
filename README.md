# SLTX: NR V2X sidelink transmit chain

SLTX is the sidelink transmit chain of the handset modem. It takes slot
descriptors and scrambled coded bits from the encoder, modulates QPSK to
256QAM at four REs a cycle, maps PSCCH, PSSCH, their DMRS and PSFCH onto a
2,048-bin grid in eight 256x64 SRAMs, runs an in-place radix-4 IFFT with
block floating point, and sends each symbol with its cyclic prefix and the
AGC copies to the digital front end, four samples a cycle. It is one flat
block, `sltx`, on ASAP7 cut to seven metals (M1 to M7), clocked at
1,228.8 MHz (813.8 ps) from release 3.0 and 1,105.92 MHz (904 ps) before,
with APB registers on their own 250 MHz clock.

![Routed layout of release 3.1 (run 024): SRAMs in brown, registers of each unit highlighted in its own colour (intake, mapper and APB in the north-west, readout in the south-west, transform in the channel), clock wires shown](runs/layout_routed.png)

## Releases

| Release | Commit | Run | Sign-off |
|---|---|---|---|
| 3.1 (1,228.8 MHz) | `d27d59d` | 024 | **SIGNOFF PASS** with `--release`, every own check passing |
| 3.0 (1,228.8 MHz) | `b7f5bc0` | 023 | **SIGNOFF PASS** with `--release`, every own check passing |
| 2.1 (ECO 2, level `sltx_eco2`) | `2887eb4` | 021 | **SIGNOFF PASS** with `--release` for `sltx` and `sltx_eco2`, every own check of both levels passing |
| 2.0 | `3052635` | 019 | **SIGNOFF PASS** with `--release`, every own check passing |
| 1.2 (ECO 1, level `sltx_eco1`) | `75a5dc3` | 018 | **SIGNOFF PASS** with `--release` for `sltx` and `sltx_eco1`, every own check of both levels passing |
| 1.1 | `4cd6c9f` | 017 | **SIGNOFF PASS** with `--release`, every own check passing; built again from a clean clone in run 018 with an identical final database |
| 1.0 | `845059f` | 015 | **SIGNOFF PASS** with `--release`, every own check passing |

Each release is built again by checking out its commit into a clean folder
and running `make signoff NUM_CORES=8`, which builds it from the RTL to GDS,
writes its views, signs it off and runs its own checks. At `75a5dc3` and
`2887eb4` the same command first builds the base release and then applies
the ECO on its final database.

Release 3.1 is release 3.0 with the latency after a malformed slot mended,
on the same die, pins, pin order, feed points, SRAM places and clock. The
mapper now starts a symbol only while at most four entries wait for the
readout (specification, sections 3.3 and 7.1), so no symbol's data enter
while the readout has more than five symbols (2,780 beats) ahead of it.
The first good slot after a malformed one had reached 4,819 cycles of
latency in the locked bench's `errors` run; it now stays within the
3,600-cycle bound in every run that checks it, and the symbol period and
the latency of normal slots are unchanged. The RTL change is one
comparison in the grid controller (`0b8a6bf`, frozen again there,
specification section 10.4), and the block was laid out again from the
RTL. The new layout's first record run missed the clock skew target
(96.9 ps against 66 ps), so the final stage now swaps the clock tree's
buffers and gates between threshold flavours of one footprint until the
registers' arrivals at SS lie within 56 ps (`flow/eco_clock.tcl`). The
release note in `doc/` lists what changed, and the integration notes say
what changes for the integrator and for test.

ECO 1's and ECO 2's stage scripts stay in `eco/` and `eco2/` as a library
for later metal-only changes, with the correlation script
(`scripts/correlate.tcl`), the ECO-cell pictures, the cell and endpoint
counts and the mask comparison (`scripts/mask_compare.py`). No target of
main, and nothing in CI, runs them; the make targets that drove them run
at `75a5dc3` (ECO 1) and `2887eb4` (ECO 2).

## Targets of release 3.1

The targets of the specification, section 10.10, which release 3.1 keeps,
against the figures of release 3.0 (run 023) and release 3.1 (record run
of run 024, in a clean clone, and its own checks) are listed below. Paths
that touch the SRAMs rest on the SRAM's typical view with a 10% derate, so
their timing is an estimate.

| Figure | Target | 3.0 (run 023) | 3.1 (run 024) |
|---|---|---|---|
| Period | 813.8 ps | 813.8 ps | 813.8 ps |
| Function | the locked bench and every vector pass | 16 of 16 (the latency bound then unchecked in `errors` and `starve`) | 16 of 16; readout and latency benches pass |
| Symbol period (`workload`) | at most 3,100 cycles | 3,082 | 3,082 |
| Latency, worst over the runs that check it (`workload`, `slots`, `starve`, `errors` and `make latency-tb`) | at most 3,600 cycles | 4,819 in `errors`, 3,888 in `starve` (unchecked then) | 3,523 (`slots`, `errors`); 3,522 (`starve`, `latency-tb`); 3,495 (`workload`) |
| Setup, func at SS | at least 0; aim +15 ps | +22.5 ps | +21.2 ps |
| Setup at TT / FF; shift, worst corner | at least 0 | +97.9 / +135.8 ps; +5,059 ps | +103.7 / +146.5 ps; +5,083 ps |
| Hold, func / shift at FF | at least 0; aim +10 ps | +12.4 / +12.4 ps | +12.3 / +12.3 ps |
| Scan capture hold, SS / FF | at least 0 | +68.7 / +30.7 ps | +66.1 / +28.7 ps |
| Clock skew; insertion at SS; clock slew | at most 66; 285; 60 ps | 63.8; 264.2; 40.3 ps | 52.9; 270.5; 37.9 ps |
| Power; clock power, TT on the workload | at most 79.4; 10.0 mW | 76.8; 7.3 mW | 76.3; 7.2 mW |
| SLVT share | at most 32% | 14.12% | 10.33% |
| IR drop; M7 / M6 strap share | at most 3% (3.34 mW SRAMs); 20% / 10% | 1.82%; 6.5% / 8.9% | 1.82%; 6.5% / 8.9% |
| Layers, DRC, LVS | nothing on M8, M9, V7, V8; pass | pass | pass |
| Die, pins, pin order, feed points, SRAM places | equal to release 1.1's | equal | equal (`make check-abstract`) |
| Utilization, synthesized, on the frozen core | at most 50% | 48.0% | 47.9% (56,474 cells at sign-off's count) |
| Placed cells, spares and ties included; hold buffers | at most 61,000; 2,700 | 58,835; 1,694 | 58,791; 1,820 |
| Spares | section 10.8's plan, each type within 21 um (west 12 um) | all free; 19.59 / 11.36 um | 1,088 spares and 204 ties, all free; 19.59 / 11.24 um |
| `rtl`, `equiv` | every register, no init value or keep | 7,364 | pass, 7,364 registers |
| Coverage; mutants | 90%; locked bars | 97.9 / 96.2%; 28 of 30, 19 of 20 | 98.0 / 96.0%; 28 of 30, 19 of 20 |
| Scan | six chains within one flop | 1,227 x 2, 1,226 x 4 | 1,227 x 2, 1,226 x 4 |
| CI | green, within 20 minutes | 17.5 min | 14.5 min with the width and counter tests (commit `618bbad`, a clean clone with an empty environment and HOME, `CI_CORES=8`; later commits change only documents) |

## Status

Release 3.1 is signed off; it is commit `d27d59d`. In run 024 a clean clone
with an empty build folder built it from the RTL to GDS (`make final
NUM_CORES=8`) and wrote its views (`make -j 4 handoff`). Its first record
run gave SIGNOFF FAIL on one goal, the clock skew (96.9 ps against 66 ps),
with every other check passing. The clock-tree
threshold ECO was added to the final stage (`1aadd24`); in the same clone
`make final` then redid only that stage, the views were written again and
committed (`c42ea59`), and `make signoff SIGNOFF_RECORD=--record` rebuilt
nothing and gave SIGNOFF PASS (29 checks). In both record runs every own
check passed but `make model-check`, which could not start because pytest
was not installed on this machine (`.ci/run` installs it); it passed once
pytest was installed. At `d27d59d`, which holds that record, `make signoff
SIGNOFF_RECORD=--release` gave SIGNOFF PASS (30 checks: rebuilt 10 of 10, record 17 of 17, goals 13 of 13), every own check
passing again. Every target of the specification, section 10.10, is met,
and so are the aims (setup +21.2 ps against +15 ps, hold +12.3 ps
against +10 ps). `signoff/pending` is empty. The figures above are from
run 024; later commits change only documents and add own tests.

Two own tests at the block's ports run on release 3.1's RTL in `make ci`
and `make signoff` (verification notes, section 2.4). `make width-tb` holds
the block at `SAMPLE_WIDTH` 16 to 20 to the model, where the locked bench
runs at 16 only, and `make counter-tb` reads the counters again after a
core reset that follows counted errors. Both pass, and each fails on its
bad input. They change no RTL and no stage of the flow, so the sign-off
figures above stand.

Releases 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0 are signed off and stay buildable
from their commits.

Open and known weaknesses:

- The readout rule of the buffer grant rests on the argument of the
  specification, section 7.1, and on the runs that check the bound; no
  proof covers every sequence of slots. The own latency test covers no
  back-pressure, encoder gaps, early or late `bits_last` or PSFCH entries
  taken early, and compares no sample values with the model.
- The clock tree builder balances at the clock gates' inputs and does not
  see the clones' own delays, so the spread at the registers is set right
  by the threshold ECO after routing; the cause in the tree step is not
  mended, and a later layout may need more swaps than the ECO's limit.
- The flow's threshold ECO reports a worst setup slack of about -364 ps
  after its swaps, in a session that holds both corners, where a fresh
  session of the same database reads +17.5 ps at SS; the cause of that
  reading was not found, and sign-off's figures stand.
- No register stage was added for the speed grade, so the cycle-budget
  exceptions of the release plan (a register before the block floating
  point decision, loop assertions with L above 16) were not exercised;
  the loop check accepts L = 17 and rejects L = 16 (`model/bank_check.py`).
- The flow reads setup up to about 35 ps below sign-off on single
  endpoints after global route (run 022), which costs repair but no
  margin.
- No proof compares the changed mapper or framer with its release 1.2
  form; the locked bench and sign-off's `rtl` cover them. The multiplier's
  change is proved (`make formal-cmul`).
- The clamp-record proofs name every readout register, so a later readout
  change needs its line in the proof; their bad input is caught one step
  after a reset, not at a slot end.
- All SRAM paths rest on a typical-only view, so they are estimates.
- No top holding the abstract has been built. The timing models give the
  latest output change; the earliest is in `sltx_outputs.csv`.
- Scan capture is timed by an own script, because the locked limits name
  only `func` and `shift`; no scan patterns were generated for the chains.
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
| `make ci` | the test command of continuous integration: model checks, the three vector sets, X check, bad-input runs (the spare, abstract and period checks' included), sign-off's function checks, the readout clamp bench, the latency test, the sample-width test and the counter test with their bad inputs, the period check, flow through detailed placement with the spares in, floorplan check, `signoff --early` on the placed design, scan and spare checks of the placed design |
| `make final` | clock tree, global and detailed route, fill, final database and GDS |
| `make signoff` | every stage from the RTL to GDS, the hand-off views (six timing models side by side), the whole sign-off run and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, `SIGNOFF_RECORD=--release` applies the release bar (the two need runs of their own); runs 015 to 024 used `NUM_CORES=8`, and runs repeat exactly only at a fixed count |
| `make handoff` | GDS, seven-metal LEF, Liberty per mode and corner, earliest and latest output times, netlist, SPEF, stand-alone SDC, pin order and spare list; `make -j 6 handoff` writes them side by side at `VIEW_THREADS` threads each |
| `make check-views check-abstract` | reads the hand-off views back in a small top (pins, edges, feed points, port timing and output times of all six models at their own corner), and compares the abstract with release 1.1's |
| `make check-spares` | the spare groups of the routed design against the plan: counts, distances by type, ties, open outputs, places, supplies |
| `make check-chains check-hold-cells` | the routed design's scan chains against the chain rules, and its hold buffers by class against the target |
| `make check-period` | every copy of the core period (design file, synthesis target, SDCs) against `constraints/sltx_clocks.tcl` |
| `make release-views` | copies the abstract, timing models, SDCs and spare list just built into `views/` |
| `make spare-picture` | the routed layout with the spare groups highlighted |
| `make formal-dmrs formal-bank formal-bfp formal-psfch formal-cmul formal-clamp` | proofs that the four surviving mutants of sign-off's draw and ECO 1, and the five clamp-record mutants of ECO 2, change no output, and of the trimmed multiplier against its release 1.2 form, each with a bad input |
| `make readout-tb readout-tb-bad` | the readout's clamp record at its own ports against a slot model, and its run on a bad input |
| `make latency-tb latency-tb-bad` | every symbol's latency at the block's ports after malformed slots, held to 3,600 cycles, and its run on release 3.0's buffer grant |
| `make width-tb width-tb-bad` | the block built at `SAMPLE_WIDTH` 16 to 20, every output beat against the model's vectors of that width, and its run with the butterfly's fraction bits wrong above 18 |
| `make counter-tb counter-tb-bad` | SLOT_COUNT and ERROR_COUNT over slots with descriptor and coded-bit errors and across core resets, with zero and random initial values, and its run with the coded-bit error counter's reset removed |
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
| `views/` | released abstract, timing models, SDCs and spare list of release 3.1; sign-off compares them with the views just built |
| `runs/` | run records and the run table |
