.. ============================================================================
.. 014_clock_gates_and_margins.rst  Hold repair and the tree at their cause
.. ============================================================================

====================================================
Run 014: hold repair and the clock tree at the cause
====================================================

Run 011 signed off with 13,730 hold buffers in 69,309 placed cells, a
clock insertion of 396 ps at SS and hold at FF of +5.0 ps. Run 014 found
what drove each, changed the flow at those causes, and judged each change
at the tree and at global route before routing four trials. Trials a and b
started from run 011's placement; trials c and d ran the whole flow from
synthesis, with the register names kept (``flow/synth_canonical.tcl``).
Each trial's sign-off figures come from ``signoff run --only timing`` (and
the full configuration for d) on its own routed database.

Hold buffers by class
=====================

Each hold buffer of run 011's final database was followed forward to the
first register or SRAM pin that it feeds. The classes are listed below.

+-------------------------------------------+-------------+-------------+
| Class                                     | Run 011     | Trial d     |
+===========================================+=============+=============+
| Scan inputs (SI) of the next flop         | 9,816       | 6,486       |
+-------------------------------------------+-------------+-------------+
| SRAM inputs, all eight banks              | 2,349       | 1,082       |
+-------------------------------------------+-------------+-------------+
| Register to register, intake              | 862         | 546         |
+-------------------------------------------+-------------+-------------+
| Register to register, APB registers       | 275         | 213         |
+-------------------------------------------+-------------+-------------+
| Register to register, other units         | 390         | 143         |
+-------------------------------------------+-------------+-------------+
| Reset synchronizers, output ports         | 37          | 60          |
+-------------------------------------------+-------------+-------------+
| Total                                     | 13,730      | 8,530       |
+-------------------------------------------+-------------+-------------+

Scan inputs took most of them, and not through skew: a scan input fed from
a flop on the same leaf net still got 0.96 buffers on average in run 011,
because the flow repaired every hold path to its margin of 25 ps, on top
of the 8 ps uncertainty, and a direct connection from one flop to the next
has less than that at FF. The margin was set to cover a gap between the
flow and sign-off whose cause run 013 found in the estimates. The SRAM
inputs carried 40 ps of extra hold uncertainty in the flow alone, and
sign-off read a median hold slack of 72 ps on them.

Changes
=======

- Parasitics fitted to sign-off's extraction (run 013).
- The extra SRAM hold uncertainty is gone.
- Each RTL clock gate is cloned once for every cluster of up to 24 of its
  registers, as an ICGx4 placed at the cluster, before the tree is built
  (``flow/pre_cts.tcl``). In run 011 each of the 11 gates drove up to
  2,661 registers through a tree of its own behind an ICGx1 (GCLK slew up
  to 47 ps in the estimate), and the tree builder put 12 delay buffers
  ahead of the free registers to match those trees. The SRAM clock pins
  hang on the nearest clone of their bank's gate.
- Margins set from the gap measured on trial c: setup 20 ps, hold 19 ps,
  slew 15% (``flow/config.mk``).

Trials
======

The figures of each trial are listed below. Flow figures are the global
route step's report, and the tree's insertion is the flow's estimate of
the mean over the ``clk`` registers.

+----------------------------+----------+----------+----------+----------+----------+
| Figure                     | Run 011  | Trial a  | Trial b  | Trial c  | Trial d  |
+============================+==========+==========+==========+==========+==========+
| Start                      | synthesis| run 011  | run 011  | synthesis| synthesis|
|                            |          | placement| placement|          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Setup / hold margin (ps)   | 0 / 25   | 0 / 10   | 15 / 10  | 15 / 10  | 20 / 19  |
+----------------------------+----------+----------+----------+----------+----------+
| Tree insertion, SS (flow)  | 437 ps   | 312 ps   | 312 ps   | 307 ps   | 313 ps   |
+----------------------------+----------+----------+----------+----------+----------+
| Global route setup / hold  | +5.2 /   | +0.6 /   | +21.0 /  | +15.8 /  | +24.6 /  |
|                            | +24.8 ps | +10.0 ps | +10.0 ps | +10.0 ps | +19.0 ps |
+----------------------------+----------+----------+----------+----------+----------+
| Hold buffers               | 13,730   | 4,123    | 4,124    | 4,185    | 8,530    |
+----------------------------+----------+----------+----------+----------+----------+
| Placed cells without taps  | 69,309   | 60,575   | 60,582   | 60,011   | 64,384   |
| and fill (global route)    |          |          |          |          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Sign-off setup, func SS    | +19.8 ps | -5.6 ps  | not      | +23.3 ps | +21.1 ps |
|                            |          |          | routed   |          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Sign-off hold, func FF     | +5.0 ps  | +4.6 ps  | not      | +4.9 ps  | +13.1 ps |
|                            |          |          | routed   |          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Sign-off hold, shift FF    | +5.0 ps  | +4.6 ps  | not      | +4.9 ps  | -4.1 ps  |
|                            |          |          | routed   |          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Sign-off clock latency, SS | 396.4 ps | 306.3 ps | not      | 304.7 ps | not read |
|                            |          |          | routed   |          |          |
+----------------------------+----------+----------+----------+----------+----------+
| Sign-off clock skew / port | 57.0 /   | 85.1 /   | not      | 84.3 /   | not read |
| skew                       | 35.2 ps  | 48.8 ps  | routed   | 46.3 ps  |          |
+----------------------------+----------+----------+----------+----------+----------+

