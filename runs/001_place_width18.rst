.. ============================================================================
.. 001_place_width18.rst  First placement of the full block
.. ============================================================================

=====================================
Run 001: first placement, width 18
=====================================

The full RTL at ``SAMPLE_WIDTH`` = 18 was taken through synthesis, floorplan,
power grid, scan swap and stitch, and placement with ``make place`` on eight
threads (453 s). The tool reported the following at placement::

    worst slack max -65.9
    tns max -168.1
    worst slack min -11.8

Every path worse than -1 ps started at the ``fe_ready`` input. The input
arrives 452 ps into the cycle by its port budget and then ran through about
eleven levels of the enable and carry of the readout's 16-bit slot counter
(``fe_valid & fe_ready & fe_last & (fe_symbol == 13)`` feeding
``slot_count + 1``). The endpoints were ``u_readout.slot_count[14]``,
``[15]``, ``[13]`` and ``[11]`` (-65.9, -54.9, -26.6 and -19.9 ps). The next
path, ``u_readout.fifo[0][132]``, was at -0.9 ps. The hold misses before the
clock tree were all on SRAM ``wd_in`` and ``addr`` pins, where hold buffers
are added after the tree.

The fix registers the accepted last beat before the increment, so the
counter's carry starts from a flop. The readout's activity term now includes
that flop, so its clock gate stays open for the counter update.

The placed figures are listed below.

+----------------------------------+---------------------------+
| Figure                           | Run 001                   |
+==================================+===========================+
| Synthesized cells                | 59,029                    |
+----------------------------------+---------------------------+
| Placed instances with taps       | 56,358                    |
+----------------------------------+---------------------------+
| Die                              | 141.804 x 198.450 um      |
+----------------------------------+---------------------------+
| Utilization                      | 49.9%                     |
+----------------------------------+---------------------------+
| SLVT share                       | 14.5%                     |
+----------------------------------+---------------------------+
| Setup WNS / TNS, SS, ``func``    | -65.9 ps / -168.1 ps      |
+----------------------------------+---------------------------+
| Straps, M6 / M7 tracks           | 8.7% / 6.4%               |
+----------------------------------+---------------------------+
