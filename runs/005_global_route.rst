.. ============================================================================
.. 005_global_route.rst  Global routing on M2 to M7
.. ============================================================================

=====================================
Run 005: global routing
=====================================

Run 005 routes the tree database of run 004 globally on M2 to M7
(``make grt``, eight threads), with the clock on M4 to M7 and a quarter of
each layer's tracks held back. The step repairs slew, setup and hold on the
global-route wires at SS and FF.

Congestion
==========

Nothing overflows, and M4 to M7 stay below 10%, so no congestion map was
needed. The final report of the second run is listed below.

+-------+----------+---------+-------+
| Layer | Resource | Demand  | Usage |
+=======+==========+=========+=======+
| M2    | 548,433  | 155,509 | 28.4% |
+-------+----------+---------+-------+
| M3    | 744,058  | 239,422 | 32.2% |
+-------+----------+---------+-------+
| M4    | 570,537  | 50,447  | 8.8%  |
+-------+----------+---------+-------+
| M5    | 609,596  | 56,587  | 9.3%  |
+-------+----------+---------+-------+
| M6    | 462,966  | 22,765  | 4.9%  |
+-------+----------+---------+-------+
| M7    | 471,351  | 5,288   | 1.1%  |
+-------+----------+---------+-------+

Two faults
==========

The first run (005a) reported a slew miss on every SE pin::

    scan_en_buffer/Y                      320.00 65040.12 -64720.12 (VIOLATED)

``scan_en`` and ``test_mode`` are held constant in both modes, and the
repairs leave a constant net alone, so the port buffer from the scan stitch
drove 7,329 SE pins directly. The tree step now lifts their case analysis
for one ``repair_design``, which put 140 buffers on ``scan_en``, and then
sets it again.

The same run spent over eight minutes in ``check_antennas`` after antenna
repair, which found no diode to insert (GRT-0246). The technology LEF states
no antenna rule, so antenna repair is now skipped at both routing steps.

Timing
======

The worst paths start at ``fe_ready``. The input arrives 452 ps after the
reference register's edge and fans out through two buffers of 51 and 39
loads to the select of the readout's output store, eight levels in 331 ps.
The RTL has carried this path since run 001, and detailed routing is
expected to recover a few picoseconds, so routing went ahead at -1.7 ps::

    fe_ready (in) ... place4692/Y (BUFx10_ASAP7_75t_SL) 51 loads
    u_readout.fifo[0][225]$_DFFE_PP_/D   -1.70   slack (VIOLATED)

+----------------------------+-----------------+-------------------------------+
| Figure (SS setup, FF hold) | Run 005a        | Run 005b                      |
+============================+=================+===============================+
| Tree step                  | run 004, pass 3 | run 004 with the scan_en tree |
+----------------------------+-----------------+-------------------------------+
| Overflow                   | 0               | 0                             |
+----------------------------+-----------------+-------------------------------+
| Setup WNS                  | -5.1 ps         | -1.7 ps                       |
+----------------------------+-----------------+-------------------------------+
| Setup TNS                  | -14.8 ps        | -13.7 ps                      |
+----------------------------+-----------------+-------------------------------+
| Hold WNS                   | +10.0 ps        | +10.0 ps                      |
+----------------------------+-----------------+-------------------------------+
| Slew misses                | 7,329 (scan_en) | 0                             |
+----------------------------+-----------------+-------------------------------+
| Run time                   | 16 min 50 s     | 6 min 35 s                    |
+----------------------------+-----------------+-------------------------------+

The figures rest on global-route parasitics and the SRAM's typical view, so
they are estimates.
