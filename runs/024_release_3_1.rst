.. ============================================================================
.. 024_release_3_1.rst  Release 3.1 with the readout rule of the grant
.. ============================================================================

=====================================================================
Run 024: release 3.1, latency after a malformed slot
=====================================================================

The locked bench of release 3.1 checks the latency bound in its ``errors``
and ``starve`` runs, and both failed on release 3.0's RTL:

::

    fail run/test=starve,seed=2: BENCH FAIL [starve] 253141.301 ns: latency record 24,
         first output beat 23040 in symbol 0: 3888 cycles, above 3600
    fail run/test=errors: BENCH FAIL [errors] 164529.301 ns: latency record 0,
         first output beat 7680 in symbol 0: 4819 cycles, above 3600

The mapper counts a malformed slot as a slot's tail, so the next header
is taken while the 14 guard entries are still being pushed. Once they are
pushed, the mapper asks for a buffer for the next slot's symbol 1, and
the grid controller granted it on the buffer state and the transform's end
alone. The walk, and with it the intake of the symbol's coded bits, starts
at the grant, while the readout queue still held up to eight guard
entries of 548 beats, so the symbol's AGC copy came out more than 4,000
cycles after its last coded bit. A normal slot leaves at most three
entries waiting when the mapper asks, which a transform outlasts.

The grid controller now grants a buffer only while at most four entries
wait in the readout queue (``0b8a6bf``). The mapper pushes a symbol's
guards ahead of its request and nothing between the grant and the
symbol's own entries, so the readout then has at most five symbols ahead
of the symbol, 2,780 beats, which ends before the symbol's own transform
(specification, sections 7.1 and 8.1). A probe build of the locked bench
(scratch, not committed) counted the entries waiting at each request: at
most two or three in the runs without a malformed slot, so the rule held
no request there, and one hold of 2,176 cycles in each of ``errors``,
``slots`` and ``starve`` (8,153 cycles in ``stalls``, under back-pressure).

+---------------------------------+---------------+---------------+
| Latency, worst                  | Release 3.0   | Release 3.1   |
+=================================+===============+===============+
| ``errors``                      | 4,819 (fail)  | 3,523         |
+---------------------------------+---------------+---------------+
| ``starve``, seed 2              | 3,888 (fail)  | 3,522         |
+---------------------------------+---------------+---------------+
| ``slots``                       | 3,523         | 3,523         |
+---------------------------------+---------------+---------------+
| ``workload``; symbol period     | 3,495; 3,082  | 3,495; 3,082  |
+---------------------------------+---------------+---------------+
| ``make latency-tb``             | 4,918 (fail)  | 3,522         |
+---------------------------------+---------------+---------------+

The release 3.0 column of the own test is its bad input, the grant in its
earlier form (``tests/cases/bad/latency_bad.patch``).

Layout
======

The block was laid out again from the RTL in a clean clone of ``0b8a6bf``
with an empty build folder (``make final NUM_CORES=8``), with the flow of
release 3.0 unchanged. Synthesis gave 56,474 cells at sign-off's count,
47.9% of the core with the SRAMs. Global route read setup +21.2 ps and hold
+12.6 ps with no overflow, and detailed route ended with no marker after
seven passes. The views were written (``make -j 4 handoff``) and committed
(``57df8cb``), and ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``
rebuilt nothing and gave SIGNOFF FAIL on one goal, with every other check
passing:

::

    FAIL  goals        12 of 13 items passed, 0 s
            fail clock_skew_ns: 0.09695 (at most 0.066)

Sign-off's arrivals at SS spread from 214.6 ps (``u_bank6.capture_data``,
under a clone of five registers beside the SRAM column) to 311.5 ps
(``u_readout.fifo``, 60 registers above 300 ps, under a branch with four
balancing buffers). The tree builder balances at the clock gates' inputs
and leaves the clones' nets alone, so a clone's delay, from 20 to 45 ps
with its load, and the routed wires are not balanced. Run 023 had come out
at 63.8 ps with the same flow.

The final stage now swaps clock buffers and gates between threshold
flavours of one footprint before the data-path threshold ECO
(``flow/eco_clock.tcl``, ``1aadd24``). In a session with the slow corner
alone and the flow's own extraction, it takes the earliest and the latest
register in turn and tries the cells of its tree path from the register
up, slower flavours for the earliest and faster ones for the latest,
keeping a swap only where it narrows the spread. Placement and routing do
not change. On run 024's routed database it made 37 swaps:

::

    [INFO FLW-0193] eco clock: 37 swaps, spread at SS 97.8 ps before, 52.6 ps after

