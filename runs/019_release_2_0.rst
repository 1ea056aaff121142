.. ============================================================================
.. 019_release_2_0.rst  Release 2.0: native PSFCH_SHIFT, constant bits, spares
.. ============================================================================

=====================================================
Run 019: release 2.0 with PSFCH_SHIFT and spare cells
=====================================================

Run 019 built release 2.0 from the RTL to GDS on release 1.1's outline and
pins. PSFCH_SHIFT, ECO 1 of release 1.2, is part of the RTL; no register
bit that only a constant loads is held, so synthesis keeps every register
of the RTL without an init value; and 68 spare-cell groups (1,088 spares,
136 of them scan flops, and 204 ties) stand in the layout for a later
metal-only change (specification, sections 10.4 to 10.8). A clean clone
with an empty build folder gave SIGNOFF PASS with ``--record`` and then
with ``--release``, every own check passing.

Request
=======

The block goes to its next base before the next full-layer tape-out. The
late change of release 1.2 enters the RTL, the two register bits that the
RTL loads only with constants are fixed at their cause instead of being
kept by an init value in synthesis, and the layout gains spare cells. The
targets are those of release 1.1 with the spares included (specification,
section 10.6).

Steps
=====

Every flow step ran at ``NUM_CORES=8``.

1. RTL. ECO 1's RTL and model patches were applied to ``rtl/`` and
   ``model/``; the bench is release 1.2's, unchanged. The mapper holds
   bits 3:1 of the walker's always-odd lane index, the framer a PSFCH flag
   in place of ``last_symbol``, and the twiddle product drops the two
   stage-1 bits of each row that cannot carry (``make formal-cmul``). The
   init values left the synthesis script. Bench, coverage and mutants
   passed (commit ``8d7002c``).
2. Spares. ``flow/spares.tcl`` was tried on release 1.1's global placement
   before the first run: 68 groups, legalized with no failure, largest
   distance from a cell to a spare of each type 11.2 um in the west region
   and 19.3 um elsewhere. Those figures went into the plan.
