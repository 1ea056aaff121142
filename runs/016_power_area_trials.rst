.. ============================================================================
.. 016_power_area_trials.rst  Trials toward release 1.1
.. ============================================================================

==============================================
Run 016: power and area trials for release 1.1
==============================================

Release 1.0 (run 015) placed 64,391 cells, 8,545 of them hold buffers, and
drew 75.4 mW at TT on the workload, 12.2 mW of it in the clock. Run 016
tried the three changes of release 1.1 one after another, judged each at
the tree and at global route, and routed two candidates through sign-off.
The RTL stayed at its frozen state. Trials a to c started from run 015's
placement (synthesis as in release 1.0). Trials d, f and g started from the
placement of trial e, a clean clone of ``c120bf2`` built from synthesis with
the two register bits kept for the ``rtl`` proof. Every session ran at a
fixed thread count.

Causes
======

Sign-off's power report of run 015 put 11.1 of the 12.2 mW of clock power
in 1,190 BUFx12f, 6.6 mW of it internal. The tree step's log shows why:
the tree builder gave each of the 320 gate clones a tree of its own, three
BUFx12f below each, and clustered the clones four at a time over up to
84 um::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.
    [INFO CTS-0018]     Created 3 clock buffers.

Each hold buffer of run 015 was followed from its output to the pin that
it protects, with sign-off's FF parasitics and the shift constraints. Of
7,304 shift paths, 4,225 ran from a flop on one clock leaf to a flop on
another and took 1.12 buffers each. The 3,079 paths within one leaf still
took 0.57 each: their direct slack at sign-off was about 22 ps (median),
and the flow repaired every hold path to 19 ps above the uncertainty with
BUFx2 cells of about 15 ps at FF.

Changes
=======

- Gate clones drive their registers themselves (``flow/pre_cts.tcl``).
  Registers are halved until a part's estimated load fits the largest
  clone, and each clone is the smallest ICG that meets the delay and slew
  limits; the tree builder leaves the clones' nets alone. Each SRAM gets
  its own ICGx8DC clone at its clock pin.
- Chains are stitched again after the tree (``flow/scan_restitch.tcl``):
  leaves are dealt to the six chains west to east, APB leaves first in
  chain 0, and each chain follows its leaves.
- Hold repair uses the RVT delay cells HB1xp67 to HB4xp67 and sets each to
  the smallest size that keeps its margin (``flow/hold_repair.tcl``).
- The test clock mux may tap the tree above its delay chain; trial a found
  the mux input 96 ps late against its target at SS even with the whole
  chain removed.

Trials
======

The trials and their global-route figures from the flow's own timing are
listed below. Hold cells are counted by ``scripts/hold_classes.tcl``.

+-------+------------------------------------------+----------+----------+--------+--------+---------+
| Trial | Change against the trial before          | Setup    | Hold     | Hold   | Scan   | Placed  |
|       |                                          | (flow)   | (flow)   | cells  | inputs | cells   |
+=======+==========================================+==========+==========+========+========+=========+
| 016a  | clones drive their registers, chains by  | +26.1 ps | +19.0 ps | 4,001  | 3,349  | 58,743  |
|       | leaf, delay cells; hold margin 19 ps on  |          |          |        |        |         |
|       | every path                               |          |          |        |        |         |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016b  | shift paths within a leaf to 14 ps; test | +26.2 ps | +13.2 ps | 1,673  | 357    | 56,399  |
|       | clock tapped above its chain             |          |          |        |        |         |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016c  | 016b with the clones clustered six at a  | tree     | tree     | 1,407  | 295    | 56,090  |
|       | time within 25 um (tree only)            | only     | only     | (tree) | (tree) | (tree)  |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016e  | 016b from synthesis with the register    | +22.8 ps | +12.9 ps | 1,651  | 374    | 57,079  |
|       | bits kept (clean clone of ``c120bf2``)   |          |          | final  | final  | final   |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016d  | 016e's placement; clone loads for 30 ps  | +20.8 ps | +14.0 ps | 3,176  | 1,861  | 58,674  |
|       | at TT; shift margin 16 ps                |          |          |        |        |         |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016f  | 016d with chains far to near in a leaf;  | +21.3 ps | +12.0 ps | 3,132  | 1,786  | 58,626  |
|       | hold margin 20 ps                        |          |          |        |        |         |
+-------+------------------------------------------+----------+----------+--------+--------+---------+
| 016g  | 016f with scan inputs on buffered        | +21.2 ps | +12.0 ps | 2,988  | 1,644  | 58,486  |
|       | outputs (632 of them)                    |          |          |        |        |         |
+-------+------------------------------------------+----------+----------+--------+--------+---------+

Global routing had no overflow in any trial. Trial c clustered the clones
more tightly but spread the registers' latency at SS over 64.8 ps against
57.1 ps in trial a, so it was not routed.

