.. ============================================================================
.. verification.rst  SLTX testbench, checks and known weaknesses
.. ============================================================================

========================
SLTX Verification Notes
========================

1 Testbench
===========

The self-checking testbench ``tb/sltx_tb.sv`` was written from the SLTX
Sidelink Transmit Chain Specification and the SLTX Interface Specification
by an engineer who did not write the RTL. It compares every output beat with
the reference model's vectors in ``tests/cases/``, for PSFCH_SHIFT in
``eco/cases/`` and for CLAMPED and COMMIT_DONE in ``eco2/cases/``, which
``model/gen_cases.py`` writes. From release 3.0 the bench and the vectors
are those of release 2.1, unchanged. The twelve runs are listed below;
section 2.2 gives the tests that ECO 2 added after them.

+-----------------+-----------------------------------------------------------+
| Run             | What it checks                                            |
+=================+===========================================================+
| ``workload``    | PSFCH slot, 16 entries, 256QAM, 133 PRBs, front end always|
|                 | ready; prints the symbol period and the latency           |
+-----------------+-----------------------------------------------------------+
| ``slots``       | QPSK, 16QAM, 64QAM, N_PRB 51 and 50, smallest and largest |
|                 | allocations, with and without PSFCH                       |
+-----------------+-----------------------------------------------------------+
| ``stalls``      | random front-end back-pressure and encoder gaps           |
+-----------------+-----------------------------------------------------------+
| ``starve``      | coded-bit starvation with the front end always ready      |
+-----------------+-----------------------------------------------------------+
| ``pacing``      | an encoder that offers a coded-bit beat every other cycle |
+-----------------+-----------------------------------------------------------+
| ``errors``      | every error case of the specification, then a good slot   |
+-----------------+-----------------------------------------------------------+
| ``twoslots``    | two slots in flight under heavy back-pressure, with a     |
|                 | commit between them                                       |
+-----------------+-----------------------------------------------------------+
| ``resets``      | each reset alone in mid-traffic, an access in the first   |
|                 | cycle after it, and the reset bypass in test mode         |
+-----------------+-----------------------------------------------------------+
| ``reset_sweep`` | minimum-length resets, alone and together, started in     |
|                 | each pclk cycle of a snapshot transfer                    |
+-----------------+-----------------------------------------------------------+
| ``registers``   | reset values, access errors, commits and interrupts       |
+-----------------+-----------------------------------------------------------+
| ``sequential``  | a whole descriptor sent before any coded bits             |
+-----------------+-----------------------------------------------------------+
| ``headroom``    | the largest constellation values on every RE, bit-exact   |
+-----------------+-----------------------------------------------------------+

The latency bound of the specification, section 8.1, is checked in the
four runs with the front end always ready. The ``slots``, ``starve`` and
``errors`` runs fail on any symbol above 3,600 cycles, and sign-off holds
the ``workload`` run's printed worst to the same bound. A PSFCH symbol
whose entries were taken early into the store is exempt (specification,
section 3.3), and the ``starve`` run meets that case. The other runs hold
the front end or the encoder back and do not measure the latency. The
own latency test ``tests/unit/sltx_latency_tb.sv`` (``make latency-tb``),
written from the specification by an engineer who did not write the RTL,
sends malformed slots and then good slots, with and without PSFCH, on a
steady encoder and an always-ready front end. It holds every symbol to
3,600 cycles and checks the output order, beat counts, guards, prefixes,
AGC copies and counters. It does not cover back-pressure, encoder gaps,
early or late ``bits_last`` or PSFCH entries taken early, and it does not
compare sample values with the model. The worst figures of the sign-off
bench and of the own test in the record run of run 024 are listed below.

+-----------------+---------------------+
| Run             | Worst latency       |
+=================+=====================+
| ``workload``    | 3,495 cycles        |
+-----------------+---------------------+
| ``slots``       | 3,523 cycles        |
+-----------------+---------------------+
| ``starve``      | 3,522 cycles        |
+-----------------+---------------------+
| ``errors``      | 3,523 cycles        |
+-----------------+---------------------+
| ``latency-tb``  | 3,522 cycles        |
+-----------------+---------------------+

The RTL also carries assertions on the transform schedule (reads and writes
on their own cycle parity, no bank read and written in one cycle, no read of
a word before the previous pass has written it) and on the intake and
mapper. They stand for the proofs of the schedule, which the model's bank
check also confirms for every word.

2 Own checks
============

