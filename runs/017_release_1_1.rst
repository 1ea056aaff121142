.. ============================================================================
.. 017_release_1_1.rst  Release 1.1 build and sign-off
.. ============================================================================

=================================
Run 017: release 1.1 of SLTX
=================================

Run 017 built release 1.1 from a clean clone with an empty build folder
and signed it off with sign-off's ``--release`` bar. It carries the
changes that run 016 tried: gate clones sized to their registers and
driving them directly, chains stitched again by clock leaf, delay cells
for hold, margins from the routed trials, and a threshold-voltage ECO on
the routed design.

Steps
=====

Every step ran in one clone at ``NUM_CORES=8``.

1. The clone was made from commit ``cc133ee``, and ``make final`` built
   every stage from synthesis to GDS. The global route read setup
   +21.8 ps and hold +12.0 ps in the flow's estimate.
2. The ECO stage was added (``0fd6a79``) and the clone moved to it. The
   content stamps showed only the final stage changed, so make rebuilt that
   stage alone. The ECO read the routed design at setup -6.9 ps and hold
   +9.9 ps on the flow's own extraction and swapped 7 cells towards SLVT
   and 5 towards RVT (+22.7 and +12.2 ps after). ``make -j 6 handoff``
   wrote the views, which were committed (``a978af0``).
3. ``make signoff SIGNOFF_RECORD=--record`` failed ``routing``, ``drc``
   and ``lvs``::

       fail rules/Min_Area/M2: 13790 in .../routing/violations.txt
       note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
       fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS

   The ECO session had written the database that it had extracted. Every
   timing, power and clock figure passed, and so did the goals.
4. The ECO now writes its swaps onto a fresh copy of the routed database
   (``868fb25``). A copy of the routed design with that fix passed
   ``slack``, ``routing``, ``drc`` and ``lvs`` (trial 017b). The clone
   moved to ``868fb25``, make rebuilt the final stage, and the views were
   written again. They were byte-identical to the ones committed in
   ``a978af0``.
5. ``make signoff SIGNOFF_RECORD=--record`` gave SIGNOFF PASS (29
   checks) and wrote ``runs/signoff.csv``, committed as ``185d91b``, and
   every own check passed. A CI run from a clean clone of ``185d91b``
   then failed ``cases-check``: the chain check's bad input lay among the
   generated vectors. It moved to ``tests/cases/bad`` (``4cd6c9f``), and
   CI passed from a clean clone of that commit with an empty HOME in
   10.5 minutes.
6. The clone moved to ``4cd6c9f``. No flow input differs from
   ``868fb25``, so make rebuilt nothing, and ``make signoff
   SIGNOFF_RECORD=--release`` gave the verdict below and ran every own
   check. Release 1.1 is commit ``4cd6c9f``.

Verdict
=======

The verdict of step 6 was::

    SIGNOFF PASS sltx: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed on all seven committed views, ``record`` on all 17
figures, and ``goals`` on all eight, the four targets of release 1.1
among them.

Figures
=======

The figures of release 1.1 against release 1.0 are listed below.

+--------------------------------------+------------------+------------------+
| Figure                               | Run 015          | Run 017          |
+======================================+==================+==================+
| Placed cells without taps and fill   | 64,391           | 57,042           |
+--------------------------------------+------------------+------------------+
| Hold buffers                         | 8,545            | 1,544            |
+--------------------------------------+------------------+------------------+
| Power, workload at TT (clock)        | 75.4 mW (12.2)   | 68.7 mW (6.5)    |
+--------------------------------------+------------------+------------------+
| Setup, func SS                       | +23.2 ps         | +28.6 ps         |
+--------------------------------------+------------------+------------------+
| Hold, func SS / TT / FF              | +35.2 / +24.4 /  | +36.3 / +21.7 /  |
|                                      | +13.2 ps         | +12.0 ps         |
+--------------------------------------+------------------+------------------+
| Hold, shift FF                       | +13.2 ps         | +12.0 ps         |
+--------------------------------------+------------------+------------------+
| Clock skew, port skew                | 74.2, 40.4 ps    | 49.6, 25.1 ps    |
+--------------------------------------+------------------+------------------+
| Clock insertion, clk func SS / TT /  | 309.3 / 234.7 /  | 278.3 / 210.4 /  |
| FF                                   | 192.9 ps         | 173.0 ps         |
+--------------------------------------+------------------+------------------+
| Clock slew (limit 60 ps)             | 28.4 ps          | 43.6 ps          |
+--------------------------------------+------------------+------------------+
| Synthesized cells / registers        | 56,533 / 7,316   | 57,294 / 7,350   |
+--------------------------------------+------------------+------------------+
| Cell area, utilization routed        | 8,683 um2, 53.8% | 8,039 um2, 51.4% |
+--------------------------------------+------------------+------------------+
| IR drop, worst rail                  | 1.69%            | 1.64%            |
+--------------------------------------+------------------+------------------+
| Wire length, router markers, DRC     | 318,489 um, 0, 0 | 316,541 um, 0, 0 |
+--------------------------------------+------------------+------------------+
| SLVT share                           | 12.15%           | 11.29%           |
+--------------------------------------+------------------+------------------+
| Scan chains                          | 2 x 1,219,       | 6 x 1,224        |
|                                      | 4 x 1,218        |                  |
+--------------------------------------+------------------+------------------+
| ``rtl`` points on random cycles      | 151              | none             |
+--------------------------------------+------------------+------------------+

