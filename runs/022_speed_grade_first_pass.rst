.. ============================================================================
.. 022_speed_grade_first_pass.rst  Release 3.0: first pass at 813.8 ps
.. ============================================================================

=====================================================================
Run 022: release 3.0, first pass at 813.8 ps and the clock tree
=====================================================================

Release 3.0 moves the core clock from 904 ps to 813.8 ps. Run 022 took
release 2.0's RTL with ECO 2 in it (commit ``2861be4``), synthesized it,
placed and routed it at 813.8 ps on release 2.0's floorplan and settings
in the development build (``NUM_CORES=8``), and signed it off there
(``signoff run`` into its own folder, not a record). Nothing was changed
before this pass. Its timing met setup at every corner, so no register
stage was added to the RTL. Two faults showed: the clock insertion at SS
(298.0 ps against 285 ps) and the slew of one high-fanout net at FF. Both
were fixed in the flow and the constraints, and run 023 builds the release
with the fixes.

Global route
============

Synthesis for the 813.8 ps target gave 56,830 cells, 7,241.5 um2 of
standard cells and 48.0% of the frozen core with the SRAMs (release 2.0:
7,215.5 um2, 47.9%). At global route the flow's own timing read setup
+21.5 ps at SS and hold +13.2 ps at FF, TNS 0, with 58,288 instances and an
SLVT share of 14.16%. No endpoint failed, so the failing-path report of
the global-route stage (``5_1_grt_paths.json``) is empty and there was no
failing class to fix. The closest endpoints were the readout's clock gate
enables, the twiddle ROM's entries, ``fe_data``, the butterfly sums, the
PSFCH sequence's phase and the write crossbar, all within 25 ps of one
another.

The flow's repair met the shorter period with sizing, threshold swaps and
buffering, where release 2.0 at 904 ps had carried 27 ps of slack with
fewer such changes. The release plan's estimate that about 63 ps had to
come from the design assumed release 2.0's netlist timed again at the new
period. Timed that way, sign-off's reports of run 021 give 491 endpoints
below +90.2 ps at 904 ps, that is failing at 813.8 ps, worst -63.2 ps
(engine tags to the write crossbar), then -62.0 ps (engine to its clock
gate enable), -57.9 ps (``fe_ready`` to ``fe_data``), -51.5 ps (mapper to
bank 2) and -42.3 ps (readout pipeline to its FIFO). Synthesis and repair
at the new target removed all of them.

Sign-off of the first pass
==========================

The routed design of this pass was signed off in the development build.
The figures are listed below with release 2.0's (run 019) beside them.

+------------------------------------+--------------+--------------------------------+
| Figure                             | Release 2.0  | Run 022, first pass            |
+====================================+==============+================================+
| Period                             | 904 ps       | 813.8 ps                       |
+------------------------------------+--------------+--------------------------------+
| Setup, func at SS / TT / FF        | +27.0 ps     | +23.0 / +109.2 / +148.7 ps     |
+------------------------------------+--------------+--------------------------------+
| Hold, func at SS / TT / FF         | +37.4 / +21.3| +33.4 / +21.3 / +12.1 ps       |
|                                    | / +13.0 ps   |                                |
+------------------------------------+--------------+--------------------------------+
| Setup / hold, shift, worst corner  | +4,973 /     | +5,083 / +12.1 ps              |
|                                    | +13.0 ps     |                                |
+------------------------------------+--------------+--------------------------------+
| Clock insertion at SS; skew; slew  | 296.7; 57.0; | 298.0 (goal 285); 64.1; 37.0 ps|
|                                    | 38.3 ps      |                                |
+------------------------------------+--------------+--------------------------------+
| Power; clock power (TT, workload)  | 68.4; 6.4 mW | 76.8; 7.4 mW                   |
+------------------------------------+--------------+--------------------------------+
| IR drop, worst rail                | 1.64%        | 1.82% (3.34 mW SRAMs)          |
+------------------------------------+--------------+--------------------------------+
| Placed cells                       | 57,487       | 58,280                         |
+------------------------------------+--------------+--------------------------------+
| Electrical                         | pass         | slew at FF: 16 pins at up to   |
|                                    |              | 324 ps (limit 320 ps)          |
+------------------------------------+--------------+--------------------------------+
| Bench, coverage, mutants, gatesim, | pass         | pass (symbol 3,082, latency    |
| equiv, rtl, DRC, LVS               |              | 3,495 cycles)                  |
+------------------------------------+--------------+--------------------------------+