The checks that sign-off does not make are listed below. Each exits
non-zero on a miss or when it cannot run, and each has a bad input on which
it is run in ``make ci`` and must fail.

+----------------------------------+------------------------------------------+
| Check                            | Bad input                                |
+==================================+==========================================+
| ``model/bank_check.py``          | a wrong bank function                    |
+----------------------------------+------------------------------------------+
| ``scripts/xcheck.py``, four-state| the readout's ``fe_valid`` reset removed |
| Icarus run after both resets     |                                          |
+----------------------------------+------------------------------------------+
| ``scripts/scan_check.py``, shift | two chains crossed                       |
| through all six chains           |                                          |
+----------------------------------+------------------------------------------+
| ``scripts/check_floorplan.py``   | the west pin halves swapped; an outline  |
|                                  | file whose synthesized area is 10% above |
|                                  | the outline's (utilization 52.8%)        |
+----------------------------------+------------------------------------------+
| strap shares in                  | every M6 strap widened four times        |
| ``flow/check_grid.tcl``          | (``scripts/strap_bad.tcl``)              |
+----------------------------------+------------------------------------------+
| ``scripts/capture_hold.py``      | 100 ps more hold uncertainty             |
+----------------------------------+------------------------------------------+
| ``scripts/layer_check.py``       | one M8 shape in a GDS and a LEF          |
+----------------------------------+------------------------------------------+
| ``scripts/vt_mix.py``            | a netlist with 40% SLVT                  |
+----------------------------------+------------------------------------------+
| ``scripts/spare_check.py``,      | a spare moved by one site, a spare input |
| spare cells on the placed and    | on a logic net and a spare output loaded |
| routed design                    |                                          |
+----------------------------------+------------------------------------------+
| ``scripts/abstract_compare.py``, | a pin one M4 track away from its place   |
| abstract against release 1.1's   |                                          |
+----------------------------------+------------------------------------------+
| ``make formal-cmul``, trimmed    | a carry row taken one bit off            |
| multiplier against its release   |                                          |
| 1.2 form                         |                                          |
+----------------------------------+------------------------------------------+
| ``make latency-tb``, latency of  | the buffer grant without the readout     |
| every symbol after malformed     | queue's room (release 3.0's grant), which|
| slots at the block's ports       | misses at 4,918 cycles                   |
+----------------------------------+------------------------------------------+
| ``make width-tb``, every output  | the butterfly's fraction bits at W + 18  |
| beat at ``SAMPLE_WIDTH`` 16 to 20| in place of W - 18, which must fail every|
| against the model                | run at 19 and 20 and no run below        |
+----------------------------------+------------------------------------------+
| ``make counter-tb``, SLOT_COUNT  | the coded-bit error counter without its  |
| and ERROR_COUNT across core      | reset, which reads 0x00030000 after the  |
| resets                           | reset in both runs                       |
+----------------------------------+------------------------------------------+

The read-back of the hand-off views (``scripts/view_check.py``) needs the
final database, so it runs in ``make signoff`` and not in ``make ci``. Each
of the six timing models is read into OpenROAD, and its setup, hold and
clock-to-output arcs are compared with the block's own port timing from the
extracted netlist and SPEF, with the mode's constraints and the model's
corner, within the tolerance given in SLTX Integration Notes, section 2.1.
Every mode and corner is timed in a session of its own, three at a time.
The check must miss ``irq`` in a copy of the abstract where it is renamed
(``make check-views-bad``), and ``scan_out[2]`` in a copy of the FF shift
model whose clock-to-output tables are 20 ps late
(``make check-views-bad-arc``).

Two more checks read the routed design and run in ``make signoff``. The
chains are stitched again after the clock tree, so ``make check-chains``
holds the routed design to the floorplan check's chain rules (six chains
within one flop of each other, every scan flop on a chain, none ending on a
synchronizer's first stage), following the buffers and delay cells between
flops; it must miss a copy whose chain 2 takes its first scan input from
chain 3 (``make check-chains-bad``). ``make check-hold-cells`` counts the
hold buffers by the pin that each protects and fails above release 1.1's
target of 2,700 (specification, section 10.6); it must miss against a limit
of 10 (``make check-hold-cells-bad``).

``make check-spares`` reads the routed design and the placement record
that the flow writes when it places the spares. It counts the spares by
type, finds for each type the largest distance from a standard cell to the
nearest spare (whole block and west region), and fails unless every spare
input is on a tie net of its own group, every spare output is open, every
spare has its supplies and is where placement put it, and the counts,
shares and distances meet the plan (specification, section 10.8). CI runs
it on the placed design without the share, which needs the tree and hold
buffers in. ``make check-abstract`` compares the hand-off abstract with
release 1.1's, committed as the reference in ``tests/reference``: die,
pins, directions, shapes to the database unit, edges, pin order and the
feed points, but not the obstructions.

