.. ============================================================================
.. 015_release.rst  Release 1.0 build and sign-off
.. ============================================================================

=================================
Run 015: release 1.0 of SLTX
=================================

Run 015 built the block from a clean clone with an empty build folder and
signed it off with sign-off's ``--release`` bar. It is the final run of
the closure (runs 013 and 014) and the release of the hand-off views.

Steps
=====

The clone was made from commit ``f1300a2``, and every step below ran in it
at ``NUM_CORES=8``.

1. ``make final handoff`` built every stage from synthesis to GDS. The
   hand-off step, which wrote one timing model at a time, was stopped
   during the first and restarted as ``make -j 6 handoff``, so that the six
   models were written in sessions side by side.
2. The abstract and the six timing models were copied into ``views/`` and
   committed (``eb4956a``). The clone was moved to that commit.
3. ``make signoff SIGNOFF_RECORD="--record --release"`` stopped at once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   Its own checks were stopped too.
4. ``make signoff-run SIGNOFF_RECORD=--record`` gave SIGNOFF PASS (29
   checks) and wrote ``runs/signoff.csv``, committed as ``845059f``. The
   clone was moved to that commit.
5. ``make signoff SIGNOFF_RECORD=--release`` gave the verdict below and ran
   every own check.

No flow input changed between ``f1300a2`` and ``845059f``, so steps 3 to 5
rebuilt nothing; the content stamps and the hand-off files were up to
date, and make printed no changed stamp. Release 1.0 is commit
``845059f``.

Verdict
=======

The verdict of step 5 was::

    SIGNOFF PASS sltx: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed on all seven committed views, and ``record`` on all 17
figures.

Figures
=======

The closure's aims and the main figures against run 011 are listed below.

+--------------------------------------+------------------+------------------+
| Figure                               | Run 011          | Run 015          |
+======================================+==================+==================+
| Setup, func SS                       | +19.8 ps         | +23.2 ps         |
+--------------------------------------+------------------+------------------+
| Hold, func SS / TT / FF              | +35.3 / +19.1 /  | +35.2 / +24.4 /  |
|                                      | +5.0 ps          | +13.2 ps         |
+--------------------------------------+------------------+------------------+
| Hold, shift FF                       | +5.0 ps          | +13.2 ps         |
+--------------------------------------+------------------+------------------+
| Worst hold endpoint at FF            | APB status send  | bank 2 SRAM data |
|                                      | register         | input (estimate) |
+--------------------------------------+------------------+------------------+
| Placed cells without taps and fill   | 69,309           | 64,391           |
+--------------------------------------+------------------+------------------+
| Hold buffers                         | 13,730           | 8,545            |
+--------------------------------------+------------------+------------------+
| Synthesized cells / registers        | 56,857 / 7,458   | 56,533 / 7,316   |
+--------------------------------------+------------------+------------------+
| Cell area, utilization routed        | 8,901 um2, 54.6% | 8,683 um2, 53.8% |
+--------------------------------------+------------------+------------------+
| Clock insertion, clk func SS / TT /  | 396.4 / 297.2 /  | 309.3 / 234.7 /  |
| FF                                   | 241.5 ps         | 192.9 ps         |
+--------------------------------------+------------------+------------------+
| Clock skew, port skew                | 57.0, 35.2 ps    | 74.2, 40.4 ps    |
+--------------------------------------+------------------+------------------+
| Clock slew (limit 60 ps)             | 45.1 ps          | 28.4 ps          |
+--------------------------------------+------------------+------------------+
| Power, workload at TT (clock)        | 71.5 mW (7.8)    | 75.4 mW (12.2)   |
+--------------------------------------+------------------+------------------+
| IR drop, worst rail                  | 1.82%            | 1.69%            |
+--------------------------------------+------------------+------------------+
| Wire length, router markers, DRC     | 321,895 um, 0, 0 | 318,489 um, 0, 0 |
+--------------------------------------+------------------+------------------+
| Scan chains                          | 6 x 1,242        | 2 x 1,219,       |
|                                      |                  | 4 x 1,218        |
+--------------------------------------+------------------+------------------+

The worst path of each check in each mode at SS and FF, from sign-off's
endpoint lists, was::

    func  SS setup    +23.2 ps  u_engine.u_ctrl.tags[33]/QN -> u_engine.u_read_crossbar.held[55]/D
    func  SS hold     +35.2 ps  u_engine.sum_delay[18]/QN -> u_engine.sum_delay[50]/D
    func  FF setup   +201.7 ps  fe_ready -> u_readout.fe_data[106]/D
    func  FF hold     +13.2 ps  u_bank2.sram_data[28]/QN -> u_bank2.u_sram.u_macro/wd_in[28]
    shift SS setup  +4968.5 ps  rst_n -> u_gate_engine.u_icg_17/ENA
    shift SS hold     +35.2 ps  u_engine.sum_delay[18]/QN -> u_engine.sum_delay[50]/D
    shift FF setup  +5357.3 ps  rst_n -> u_gate_engine.u_icg_17/ENA
    shift FF hold     +13.2 ps  u_bank2.sram_data[28]/QN -> u_bank2.u_sram.u_macro/wd_in[28]

Every aim of the closure is met: hold at FF is at least +10 ps, setup at
SS at least +15 ps, and the block has 4,918 fewer placed cells than in run
011. The clock gate clones and the buffers below them raised clock power
by 4.4 mW, which is the main cost of the new tree. The worst hold endpoint
is now an SRAM data input, whose hold time rests on the SRAM's typical
view, so that figure is an estimate.

``rtl`` paired every register of the final netlist by name. It noted 53
registers behind ``[[retimed]]`` that the random cycles never changed and
151 of 23,476 compare points that rest on random cycles rather than a
proof.

Own checks
==========

The own checks of step 5 are listed below with their results.

+--------------------------+--------------------------------------------------+
| Check                    | Result                                           |
+==========================+==================================================+
| ``check-x``              | pass                                             |
+--------------------------+--------------------------------------------------+
| ``check-scan``           | pass, six chains of 1,218 or 1,219 flops         |
+--------------------------+--------------------------------------------------+
| ``check-layers``         | pass, no M8, M9, V7 or V8 shape in GDS and LEF   |
+--------------------------+--------------------------------------------------+
| ``check-vt``             | pass, SLVT 12.15%                                |
+--------------------------+--------------------------------------------------+
| ``check-capture``        | pass, hold between the domains +45.4 ps SS,      |
|                          | +17.8 ps FF                                      |
+--------------------------+--------------------------------------------------+
| ``check-floorplan``      | pass, frozen die, 47.9% synthesized, chains of   |
|                          | 1,219, 1,219 and four of 1,218 flops             |
+--------------------------+--------------------------------------------------+
| ``check-views``,         | pass, port timing within 0.1 ps at SS; the       |
| ``check-views-bad``      | renamed pin is caught                            |
+--------------------------+--------------------------------------------------+
| ``formal-dmrs``,         | every proof passes and every bad input fails     |
| ``formal-bank``,         |                                                  |
| ``formal-bfp``           |                                                  |
+--------------------------+--------------------------------------------------+

The strap shares of the floorplan step were 8.9% of the M6 tracks and 6.5%
of the M7 tracks.

Not run
=======

The release did not run the TT and FF timing models against the block's
own timing (their pins were compared), a top holding the abstract, or a
second build of ``845059f`` from its own clean clone; the design rests on
the one build of ``f1300a2``, whose flow inputs ``845059f`` keeps.
