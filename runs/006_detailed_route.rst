.. ============================================================================
.. 006_detailed_route.rst  Detailed routing, fill and the final database
.. ============================================================================

=====================================
Run 006: detailed routing and final
=====================================

Run 006 routes the global-route database of run 005b in detail
(``make route``, eight threads), fills every row with filler and decap
cells, and writes the final database, netlist, SPEF and GDS (``make final``,
under four minutes).

Router markers
==============

The router reached six markers in its fifth iteration and kept them to the
last. All six are M4 spacing at the boundary between two stacked SRAMs::

    violation type: Metal Spacing
        srcs: inst:u_bank2.u_sram.u_macro net:u_bank1.sram_read_data\[0\]
        bbox = (70.9120, 110.2080) - (70.9360, 110.2560) on Layer M4

The lowest pin of ``fakeram_256x64``, ``rd_out[0]``, is a 24 nm square 48 nm
above the macro's lower edge, and the macro's obstruction covers its whole
outline on M4. The columns stacked their SRAMs edge to edge, so the wire
into ``rd_out[0]`` of each upper SRAM lies within M4 spacing of the SRAM
below, in both columns, where no route can avoid it. The fix stacks the SRAMs
one row (0.27 um) apart in the floorplan, and the narrow-gap rule blocks the
gap for placement. It needs a new floorplan and placement, run 007.

Figures
=======

+-------------------------------------------------+-------------------------------------------------------------------------+
| Figure                                          | Run 006                                                                 |
+=================================================+=========================================================================+
| Detailed routing time (eight threads)           | 28 min 54 s, peak 9.8 GB                                                |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Router markers after iteration 0, 1, 2, 3, 4, 5 | 18,517, 2,793, 2,319, 145, 16, 6                                        |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Router markers at the end (iteration 64)        | 6, M4 spacing                                                           |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Signal wire                                     | 307,437 um (M2 75.6k, M3 142.8k, M4 42.1k, M5 31.4k, M6 12.9k, M7 3.0k) |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Vias                                            | 586,415                                                                 |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Cells without taps and fill                     | 60,320 (8,218 um2), with 90,471 fill and decap cells                    |
+-------------------------------------------------+-------------------------------------------------------------------------+
| Antenna check                                   | 0 net and 0 pin violations (the LEF states no rule)                     |
+-------------------------------------------------+-------------------------------------------------------------------------+

The flow's own IR analysis in the final step (SS supply, its default
activity, its default sources) reported a worst drop of 114 mV on VDD and
110 mV on VSS. Sign-off measures the drop at the typical corner with the
workload's activity and the feed points on the M7 grid, and that figure
decides.