2.1 Verification of PSFCH_SHIFT
-------------------------------

PSFCH_SHIFT entered release 1.2 as ECO 1, whose RTL, model and bench were
patches, and is part of the RTL, model and bench from release 2.0. The
vectors that the model writes for it are in ``eco/cases``, and
``make cases-check`` holds them to the model. The bench keeps its twelve
runs and takes the new cases into four of them, as listed below.

+-----------------+---------------------------------------------------------+
| Run             | Added for ECO 1                                         |
+=================+=========================================================+
| ``slots``       | six PSFCH and non-PSFCH slots with PSFCH_SHIFT above,   |
|                 | equal to and below OUT_SHIFT, at the clamp (d >= 0) and |
|                 | the rounding (d < 0), a PSFCH slot with no entries, and |
|                 | a slot without PSFCH that ignores PSFCH_SHIFT           |
+-----------------+---------------------------------------------------------+
| ``twoslots``    | two PSFCH slots with a COMMIT of a new PSFCH_SHIFT      |
|                 | between them; a COMMIT in the cycle in which the core   |
|                 | takes a header, at two placements                       |
+-----------------+---------------------------------------------------------+
| ``reset_sweep`` | a core reset, an APB reset and both in mid-transfer of  |
|                 | a PSFCH_SHIFT snapshot, with OUTPUT read or written in  |
|                 | the first ``pclk`` cycle after each reset and a PSFCH   |
|                 | slot showing the snapshot that the core took            |
+-----------------+---------------------------------------------------------+
| ``registers``   | OUTPUT's reset value 0x00000505, mask 0x00001F1F, bits  |
|                 | 7:5 and 31:13 reading 0, each bit alone                 |
+-----------------+---------------------------------------------------------+

The locked vectors were written for release 1.1 and write OUTPUT with bits
12:8 clear, which sets PSFCH_SHIFT to 0. The patched bench replays each
such write with OUT_SHIFT copied into PSFCH_SHIFT, so that every locked
vector must still give its own output; this checks that equal shifts give
release 1.1's output on every locked case. On release 1.1's RTL this bench
fails five runs (``slots``, ``twoslots``,
``resets``, ``reset_sweep``, ``registers``), at symbol 11 or at OUTPUT's
reset value; the seven runs of locked vectors alone pass there.

2.2 Verification of ECO 2
-------------------------

This section describes release 2.1 as built at commit ``2887eb4``, whose
make targets it names; section 2.3 gives what runs on main from release
3.0. Release 2.1 adds CLAMPED and COMMIT_DONE as ECO 2, with its RTL, model
and bench as patches (``eco2/rtl.patch``, ``eco2/model.patch``,
``eco2/tb.patch``). The model and the bench were written from the
specification, section 8, and the interface document, section 3, by an
engineer who did not write the RTL patch. The patched model writes
release 2.0's and ECO 1's vectors unchanged and ECO 2's in ``eco2/cases``,
and ``make eco2-cases-check`` holds all three sets to it. Sign-off allows
twelve bench runs, so each new test runs after one of the existing ones in
the same simulation (``+then=``), from both resets, and three of them
under random ``fe_ready`` and encoder gaps (``+ready=random``, seeded).
The new tests are listed below.

+---------------+--------------------------+----------------------------------------------------+
| Test          | After                    | Covers                                             |
+===============+==========================+====================================================+
| clamp         | pacing, slots, stalls    | clamping and non-clamping slots of clamp_slots     |
|               | (random fe_ready)        | (first beat of a slot, symbols 11 and 12 by        |
|               |                          | PSFCH_SHIFT, data symbol 11, none), malformed      |
|               |                          | slots of clamp_malformed, CLAMPED and SLOT_COUNT   |
|               |                          | read while transfers cross, W1C meeting the        |
|               |                          | CLAMPED event, IRQ_ENABLE bit 3 and irq            |
+---------------+--------------------------+----------------------------------------------------+
| commit_done   | pacing, registers        | one commit and several in flight with the edge of  |
|               | (random fe_ready)        | COMMIT_DONE against SEND_PENDING's fall, a commit  |
|               |                          | at the falling edge, W1C meeting the event, core   |
|               |                          | and APB resets while SEND_PENDING is 1, IRQ_ENABLE |
|               |                          | bit 4                                              |
+---------------+--------------------------+----------------------------------------------------+
| eco2_resets   | resets, sequential       | core and APB resets in mid-slot and across status  |
|               | (random fe_ready)        | transfers, an access in the first cycle after      |
|               |                          | each, the first-transfer rule for CLAMPED          |
+---------------+--------------------------+----------------------------------------------------+

