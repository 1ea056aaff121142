.. ============================================================================
.. runs.rst  Table of the flow runs
.. ============================================================================

=====================================
Flow runs
=====================================

Each run that decided something has its own record beside this table. Setup
is at SS with 5% OCV in ``func``, hold at FF, both from the flow's own
timing with estimated or global-route wires unless the stage says
otherwise. Cells leave out taps, fill and the eight SRAMs (5,618 um2). The sign-off
rows (007, 008, 010, 011, 012, 014, 015, 016, 017, 018, 019, 020, 021, 022, 023, 024) give sign-off's own timing on extracted
parasitics, at every corner and mode.

+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| Run  | Stage reached                    | WNS (SS) | TNS (SS)  | Hold WNS                          | Overflow   | DRC markers           | Cells            | Cell area    |
+======+==================================+==========+===========+===================================+============+=======================+==================+==============+
| 001  | placement, width 18              | -65.9 ps | -168.1 ps | -11.8 ps (before tree)            | not routed | not routed            | 56,358 with taps | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 003  | placement, width 16              | -1.6 ps  | -1.6 ps   | -11.8 ps (before tree)            | not routed | not routed            | 53,323           | 7,517 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 004  | clock tree, pass 4               | -2.0 ps  | -4.0 ps   | +9.8 ps                           | not routed | not routed            | 60,225           | 8,208 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 005a | global route                     | -5.1 ps  | -14.8 ps  | +10.0 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 005b | global route                     | -1.7 ps  | -13.7 ps  | +10.0 ps                          | 0          | not routed            | 60,320           | 8,218 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 006  | detailed route, final            | see 007  | see 007   | see 007                           | 0          | 6 router (M4 spacing) | 60,320           | 8,218 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 007  | sign-off of 006                  | -0.7 ps  | -0.7 ps   | -1.4 ps func FF, -430 ps shift SS | 0          | 6 router, 0 deck      | 60,320           | 8,218 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 008  | placement with SRAM gaps         | +16.1 ps | 0         | -11.7 ps (before tree)            | not routed | not routed            | 53,348           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 008  | clock tree                       | -1.0 ps  | -5.9 ps   | +9.6 ps                           | not routed | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 008  | global route                     | -12.8 ps | -300.1 ps | +9.9 ps                           | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 008  | sign-off (timing, layout, decks) | -7.4 ps  | -97.1 ps  | -5.5 ps func FF, -107 ps shift SS | 0          | 0 router              | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 009  | placement, frozen RTL            | +33.9 ps | 0         | -11.9 ps (before tree)            | not routed | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 009  | clock tree                       | +1.8 ps  | 0         | +22.4 func, +25.0 shift           | not routed | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 009  | global route                     | +5.2 ps  | 0         | +24.8 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 010  | clean make signoff, sign-off     | +20.4 ps | 0         | +4.9 ps func FF, -21.7 shift SS   | 0          | 0 router, 0 deck      | 69,288           | 8,899 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 011  | clean make signoff, PASS         | +19.8 ps | 0         | +5.0 ps func and shift FF         | 0          | 0 router, 0 deck      | 69,309           | 8,901 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 012  | margin 40, sign-off FAIL (rtl)   | +2.0 ps  | 0         | +19.9 ps func and shift FF        | 0          | 0 router, 0 deck      | 79,165           | 9,620 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 013  | run 011 timed again, no build    | +19.8 ps | 0         | +5.0 ps func FF                   | 0          | not run               | 69,309           | 8,901 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014a | global route, run 011 placement  | +0.6 ps  | 0         | +10.0 ps                          | 0          | not routed            | 60,575           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014a | sign-off timing only             | -5.6 ps  | -5.6 ps   | +4.6 ps func and shift FF         | 0          | not run               | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014b | global route, setup margin 15    | +21.0 ps | 0         | +10.0 ps                          | 0          | not routed            | 60,582           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014c | global route, from synthesis     | +15.8 ps | 0         | +10.0 ps                          | 0          | not routed            | 60,011           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014c | sign-off timing only             | +23.3 ps | 0         | +4.9 ps func and shift FF         | 0          | not run               | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014d | global route, margins 20 / 19    | +24.6 ps | 0         | +19.0 ps                          | 0          | not routed            | 64,384           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 014d | whole sign-off, FAIL (slack)     | +21.1 ps | 0         | +13.1 func FF, -4.1 shift FF      | 0          | 0 router, 0 deck      | not recorded     | 8,682 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 015  | release 1.0, --release PASS      | +23.2 ps | 0         | +13.2 ps func and shift FF        | 0          | 0 router, 0 deck      | 64,391           | 8,683 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016a | global route, run 015 placement  | +26.1 ps | 0         | +19.0 ps                          | 0          | not routed            | 58,743           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016b | global route, shift margin 14    | +26.2 ps | 0         | +13.2 ps                          | 0          | not routed            | 56,399           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016b | sign-off timing, power, clocks   | +19.4 ps | 0         | +12.0 ps func and shift FF        | 0          | not run               | 56,399           | 7,950 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016c | clock tree, clones in 25 um      | not run  | not run   | not run                           | not routed | not routed            | 56,090           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016e | global route, from synthesis     | +22.8 ps | 0         | +12.9 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016e | whole sign-off (rebuilt, record) | +14.9 ps | 0         | +10.8 ps func and shift FF        | 0          | 0 router, 0 deck      | 57,079           | 8,025 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016d | global route, clone loads, 16 ps | +20.8 ps | 0         | +14.0 ps                          | 0          | not routed            | 58,674           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016f | global route, far to near        | +21.3 ps | 0         | +12.0 ps                          | 0          | not routed            | 58,626           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016f | sign-off timing, power, clocks   | -1.5 ps  | -1.5 ps   | +7.9 ps func and shift FF         | 0          | not run               | 58,626           | 8,132 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016f | ECO, sign-off timing             | +27.4 ps | 0         | +12.3 ps func and shift FF        | 0          | not run               | 58,626           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 016g | global route, buffered scan taps | +21.2 ps | 0         | +12.0 ps                          | 0          | not routed            | 58,486           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 017  | global route, release build      | +21.8 ps | 0         | +12.0 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 017  | first record, FAIL (patches)     | +28.6 ps | 0         | +12.0 ps func and shift FF        | 0          | 15,300 router, deck   | 57,042           | 8,039 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 017  | release 1.1, --release PASS      | +28.6 ps | 0         | +12.0 ps func and shift FF        | 0          | 0 router, 0 deck      | 57,042           | 8,039 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 018  | release 1.1 rebuilt, sign-off    | +28.6 ps | 0         | +12.0 ps func and shift FF        | 0          | 0 router, 0 deck      | 57,042           | 8,039 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 018  | ECO trial, route after repair    | not run  | not run   | +12.2 ps (flow extraction)        | 0          | 1,680,913 router      | 57,190           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 018  | ECO 1, first sign-off (frozen)   | +28.5 ps | 0         | +12.0 / +11.4 ps func / shift     | 0          | 0 router, 0 deck      | 57,190           | 8,063 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 018  | release 1.2, --release PASS      | +28.5 ps | 0         | +12.0 / +11.4 ps func / shift     | 0          | 0 router, 0 deck      | 57,190           | 8,063 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 019  | trial, global route              | +27.1 ps | 0         | +12.8 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 019  | trial sign-off (rtl failed)      | +26.2 ps | 0         | +12.1 / +12.1 ps func / shift     | 0          | 0 router, 0 deck      | 57,665           | 8,134 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 019  | release 2.0, --record PASS       | +27.0 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 019  | release 2.0, --release PASS      | +27.0 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | ECO 2 dev 1, ABC area map        | -240 ps  | not read  | -1.3 / -1.3 ps func / shift       | 0          | 0 router              | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | ECO 2 dev 2, first hand tree     | -66.2 ps | not read  | -3.2 / -3.2 ps func / shift       | 0          | 0 router              | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | ECO 2 clone 2, tree of release   | -10.4 ps | -17.1 ps  | +13.0 / +13.0 ps func / shift     | 0          | 0 router              | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | ECO 2 clones 3 to 6 (worst)      | -47.6 ps | not read  | +13.0 / +13.0 ps func / shift     | 0          | 0 router              | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | base rebuilt, --record PASS      | +27.0 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 020  | release 2.1, --record OPEN       | -10.4 ps | -17.1 ps  | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 021  | ECO 2 second form, dev run       | +22.8 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router              | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 021  | base rebuilt, --record PASS      | +27.0 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 021  | release 2.1, --record PASS       | +22.8 ps | 0         | +13.0 / +13.0 ps func / shift     | 0          | 0 router, 0 deck      | 57,487           | 8,108 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 022  | 813.8 ps, global route (flow)    | +21.5 ps | 0         | +13.2 ps                          | 0          | not routed            | 58,288           | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 022  | 813.8 ps, sign-off of first pass | +23.0 ps | 0         | +12.1 / +12.1 ps func / shift     | 0          | 0 router, 0 deck      | 58,280           | 8,198 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 023  | release 3.0, global route (flow) | +21.6 ps | 0         | +13.6 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 023  | release 3.0, build sign-off      | +22.5 ps | 0         | +12.4 / +12.4 ps func / shift     | 0          | 0 router, 0 deck      | 58,835           | 8,266 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 024  | release 3.1, global route (flow) | +21.2 ps | 0         | +12.6 ps                          | 0          | not routed            | not recorded     | not recorded |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 024  | release 3.1, first record        | +21.3 ps | 0         | +10.9 ps func / shift             | 0          | 0 router, 0 deck      | 58,791           | 8,252 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
| 024  | 3.1 clock ECO, --record PASS     | +21.2 ps | 0         | +12.3 / +12.3 ps func / shift     | 0          | 0 router, 0 deck      | 58,791           | 8,252 um2    |
+------+----------------------------------+----------+-----------+-----------------------------------+------------+-----------------------+------------------+--------------+
