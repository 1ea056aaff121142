.. ============================================================================
.. release.rst  Release note of the SLTX hand-off views
.. ============================================================================

=================
SLTX Release Note
=================

1 Release
=========

Release 3.1 is release 3.0 with the latency after a malformed slot
mended: the mapper starts a symbol only while at most four entries wait
for the readout (SLTX Sidelink Transmit Chain Specification, section 7.1),
so the first good slot after a malformed one meets the bound of 3,600
cycles. It is a new layout from the RTL on the same die, pins, pin order,
feed points and clock, with the spare groups of release 2.0 at their
places, all free. It is commit ``d27d59d``. Its views were built by ``make
handoff`` in a clean clone whose build folder started empty (run 024),
and in that clone ``make signoff`` gave SIGNOFF PASS with ``--record`` and
then with ``--release``, every own check passing in the release run (in
the record run ``make model-check`` could not start without pytest). The
changes are listed below.

+----------------------------------------------+----------------------------------------------+
| Change                                       | Effect in run 024                            |
+==============================================+==============================================+
| Buffer grant held while more than four       | latency of the locked bench's ``errors`` and |
| entries wait in the readout queue            | ``starve`` runs 3,523 and 3,522 cycles       |
|                                              | (release 3.0: 4,819 and 3,888); symbol       |
|                                              | period 3,082 cycles, ``workload`` latency    |
|                                              | 3,495 cycles, both unchanged                 |
+----------------------------------------------+----------------------------------------------+
| Clock-tree threshold ECO in the final stage  | clock skew 52.9 ps (96.9 ps before the ECO); |
| (``flow/eco_clock.tcl``)                     | insertion at SS 270.5 ps                     |
+----------------------------------------------+----------------------------------------------+
| New layout from the RTL                      | setup at SS +21.2 ps, hold at FF +12.3 ps;   |
|                                              | power 76.3 mW, clock 7.2 mW                  |
+----------------------------------------------+----------------------------------------------+
| Chains 1,227 x 2 and 1,226 x 4               | as in release 3.0, in a new order, so        |
|                                              | patterns are generated again                 |
+----------------------------------------------+----------------------------------------------+

Software needs no change against release 3.0. After a malformed slot the
encoder waits longer before the next slot's coded bits are taken, and the
front end can see ``fe_valid`` low between the last guard symbol and the
next slot's first symbol. What changes for the integrator and for test is
in the SLTX Integration Notes, section 1.1.

2 Release 3.0
=============

Release 3.0 was SLTX at the 1,228.8 MHz speed grade: the core clock
``clk`` runs at 813.8 ps, 20 times the 61.44 Msps sample rate, on the die,
pins, pin order and feed points of release 1.1. ECO 2's clamp report and
commit-done interrupt are part of the RTL, and the layout carries the
spare groups of release 2.0 again, all free. It is commit ``b7f5bc0``.
Its views were built by
``make handoff`` in a clean clone whose build folder started empty (run
023), and in that clone ``make signoff`` gave SIGNOFF PASS with
``--record`` and then with ``--release``, every own check passing. The
changes are listed below.

+----------------------------------------------+----------------------------------------------+
| Change                                       | Effect in run 023                            |
+==============================================+==============================================+
| Core period 813.8 ps in every SDC, the       | setup at SS +22.5 ps, hold at FF +12.4 ps;   |
| synthesis target and the design file, from   | port delays outside the block unchanged      |
| ``constraints/sltx_clocks.tcl``              |                                              |
+----------------------------------------------+----------------------------------------------+
| ECO 2's registers in the RTL, model and      | release 2.1's bench passes unchanged (16 of  |
| bench; its hand mutants proved equivalent    | 16), coverage 97.9% / 96.2%, mutants 28 of   |
| (``make formal-clamp``)                      | 30 and 19 of 20; ``rtl`` proves 7,364        |
|                                              | registers                                    |
+----------------------------------------------+----------------------------------------------+
| Clock tree with a fixed buffer distance and  | insertion at SS 264.2 ps (release 2.0: 296.7 |
| a shorter trunk (run 022)                    | ps), skew 63.8 ps, clock slew 40.3 ps        |
+----------------------------------------------+----------------------------------------------+
| Nets limited to 64 loads                     | slew at FF within 320 ps on every pin        |
+----------------------------------------------+----------------------------------------------+
| Power at TT on the workload                  | 76.8 mW, clock 7.3 mW; IR drop 1.82% with    |
|                                              | 3.34 mW on each SRAM                         |
+----------------------------------------------+----------------------------------------------+
| Chains 1,227 x 2 and 1,226 x 4               | ``scan_out[0]`` and ``scan_out[1]`` invert;  |
|                                              | patterns must be generated again             |
+----------------------------------------------+----------------------------------------------+