In the same clone ``make final`` redid only the final stage, the views
were written again and committed (``c42ea59``), and ``make signoff
NUM_CORES=8 SIGNOFF_RECORD=--record`` rebuilt nothing and gave SIGNOFF
PASS for ``sltx`` (29 checks). In both record runs every own check passed
but ``make model-check``, which could not start because pytest was not
installed on the machine::

    /root/.pyenv/versions/3.11.7/bin/python3: No module named pytest
    make[1]: *** [verify.mk:14: model-check] Error 1

It passed (27 tests) once pytest was installed, before the release run. At
``d27d59d``, which holds the record, ``make signoff NUM_CORES=8
SIGNOFF_RECORD=--release`` gave SIGNOFF PASS (30 checks: rebuilt 10 of
10, record 17 of 17, goals 13 of 13), every own check passing, so release
3.1 is commit ``d27d59d``.

Results
=======

The targets of the specification, section 10.10, against release 3.0's
figures, the first record run and the record run are listed below.

+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Figure                     | Target             | 3.0 (run 023)          | 3.1, first record    | 3.1, record            |
+============================+====================+========================+======================+========================+
| Bench; symbol period;      | pass; 3,100; 3,600 | 16 of 16; 3,082; 4,819 | 16 of 16; 3,082;     | 16 of 16; 3,082; 3,523 |
| latency, worst over the    | cycles             | (unchecked then)       | 3,523                |                        |
| checking runs              |                    |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Setup, func at SS / TT /   | at least 0, aim    | +22.5 / +97.9 / +135.8 | +21.3 ps at SS       | +21.2 / +103.7 /       |
| FF                         | +15 ps at SS       | ps                     |                      | +146.5 ps              |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Hold, func / shift at FF   | at least 0, aim    | +12.4 / +12.4 ps       | +10.9 ps             | +12.3 / +12.3 ps       |
|                            | +10 ps             |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Scan capture hold, SS / FF | at least 0         | +68.7 / +30.7 ps       | pass                 | +66.1 / +28.7 ps       |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Clock skew; insertion at   | 66; 285; 60 ps     | 63.8; 264.2; 40.3 ps   | 96.9 (miss); 270.8;  | 52.9; 270.5; 37.9 ps   |
| SS; clock slew             |                    |                        | 37.8 ps              |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Power; clock power (TT,    | 79.4; 10.0 mW      | 76.8; 7.3 mW           | 76.3 mW              | 76.3; 7.2 mW           |
| workload)                  |                    |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| IR drop                    | 3%, 3.34 mW SRAMs  | 1.82%                  | pass                 | 1.82% (12.7 mV)        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| SLVT share                 | 32%                | 14.12%                 | 10.30%               | 10.33%                 |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Placed cells; hold buffers | 61,000; 2,700      | 58,835; 1,694          | 58,791; 1,820        | 58,791; 1,820          |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Synthesized, on the frozen | 50%                | 48.0%                  | 47.9%                | 47.9%                  |
| core                       |                    |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Spares: largest distance,  | 21 / 12 um         | 19.59 / 11.36 um       | 19.59 / 11.24 um     | 19.59 / 11.24 um       |
| whole block / west         |                    |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| Chains                     | six within one     | 1,227 x 2, 1,226 x 4   | 1,227 x 2, 1,226 x 4 | 1,227 x 2, 1,226 x 4   |
|                            | flop               |                        |                      |                        |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| rtl, equiv; coverage;      | every register;    | pass (7,364); 97.9 /   | pass                 | pass (7,364); 98.0 /   |
| mutants                    | 90%; locked bars   | 96.2%; 28/30, 19/20    |                      | 96.0%; 28/30, 19/20    |
+----------------------------+--------------------+------------------------+----------------------+------------------------+
| DRC, LVS, layers, abstract | pass; equal to 1.1 | pass; equal            | pass; equal          | pass; equal            |
+----------------------------+--------------------+------------------------+----------------------+------------------------+

The first record's figures come from its summary lines, since the record
run's report was written over; only setup, hold, skew, power and the
cell counts were kept from it. The clock ECO changed the skew by 44 ps and
moved setup at SS by 0.1 ps and hold at FF by +1.4 ps. The data-path
threshold ECO made the same 12 swaps towards SLVT and one towards RVT in
both passes.

Not run
=======

- No proof of the readout rule over every sequence of slots; the rule
  rests on the argument of the specification, section 7.1, the locked
  bench and the own latency test.
- The data-path threshold ECO reports a worst setup of about -364 ps after
  its swaps in its two-corner session, where a fresh SS session of the
  final database reads +17.5 ps; the cause was not found.
- No top holding the abstract was built, and no scan patterns were
  generated for the new chains.
- The SRAM paths rest on the typical view with a 10% derate.