Sign-off of the routed trials
=============================

Trials b (from run 015's placement) and e (from synthesis) were routed and
signed off; b with the timing, power, clock and layout checks only, e with
the whole configuration. Trial e failed only ``rebuilt`` and ``record``,
since its committed views and record were release 1.0's. The figures are
listed below.

+------------------------------------+--------------+--------------+--------------+
| Figure                             | Run 015      | Trial b      | Trial e      |
+====================================+==============+==============+==============+
| Placed cells                       | 64,391       | 56,399       | 57,079       |
+------------------------------------+--------------+--------------+--------------+
| Power at TT on the workload        | 75.4 mW      | 68.5 mW      | 68.5 mW      |
+------------------------------------+--------------+--------------+--------------+
| Clock power at TT                  | 12.2 mW      | 6.1 mW       | 6.3 mW       |
+------------------------------------+--------------+--------------+--------------+
| Clock skew / port skew             | 74.2 /       | 58.2 /       | 55.2 /       |
|                                    | 40.4 ps      | 22.7 ps      | 27.8 ps      |
+------------------------------------+--------------+--------------+--------------+
| Clock slew at TT (limit 60 ps)     | 28.4 ps      | 55.4 ps      | 47.0 ps      |
+------------------------------------+--------------+--------------+--------------+
| Clock insertion at SS              | 309.3 ps     | 290.4 ps     | 278.1 ps     |
+------------------------------------+--------------+--------------+--------------+
| Setup, func SS                     | +23.2 ps     | +19.4 ps     | +14.9 ps     |
+------------------------------------+--------------+--------------+--------------+
| Hold, func and shift FF            | +13.2 ps     | +12.0 ps     | +10.8 ps     |
+------------------------------------+--------------+--------------+--------------+
| Static IR drop, worst rail         | 1.69%        | 2.05%        | 1.64%        |
+------------------------------------+--------------+--------------+--------------+
| ``rtl`` compare points on random   | 151          | not run      | none         |
| cycles                             |              |              |              |
+------------------------------------+--------------+--------------+--------------+

The worst path of each check in each mode at SS and FF of trial e
(``scripts/worst_paths.py``) was::

    func  SS setup     +14.9 ps  u_engine.u_ctrl.tags[178] -> u_engine.u_write_crossbar.write_data[9]
    func  SS hold      +33.6 ps  u_engine.u_ctrl.tags[117] -> u_engine.u_ctrl.write_row[21]
    func  FF setup    +203.5 ps  fe_ready -> u_readout.fe_data[110]
    func  FF hold      +10.8 ps  u_bank6.sram_data[28] -> u_bank6.u_sram.u_macro
    shift SS setup   +4953.2 ps  rst_n -> u_gate_engine.u_icg_3
    shift SS hold      +33.6 ps  u_engine.u_ctrl.tags[117] -> u_engine.u_ctrl.write_row[21]
    shift FF setup   +5377.4 ps  rst_n -> u_gate_engine.u_icg_3
    shift FF hold      +10.8 ps  u_bank6.sram_data[28] -> u_bank6.u_sram.u_macro

Trial b's were::

    func  SS setup     +19.4 ps  u_readout.stage_beat[3][6] -> u_readout.fifo[0][103]
    func  SS hold      +23.0 ps  u_grid.bank_owner[3] -> u_bank2.sram_data[60]
    func  FF setup    +204.5 ps  fe_ready -> u_readout.fe_data[114]
    func  FF hold      +12.0 ps  u_engine.u_cmul_2.product[14] -> u_engine.u_cmul_2.stage2_real[14]
    shift SS setup   +4975.5 ps  rst_n -> u_gate_engine.u_icg
    shift SS hold      +23.0 ps  u_grid.bank_owner[3] -> u_bank2.sram_data[60]
    shift FF setup   +5363.1 ps  rst_n -> u_gate_engine.u_icg
    shift FF hold      +12.0 ps  u_engine.u_cmul_2.product[14] -> u_engine.u_cmul_2.stage2_real[14]

Trial e missed the setup aim of +15 ps by 0.1 ps. The flow read its worst
endpoint at +37.6 ps at global route: the capture branch through
``clkbuf_3_7_0_clk_trunk_3_net`` (14 loads) read 55.8 fF and 22 ps later in
the flow's estimate than in sign-off's extraction, so no margin of the
flow below 38 ps would have repaired that path.

Correlation
===========

The tree changed, so the gap between the flow and sign-off was measured
again with ``scripts/correlate.tcl`` on trials b and e: the flow's
sessions on the tree's and the global route's databases against sign-off's
extraction of the routed design, endpoint by endpoint. The results are
listed below.

+----------------------------------------+---------------------+---------------------+
| Class, over the 200 worst at sign-off  | Trial b             | Trial e             |
+========================================+=====================+=====================+
| Hold at FF, shift paths, estimate      | mean +0.7, at most  | mean +0.7, at most  |
| after the tree                         | +5.4 ps             | +6.7 ps             |
+----------------------------------------+---------------------+---------------------+
| Hold at FF, other paths, global route  | mean +2.9, at most  | not measured        |
|                                        | +9.8 ps             |                     |
+----------------------------------------+---------------------+---------------------+
| Setup at SS, global route              | mean +11.0, at most | mean +3.2, at most  |
|                                        | +58.1 ps            | +42.0 ps            |
+----------------------------------------+---------------------+---------------------+
| Worst sign-off slack below the flow's  | setup 0.6, hold 3.7,| setup 5.1, hold 8.2,|
| margin                                 | shift paths 2.0 ps  | shift paths 2.0 ps  |
+----------------------------------------+---------------------+---------------------+

A positive gap is the flow reading more slack than sign-off. Paths with a
large gap read far above the margin in the flow, so the margin does not
bind them. The margins for release 1.1 (``flow/config.mk``) are the aims
plus the largest shortfall of the last row, rounded up: setup 21 ps, hold
19 ps, shift paths within a leaf 14 ps (aim 10, shortfall 2.0 ps, and
2 ps more for the per-path spread). Trials d, f and g held the shift paths
to 16 ps, the aim plus the largest single-path gap of trial b, which tripled
their hold cells to 1,644 to 1,861.

Hold cells at two corners
=========================

``scripts/delay_cells.tcl`` timed the hold cells of trial e in ``func`` on
sign-off's parasitics. The results are listed below. The BUFx2 cells come
from the repair after global routing, which keeps the platform's don't-use
list.

+-------------+-------+-------------------+-------------------+------------------+-------------------+
| Cell        | Count | Delay SS mean /   | Delay FF mean /   | Output slew max  | Setup through it, |
|             |       | max               | max               | SS / FF          | worst at SS       |
+=============+=======+===================+===================+==================+===================+
| HB1xp67_R   | 763   | 52.9 / 89.3 ps    | 23.4 / 37.6 ps    | 139.0 / 58.3 ps  | +580.7 ps         |
+-------------+-------+-------------------+-------------------+------------------+-------------------+
| HB2xp67_R   | 149   | 73.1 / 103.6 ps   | 32.6 / 45.8 ps    | 125.5 / 53.5 ps  | +706.5 ps         |
+-------------+-------+-------------------+-------------------+------------------+-------------------+
| HB3xp67_R   | 243   | 84.6 / 129.8 ps   | 37.2 / 58.3 ps    | 124.6 / 54.6 ps  | +361.0 ps         |
+-------------+-------+-------------------+-------------------+------------------+-------------------+
| HB4xp67_R   | 421   | 110.2 / 157.5 ps  | 48.8 / 71.0 ps    | 108.1 / 48.4 ps  | +361.0 ps         |
+-------------+-------+-------------------+-------------------+------------------+-------------------+
| BUFx2_R     | 75    | 37.4 / 59.0 ps    | 16.7 / 25.7 ps    | 32.1 / 14.9 ps   | +179.7 ps         |
+-------------+-------+-------------------+-------------------+------------------+-------------------+

A delay cell is about 2.3 times slower at SS than at FF, and no path
through one is within 360 ps of failing setup (180 ps for the BUFx2). Their slews stay far below
the SDC's 320 ps. The delay cells are RVT: trial e's Vt mix was 11,245
LVT, 39,384 RVT and 6,450 SLVT instances, SLVT 11.30% (``make check-vt``).

Trial f at sign-off and the ECO
===============================

Trial f was routed and timed by sign-off (timing, power, clocks and
placement). It failed setup, and hold at FF fell below its aim::

    func  SS setup      -1.5 ps  u_engine.u_ctrl.tags[159] -> u_engine.u_write_crossbar.write_data[17]
    func  FF hold       +7.9 ps  u_readout.stage_beat[2][10] -> u_readout.stage_beat[3][10]

The flow had read that hold path at +28.2 ps at global route: it put the
launching clock 21 ps and the capturing clock 13 ps later than sign-off at
FF, and the launching register's output 5 ps slower. Its clock power was
6.5 mW, its skew 49.9 ps and its clock slew 44.4 ps, so the smaller clone
loads had brought the slew down from trial b's 55.4 ps. The
threshold-voltage ECO (``flow/eco_timing.tcl``) was written against these
paths and tried on trial f's routed database (trial f-eco): on the flow's
own extraction it found setup at -6.4 ps and hold at +8.3 ps, and swapped
nine cells towards SLVT and two towards RVT. Sign-off then read setup
+27.4 ps and hold +12.3 ps at FF.

Not done
========

The main hold class was not correlated on trial e's global route. The
estimate after global routing was not fitted again to the new tree.