Release 2.0's register checks move to the new bits in the patched bench
(the IRQ mask becomes 0x1F, and STATUS and IRQ_STATUS expect CLAMPED and
COMMIT_DONE where they occur). Release 2.0's own bench, run in a scratch
copy on both forms of the patch (runs 020 and 021), fails only in bits 3
and 4 of STATUS, IRQ_STATUS and IRQ_ENABLE (the same 52 checks over its
twelve runs for both forms, no output beat and no other bit), because
every commit now sets COMMIT_DONE. The patched bench fails all its runs on release 2.0's RTL. At
level ``sltx_eco2`` sign-off's bench passes, line and branch coverage are
97.9% and 96.2%, and its mutants are caught 28 of 30 and 19 of 20.

Hand mutants of the second form were run against the block bench, all 30
runs of both run sets, in a scratch copy (44 mutants, not part of ``make
signoff``). They showed that the block bench cannot tell which value of a
beat clamped, since no vector slot clamps in one value alone, and never
resets the core at a clamping FIFO head. A unit bench of the readout
(``eco2/readout_tb.sv``, ``make eco2-readout-tb``) was written for those
gaps from the specification, section 8, by an engineer who did not
write the RTL patch. It drives the readout's ports with a model of the eight banks
and checks the flag against a model of the slots at every step of
SLOT_COUNT, and that the flag never changes on an edge on which SLOT_COUNT
does not. Its cases are a slot in which only one value clamps, once in
one beat, for each of the eight values and both signs, clamps in the
first and the last data beat, holds of ``fe_ready`` with the last beat of
symbol 13 in the output register, the skid register and the FIFO head
while the next slot's first beat clamps, core resets at a clamping head
and with a stale clamping entry, and 48 slots under random ``fe_ready``.
It runs with Verilator (seeds 1 to 3, one with the block's clock gate
modelled) and Icarus (seed 4) in about 25 s, and must fail with value 7
left out of its group (``make eco2-readout-tb-bad``). The results of both
benches are listed below.

+----------------------------------------------------+--------------------------------+----------------------------+
| Hand mutant                                        | Block bench                    | Readout bench              |
+====================================================+================================+============================+
| A value left out of its group (each of the eight)  | survives                       | caught                     |
+----------------------------------------------------+--------------------------------+----------------------------+
| A group left out (each of the three); Q values     | survives                       | caught                     |
| ignored                                            |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Two groups left out (two mutants)                  | survives                       | not run                    |
+----------------------------------------------------+--------------------------------+----------------------------+
| I values ignored; only values 0 and 1 kept         | clamp                          | not run                    |
+----------------------------------------------------+--------------------------------+----------------------------+
| Group flags load while the FIFO is empty, or hold  | survives                       | caught                     |
| through a core reset                               |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Group flags without their reset term               | survives: a core reset lasts   | survives, same argument    |
|                                                    | many edges (argued)            |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Slot end decoded on symbol 12                      | survives: symbol 13 is a guard | caught, since its short    |
|                                                    | of zeros (argued)              | slots have no symbol 12    |
+----------------------------------------------------+--------------------------------+----------------------------+
| Slot end in the read cycle itself                  | survives: only the last beat   | not run                    |
|                                                    | of symbol 13 moves, and it     |                            |
|                                                    | never clamps (argued)          |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Pending flag from the record alone                 | survives, by the same argument | survives, same argument    |
+----------------------------------------------------+--------------------------------+----------------------------+
| Pending flag not reset                             | survives: every slot end loads | not run                    |
|                                                    | it before SLOT_COUNT counts    |                            |
|                                                    | (argued)                       |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Slot end after every symbol; record not cleared at | clamp and most runs            | caught (pending flag never |
| the slot end; flag from the record; pending flag   |                                | cleared not run)           |
| never cleared                                      |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Slot end while the last beat waits at the head,    | twoslots (one check)           | caught                     |
| read or not                                        |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Flag loaded at the slot end, ahead of SLOT_COUNT   | survives                       | caught                     |
+----------------------------------------------------+--------------------------------+----------------------------+
| Flag one cycle late, with the readout clock gated  | gated: most runs; kept         | caught                     |
| or kept running                                    | running: survives              |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| Flag or record not cleared by a core reset         | eco2_resets                    | caught                     |
+----------------------------------------------------+--------------------------------+----------------------------+
| Status word carries the running record; IRQ        | clamp, eco2_resets and most    | not applicable             |
| CLAMPED from the previous flag or without the      | runs                           |                            |
| first-transfer rule; W1C beating CLAMPED; STATUS   |                                |                            |
| CLAMPED kept in a core or APB reset                |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+
| COMMIT_DONE a cycle late, at every acknowledge, or | commit_done, registers         | not applicable             |
| losing the in-flight commit at a core reset; W1C   |                                |                            |
| beating COMMIT_DONE; IRQ_ENABLE bit 4 stuck at 0   |                                |                            |
+----------------------------------------------------+--------------------------------+----------------------------+

