.. ============================================================================
.. 011_signoff_pass.rst  Clean make signoff with the shift repair fixed
.. ============================================================================

=====================================
Run 011: clean make signoff, PASS
=====================================

Run 011 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` in a fresh
clone of commit ``f863fa8`` with an empty build folder, the same as run 010
but with the shift repair session timing the registers behind clock gates
and with ``signoff/pending`` empty. It rebuilt every stage from synthesis to
GDS, ran the whole sign-off in both modes at SS, TT and FF, wrote
``runs/signoff.csv``, and went on to the hand-off views and the own checks.
Synthesis to the end of sign-off took 57 minutes. The verdict was::

    SIGNOFF PASS sltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because no earlier row existed; this run
wrote the first one. The flow's own figures along the way were the
following.

+-----------------------------------------+--------------------------------------+
| Stage                                   | Figure                               |
+=========================================+======================================+
| Placement, setup WNS (SS, estimated)    | +33.9 ps                             |
+-----------------------------------------+--------------------------------------+
| Shift hold repair                       | -92.5 ps before, +25.0 ps after      |
+-----------------------------------------+--------------------------------------+
| Global route, setup WNS / func hold     | +5.2 ps / +24.8 ps, no overflow      |
+-----------------------------------------+--------------------------------------+
| Detailed routing                        | 0 markers                            |
+-----------------------------------------+--------------------------------------+

Sign-off's figures are listed below. Paths that touch the SRAMs rest on
the SRAM's typical view with a 10% derate, so they are estimates.

+---------------------------------------+----------------------------------------------+--------------+
| Figure                                | Value                                        | Limit        |
+=======================================+==============================================+==============+
| Setup slack, func SS / TT / FF        | +19.8 / +133.4 / +189.4 ps                   | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Hold slack, func SS / TT / FF         | +35.3 / +19.1 / +5.0 ps                      | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Setup / hold slack, shift, worst      | +5,031 ps / +5.0 ps                          | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Clock latency (clk, func, SS), skew   | 396.4 ps, 57.0 ps                            |              |
+---------------------------------------+----------------------------------------------+--------------+
| Port register skew against the mean   | 35.2 ps                                      |              |
+---------------------------------------+----------------------------------------------+--------------+
| Clock slew                            | 45.1 ps                                      | 60 ps        |
+---------------------------------------+----------------------------------------------+--------------+
| Static IR drop                        | 1.82% (12.8 mV)                              | 3%           |
+---------------------------------------+----------------------------------------------+--------------+
| Power (workload, TT)                  | 71.5 mW, of which SRAMs 40.0 mW              |              |
+---------------------------------------+----------------------------------------------+--------------+
| DRC, LVS, router markers              | 0 beyond the stock classes, pass, 0          | 0            |
+---------------------------------------+----------------------------------------------+--------------+
| Cells placed, cell area, utilization  | 69,309, 8,900.7 um2, 54.6% with the SRAMs    |              |
+---------------------------------------+----------------------------------------------+--------------+
| Wire length, vias                     | 321,895 um, 633,752                          |              |
+---------------------------------------+----------------------------------------------+--------------+
| Coverage, mutants                     | 97.4% / 95.1%, 28 of 30 and 19 of 20         | 90%          |
+---------------------------------------+----------------------------------------------+--------------+
| Symbol cycles, latency cycles         | 3,082, 3,495                                 | 3,100, 3,600 |
+---------------------------------------+----------------------------------------------+--------------+

The hold slack at FF (+5.0 ps) is the thinnest margin. It was +4.9 ps in
run 010 and is the same path in func and shift.

The pictures ``layout_placed.png`` and ``layout_routed.png`` are this run's
placed and final databases, drawn by ``scripts/layout_picture.tcl``.