Software needs no change against release 2.1.

3 Release 2.1
=============

Release 2.1 adds STATUS bit CLAMPED and IRQ_STATUS and IRQ_ENABLE bits
CLAMPED and COMMIT_DONE to release 2.0 as ECO 2, a metal-only change on
its spare cells (run 021). It is commit ``2887eb4``. Its views
were built by ``make eco2-handoff`` in a clean clone whose build folder
started empty and are in ``views/eco2``. In that clone, ``make signoff``
gave SIGNOFF PASS for level ``sltx`` (release 2.0 rebuilt) and for level
``sltx_eco2`` with ``--record`` and then with ``--release``, every own
check of both levels passing. The changes are listed below.

+----------------------------------------------+----------------------------------------------+
| Change                                       | Effect in run 021                            |
+==============================================+==============================================+
| STATUS bit CLAMPED, IRQ_STATUS and           | patched bench passes (18 runs in twelve),    |
| IRQ_ENABLE bits CLAMPED and COMMIT_DONE      | coverage 97.9% / 96.2%, mutants 28 of 30 and |
| (eco2/rtl.patch, second form: clamps taken   | 19 of 20, readout bench passes; release      |
| at the FIFO read)                            | 2.0's bench fails only in those bits         |
+----------------------------------------------+----------------------------------------------+
| Metal-only change on 79 spares (64 gates, 14 | frozen keep passes, cells added, removed,    |
| flops, a delay cell)                         | moved and resized 0; equiv and rtl prove     |
|                                              | every register                               |
+----------------------------------------------+----------------------------------------------+
| Changed nets 219, rerouted 253               | masks M1 to M6 and V1 to V5; none below M1   |
+----------------------------------------------+----------------------------------------------+
| Chains 1,227 x 2 and 1,226 x 4 (14 cuts, 21  | the scan_out of chains 0 and 1 inverts;      |
| moves)                                       | patterns must be written again               |
+----------------------------------------------+----------------------------------------------+
| Setup at SS                                  | +22.8 ps (release 2.0 +27.0 ps); hold +13.0  |
|                                              | ps at FF                                     |
+----------------------------------------------+----------------------------------------------+

Software on earlier releases reads 0 in the new bits. Software that enables
every IRQ bit gets the new interrupts on release 2.1 (SLTX Interface
Specification, section 3.1). What changes for the integrator and for test
is in the SLTX Integration Notes, section 1.1.

4 Release 2.0
=============

This release hands the SLTX hard macro to chip integration. Release 2.0 is
commit ``3052635`` and is the next base of the block: PSFCH_SHIFT (OUTPUT
bits 12:8, reset 5), added to release 1.2 as ECO 1, is part of the RTL;
the RTL holds no register bit that only a constant loads; and the layout
carries spare cells for a later metal-only change. The die, the pins, their
order and the feed points are those of release 1.1. Its views were built
by ``make handoff`` in run 019 of the run records, in a clean clone whose
build folder started empty, and that clone gave SIGNOFF PASS with
sign-off's ``--release`` bar. How each view is made and how the block is
placed, powered, clocked, reset and tested are given in the SLTX
Integration Notes.

