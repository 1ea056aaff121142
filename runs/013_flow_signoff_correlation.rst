.. ============================================================================
.. 013_flow_signoff_correlation.rst  Flow timing against sign-off's
.. ============================================================================

===========================================
Run 013: flow timing against sign-off's
===========================================

Run 011 read func hold at FF as +24.8 ps in the flow at global route and
+5.0 ps at sign-off on the same path, and setup at SS as +5.2 ps and
+19.8 ps. Run 013 timed run 011's databases again, with nothing rebuilt,
in sessions that differ in one respect each, using
``scripts/correlate.tcl``:

- sign-off's own set-up: one corner to a session, the libraries that
  sign-off reads, its final database and its extracted SPEF;
- the flow's set-up: slow and fast corners in one session, as ORFS loads
  them, with the placement estimate, the global-route estimate or the
  flow's own SPEF.

Libraries and corner conditions, derates (5% on cells and nets, 10% early
on the SRAM, all from the committed SDC), CRPR and propagated clocks are
the same in every session, because each reads the same SDC into the same
OpenSTA. Each session reads its parasitics before the SDC, because the
port delays count from the mean clock arrival at the moment the SDC is
read; a first set of sessions that read the SDC first gave port paths up
to 14 ps off and was discarded. The replica of sign-off gave its figures
exactly (hold +5.04 ps at FF, setup +19.75 ps at SS), and the flow's
two-corner session on the global-route estimate gave the flow's own
(+24.8 ps and +5.2 ps).

Cause
=====

Three sessions decided it:

- The flow's own SPEF of the routed block, loaded with both corners, read
  hold +3.3 ps and setup +20.0 ps, within 2 ps of sign-off. Loading the
  corners together and the parasitics source of the final stage are
  therefore not the gap.
- A single-corner session on the global-route estimate read hold
  +24.8 ps, the same as the flow's two-corner session.
- The estimates read clock nets heavier than the extraction: the sum of
  wire capacitance over the 673 clock nets was 1.19 times the extracted
  sum at placement and 1.40 times at global route. The platform's layer
  figures (``setRC.tcl``) were correlated on other designs; here they are
  11 to 33% above sign-off's extraction on M2, M4 and M6.

Heavier clock nets slow the gated branches most, since an ICGx1 drove
each gate's tree. The readout's gated branch arrived 10 ps late and the
free branch 3.5 ps early in the estimate, so hold from the readout into
the APB registers looked 20 ps better than it was.

Fix
===

``flow/rc.tcl`` now sets the capacitance of M2 to M7 from a least-squares
fit of run 011's extracted wire capacitance against each net's routed
length on each layer (69,623 nets), and the placement estimates take the
mean extracted capacitance per micron of signal nets (0.153 fF/um) and
clock nets (0.140 fF/um). Resistance keeps the platform's figures.

+-------+--------------------+-----------------+
| Layer | Platform (fF/um)   | Fitted (fF/um)  |
+=======+====================+=================+
| M2    | 0.185              | 0.163           |
+-------+--------------------+-----------------+
| M3    | 0.154              | 0.150           |
+-------+--------------------+-----------------+
| M4    | 0.189              | 0.143           |
+-------+--------------------+-----------------+
| M5    | 0.172              | 0.167           |
+-------+--------------------+-----------------+
| M6    | 0.176              | 0.139           |
+-------+--------------------+-----------------+
| M7    | 0.147              | 0.161           |
+-------+--------------------+-----------------+

Correlation
===========

Slack in ps of chosen endpoints of run 011 (worst hold at FF, an SRAM
input, an output port, a scan input, the worst setup at SS from an input
port and between registers, an SRAM input and a scan output), in each kind
of session, is listed below. Placement estimates and the flow's SPEF were
timed on the final database, and global-route estimates on the database
of the global-route step, whose repairs are the only difference.

+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| Endpoint                                   | Check     | Sign-off | Global   | Global   | Place    | Place    | Flow SPEF  |
|                                            |           |          | route,   | route,   | est.,    | est.,    |            |
|                                            |           |          | platform | fitted   | platform | fitted   |            |
+============================================+===========+==========+==========+==========+==========+==========+============+
| ``u_apb_regs.status_send[4]/D``            | hold FF   | 5.0      | 26.9     | 22.8     | 26.7     | 20.4     | 3.3        |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``u_bank4.u_sram.u_macro/we_in``           | hold FF   | 53.0     | 68.2     | 66.0     | 66.7     | 64.3     | 51.2       |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``prdata[24]``                             | hold FF   | 40.6     | 42.8     | 42.5     | 40.5     | 40.5     | 40.0       |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``u_intake.bits_error_count[2]/SI``        | hold FF   | 7.6      | 27.5     | 24.2     | 28.5     | 23.4     | 5.7        |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``u_readout.fe_data[46]/D``                | setup SS  | 19.8     | 6.1      | 12.4     | 22.2     | 30.2     | 20.0       |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``u_engine.u_bfp.stored[111]/D``           | setup SS  | 27.7     | 7.8      | 18.7     | 33.7     | 39.2     | 23.4       |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``u_bank5.u_sram.u_macro/wd_in[2]``        | setup SS  | 459.7    | 448.0    | 450.7    | 460.2    | 462.0    | 459.2      |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+
| ``scan_out[4]``                            | setup SS  | 156.2    | 141.9    | 144.5    | 136.9    | 149.2    | 150.2      |
+--------------------------------------------+-----------+----------+----------+----------+----------+----------+------------+

Over the 200 hold endpoints nearest to failing at FF, the global-route
estimate read on average 11.8 ps above sign-off with the platform's
figures and 8.5 ps with the fitted ones, and the largest single gap fell
from 22.3 to 18.9 ps. Over the 200 worst setup endpoints at SS the same
estimate read 13.9 ps below sign-off on average before and 5.2 ps after,
and its worst slack rose from +5.2 to +12.2 ps against sign-off's
+19.8 ps. The column ``Flow SPEF`` is the flow's own final report, which
agreed with sign-off before the change.

The fitted figures close most of the setup gap but less than half of the
hold gap, which remained on paths between a gated and a free branch: the
estimate cannot see that the tree's upper nets carry double spacing. The
tree itself was therefore changed (run 014), after which the largest gap
over the same 200 endpoints was 8.3 ps.

Not run: the TT corner, shift mode, and resistance fitting (the fit could
not separate via resistance from M2 resistance, so the platform's
resistance stands).