Trial a missed setup by 5.6 ps (``u_engine.u_ctrl.tags[103]`` into
``u_engine.u_bfp.stored[111]``), since the flow repaired setup only to
0 ps, and sign-off found three pins of one 51 um net at 345 ps of slew
against 320 ps. Trial b showed that a setup margin of 15 ps costs seven
cells. Trial c passed every timing check, with setup +23.3 ps, but hold at
FF stayed at +4.9 ps against the flow's +10.0 ps. On trial c, over the
200 hold endpoints nearest to failing at FF, the global-route estimate
read on average 1.8 ps and at most 8.2 ps above sign-off (run 011: 11.8
and 22.3 ps), and setup at SS on the worst endpoint 7.5 ps below it. On
trial a the worst setup endpoint read 2 to 6 ps better in the flow than at
sign-off. The margins of trial d are the closure's aims (15 ps setup at
SS, 10 ps hold at FF) plus those gaps, rounded up.

Trial d met both aims in func (setup +21.1 ps, hold +13.1 ps at FF) with
64,384 placed cells, but failed hold in shift at FF::

    fail hold/shift/FF: -0.004061 ns (at least 0), pwdata[7] to u_apb_regs.registers[35]$_SDFFE_PP1P_/D; 5 of 15538 endpoints miss, by 0.007345 ns in all

The worst path of each check in each mode at SS and FF of trial d was::

    func  SS setup    +21.1 ps  u_mapper.write_group[3]/QN -> u_gate_bank4.u_icg/ENA
    func  SS hold     +36.0 ps  u_engine.sum_delay[18]/QN -> u_engine.sum_delay[50]/D
    func  FF setup   +200.1 ps  fe_ready -> u_readout.fe_data[106]/D
    func  FF hold     +13.1 ps  u_bank2.sram_data[28]/QN -> u_bank2.u_sram.u_macro/wd_in[28]
    shift SS setup  +4999.6 ps  rst_n -> u_gate_engine.u_icg_17/ENA
    shift SS hold     +28.5 ps  pwdata[7] -> u_apb_regs.registers[35]/D
    shift FF setup  +5376.4 ps  rst_n -> u_gate_engine.u_icg_17/ENA
    shift FF hold      -4.1 ps  pwdata[7] -> u_apb_regs.registers[35]/D

In shift the APB registers are clocked from ``clk`` through the test clock
mux, 59 ps after the mean at FF, and their data inputs count from the mean.
The flow's shift session read the SDC before it had estimated any wire, so
its port reference came out wrong, and after a repair to 19 ps it read
+0.9 ps where sign-off read -4.1 ps once both were timed with the
parasitics first. ``flow/shift_hold.tcl`` and ``flow/tree_constraints.tcl``
now estimate the wires before reading the SDC (commit ``f1300a2``). That
change was not tried in a trial of its own; the release run is its first
routed run.

Weaknesses left
===============

- Scan inputs still take most hold buffers. Within a chain, flops under
  different clones of one gate now follow each other (2,868 scan inputs of
  trial d, 1.3 buffers each). Ordering each chain by leaf net after the
  tree would remove most of them; it was not tried.
- Clock skew over all registers rose from 57 to 84 ps with the clones.
  The tree builder treats the clones like macros and clusters them four
  at a time over up to 84 um (its log, trial a), which is the likely
  cause; this was not examined further. Port skew (46 ps) still passes.
- Trial d's global-route figures were not correlated with its own
  sign-off beyond the worst endpoints.