Release 1.2 is commit ``75a5dc3`` (run 018), release 1.1 commit
``4cd6c9f`` (run 017) and release 1.0 commit ``845059f`` (run 015).
``make signoff`` at each of those commits builds that release again.

5 Changes in release 2.0
========================

The changes of release 2.0 are listed below. The pins, the outline and the
constraints are those of release 1.1, and the function is release 1.2's.

+-----------------------------------+-----------------------------------------------+
| Change                            | Effect in run 019                             |
+===================================+===============================================+
| PSFCH_SHIFT in the RTL, model and | the locked bench and every vector pass;       |
| bench                             | ECO 1's stages and level leave the build      |
+-----------------------------------+-----------------------------------------------+
| Register bits that only a         | synthesis keeps every register of the RTL,    |
| constant loads are not held       | with no init value set; 56,621 synthesized    |
| (walker and lane indices, the     | cells against 57,284 for release 1.2's RTL;   |
| framer's last symbol, two bits of | sign-off's ``rtl`` proves every register      |
| each first-stage product row)     |                                               |
+-----------------------------------+-----------------------------------------------+
| 68 spare-cell groups: 1,088       | placed after global placement, FIRM and       |
| spares (136 scan flops) and 204   | ``dont_touch``; every type within 19.6 um     |
| ties                              | of every standard cell (11.2 um in the west)  |
+-----------------------------------+-----------------------------------------------+
| New layout from the RTL on the    | abstract equal to release 1.1's in die, pins, |
| same outline                      | shapes, edges and order                       |
+-----------------------------------+-----------------------------------------------+
| Stand-alone SDC and spare list    | committed in ``views/`` and compared by       |
| committed with the abstract and   | sign-off's ``rebuilt``                        |
| models                            |                                               |
+-----------------------------------+-----------------------------------------------+

The figures against the targets of release 2.0 are in the README and in
the specification, section 10.6. Software written for release 1.1 must
write PSFCH_SHIFT too, as for release 1.2 (SLTX Interface Specification,
section 3).

6 Changes of release 1.1
========================

The changes of release 1.1 are listed below. None touches the RTL, the
pins or the constraints.

+-----------------------------------+-----------------------------------------------+
| Change                            | Effect in run 017 against run 015             |
+===================================+===============================================+
| Each clock gate clone is sized to | clock power 12.2 to 6.5 mW, 960 tree          |
| its registers and drives them     | buffers below the clones gone; clock skew     |
| itself; each SRAM has its own     | 74.2 to 49.6 ps                               |
| clone                             |                                               |
+-----------------------------------+-----------------------------------------------+
| Scan chains stitched again by     | 495 leaf changes in the chains against 4,225  |
| clock leaf after the tree         | shift paths between leaves; chain length      |
|                                   | 1,224                                         |
+-----------------------------------+-----------------------------------------------+
| Hold repair with the kit's RVT    | hold buffers 8,545 to 1,544                   |
| delay cells, each set to the      |                                               |
| smallest size that holds its      |                                               |
| margin; shift paths within a leaf |                                               |
| with a margin of their own        |                                               |
+-----------------------------------+-----------------------------------------------+
| Threshold-voltage ECO on the      | setup and hold brought to their aims on the   |
| routed design                     | paths that the flow's estimate read too       |
|                                   | kindly (7 and 5 swaps)                        |
+-----------------------------------+-----------------------------------------------+
| Two constant-loaded register bits | sign-off's ``rtl`` check proves every         |
| kept through synthesis            | register; 761 more synthesized cells          |
+-----------------------------------+-----------------------------------------------+
| Every timing model read back at   | TT and FF models compared arc by arc, not by  |
| its own corner; models written    | pins alone                                    |
| side by side                      |                                               |
+-----------------------------------+-----------------------------------------------+

The power and area figures against the targets of release 1.1 are in the
README and in the specification, section 10.6.

7 Views
=======

The released views are listed below. The abstract, the timing models, the
stand-alone constraints and the spare list are committed in ``views/``,
and the pin order in ``flow/``. The others are written into
``build/handoff`` and are never committed.

