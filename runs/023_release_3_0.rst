.. ============================================================================
.. 023_release_3_0.rst  Release 3.0 at 813.8 ps in a clean clone
.. ============================================================================

=====================================================================
Run 023: release 3.0, the 1,228.8 MHz speed grade
=====================================================================

Run 023 builds release 3.0 in a clean clone of commit ``807edbf`` with an
empty build folder (``make final NUM_CORES=8``), with the two fixes of run
022: the clock tree's fixed buffer distance and shorter trunk, and the
limit of 64 loads a net. ``make -j 4 handoff`` then wrote the views, which
were committed (``9c9993d``), and in the same clone ``make signoff
NUM_CORES=8 SIGNOFF_RECORD=--record`` rebuilt nothing (rebuilt 10 of 10)
and gave SIGNOFF PASS for ``sltx`` (29 checks), every own check passing.
At ``b7f5bc0``, which holds the record, ``make signoff NUM_CORES=8
SIGNOFF_RECORD=--release`` in the same clone rebuilt nothing and gave
SIGNOFF PASS (30 checks: rebuilt 10 of 10, record 17 of 17, goals 13 of
13), every own check passing again, so release 3.0 is commit ``b7f5bc0``.
Before the record, the same database was signed off once in a folder of
its own, with the same figures.

Two faults of the hand-off stage showed on the way and were fixed before
the views were committed. The timing-view sessions read a copy of the SDC
under ``build/handoff``, which could not find the period file beside it,
so the Makefile now exports ``SLTX_ROOT``. The stand-alone SDC could not
stand alone with the period file's lookup in it, so ``flow/write_sdc.tcl``
writes the period's value in its place.

Results
=======

The targets of the specification, section 10.10, against release 2.0's
figures and those of the record run are listed below.

+-----------------------------------+--------------------+------------------+----------------------------+
| Figure                            | Target             | 2.0 (run 019)    | 3.0 (run 023)              |
+===================================+====================+==================+============================+
| Period                            | 813.8 ps           | 904 ps           | 813.8 ps                   |
+-----------------------------------+--------------------+------------------+----------------------------+
| Bench; symbol period; latency     | pass; 3,100; 3,600 | pass; 3,082;     | 16 of 16; 3,082; 3,495     |
|                                   | cycles             | 3,495            | (3,523 over all runs)      |
+-----------------------------------+--------------------+------------------+----------------------------+
| Setup, func at SS / TT / FF       | at least 0, aim    | +27.0 ps at SS   | +22.5 / +97.9 / +135.8 ps  |
|                                   | +15 ps at SS       |                  |                            |
+-----------------------------------+--------------------+------------------+----------------------------+
| Hold, func / shift at FF          | at least 0, aim    | +13.0 / +13.0 ps | +12.4 / +12.4 ps           |
|                                   | +10 ps             |                  |                            |
+-----------------------------------+--------------------+------------------+----------------------------+
| Scan capture hold, SS / FF        | at least 0         | +79.1 / +35.3 ps | +68.7 / +30.7 ps           |
+-----------------------------------+--------------------+------------------+----------------------------+
| Clock skew; insertion at SS;      | 66; 285; 60 ps     | 57.0; 296.7;     | 63.8; 264.2; 40.3 ps       |
| clock slew                        |                    | 38.3 ps          |                            |
+-----------------------------------+--------------------+------------------+----------------------------+
| Power; clock power (TT, workload) | 79.4; 10.0 mW      | 68.4; 6.4 mW     | 76.8; 7.3 mW               |
+-----------------------------------+--------------------+------------------+----------------------------+
| IR drop                           | 3%, 3.34 mW SRAMs  | 1.64%, 3 mW      | 1.82% (12.7 mV)            |
+-----------------------------------+--------------------+------------------+----------------------------+
| SLVT share                        | 32%                | 10.55%           | 14.12%                     |
+-----------------------------------+--------------------+------------------+----------------------------+
| Placed cells; hold buffers        | 61,000; 2,700      | 57,487; 1,430    | 58,835; 1,694              |
+-----------------------------------+--------------------+------------------+----------------------------+
| Synthesized, on the frozen core   | 50%                | 47.9%            | 48.0%                      |
+-----------------------------------+--------------------+------------------+----------------------------+
| Spares: largest distance, whole   | 21 / 12 um         | 19.59 / 11.18 um | 19.59 / 11.36 um           |
| block / west                      |                    |                  |                            |
+-----------------------------------+--------------------+------------------+----------------------------+
| Chains                            | six within one     | 6 x 1,224        | 1,227 x 2, 1,226 x 4       |
|                                   | flop               |                  |                            |
+-----------------------------------+--------------------+------------------+----------------------------+
| rtl, equiv; coverage; mutants     | every register;    | pass; 97.8 /     | pass (7,364 registers);    |
|                                   | 90%; locked bars   | 96.0%; 28/30,    | 97.9 / 96.2%; 28 of 30,    |
|                                   |                    | 19/20            | 19 of 20                   |
+-----------------------------------+--------------------+------------------+----------------------------+
| DRC, LVS, layers, abstract        | pass; equal to 1.1 | pass; equal      | pass; equal                |
+-----------------------------------+--------------------+------------------+----------------------------+