The mutants marked argued change no flag that software can read. In
release 2.1 the arguments were not proved. From release 3.0 they are
proved on the RTL (section 2.3).
The two-group mutants and five others were not run on the readout bench.

Not run: gate-level runs of the ECO netlist outside sign-off's own, a
sweep of a commit over the first ``pclk`` cycles after ``presetn``, and a
bench read of SLOT_COUNT, STATUS and SLOT_COUNT in the order that the
interface document gives. Clears meet the CLAMPED event in 6 of 10 random
streams, by chance.

2.3 Verification of release 3.0
-------------------------------

Release 3.0 takes ECO 2 into the RTL and the model (``rtl/``, ``model/``),
so the locked bench is release 2.1's (release 2.0's with ECO 2's patch),
with ECO 2's vectors in ``eco2/cases`` and the plusargs that level
``sltx_eco2`` gave it (``design.json``). ``make cases-check`` holds all
three vector sets to the model. The readout bench of ECO 2 runs on the RTL
as ``tests/unit/sltx_readout_clamp_tb.sv`` (``make readout-tb``, and
``make readout-tb-bad`` with value 7 left out of its group), in CI and in
``make signoff``. The release keeps the RTL of ECO 2 otherwise unchanged,
because the first routed pass at 813.8 ps met setup at sign-off (run
022), so no register stage was added for timing and no new unit bench was
needed.

The five clamp-record mutants that release 2.1 only argued (section 2.2)
are proved equivalent on every readout output by k-induction (``make
formal-clamp``, ``tests/formal/clamp_record.sby``, smtbmc with z3, depth
4). Each proof takes the original readout and a copy with the mutant, on
the same inputs and behind one clock gate, from one free state, and
compares all thirteen outputs in every step, with strengthening
assertions that are proved with them: every register outside the clamp
record agrees between the copies, the beats keep their order from the
last beat read through the FIFO, the pipeline and the sequencer to the
next entry, the beats of symbol 13 are zeros, and the two records are
related in a form written for each mutant. The inputs are free except for
three assumptions taken from the specification. A core reset lasts at
least 16 edges (section 9.2), entries are popped in symbol order 0 to 13
and start again at 0 after a core reset (sections 2, 3.4, 7.1 and 9.2),
and the entry of symbol 13 is a guard (sections 2 and 3.4). A copy that
keeps the clamp flag through a core reset must fail, and fails in the
first step after the reset. With one-cycle resets the mutant without the
group flags' reset term shows a real difference, so the minimum reset
length is what makes it equivalent. The target takes about seven minutes.

+----------------------------------------------------+---------------------------------+
| Mutant                                             | Result (``make formal-clamp``)  |
+====================================================+=================================+
| Group flags without their reset term               | proved equivalent               |
+----------------------------------------------------+---------------------------------+
| Slot end decoded on symbol 12                      | proved equivalent               |
+----------------------------------------------------+---------------------------------+
| Slot end in the read cycle itself                  | proved equivalent               |
+----------------------------------------------------+---------------------------------+
| Pending flag not reset                             | proved equivalent               |
+----------------------------------------------------+---------------------------------+
| Pending flag from the record alone                 | proved equivalent               |
+----------------------------------------------------+---------------------------------+
| Clamp flag kept through a core reset (bad input)   | fails, as it must               |
+----------------------------------------------------+---------------------------------+

The proof names every readout register, so a register added to the
readout needs its line in the proof, and the proof stays undecided and
the target fails until it has one. The bad input is caught one step after
a reset; a difference that shows only at a slot end lies about 7,700
cycles deep, beyond a bounded run, and that such traces are reachable
under the assumptions rests on the assumptions constraining inputs only.