+-----------------+-----------------------------------------------+-----------+
| View            | Files                                         | Committed |
+=================+===============================================+===========+
| Layout          | ``sltx.gds``                                  | no        |
+-----------------+-----------------------------------------------+-----------+
| Abstract        | ``sltx.lef``                                  | yes       |
+-----------------+-----------------------------------------------+-----------+
| Timing models   | ``sltx_func_SS.lib``, ``sltx_func_TT.lib``,   | yes       |
|                 | ``sltx_func_FF.lib``, ``sltx_shift_SS.lib``,  |           |
|                 | ``sltx_shift_TT.lib``, ``sltx_shift_FF.lib``  |           |
+-----------------+-----------------------------------------------+-----------+
| Output times    | ``sltx_outputs.csv``                          | no        |
+-----------------+-----------------------------------------------+-----------+
| Netlist         | ``sltx.v``                                    | no        |
+-----------------+-----------------------------------------------+-----------+
| Parasitics      | ``sltx.spef``, for SS, TT and FF              | no        |
+-----------------+-----------------------------------------------+-----------+
| Constraints     | ``sltx_func.sdc``, ``sltx_shift.sdc``         | yes       |
+-----------------+-----------------------------------------------+-----------+
| Pin order       | ``pin_order.csv``                             | yes       |
+-----------------+-----------------------------------------------+-----------+
| Spare list      | ``sltx_spares.csv``                           | yes       |
+-----------------+-----------------------------------------------+-----------+

The abstract's pins and the timing models' ports are those of release 1.0.
The models' arcs of release 3.1 follow its new layout and the 813.8 ps
core clock. Release 3.0's views are in ``views/`` at commit ``b7f5bc0``,
release 2.1's are in ``views/eco2`` at commit
``2887eb4``, release 2.0's in ``views/`` at commit ``3052635``.

8 Checks run on the views
=========================

The checks that ``make signoff`` ran on release 3.1's views in run 024 are
listed below with their results, from the record run. The release run
repeated them with the same results.

+-----------------------------+-------------------------------------------------+
| Check                       | What it covers, and the result in run 024       |
+=============================+=================================================+
| sign-off ``rebuilt``        | the committed views equal the views just built: |
|                             | 10 of 10 equal                                  |
+-----------------------------+-------------------------------------------------+
| ``make check-layers``       | no shape on M8, M9, V7 or V8 in the GDS and the |
|                             | abstract: none found                            |
+-----------------------------+-------------------------------------------------+
| ``make check-views``        | pins across the abstract, the timing models,    |
|                             | the netlist and the pin order; pin edges and    |
|                             | order; VDD and VSS over every feed point; port  |
|                             | arcs and output times of all six models against |
|                             | the block at their own corner: pass, largest    |
|                             | difference 0.1 ps                               |
+-----------------------------+-------------------------------------------------+
| ``make check-abstract``     | die, pins, directions, shapes, edges, order and |
|                             | feed points against release 1.1's abstract:     |
|                             | equal                                           |
+-----------------------------+-------------------------------------------------+
| ``make check-spares``       | the spare list's cells in the routed database:  |
|                             | all in place, inputs tied, outputs open         |
+-----------------------------+-------------------------------------------------+
| ``make check-views-bad``,   | the read-back misses a pin renamed in a copy of |
| ``make check-views-bad-arc``| the abstract and an arc 20 ps late in a copy of |
|                             | the FF shift model: both caught                 |
+-----------------------------+-------------------------------------------------+
| sign-off ``drc``, ``lvs``   | the GDS against the kit's decks: pass, pass     |
+-----------------------------+-------------------------------------------------+

9 Not run
=========

The following were not run on these views:

- a DRC or LVS run of a top that holds the abstract,
- a timing run of a top with the netlist and SPEF in place of the models,
- a metal-only change that uses the spare cells.

Paths that touch the SRAMs rest on the SRAM's typical view, so their timing
is an estimate (SLTX Integration Notes, section 8).
