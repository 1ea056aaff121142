.. ============================================================================
.. release.rst  Release note of the SLTX hand-off views
.. ============================================================================

=================
SLTX Release Note
=================

1 Release
=========

This release hands the SLTX hard macro to chip integration. Release 1.1 is
commit ``4cd6c9f``. It keeps the RTL (frozen at ``c03a8f8``), the outline,
the pins and the timing targets of release 1.0 and recovers power and area
in the flow. Its views were built by ``make handoff`` in run 017 of the run
records, in a clean clone whose build folder started empty, and that clone
gave SIGNOFF PASS with sign-off's ``--release`` bar. How each view is made
and how the block is placed, powered, clocked, reset and tested are given
in the SLTX Integration Notes.

Release 1.0 is commit ``845059f`` (run 015). It stays buildable from that
commit, which holds its own views and sign-off record.

2 Changes from release 1.0
==========================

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

3 Views
=======

The released views are listed below. The abstract and the timing models are
committed in ``views/``, and the pin order in ``flow/``. The others are
written into ``build/handoff`` and are never committed.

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
| Constraints     | ``sltx_func.sdc``, ``sltx_shift.sdc``         | no        |
+-----------------+-----------------------------------------------+-----------+
| Pin order       | ``pin_order.csv``                             | yes       |
+-----------------+-----------------------------------------------+-----------+

The abstract's pins and the timing models' ports are those of release 1.0.
The models' arcs changed with the new tree and repair.

4 Checks run on the views
=========================

The checks that ``make signoff`` ran on the views in run 017 are listed
below with their results.

+-----------------------------+-------------------------------------------------+
| Check                       | What it covers, and the result in run 017       |
+=============================+=================================================+
| sign-off ``rebuilt``        | the committed abstract and timing models equal  |
|                             | the views just built: 7 of 7 equal              |
+-----------------------------+-------------------------------------------------+
| ``make check-layers``       | no shape on M8, M9, V7 or V8 in the GDS and the |
|                             | abstract: none found                            |
+-----------------------------+-------------------------------------------------+
| ``make check-views``        | pins across the abstract, the timing models,    |
|                             | the netlist and the pin order; pin edges and    |
|                             | order; VDD and VSS over every feed point; port  |
|                             | arcs and output times of all six models against |
|                             | the block at their own corner: pass, largest    |
|                             | difference 0.1 ps in every model                |
+-----------------------------+-------------------------------------------------+
| ``make check-views-bad``,   | the read-back misses a pin renamed in a copy of |
| ``make check-views-bad-arc``| the abstract and an arc 20 ps late in a copy of |
|                             | the FF shift model: both caught                 |
+-----------------------------+-------------------------------------------------+
| sign-off ``drc``, ``lvs``   | the GDS against the kit's decks: pass, pass     |
+-----------------------------+-------------------------------------------------+

5 Not run
=========

The following were not run on these views:

- a DRC or LVS run of a top that holds the abstract,
- a timing run of a top with the netlist and SPEF in place of the models.

Paths that touch the SRAMs rest on the SRAM's typical view, so their timing
is an estimate (SLTX Integration Notes, section 8).