Every target of release 1.1 is met. The clock slew rose from 28.4 to
43.6 ps, since the clones drive their registers directly, and stays within
its limit of 60 ps.

The worst path of each check in each mode at SS and FF
(``scripts/worst_paths.py``) was::

    func  SS setup     +28.6 ps  u_engine.u_ctrl.tags[164] -> u_engine.u_write_crossbar.write_data[35]
    func  SS hold      +36.3 ps  u_engine.u_ctrl.tags[61] -> u_engine.u_read_crossbar.held[95]
    func  FF setup    +207.9 ps  fe_ready -> u_readout.fe_data[99]
    func  FF hold      +12.0 ps  u_bank3.sram_data[33] -> u_bank3.u_sram.u_macro
    shift SS setup   +4998.2 ps  rst_n -> u_gate_engine.u_icg_30
    shift SS hold      +36.3 ps  u_engine.u_ctrl.tags[61] -> u_engine.u_read_crossbar.held[95]
    shift FF setup   +5367.3 ps  rst_n -> u_gate_engine.u_icg_30
    shift FF hold      +12.0 ps  u_bank3.sram_data[33] -> u_bank3.u_sram.u_macro

Hold buffers by class (``scripts/hold_classes.tcl``) are listed below.

+------------------------------------+-----------+-----------+
| Class                              | Run 015   | Run 017   |
+====================================+===========+===========+
| Scan inputs                        | 6,514     | 346       |
+------------------------------------+-----------+-----------+
| SRAM inputs                        | 1,082     | 615       |
+------------------------------------+-----------+-----------+
| Register to register, intake       | 546       | 190       |
+------------------------------------+-----------+-----------+
| Register to register, APB          | 260       | 97        |
+------------------------------------+-----------+-----------+
| Register to register, other units  | 121       | 286       |
+------------------------------------+-----------+-----------+
| Synchronizers                      | 22        | 10        |
+------------------------------------+-----------+-----------+
| Total                              | 8,545     | 1,544     |
+------------------------------------+-----------+-----------+

A buffer that sits ahead of a logic gate is followed through the logic to
the register or SRAM pin that it protects. Run 017's hold cells are 604
HB1xp67, 155 HB2xp67, 222 HB3xp67 and 388 HB4xp67 (all RVT) from the tree
step's repair, and 174 BUFx2 and one BUFx4 from the repair after global
routing, which keeps the platform's don't-use list.

The tree step cloned the 11 gates into 402 (8 beside the SRAMs): 55
ICGx2, 121 ICGx3, 179 ICGx4 and 39 ICGx5 for the registers and an ICGx8DC
for each SRAM. The chains were stitched again over 496 clock leaves with
495 leaf changes, 632 scan inputs on a buffered output, and six chains of
1,224 flops.

Own checks
==========

The own checks of step 6 are listed below with their results.

+------------------------------+----------------------------------------------+
| Check                        | Result                                       |
+==============================+==============================================+
| ``check-x``                  | pass                                         |
+------------------------------+----------------------------------------------+
| ``check-scan``               | pass, six chains of 1,224 flops, each bit at |
|                              | ``scan_out`` after 1,223 edges               |
+------------------------------+----------------------------------------------+
| ``check-layers``             | pass, no M8, M9, V7 or V8 shape in GDS and   |
|                              | LEF                                          |
+------------------------------+----------------------------------------------+
| ``check-vt``                 | pass, SLVT 11.29%                            |
+------------------------------+----------------------------------------------+
| ``check-capture``            | pass, hold between the domains +68.5 ps SS,  |
|                              | +30.6 ps FF                                  |
+------------------------------+----------------------------------------------+
| ``check-floorplan``          | pass, frozen die, 48.2% synthesized          |
+------------------------------+----------------------------------------------+
| ``check-chains``,            | pass on the routed design, six chains of     |
| ``check-chains-bad``         | 1,224; the moved scan input is caught        |
+------------------------------+----------------------------------------------+
| ``check-hold-cells``,        | pass, 1,544 hold buffers against 2,700; the  |
| ``check-hold-cells-bad``     | limit of 10 is caught                        |
+------------------------------+----------------------------------------------+
| ``check-views``,             | pass, port timing of all six models within   |
| ``check-views-bad``,         | 0.1 ps; the renamed pin and the late arc are |
| ``check-views-bad-arc``      | caught                                       |
+------------------------------+----------------------------------------------+
| ``formal-dmrs``,             | every proof passes and every bad input fails |
| ``formal-bank``,             |                                              |
| ``formal-bfp``               |                                              |
+------------------------------+----------------------------------------------+

Not done
========

The flow's estimate of the clock tree after global routing was not fitted
again to the new tree; the ECO covers the paths that it misreads, on the
flow's own extraction. The hold margin of shift paths within a leaf
(14 ps) rests on two routed runs. No second clean build of the release
commit was made.