2.4 Sample widths and counters
------------------------------

The locked bench builds the block at ``SAMPLE_WIDTH`` 16 only, where the
fraction bits F of the transform (specification, section 7.4) are 0. A
counter's reset shows at the ports only after a core reset that follows
counted events, because registers start at 0 in a two-state simulation.
Two own tests at the block's ports cover the other widths and the counters
across core resets. They were written from the specification and the
interface document by an engineer who did not write the RTL, and both run
in ``make ci`` and ``make signoff``, each with its bad input.

``make width-tb`` (``tests/unit/sltx_width_tb.sv``,
``tests/unit/width_tb.sh``) builds the block at each width from 16 to 20,
writes the model's vectors for that width (``model/gen_cases.py --width``,
the six cases of ``tests/cases`` and the three of ``eco/cases``) and plays
every case twice, with the front end always ready and with a seeded random
ready. Every output beat's ``fe_data``, ``fe_sop`` and ``fe_symbol`` and
their order must equal the model's, ``fe_valid`` must stay high inside a
symbol, and a beat must hold still while ``fe_ready`` is low. At the end,
SLOT_COUNT, ERROR_COUNT and STATUS must match the case. At 16 the
vectors must also equal the committed ones. The 90 runs pass on the RTL
and take about one minute on four cores. With F = W + 18 in the butterfly,
every run at 19 and 20 fails (the first beat of ``workload`` at 20 reads
zeros) and every run at 16 to 18 passes, and ``make width-tb-bad`` demands
exactly that. The test does not check the latency, CLAMPED, the interrupts
or COMMIT_DONE, and it plays no ECO 2 case, no encoder gaps and no resets
in traffic. It takes one random seed per width.

``make counter-tb`` (``tests/unit/sltx_counter_tb.sv``,
``tests/unit/counter_tb.sh``) sends seven slots, one at a time, that give
four descriptor errors and three coded-bit errors (a malformed header,
``bits_last`` early and late, ``desc_last`` early, PSFCH entries out of
order) between good slots. After each slot end and the interface
document's bound (section 3.1) it reads SLOT_COUNT, ERROR_COUNT, STATUS
and IRQ_STATUS and the ``irq`` pin. It then asserts ``rst_n`` while
``pclk`` runs, checks that CORE_RESET reads 1 and the counters read 0,
and after the release and the first status transfer that the counters
read 0 and no interrupt bit is set. Three more slots must count 1, 2 and 3
from zero. Last, a core reset of the minimum length in the middle of a
slot with one error of each kind must clear the counts again. The test
runs twice, with zero and with random initial values (seed 7). It holds
the RTL assertions off until the first reset has acted (section 3). Both
runs pass in about 20 seconds with the build. Without the reset of the
coded-bit error counter both fail, and ERROR_COUNT reads 0x00030000 after
the reset where 0 is due (``make counter-tb-bad``). Once-off runs, which are
not kept as targets, also failed with the descriptor error counter's reset
removed, with the slot counter's reset removed and with the register
mirror kept through a core reset. The test does not reach a counter's
wrap, compare sample values, hold the front end back, commit around a core
reset or reset the APB side. It reads CLAMPED only after core resets,
where it must be 0. The rule that the first status transfer after a core
reset sets no interrupt cannot be told apart at the ports while the
counters are right, since old and new counts both read 0 then.

3 Known weaknesses
==================

The weaknesses found so far are listed below. None is hidden by a change of
the design or of the mutant draw.

- The readout rule of the buffer grant (at most five symbols ahead of a
  symbol when its data enter) rests on the argument of the specification,
  section 7.1, and on the runs above. No proof covers every sequence of
  slots, and no run combines a malformed slot with back-pressure and a
  check of the bound, since the bound does not apply under back-pressure.