The worst setup path at SS runs from the engine's tag pipeline to the
butterfly sums (+23.0 ps), and the worst hold path at FF from one engine
store-delay register to the next in its scan chain (+12.1 ps), which is
also the worst hold path of ``shift``.

Path classes
============

The endpoints within 60 ps of failing at SS on sign-off's extraction
(``scripts/path_classes.tcl`` and ``scripts/path_classes.py``), 394 in 24
classes, are grouped below by the unit that launches and the unit that
captures. The logic depth is that of the class's worst path, with the mean
over the class. The launch column is the clock arrival at the launching
register, or for a port its input delay with the mean clock arrival. No
class holds an SRAM arc.

+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| Start                    | End                      | Endpoints | Worst   | Depth     | Launch | Cells | Wires |
+==========================+==========================+===========+=========+===========+========+=======+=======+
| engine control           | butterfly                | 26        | +23.0   | 16 (15.1) | 411.7  | 572.3 | 52.0  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| mapper                   | mapper                   | 7         | +23.4   | 13 (11.6) | 437.3  | 547.6 | 32.1  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| block floating point     | block floating point     | 8         | +24.8   | 15 (14.6) | 406.0  | 529.9 | 97.1  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| engine control           | twiddle ROM              | 20        | +25.5   | 10 (10.2) | 385.9  | 533.3 | 113.8 |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| engine control           | write crossbar           | 47        | +25.6   | 14 (13.2) | 410.7  | 560.0 | 50.3  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| butterfly                | multiplier 2             | 8         | +26.9   | 12 (12.2) | 459.5  | 539.5 | 32.0  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| mapper                   | bank 7                   | 6         | +27.0   | 6 (6.3)   | 462.9  | 443.1 | 103.0 |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| readout                  | readout                  | 70        | +27.5   | 11 (11.4) | 449.7  | 545.4 | 44.9  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| ``fe_ready``             | readout                  | 81        | +28.4   | 5 (6.2)   | 775.4  | 206.3 | 32.3  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| butterfly                | multiplier 3             | 18        | +28.7   | 12 (12.0) | 469.0  | 541.3 | 27.7  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| engine control           | block floating point     | 9         | +30.0   | 15 (15.2) | 410.6  | 569.5 | 45.9  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+
| engine control           | engine clock gates       | 10        | +30.5   | 11 (11.0) | 413.8  | 447.0 | 93.0  |
+--------------------------+--------------------------+-----------+---------+-----------+--------+-------+-------+

Slack, launch, cell and wire figures are in ps. Cells carry 80% to 95% of
each path inside the block, so no class is wire-bound, and every class
already passes the 15 ps aim. A register stage would have bought slack
that the release does not need, at the cost of latency, area and clock
power.

Correlation
===========

The flow's timing was compared with sign-off's on the same endpoints
(``scripts/slack_compare.py``; an empty flow report makes it miss, as it
must). After global route the flow read the worst setup endpoint 1.5 ps
below sign-off and the worst hold endpoint 1.1 ps above it; over the 30
setup endpoints that it lists, the flow read 12.9 ps below sign-off on
average (up to 31.8 ps below, at most 1.2 ps above), and over the 20 hold
endpoints 0.0 ps on average (up to 1.1 ps above). After detailed route and
the threshold ECO, the flow's own extraction read setup +17.1 ps and hold
+12.1 ps against sign-off's +23.0 and +12.1 ps. No endpoint read more than
5 ps kinder in the flow than at sign-off, on setup or hold, so the flow's
RC (``flow/rc.tcl``) was left as it is. The flow reads setup pessimistically,
which costs some repair but no sign-off margin.

