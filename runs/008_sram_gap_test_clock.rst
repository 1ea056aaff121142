.. ============================================================================
.. 008_sram_gap_test_clock.rst  SRAM gaps and the test clock branch
.. ============================================================================

=====================================
Run 008: SRAM gaps and test clock
=====================================

Run 008 repeats the flow from the floorplan in a work folder of its own
(``make route FLOW_DIR=build/closure/flow``, four to six threads, beside the
sign-off of run 007) with two fixes from runs 006 and 007.

- The SRAMs of each column stand one row (0.27 um) apart, and the gaps are
  blocked for placement.
- After the tree, the chain of delay buffers ahead of the test clock mux's
  ``clk`` input is taken out (27 buffers in this run), so the mux input
  joins the leaf net ahead of it.

The router now ends with no marker, in its eighth iteration. Sign-off was
run on the timing, layout and deck checks only (``--only``, eight threads,
eight minutes), for lack of time. Its verdict was::

    SIGNOFF FAIL sltx (not signed off): 10 passed; failed: routing, clocks; open: crossings, slack

``routing`` fails only because the pending row for the M4 markers now
matches nothing. ``clocks`` fails on one register clock pin at TT,
``u_bank4.sram_row[4]`` at 70.6 ps against 60 ps, on the leaf net where
bank 4's SRAM clock pin was hung 20.6 um from its buffer. DRC, LVS,
structure (with the unread inputs listed), electrical, sdc, constrained and
exceptions pass.

+-----------------------------------+----------------------------+------------------------------------+
| Figure                            | Run 006/007                | Run 008                            |
+===================================+============================+====================================+
| SRAM stacking                     | abutted                    | one row apart                      |
+-----------------------------------+----------------------------+------------------------------------+
| Test clock mux input              | 26 delay buffers           | chain taken out (27)               |
+-----------------------------------+----------------------------+------------------------------------+
| Placed setup WNS (SS)             | -1.6 ps                    | +16.1 ps                           |
+-----------------------------------+----------------------------+------------------------------------+
| Tree setup WNS / TNS              | -2.0 / -4.0 ps             | -1.0 / -5.9 ps                     |
+-----------------------------------+----------------------------+------------------------------------+
| Global route setup WNS / TNS      | -1.7 / -13.7 ps            | -12.8 / -300.1 ps                  |
+-----------------------------------+----------------------------+------------------------------------+
| Router markers at the end         | 6                          | 0                                  |
+-----------------------------------+----------------------------+------------------------------------+
| Detailed routing                  | 28 min 54 s, eight threads | 26 min 35 s, six threads           |
+-----------------------------------+----------------------------+------------------------------------+
| Wire length, vias                 | 307,437 um, 586,415        | 307,770 um, 588,649                |
+-----------------------------------+----------------------------+------------------------------------+
| Sign-off setup, func SS           | -0.7 ps, 1 endpoint        | -7.4 ps, 22 endpoints (TNS -97 ps) |
+-----------------------------------+----------------------------+------------------------------------+
| Sign-off hold, func FF            | -1.4 ps, 4 endpoints       | -5.5 ps, 5 endpoints               |
+-----------------------------------+----------------------------+------------------------------------+
| Sign-off hold, shift SS / TT / FF | -430 / -325 / -264 ps      | -107 / -86 / -74 ps                |
+-----------------------------------+----------------------------+------------------------------------+
| Shift hold endpoints missing (SS) | 312                        | 87                                 |
+-----------------------------------+----------------------------+------------------------------------+

The gap fix holds. The test clock fix overshoots: without the chain the APB
registers are clocked about 85 ps ahead of the core's mean of 414 ps in
shift, so hold now misses on paths from the APB domain into core flops
(worst estimated in the flow at -94 ps, ``u_apb_regs.status_acknowledge``
into ``status_request``) and on ``rst_n`` into the core reset synchronizer,
whose pin buffer now stands beside the pin. Two changes are needed. The
chain should keep the buffers that bring the APB registers to the core's
mean in shift (about five at SS), and the flow should repair hold in shift
too, since it times ``func`` alone and cannot see these paths.

The new placement moved the ``fe_ready`` paths. Their setup miss grew from
0.7 ps to 7.4 ps, now into ``u_readout.fe_data`` through a buffer tree of
fanout 9, 35, 52 and 68 after two gates, 361 ps after the 452 ps input
delay. Both runs show that this path sits at the edge of the period and
moves with each placement, so it needs the RTL change rather than more
repair.