Synthesis gave 56,822 cells at sign-off's count (56,830 in the flow's
report) and 7,364 registers. The placed block holds 58,835 cells, 555
more than run 022's first pass. The nets above 64 loads are now split by
buffers and the new tree changes the repair after it; the share of each
was not counted.

Worst paths
===========

The worst path of each check at SS and FF, from sign-off's tables, is
listed below against release 2.0's (run 019).

+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| Check             | 2.0         | Worst path in 2.0                     | 3.0         | Worst path in 3.0                      |
+===================+=============+=======================================+=============+========================================+
| func setup SS     | +27.0 ps    | engine tags to the write crossbar     | +22.5 ps    | engine tags to the butterfly sums      |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| func hold SS      | +37.4 ps    | block-exponent store to the engine's  | +37.3 ps    | engine store delay to its neighbour in |
|                   |             | store delay                           |             | the chain                              |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| func setup FF     | +189.0 ps   | ``fe_ready`` to the readout's output  | +135.8 ps   | ``fe_ready`` to ``fe_data[114]``       |
|                   |             | register                              |             |                                        |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| func hold FF      | +13.0 ps    | bank 7 SRAM read register to its      | +12.4 ps    | engine store delay to its neighbour in |
|                   |             | neighbour                             |             | the chain                              |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| shift setup SS    | +4,972.9 ps | ``rst_n`` to an engine gate enable    | +5,059.5 ps | ``rst_n`` to a bank 7 SRAM gate enable |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| shift hold SS     | +37.4 ps    | as func                               | +37.3 ps    | as func                                |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| shift setup FF    | +5,399.1 ps | ``rst_n`` to an engine gate enable    | +5,444.6 ps | ``rst_n`` to an engine gate enable     |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+
| shift hold FF     | +13.0 ps    | as func                               | +12.4 ps    | as func                                |
+-------------------+-------------+---------------------------------------+-------------+----------------------------------------+

Clock tree and correlation
==========================

The trunk holds three buffers and every path below it three more, and the
mean insertion at SS is 264.2 ps, 32.5 ps below release 2.0's. The
tree step read 276.9 ps, 12.7 ps above sign-off, where run 022's tree
step read 4.0 ps above (302.0 against 298.0 ps). The APB test branch
arrives 7.0 ps ahead of its target at the tree step.

On the same endpoints the flow read setup after global route 15.2 ps
below sign-off on average (up to 35.3 ps below, at most 1.8 ps above),
and hold 0.2 ps above on average (at most 0.7 ps above). After detailed
route and the threshold ECO (nine swaps towards SLVT) the flow's own
extraction read +18.6 / +12.4 ps against sign-off's +22.5 / +12.4 ps. No
endpoint read more than 5 ps kinder in the flow than at sign-off, so the
flow's RC was not changed.

Not run
=======

- No top holding the abstract was built, and no scan patterns were
  generated for the new chains.
- The SRAM paths rest on the typical view with a 10% derate.
- No register stage was added, so the cycle-budget exceptions of the
  release plan were not exercised (run 022).
