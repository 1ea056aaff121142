.. ============================================================================
.. 009_trial_frozen_rtl.rst  Trial of the frozen RTL through detailed routing
.. ============================================================================

=====================================
Run 009: frozen RTL, trial
=====================================

Run 009 takes the RTL of commit ``c03a8f8`` (readout skid register, three
reset synchronizer stages) and the flow of commit ``6d29ac7`` through
global routing at eight threads (``make grt FLOW_DIR=build/trial009/flow``),
to judge the flow's new steps before a clean run. Detailed routing was run
beside run 010 at six threads and ended with no marker; it decided nothing
further, because run 010 repeats the same database up to global routing.

+---------------------------------------+----------------------------------------------+
| Figure                                | Run 009                                      |
+=======================================+==============================================+
| Synthesized cells and macros          | 7,241.2 um2 and 5,617.9 um2                  |
+---------------------------------------+----------------------------------------------+
| Die at 48% utilization                | 140.184 x 196.290 um                         |
+---------------------------------------+----------------------------------------------+
| Placed setup WNS (SS)                 | +33.9 ps                                     |
+---------------------------------------+----------------------------------------------+
| Test clock chain                      | cut after 0 of 23 buffers, 18 ps late        |
+---------------------------------------+----------------------------------------------+
| SRAM clock pins                       | own leaf buffers, 4.4 to 23.0 um from the    |
|                                       | nearest leaf buffer of their bank's tree     |
+---------------------------------------+----------------------------------------------+
| Tree setup WNS, func hold (flow)      | +1.8 ps, +22.4 ps                            |
+---------------------------------------+----------------------------------------------+
| Shift hold repair (flow)              | -92.5 ps before, +25.0 ps after, 440 buffers |
+---------------------------------------+----------------------------------------------+
| Global route setup WNS, func hold     | +5.2 ps, +24.8 ps, no overflow               |
+---------------------------------------+----------------------------------------------+
| Detailed routing, six threads         | 0 markers                                    |
+---------------------------------------+----------------------------------------------+

The readout's ``fe_ready`` paths now end at the output register. At global
routing they read +8.0 ps into ``u_readout.fe_data[45]``, and the worst
path is inside the transform's block floating point (+5.2 ps into
``u_engine.u_bfp.stored[55]``).