3. Trial build in the development folder (commit ``1848370`` and its
   fixes). Three flow faults were met and fixed on the way:

   - The flow sources a hook inside a procedure, so the spare script's
     procedures could not see its variables (``can't read "row_widths"``).
     They are now global.
   - ``global_connect`` skips ``dont_touch`` cells, so the spares' 2,448
     supply pins stayed open and the placement check stopped::

       [ERROR FLW-0160] place: 2448 supply pins unconnected

     ``dont_touch`` is now set after the supplies are connected.
   - The shift-hold session removes buffers that drive nothing, which met a
     spare buffer::

       [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_g67_buf_0

     It now keeps ``dont_touch`` buffers.

   The trial reached GDS with no global-route overflow and no router
   marker. Its sign-off failed ``rtl`` only::

     fail registers: 8 of 7644 registers' next states differ from the RTL:
       u_mapper.u_psfch_sequence.phase[1][1], ...
     6 registers of the RTL have no partner: u_mapper.pre_index[1][0],
       u_mapper.pre_index[3][0], u_mapper.group_index[1][0], ...

   With no init value, synthesis folded bit 0 of the odd lanes' index
   registers, which the RTL loads only with 1 once the walker's index is
   odd, and the PSFCH phases read from them lost their partners. A lane's
   subcarrier index has the lane's parity, so the mapper now holds bits 3:1
   once per lane pair. ``rtl`` on the new synthesized netlist proved 7,609
   of 7,609 registers with nothing undecided. The DMRS survivor proof
   failed its induction on the trial, because it did not hold the mapper's
   new PSFCH_SHIFT copy equal in both copies; it does now. CI then found
   that Icarus rejects a whole unpacked-array assignment in the new RTL
   (``check-x``), so the pairs are copied element by element (commit
   ``9869c84``, the RTL freeze).
4. Release build. A clean clone of ``c9fd2a6`` with an empty build folder
   ran ``make final`` (40 minutes) and ``make -j 6 handoff``. Its views
   were committed (``52eaaf5``) and pulled, and ``make signoff
   SIGNOFF_RECORD=--record`` in the same clone rebuilt nothing: SIGNOFF
   PASS (29 checks), every own check passing, record committed in
   ``3052635``. ``make signoff SIGNOFF_RECORD=--release`` at ``3052635``
   then gave SIGNOFF PASS (30 checks: rebuilt 10 of 10, record 17 of 17,
   goals 13 of 13), nothing rebuilt, with every own check passing again.

Results
=======

The targets of release 2.0 against release 1.1 (run 017), release 1.2
(run 018) and release 2.0 are listed below, from sign-off and the own
checks of the record run.

+----------------------------------+-------------------+-----------+-----------+-----------+
| Figure                           | Target            | 1.1       | 1.2       | 2.0       |
+==================================+===================+===========+===========+===========+
| Synthesized cells (synthesis     |                   | 57,294    | 57,284    | 56,621    |
| report)                          |                   |           |           |           |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Placed cells, spares and ties    | at most 58,500    | 57,042    | 57,190    | 57,487    |
| included                         |                   |           |           |           |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Spares / spare flops / ties      | 1,088 / 136 / 204 |           |           | 1,088 /   |
|                                  |                   |           |           | 136 / 204 |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Spare share of placed cells      | 1.5% to 2%        |           |           | 1.89%     |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Largest distance to a spare of   | 21 um / 12 um     |           |           | 19.59 /   |
| each type, block / west region   |                   |           |           | 11.18 um  |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Hold buffers, all classes        | at most 2,700     | 1,544     | 1,559     | 1,430     |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Setup, func at SS                | at least +15 ps   | +28.6 ps  | +28.5 ps  | +27.0 ps  |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Hold, func / shift at FF         | at least +10 ps   | +12.0 /   | +12.0 /   | +13.0 /   |
|                                  |                   | +12.0 ps  | +11.4 ps  | +13.0 ps  |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Power at TT on the workload      | at most 71.5 mW   | 68.7 mW   | 68.7 mW   | 68.4 mW   |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Clock power at TT                | at most 9.0 mW    | 6.5 mW    | 6.5 mW    | 6.4 mW    |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Clock skew (sign-off)            | at most 74.2 ps   | 49.6 ps   | 49.5 ps   | 57.0 ps   |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Clock insertion at SS            | at most 309 ps    | 278.3 ps  | 278.5 ps  | 296.7 ps  |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Clock slew                       | at most 60 ps     | 43.6 ps   | 46.1 ps   | 38.3 ps   |
+----------------------------------+-------------------+-----------+-----------+-----------+
| IR drop, worst rail              | at most 3%        | 1.64%     | 1.64%     | 1.64%     |
+----------------------------------+-------------------+-----------+-----------+-----------+
| SLVT share                       | at most 32%       | 11.29%    | 11.27%    | 10.55%    |
+----------------------------------+-------------------+-----------+-----------+-----------+
| DRC / LVS                        | pass              | pass      | pass      | pass      |
+----------------------------------+-------------------+-----------+-----------+-----------+
| Abstract against release 1.1     | equal             |           |           | equal     |
+----------------------------------+-------------------+-----------+-----------+-----------+
| ``rtl``, registers proved        | every one         | 7,628     | 7,628     | 7,609 of  |
|                                  |                   |           |           | 7,609     |
+----------------------------------+-------------------+-----------+-----------+-----------+

The SLVT share counts the spares; without them it is 10.79%. Coverage is
97.8% of lines and 96.0% of branches, and the mutants are 28 of 30 and 19
of 20, the survivors proved equivalent. The six chains hold 1,224 flops
each. Scan capture holds by +79.1 / +35.3 ps (APB to core, SS / FF) and
+95.5 / +42.1 ps (core to APB). The read-back of the views passed with a
largest difference of 0.2 ps.

Insertion delay rose by 18 ps and skew by 7 ps against release 1.1, and
both stay within their targets. The trial build, with the same tree
scripts and the netlist before the lane-index change, read 280.4 ps and
61.2 ps. The spares have no clock pin on a tree. The cause of the rise was
not analysed further.

Worst paths
===========

The worst path of each check at SS and FF is listed below, from sign-off's
reports (``scripts/worst_paths.py``).

+-------------------+-------------+----------------------------------------------------+
| Check             | Slack       | Worst path                                         |
+===================+=============+====================================================+
| func setup SS     | +27.0 ps    | engine tags to the write crossbar                  |
+-------------------+-------------+----------------------------------------------------+
| func hold SS      | +37.4 ps    | block-exponent store to the engine's store delay   |
+-------------------+-------------+----------------------------------------------------+
| func setup FF     | +189.0 ps   | ``fe_ready`` to the readout's output register      |
+-------------------+-------------+----------------------------------------------------+
| func hold FF      | +13.0 ps    | bank 7 SRAM read register to its neighbour         |
+-------------------+-------------+----------------------------------------------------+
| shift setup SS    | +4,972.9 ps | ``rst_n`` to an engine gate enable                 |
+-------------------+-------------+----------------------------------------------------+
| shift hold SS     | +37.4 ps    | as func                                            |
+-------------------+-------------+----------------------------------------------------+
| shift setup FF    | +5,399.1 ps | ``rst_n`` to an engine gate enable                 |
+-------------------+-------------+----------------------------------------------------+
| shift hold FF     | +13.0 ps    | as func                                            |
+-------------------+-------------+----------------------------------------------------+

The flow's own extraction read setup +20.5 ps and hold +13.0 ps after its
threshold-voltage ECO (two swaps), against sign-off's +27.0 and +13.0 ps,
so the margins of release 1.1 still hold on the new netlist and were not
changed.

Hold buffers
============

The hold buffers by the pin that each protects (``make check-hold-cells``)
are listed below.

+-----------------------------+-------------+-------------+
| Class                       | Release 1.2 | Release 2.0 |
+=============================+=============+=============+
| SRAM inputs                 | 615         | 578         |
+-----------------------------+-------------+-------------+
| Scan inputs                 | 353         | 313         |
+-----------------------------+-------------+-------------+
| Register inputs, intake     | 190         | 166         |
+-----------------------------+-------------+-------------+
| Register inputs, APB        | 103         | 125         |
+-----------------------------+-------------+-------------+
| Register inputs, other      | 288         | 237         |
+-----------------------------+-------------+-------------+
| Synchronizers               | 10          | 11          |
+-----------------------------+-------------+-------------+
| Total                       | 1,559       | 1,430       |
+-----------------------------+-------------+-------------+

The release 1.2 column is run 018's ECO 1 design.

Spare cells
===========

The spare groups of the routed layout are highlighted below, 52 at the
west region's 16 um pitch and 16 at 30 um in the channel and under the
SRAM columns (``scripts/spare_picture.tcl``).

.. image:: spares_routed.png

.. image:: spares_routed_zoom.png

``make check-spares`` on the routed database found every one of the 3,400
spare inputs on a tie net of its own group, every spare output open, every
spare and tie where placement put it and FIRM, their supplies connected,
and ``dont_touch`` on the 952 gates, the 204 ties and the 136 tie nets.
The spare flops within 16 um of a cell of each control unit number 22 for
the APB registers, 41 for the intake, 56 for the mapper and 80 for the
readout. ECO 1 needed 15 flops in the APB domain and 20 in the core.

Not run
=======

- No trial metal-only change was made on the release database, so the
  connection rules for spare flops (specification, section 10.8) were not
  shown under sign-off's ``base_layers`` keep.
- No digest of the base layers was recorded, and the release clone's
  final database was not compared with a second clean build of the same
  commit; the spare list of the trial and the release builds is equal.
- No proof compares the changed mapper or framer with its release 1.2
  form; the locked bench and ``rtl`` cover them.
- No top holding the abstract was built.
