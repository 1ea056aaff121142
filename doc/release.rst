.. ============================================================================
.. release.rst  Release note of the SLTX hand-off views
.. ============================================================================

=================
SLTX Release Note
=================

1 Release
=========

This release hands the SLTX hard macro to chip integration. Release 1.0 is
commit ``845059f``. Its views were built by ``make handoff`` in run 015 of
the run records, in a clean clone of ``f1300a2`` whose build folder started
empty, and that clone, moved to ``845059f``, gave SIGNOFF PASS with
sign-off's ``--release`` bar. No flow input differs between the two
commits. How each view is made and how the block is placed, powered, clocked,
reset and tested are given in the SLTX Integration Notes.

2 Views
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

3 Checks run on the views
=========================

The checks that ``make signoff`` ran on the views in run 015 are listed
below with their results.

+---------------------------+-------------------------------------------------+
| Check                     | What it covers, and the result in run 015       |
+===========================+=================================================+
| sign-off ``rebuilt``      | the committed abstract and timing models equal  |
|                           | the views just built: 7 of 7 equal              |
+---------------------------+-------------------------------------------------+
| ``make check-layers``     | no shape on M8, M9, V7 or V8 in the GDS and the |
|                           | abstract: none found                            |
+---------------------------+-------------------------------------------------+
| ``make check-views``      | pins across the abstract, the timing models,    |
|                           | the netlist and the pin order; pin edges and    |
|                           | order; VDD and VSS over every feed point; SS    |
|                           | port arcs and output times against the block:   |
|                           | pass, largest difference 0.1 ps                 |
+---------------------------+-------------------------------------------------+
| ``make check-views-bad``  | the read-back misses a pin renamed in a copy of |
|                           | the abstract: caught                            |
+---------------------------+-------------------------------------------------+
| sign-off ``drc``, ``lvs`` | the GDS against the kit's decks: pass, pass     |
+---------------------------+-------------------------------------------------+

4 Not run
=========

The following were not run on these views:

- a comparison of the TT and FF timing models with the block's own port
  timing (their pins are compared),
- a DRC or LVS run of a top that holds the abstract,
- a timing run of a top with the netlist and SPEF in place of the models.

Paths that touch the SRAMs rest on the SRAM's typical view, so their timing
is an estimate (SLTX Integration Notes, section 8).