- Three mutants of sign-off's draw survive on the frozen RTL (runs 010 to
  012: 28 of 30 and 19 of 20 caught), one hand mutant of ECO 1 survived
  its bench, and five hand mutants of ECO 2 survived the block bench. None of them changes an output that the specification
  defines, so no testbench run can catch them. Each is proved equivalent by
  SBY, as listed below. The proofs run in ``make signoff``, not in
  ``make ci``.

  +--------------------------------------+---------------------------------+
  | Survivor                             | Reason                          |
  +======================================+=================================+
  | Mapper's DMRS mask loaded whenever   | Proved equivalent               |
  | no header is taken, in place of at   | (``make formal-dmrs``)          |
  | the take (``sltx_mapper.sv``, 115)   |                                 |
  +--------------------------------------+---------------------------------+
  | Readout select of bank controller 3  | Proved equivalent               |
  | stuck at 1 (``sltx_bank_ctrl.sv``,   | (``make formal-bank``)          |
  | 45)                                  |                                 |
  +--------------------------------------+---------------------------------+
  | Test-mode bypass lost in the reset   | Proved equivalent with every    |
  | of the transform's block-exponent    | core reset at its minimum       |
  | unit (``sltx_reset_sync.sv``, 31)    | length (``make formal-bfp``)    |
  +--------------------------------------+---------------------------------+
  | Mapper reads the intake's live       | Proved equivalent               |
  | PSFCH_SHIFT in place of its slot     | (``make formal-psfch``)         |
  | copy (``sltx_mapper.sv``, 178)       |                                 |
  +--------------------------------------+---------------------------------+
  | Five hand mutants of the readout's   | Proved equivalent               |
  | clamp record (section 2.3)           | (``make formal-clamp``)         |
  +--------------------------------------+---------------------------------+

  The PSFCH_SHIFT proof (``tests/formal/psfch_shift.sby``) takes a lemma
  and an equivalence proof. The lemma takes the intake and the original
  mapper with every other input free and shows with abc pdr that the
  intake's slot value equals the mapper's copy whenever the mapper holds a
  well-formed slot. The earlier reason, that the next header waits for the
  mapper, holds only for well-formed slots: in a malformed PSFCH slot the
  mapper's tail opens at the take, so the next header can be decided while
  the guards are pushed, and the mutant's guard of symbol 12 then carries
  the next slot's shift. A guard run of the mapper alone must find that
  difference, and does. A guard is sent as zeros, so the equivalence proof
  takes two copies of the mapper, grid control and readout and shows by
  k-induction (smtbmc with Yices, depth 3) that every signal through which
  the rest of the block sees them agrees in every step, with strengthening
  assertions that allow the shift to differ only on guard entries and on
  beats of zeros. The intake's other outputs, the engine handshake, the
  banks' read data and the front end's ready are free and shared, which is
  sound because those units see the three only through the compared
  signals. A copy that loads the slot's shift from OUT_SHIFT must fail, and
  fails on the register pair in the first step, not on an output. The
  target takes about ten minutes.

  The DMRS-mask proof (``tests/formal/dmrs_mask.sby``) takes two steps,
  both from a start of zeros and with the mapper behind its clock gate. The
  lemma takes the intake and the original mapper with every other input
  free, and shows with abc pdr that the intake's mask equals the mapper's
  copy whenever the mapper holds a well-formed slot at symbol 12 or below.
  The equivalence proof takes the original mapper and a copy that
  ``tests/formal/mutate.py`` writes from the RTL with the mutant applied,
  gives both the same free inputs, assumes the lemma, and shows by
  k-induction (smtbmc with Yices, depth 3) that every mapper output agrees
  in every step. No sum in its cone is wider than 14 bits. With bit 1 of
  the mask stuck at 0 in place of the mutant, the proof fails in its third
  step. The target takes about 90 seconds.

  The bank-select proof (``tests/formal/bank_select.sby``) also takes two
  steps. Both start from a free state with the reset asserted in the first
  cycle, and every unit stands behind its clock gate as in the top level.
  The lemma takes the mapper, grid control and readout, leaves the intake
  side, the engine handshake, the front end and the resets free, and shows
  by k-induction (smtbmc with Yices, depth 8) that whenever the readout
  requests the banks of a buffer, the grid's owner of that buffer is the
  readout. The engine's ``done`` may be free because a done of any buffer
  at any time only hands that buffer to the readout. The induction rests
  on strengthening assertions: the owners and ready flags follow the buffer
  states, the readout reads only a transformed buffer with no release
  pending, and every buffer has at most one release entry among the
  mapper's pending push, the queue and the readout, after every other
  entry of that buffer. The equivalence proof takes bank controller 3 and
  the mutated copy with the same free inputs, assumes the lemma, and shows
  by k-induction (depth 4) that the clock enable, the SRAM enable and write
  and, while they are used, the row and data agree in every step. Two bad
  inputs must fail. With the select stuck at 0 the equivalence fails in its
  second step. With a grid controller that marks a buffer ready for the
  readout as soon as it is mapped, a bounded run of the lemma's goal alone,
  without the strengthening assertions, fails at step 55 (27 ``clk``
  cycles). The target takes about 13 minutes, nearly all of it in
  that bounded run.

  The lost bypass resets the block-exponent unit from the synchronized
  reset, three ``clk`` cycles after the rest of the engine in test mode.
  The only specified use of ``rst_n`` in test mode is a reset of at least
  16 cycles, and after the third cycle of such a reset both resets act
  together, so the difference is confined to the start of a reset, when the
  engine is idle. Outside the specification, a scan capture with ``rst_n``
  pulsed for fewer than three cycles would clear the unit only in the
  original. The block-exponent proof (``tests/formal/bfp_reset.sby``)
  compares the unit on the core reset with a copy on the mutant's reset,
  which ``mutate.py`` adds to the synchronizer as a second output. One
  transform sequencer drives both behind the engine clock gate, and the
  multiplier products are a free input. This is sound because the
  sequencer, the crossbars, the butterfly and the multipliers never read
  the unit, so both engines hold the same values there. The start state,
  ``test_mode``, ``scan_en`` and the start handshake are free, and every
  ``rst_n`` pulse, the first included, is held low for 16 ``clk`` cycles,
  the minimum length that section 9.2 of the specification sets. The proof
  compares the engine outputs that the unit drives: the exponent while
  ``done`` is high and each write lane while its enable is high. It passes
  by k-induction (smtbmc with Yices, depth 16), with strengthening
  assertions on the synchronizer's history, on the sequencer's read tags
  after a reset and on the samples and half-words on their way to the
  banks. No sum in its cone is wider than 16 bits. With the bypass stuck at
  1 in place of the mutant, so that the unit is reset from the pin three
  cycles before the engine in functional mode, a bounded run fails at step
  55 (28 ``clk`` cycles), where the copy is cleared while the sequencer
  gathers. It fails on a strengthening assertion and not on an output,
  because the first wrong write comes only in the second pass, about 550
  cycles in. A bounded run toward that depth with abc bmc3 was stopped at
  step 67 of about 1,100 after 80 seconds, each step slower than the one
  before. The target takes about three minutes.

  Earlier draws left other survivors of the same kinds (loading
  ``pscch_3sym`` or ``pscch_end`` when no header is taken, the core reset's
  bypass seen only in ``fe_data`` while ``fe_valid`` is low).
