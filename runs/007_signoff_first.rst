.. ============================================================================
.. 007_signoff_first.rst  First whole sign-off run
.. ============================================================================

=====================================
Run 007: first whole sign-off
=====================================

Run 007 judges the final database of run 006 with the whole configuration,
both modes at SS, TT and FF (``signoff run signoff/sltx.toml -j 4 --out
build/signoff/full``). It took 30 minutes, of which the mutants took the
last five. The verdict was::

    SIGNOFF FAIL sltx (not signed off): 24 passed; failed: structure, crossings, routing, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failed checks are listed below.

+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| Check     | Result | Item and figure                                                                                                                                                                                                                                                                                         |
+===========+========+=========================================================================================================================================================================================================================================================================================================+
| structure | FAIL   | 23 unread inputs not listed: ``desc_data[63:57]``, ``pwdata[31:16]``                                                                                                                                                                                                                                    |
+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| crossings | FAIL   | reset/rst_n: the first stage of ``u_apb_reset_sync`` and of ``u_core_reset_sync`` (``stage_early_n``) feeds ``pready``, ``u_gate_readout.u_icg`` ENA, ``u_intake.u_bits_buffer.in_ready`` and more, besides the second stage                                                                            |
+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| routing   | FAIL   | rules/Metal_Spacing/M4: 6 markers, one at each SRAM boundary (run 006)                                                                                                                                                                                                                                  |
+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| slack     | FAIL   | setup/func/SS -0.7 ps (``fe_ready`` to ``u_readout.fifo[1][75]``, 1 endpoint); hold/func/FF -1.4 ps (``u_readout.slot_count[6]`` to ``u_apb_regs.status_send[6]``, 4 endpoints); hold/shift at SS, TT, FF -430, -325, -264 ps (``presetn`` to ``u_apb_reset_sync.stage_early_n``, 312 to 316 endpoints) |
+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| record    | ERROR  | ``runs/signoff.csv`` holds no row for ``sltx``; a run with ``--record`` writes it                                                                                                                                                                                                                       |
+-----------+--------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+

The main figures are listed below.

+-------------------------------------------+---------------------------------------------------+--------------+
| Figure                                    | Value                                             | Limit        |
+===========================================+===================================================+==============+
| Setup slack, worst over modes and corners | -0.7 ps (func, SS)                                | 0            |
+-------------------------------------------+---------------------------------------------------+--------------+
| Hold slack, worst                         | -430 ps (shift, SS)                               | 0            |
+-------------------------------------------+---------------------------------------------------+--------------+
| Clock latency (clk, func, SS)             | 376.8 ps                                          |              |
+-------------------------------------------+---------------------------------------------------+--------------+
| Clock slew at register pins (TT)          | 48.2 ps                                           | 60 ps        |
+-------------------------------------------+---------------------------------------------------+--------------+
| Static IR drop                            | 1.66% (11.6 mV)                                   | 3%           |
+-------------------------------------------+---------------------------------------------------+--------------+
| Power (workload, TT)                      | 70.4 mW, of which SRAMs 40.0 mW                   |              |
+-------------------------------------------+---------------------------------------------------+--------------+
| DRC (KLayout deck, 56 of 280 windows)     | 0 beyond the stock classes (18,139 stock markers) | 0            |
+-------------------------------------------+---------------------------------------------------+--------------+
| LVS                                       | pass                                              |              |
+-------------------------------------------+---------------------------------------------------+--------------+
| Wire length                               | 307,438 um                                        |              |
+-------------------------------------------+---------------------------------------------------+--------------+
| Cell area                                 | 8,218 um2                                         |              |
+-------------------------------------------+---------------------------------------------------+--------------+
| Symbol cycles, latency cycles             | 3,082, 3,495                                      | 3,100, 3,600 |
+-------------------------------------------+---------------------------------------------------+--------------+

Causes and fixes
================

The six router markers come from the abutted SRAMs (run 006), and run 008
stacks them one row apart.

The shift-mode hold misses come from the tree. The tree builder put a chain
of 26 delay buffers ahead of the test clock mux's ``clk`` input, so in shift
the APB registers are clocked at 785 ps at SS against the core's mean of
389 ps. The flow times ``func`` alone, where that input is off, so nothing
showed it before sign-off. Run 008 takes the chain out after the tree.

The unread inputs are the reserved bits of the descriptor and the register
bits that no register holds. They are now listed under ``[[allow]]`` with
their reasons.

The crossings failure and the ``fe_ready`` setup path are in the RTL. The
reset synchronizers' first stages drive logic besides the second stage (the
early reset term of the ready outputs and of the clock gate enables), which
the reset scheme does not allow. ``fe_ready`` reaches the 900 flops of the
readout's output store through a buffer tree, eight levels in about 330 ps
after its 452 ps input delay.

The func hold misses (4 endpoints, at most 1.4 ps) lie inside the flow's
10 ps hold margin as the flow measured them, and sign-off's extraction read
them 11 ps tighter.