Clock tree
==========

Insertion at SS stayed at release 2.0's level (298.0 ps) because the
cause that run 020 found was still there: the tree builder buffered a
second level above the clock gate clones once their clusters grew past a
segment of 32 units, so every register sat one buffer deeper, and the
trunk from the ``clk`` pin took four buffers at 40 um. Six trials of the
tree step alone on this pass's placed database (``NUM_CORES=2``) fixed the
buffer distance and the trunk spacing. The mean latency of the core
registers at SS at the tree step is listed below (the tree step's own
estimate, which read 302.0 ps where sign-off later measured 298.0 ps).

+---------+-----------------------------+----------------+------------------+-------------------+
| Trial   | Setting                     | Buffers a path | Mean, min, max   | APB test branch   |
+=========+=============================+================+==================+===================+
| first   | builder's own buffering     | 5 and 4        | 302.0, 266.8,    | within its target |
| pass    |                             |                | 330.2 ps         |                   |
+---------+-----------------------------+----------------+------------------+-------------------+
| 1       | buffer distance 40 um       | 4              | 293.1, 258.8,    | within            |
|         |                             |                | 328.1 ps         |                   |
+---------+-----------------------------+----------------+------------------+-------------------+
| 2       | buffer distance 60 um       | 4 and 3        | 298.2, 252.1,    | within            |
|         |                             |                | 333.7 ps         |                   |
+---------+-----------------------------+----------------+------------------+-------------------+
| 6       | buffer distance 80 um       | 3              | 294.4 ps (mean   | within            |
|         |                             |                | only)            |                   |
+---------+-----------------------------+----------------+------------------+-------------------+
| 3, 5    | buffer distance 100 or      | 3              | 288.9, 248.3,    | 13.5 ps late      |
|         | 150 um                      |                | 323.0 ps         |                   |
+---------+-----------------------------+----------------+------------------+-------------------+
| 4       | 100 um and a trunk spacing  | 3              | 275.0, 234.5,    | 13.5 ps late      |
|         | of 60 um                    |                | 309.2 ps         |                   |
+---------+-----------------------------+----------------+------------------+-------------------+

Trial 4 went into ``flow/pre_cts.tcl`` (``set_cts_config
-distance_between_buffers 100`` and a 60 um trunk spacing): three buffers
on every path of the core, gated and APB trees and one trunk buffer fewer.
The APB test branch then arrives later than its target in trial 4, since
the chain that matches it can only add delay; run 023's tree on the fixed
fanout read it 7.0 ps early again (153.5 against 160.5 ps). The wider
spread of trial 4 is the risk to skew (64.1 ps in this pass against 66 ps),
which run 023 measures at sign-off.

Slew at FF
==========

Sign-off read 324 ps of slew at FF, against the 320 ps limit, on 16 loads
of one net: a BUFx24 that placement repair put on a select bit of the
readout's capture stage (``stage_beat[3]``), driving 124 loads in a
6 um by 20 um box beside SRAM column A. The same net read 295 ps at SS and
303 ps at TT, and the flow's estimate had held it under its 272 ps target
at SS, so the repair never saw it. The functional SDC now limits every net
to 64 loads (``set_max_fanout 64``), which splits the 49 nets above 64
loads of this pass. No clock or tie net comes near the limit (28 and 25
loads at most).

Not run
=======

- No register stage was added, so the two cycle-budget exceptions of the
  release plan (a register between the shifter and the block floating
  point decision, and loop assertions with L above 16) were not exercised.
  The loop schedule check runs with any L (``python3 model/bank_check.py
  --latency 17`` passes, ``--latency 16`` fails).
- The tree trials were timed at the tree step only, not routed.
- This pass was not built in a clean clone and its figures are not
  recorded; run 023 records the release.