- The four-state Icarus run treats ``if (X)`` as false, so a missing reset
  whose register only steers a branch can pass it. Removing the reset of
  the skid buffer's count still passes.
- The RTL assertions are disabled by the synchronized reset, which rises
  only after three edges. From an all-ones start, an assertion of the bit
  window fires in the first cycles, before reset acts. Sign-off's gate-level
  runs carry no assertions and are not affected.
- The counter test's APB master leaves one idle ``pclk`` cycle between
  accesses, so its read "one ``pclk`` cycle after CORE_RESET reads 1" comes
  three cycles after the STATUS sample, where APB allows two.
- A clear of IRQ_STATUS in the same ``pclk`` cycle as a setting event is
  checked only statistically from the pins.
- The flow's global-route estimate read some clock branches up to 20 ps
  late against sign-off's extraction once the gate clones drove their
  registers. Setup and hold on such paths are brought to their aims only by
  the threshold-voltage ECO after routing (``flow/eco_timing.tcl``), which
  times the flow's own extraction, not sign-off's.
- The header-edge COMMIT is tested at two placements, not swept;
  PSFCH_SHIFT under random back-pressure, with a starved encoder and in a
  malformed slot is not tested, and its bit 4 reaches a PSFCH slot only
  through a symbol of zeros. The two ways in which release 1.1 software
  writes OUTPUT are described in the interface document, not tested on the
  model.
- The constant register bits were removed in the RTL of release 2.0
  (specification, section 10.4). No proof compares the changed mapper or
  framer with its release 1.2 form; the locked bench and sign-off's ``rtl``
  on the new RTL cover them. The twiddle product's change is proved
  (``make formal-cmul``), bounded over a pipeline without feedback.
- The spare cells have not been used: no trial metal-only change on
  release 2.0 was made, so the connection rules of the specification,
  section 10.8 (clock from a leaf, a cut chain link, hold with the group's
  delay cells) are not yet shown under sign-off's ``base_layers`` keep.
  No digest of the base layers was recorded for the next change.
- The flow's sizing of the delay cells judges only each cell's own loads;
  in ECO 1's trial a smaller cell sped a neighbouring data path from
  +13.1 to +2.1 ps on the flow's extraction. The ECO's repair ends with a
  hold pass that mends such paths; the base flow has no such pass.
