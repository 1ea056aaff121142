.. ============================================================================
.. 010_clean_signoff.rst  First make signoff from an empty build
.. ============================================================================

=====================================
Run 010: first clean make signoff
=====================================

Run 010 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` in a fresh
clone of commit ``6d29ac7`` with an empty build folder. It rebuilt every
stage from synthesis to GDS and ran the whole sign-off, both modes at SS,
TT and FF, in 63 minutes (synthesis to global routing 25, detailed routing
22, sign-off 16). The verdict was::

    SIGNOFF FAIL sltx (not signed off): 25 passed; failed: crossings, routing, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Only one item failed on the design. Every other failure was a row of
``signoff/pending`` that no longer matched anything.

+-----------+------------------------------------------------------------------+
| Check     | Failing item                                                     |
+===========+==================================================================+
| slack     | hold/shift at SS, TT, FF: -21.7, -19.2, -18.5 ps, 1 of 15,513    |
|           | endpoints, ``u_readout.slot_count[13]`` into the SI pin of       |
|           | ``u_apb_regs.status_hold[9]``                                    |
+-----------+------------------------------------------------------------------+
| crossings | pending row reset/rst_n matches nothing (the third stage holds)  |
+-----------+------------------------------------------------------------------+
| routing   | pending row for M4 spacing matches nothing (0 router markers)    |
+-----------+------------------------------------------------------------------+
| slack     | pending rows for func setup at SS and func hold at FF match      |
|           | nothing                                                          |
+-----------+------------------------------------------------------------------+
| record    | pending row matches nothing (15 figures written)                 |
+-----------+------------------------------------------------------------------+

The main figures are listed below.

+---------------------------------------+----------------------------------------------+--------------+
| Figure                                | Value                                        | Limit        |
+=======================================+==============================================+==============+
| Setup slack, func SS / TT / FF        | +20.4 / +131.5 / +184.2 ps                   | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Hold slack, func SS / TT / FF         | +35.3 / +19.0 / +4.9 ps                      | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Hold slack, shift SS / TT / FF        | -21.7 / -19.2 / -18.5 ps                     | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Clock latency (clk, func, SS), skew   | 396.4 ps, 57.8 ps                            |              |
+---------------------------------------+----------------------------------------------+--------------+
| Clock slew                            | 43.8 ps                                      | 60 ps        |
+---------------------------------------+----------------------------------------------+--------------+
| Static IR drop                        | 1.82% (12.7 mV)                              | 3%           |
+---------------------------------------+----------------------------------------------+--------------+
| Power (workload, TT)                  | 71.5 mW, of which SRAMs 40.0 mW              |              |
+---------------------------------------+----------------------------------------------+--------------+
| DRC, LVS, router markers              | 0 beyond the stock classes, pass, 0          | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Cells placed, cell area               | 69,288, 8,899.2 um2 (synthesis 56,857)       |              |
+---------------------------------------+----------------------------------------------+--------------+
| Wire length, vias                     | 321,876 um, 633,965                          |              |
+---------------------------------------+----------------------------------------------+--------------+
| Coverage, mutants                     | 97.4% / 95.1%, 28 of 30 and 19 of 20         | 90%          |
+---------------------------------------+----------------------------------------------+--------------+

The target stopped at the failed verdict, before the views and the own
checks. They were run afterwards on the same build (``make -k handoff
check-x check-scan check-layers check-vt check-capture check-floorplan``)
and all passed: X check, scan shift through six chains of 1,242 flops,
no M8, M9, V7 or V8 shape in the GDS or the LEF, SLVT 8.64% of 69,296
instances, capture-mode hold +45.5 ps at SS and +17.8 ps at FF, and the
floorplan check. ``make signoff`` now runs them whatever the verdict.

Cause of the shift miss
-----------------------

The flow's shift repair session reported +25.0 ps, yet the path that
sign-off found was never timed there. OpenSTA passes no rising edge through
an ICG whose SE is held at 1, and in shift ``scan_en`` holds every clock
gate's SE at 1, so every register behind a gate was untimed in that
session. The readout's ``slot_count`` sits behind the readout's gate and
ends its chain segment in the APB domain, which the test clock mux clocks
late. The session now holds ``scan_en`` at 1 on the scan flops' SE pins
only. Read again on run 010's tree, the path is timed at +89.7 ps (SS) and
+35.4 ps (FF) after repair, with 469 hold buffers in place of 440.
