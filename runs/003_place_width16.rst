.. ============================================================================
.. 003_place_width16.rst  Placement at width 16 with the counter fix
.. ============================================================================

=====================================
Run 003: placement, width 16
=====================================

Run 003 repeats run 001 with ``SAMPLE_WIDTH`` = 16 and the readout's slot
counter fed from a registered accept (``make place``, eight threads). The
tool reported::

    worst slack max -1.64
    tns max -1.64
    worst slack min -11.79
    [INFO FLW-0161] place: 53323 cells, Vt mix R 36355 L 10564 SL 6404, SLVT 12.0%

The one remaining setup miss, ``u_readout.fifo[0][122]`` at -1.64 ps, is the
output store's shift select, which ``fe_ready`` drives into about 900 flops.
It is left to the repair after the clock tree. The hold misses are on SRAM
inputs, as in run 001.

+----------------------------------+---------------------------+---------------------------+
| Figure                           | Run 001 (width 18)        | Run 003 (width 16)        |
+==================================+===========================+===========================+
| Synthesized cells                | 59,029                    | 55,982                    |
+----------------------------------+---------------------------+---------------------------+
| Placed instances without taps    | 56,782                    | 53,331                    |
+----------------------------------+---------------------------+---------------------------+
| Die                              | 141.804 x 198.450 um      | 139.644 x 195.480 um      |
+----------------------------------+---------------------------+---------------------------+
| SLVT share                       | 14.5%                     | 12.0%                     |
+----------------------------------+---------------------------+---------------------------+
| Setup WNS / TNS, SS, ``func``    | -65.9 ps / -168.1 ps      | -1.6 ps / -1.6 ps         |
+----------------------------------+---------------------------+---------------------------+
| Hold WNS before the tree         | -11.8 ps                  | -11.8 ps                  |
+----------------------------------+---------------------------+---------------------------+

The placed timing is within the trial netlist's bound of -45 ps. The figures
are at SS with scan flops, clock gates, 5% OCV and the specification's
uncertainty, with ideal clocks and estimated wires, and the SRAM arcs rest on
its typical view with a 10% derate, so they are estimates.
