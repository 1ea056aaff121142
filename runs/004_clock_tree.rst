.. ============================================================================
.. 004_clock_tree.rst  Clock tree, trunk and reset bounds
.. ============================================================================

=====================================
Run 004: clock tree
=====================================

Run 004 builds the tree on the placed database of run 003 (``make cts``,
eight threads) in four passes. Each pass took under four minutes, of which
77 to 109 s were the repair at SS and FF. The fourth pass adds the
``scan_en`` buffer tree that run 005 showed to be missing.

Tree
====

The tree builder uses BUFx12f alone, with clock wires estimated on M5. The
SRAM clock pins are taken off their nets before the tree is built and each
is then put on the leaf of its own bank's register tree nearest its pin, 7
to 21 um from the leaf buffer. Without that the builder gives the SRAMs and
the eleven clock gates one macro tree of their own.

The first pass left the root buffer 70 um from the ``clk`` pin, so the
port's BUFx2 driver saw 20 fF and a 163 ps edge::

     2   20.34  163.40   82.87   82.87 ^ clk (in)
     2    9.92   22.53   40.89  123.76 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)

The second pass adds a trunk of four BUFx12f from the pin down the engine
channel (x = 90 um) to the height of the registers' centroid (y = 110.6 um),
where the builder starts. The port now drives 2.5 fF with a 24 ps edge. The
trunk adds about 60 ps of insertion.

The builder balances the gated branches well on this block. At SS the
branch means lie within 18 ps of the clock's mean of 418 ps, and the whole
spread over 7,057 registers is 49 ps.

+---------------------------+-----------+----------------+------------------+
| Branch at SS              | Registers | Mean latency   | Against the mean |
+===========================+===========+================+==================+
| ungated                   | 1,165     | 430.7 ps       | +12.7 ps         |
+---------------------------+-----------+----------------+------------------+
| engine gate               | 2,640     | 414.6 ps       | -3.3 ps          |
+---------------------------+-----------+----------------+------------------+
| mapper gate               | 1,089     | 421.0 ps       | +3.1 ps          |
+---------------------------+-----------+----------------+------------------+
| readout gate              | 1,115     | 412.7 ps       | -5.2 ps          |
+---------------------------+-----------+----------------+------------------+
| bank gates (eight)        | 131 each  | 400.2 to 423.1 | -17.8 to +5.1 ps |
+---------------------------+-----------+----------------+------------------+
| APB domain (``pclk``)     | 264       | 154.3 ps       | spread 10.2 ps   |
+---------------------------+-----------+----------------+------------------+

The port register furthest from its clock's mean is 26.6 ps off at SS,
against the 45 ps window. The worst register clock pin sees 55.8 ps at SS.
Each ICGx1 drives its branch's first buffer with up to 154 ps at SS, which
no register sees but which makes the gates the slowest edges of the tree.

Reset and scan-in bounds
========================

With the tree in place the reset pins failed their bound::

    u_apb_regs.u_rst_n_sync.stage$_DFF_P_/D  880.44  908.55  -28.12 (VIOLATED)
    u_core_reset_sync.stage_early_n$_DFF_P_/D  892.15  908.55  -16.40 (VIOLATED)

The path shows the cause. The bound of 904 ps ignores clock latency, but the
port's 452 ps input delay counts from the reference register, so the tree's
mean arrival (384 ps in that path) sits inside the input delay, and 45 ps
were left from the pin to the synchronizers. The pin buffer stood 57 um
from ``rst_n``. The same arithmetic failed ``scan_in[0]`` by 48 ps, because
chain 0 starts in the APB domain and that path falls under the clk to pclk
bound.

Two fixes followed. The port buffer of each reset pin and the cells it
drives are put beside the pin before the tree, and in ``func`` the reset
bound and a bound from ``scan_in`` into the APB domain give one core period
on top of the 452 ps input delay (1,356 ps). The hold exceptions and the
input delays are unchanged.

Results
=======

+----------------------------+----------+--------------+--------------+--------------+
| Figure (SS setup, FF hold) | Pass 1   | Pass 2       | Pass 3       | Pass 4       |
+============================+==========+==============+==============+==============+
| Trunk                      | none     | four BUFx12f | four BUFx12f | four BUFx12f |
+----------------------------+----------+--------------+--------------+--------------+
| Reset and scan-in bounds   | 904 ps   | 904 ps       | 1,356 ps     | 1,356 ps     |
+----------------------------+----------+--------------+--------------+--------------+
| ``scan_en`` tree           | none     | none         | none         | 140 buffers  |
+----------------------------+----------+--------------+--------------+--------------+
| Mean latency, ``clk``      | 354.8 ps | 418.0 ps     | 418.0 ps     | 418.1 ps     |
+----------------------------+----------+--------------+--------------+--------------+
| Register spread, ``clk``   | 59.7 ps  | 48.6 ps      | 48.6 ps      | 48.7 ps      |
+----------------------------+----------+--------------+--------------+--------------+
| Setup WNS                  | -28.1 ps | -48.2 ps     | -1.9 ps      | -2.0 ps      |
+----------------------------+----------+--------------+--------------+--------------+
| Setup TNS                  | -59.3 ps | -240.5 ps    | -4.1 ps      | -4.0 ps      |
+----------------------------+----------+--------------+--------------+--------------+
| Hold WNS                   | +10.0 ps | +9.8 ps      | +9.8 ps      | +9.8 ps      |
+----------------------------+----------+--------------+--------------+--------------+
| Hold buffers               | 5,622    | 5,703        | 5,703        | 5,703        |
+----------------------------+----------+--------------+--------------+--------------+

The remaining setup misses of pass 4 (at most 2.0 ps) are
the readout's output store behind ``fe_ready``, as at placement. The hold
repair used a 10 ps margin everywhere and 50 ps at the SRAM inputs, whose
50 ps hold time rests on the SRAM's typical view. The figures use estimated
wires, so they are estimates.
