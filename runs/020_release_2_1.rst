.. ============================================================================
.. 020_release_2_1.rst  Release 2.1: ECO 2 in metal only on release 2.0
.. ============================================================================

===================================================================
Run 020: release 2.1, ECO 2 (clamp report and commit-done) in metal
===================================================================

Run 020 rebuilt release 2.0 in a clean clone and made ECO 2 on its routed
database in metal only: STATUS bit CLAMPED, IRQ_STATUS and IRQ_ENABLE bits
CLAMPED and COMMIT_DONE (SLTX Interface Specification, section 3), on 77
of release 2.0's spare cells, with every cell, its place and the fill
unchanged. Level ``sltx`` gave SIGNOFF PASS with ``--record``. Level
``sltx_eco2`` passed every check but setup at the two clamp flops, which
stand in ``signoff/pending`` (-10.4 and -6.7 ps at SS), so release 2.1 is
not signed off.

Request
=======

Software asked to learn when the PSFCH symbol and its copy clamp, and when
a commit has reached the core, without polling (change request of release
2.1). The change is to be made on release 2.0's spares in metal only, with
the targets of the specification, section 10.9.

Base
====

The release clone (an empty build folder, ``NUM_CORES=8``) built release
2.0 from the RTL again. Its final database, DEF and netlist are
byte-identical to run 019's; its GDS differs only in the write date of the
header, and its layer, structure and instance digests equal run 019's
(``scripts/base_digest.py``, committed as
``tests/reference/sltx_release_2_0.digest``); its ten views and its spare
list equal the committed ones. The digest for the next change is below.

::

  def.components         151648   (146,477 placed, 5,171 fixed)
  def.places.sha256      8fb778189627d0e16c197416235b23954c9358de68ba317cb4c1014b168bb2b2
  gds.structures.sha256  b90d0e0a16322e49199e3509290941b9ad46b2b58fae51fb91f867fe0919886a
  gds.instances.sha256   f9ad507ae8a31d3d4b6df3865d2f51f38b8d4e07a7c61033778b093ab9a48a4a

Clock insertion of the base
===========================

Insertion at SS rose from 278.3 ps in release 1.1 to 296.7 ps in release
2.0, and skew from 49.6 to 57.0 ps. ``scripts/clock_leaves.tcl`` tabled
the latency of every register by leaf on both databases (sign-off's SS
extraction reproduces the recorded figures). The tree builder sizes its
H-tree above the clock gate clones from the extent of their clusters,
which grew from 131.31 to 133.83 of its units (1.35 um each). The first
segment then rounded to 34 units in place of 32, the builder buffered a
second level and forced one at the third, and the clone tree went from 4
to 5 buffers a path; the balancing chain ahead of the ungated registers
took a fourth delay buffer to match. Every register therefore sits one
level deeper (+16 to +20 ps). The root buffer also moved from the channel
side of SRAM column A to its west side (+5.1 ps on the trunk's last net).
The clone stages themselves did not change (35.0 ps in both releases).
Skew grew because the balancer overshoots more on the deeper tree: the
latest registers, bank 5's capture registers, sit behind two balancing
buffers, 26 ps above the mean.

The suspect of the release 2.0 review, spare groups displacing clones or
leaf buffers, is not the cause: the 141 clones sit 1.45 um from their
registers' centroid against 1.48 um in release 1.1, and west registers
rose as much as the channel's. In placement estimates of the tree step,
release 2.0 without its 16 groups outside the west region got 4 levels
again and without the 52 west groups still 5, so the spares act only by
shifting registers in detailed placement, across a step that release 1.1
sat 0.9 um below. A fix belongs to a later base: fix the number of levels
by design (a scripted upper tree, or a buffer distance, which read 283 to
287 ps in trials) and keep the root buffer in the channel.

Design review
=============

A reviewer who had no part in the change and who received only the
requirements, the specification, the interface document and the change
request found twenty cases, nine of them serious (SLTX Design Review,
section 4). Each has a fix and a test or run there. Among them: the clamp
is attributed at the beat's acceptance and moves with SLOT_COUNT (G1,
G2), the AGC-copy cases of the request cannot occur and were replaced
(G5), the crossing entry names the spare flop and is checked (G13), the
base rebuild is compared with run 019 (G18), and the mask check has
stated base layers (G19).

The change
==========

``eco2/rtl.patch`` adds eleven registers (readout: the beat's clamp in the
skid and output registers, the slot's record, the flag beside
SLOT_COUNT; APB block: bit 50 of the status word in its send, receive and
mirror registers, IRQ_STATUS and IRQ_ENABLE bits 4:3). Its model, bench
and vectors (``eco2/model.patch``, ``eco2/tb.patch``, ``eco2/cases``) were
written from the documents by an engineer who did not write the RTL patch
(SLTX Verification Notes, section 2.2). The netlist stages, all scripted
(``make eco2-final``):

- ``eco2/taps.py`` found every signal that the change starts from as a net
  of the routed netlist, by simulation on 4,096 biased patterns: 179
  candidate nets of 41 signals, among them the sixteen saturation selects
  of the eight lanes.
- ``eco2/map.py`` mapped the change onto the spare gate types, 65 gates
  (the clamp tree by hand), and ``eco2/connect.py`` chose 65 gate spares
  and 11 flop spares by distance and connected them; 169 nets changed.
- ``eco2/scan.py`` cut the 11 flops into the chains of their registers and
  moved 19 flops between neighbouring chains that share a clock net; one
  bypass crossing two clock nets took a spare delay cell. 213 nets changed
  in all.
- ``eco2/route.tcl`` rerouted those 213 nets; the flow wrote the final
  database and GDS.

Sign-off's ``equiv`` and ``rtl`` at level ``sltx_eco2`` proved every
register before routing (development run) and after.

Trials
======

The clamp of the FIFO head's beat is made from the lanes' saturation
selects, which settle 950 to 1,005 ps after the clock source edge, while
the clamp flops capture near 1,140 ps. Ten routed trials looked for the
tree's best form before the release build; their sign-off slack at SS is
listed below,
from runs of the logic, timing and layout groups (development runs on run
019's database in the development folder, the others in the release
clone).

+-----------+------------------------------------------------+-------------+
| Trial     | Form                                           | Setup SS    |
+===========+================================================+=============+
| dev 1     | ABC's area map of the whole change             | -240.4 ps   |
+-----------+------------------------------------------------+-------------+
| dev 2     | first tree by hand (NOR3/AND4, AND5, AOI22)    | -66.2 ps    |
+-----------+------------------------------------------------+-------------+
| dev 3     | lane 6 tapped true, clamp nets heavier         | -59.5 ps    |
+-----------+------------------------------------------------+-------------+
| dev 5     | NOR3 on AOI cells, hold cell on a chain bypass | -41.4 ps    |
+-----------+------------------------------------------------+-------------+
| clone 1   | output load in the last gate only              | -81.2 ps    |
+-----------+------------------------------------------------+-------------+
| clone 2   | lane 3 grouped with lanes 4 and 7, D-pin gates | -10.4 ps    |
|           | with one late input                            |             |
+-----------+------------------------------------------------+-------------+
| clone 3   | three partial clamps and AO221 D-pin gates     | -35.0 ps    |
+-----------+------------------------------------------------+-------------+
| clone 4   | taps at the buffer-tree root, copies of group  | -15.5 ps    |
|           | b                                              |             |
+-----------+------------------------------------------------+-------------+
| clone 5   | group c by one NOR3                            | -18.6 ps    |
+-----------+------------------------------------------------+-------------+
| clone 6   | one copy of c, late selects on unrepeated pins | -47.6 ps    |
+-----------+------------------------------------------------+-------------+
| release   | clone 2's form again                           | -10.4 ps    |
+-----------+------------------------------------------------+-------------+

Each restructuring moved the worst path rather than removing it: the
spare groups stand 15 um apart along the lanes, so a tree that merges all
sixteen selects has one long wire on some path, and each extra load on a
select (a repeated pin, a copy) delays the lanes' own logic too. The first
development runs also met a hold miss of -1.3 to -3.2 ps on a chain link
that a move left between two clock nets (now a delay cell), two taps on
port nets (sign-off's port-buffer rule; ports are no longer tapped), and
seven cells counted as added, the TIEHI cells whose open outputs the
first map connected (inputs that must be high now repeat another input).

Results
=======

The targets of release 2.1 against release 2.0 are listed below, from the
record run of level ``sltx`` (the rebuilt base) and of level
``sltx_eco2`` in the release clone, and from the own checks.

+--------------------------------+--------------------+--------------------+----------------------------+
| Figure                         | Target             | 2.0 (base rebuilt) | 2.1                        |
+================================+====================+====================+============================+
| Function, sltx                 | release 2.0's      | pass (29 checks)   | pass                       |
|                                | bench and vectors  |                    |                            |
|                                | pass               |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Function, sltx_eco2            | patched bench and  |                    | pass: bench 16 of 16,      |
|                                | new vectors pass   |                    | coverage 97.9% / 96.2%,    |
|                                |                    |                    | mutants 28 of 30 and 19 of |
|                                |                    |                    | 20                         |
+--------------------------------+--------------------+--------------------+----------------------------+
| frozen; cells added, removed,  | keep passes; 0     |                    | pass; 0 / 0 / 0 / 0        |
| moved, resized                 |                    |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Nets changed / rerouted        | at most 363        |                    | 213 / 245                  |
|                                | rerouted           |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| rtl, equiv at sltx_eco2        | every register     |                    | every register proved      |
|                                |                    |                    | (7,361 in the netlist)     |
+--------------------------------+--------------------+--------------------+----------------------------+
| Setup, func at SS              | at least +15 ps    | +27.0 ps           | -10.4 ps (open)            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Hold, func / shift at FF       | at least +10 ps    | +13.0 / +13.0 ps   | +13.0 / +13.0 ps           |
+--------------------------------+--------------------+--------------------+----------------------------+
| Scan capture hold, APB to      | at least 0         | +79.1 / +35.3 ps   | +79.0 / +35.3 ps           |
| core, SS / FF                  |                    |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Clock skew / insertion at SS / | 74.2 / 309 / 60 ps | 57.0 / 296.7 /     | 56.8 / 297.2 / 43.1 ps     |
| slew                           |                    | 38.3 ps            |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Power / clock power at TT      | 71.5 / 9.0 mW      | 68.4 / 6.4 mW      | 68.5 / 6.4 mW              |
+--------------------------------+--------------------+--------------------+----------------------------+
| IR drop, SLVT share            | 3%; the base's     | 1.64%; 10.55%      | 1.64%; 10.55%              |
+--------------------------------+--------------------+--------------------+----------------------------+
| DRC, LVS, layers               | pass; nothing on   | pass               | pass                       |
|                                | M8, M9             |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Placed cells                   | as the base        | 57,487             | 57,487                     |
+--------------------------------+--------------------+--------------------+----------------------------+
| Chains                         | within one flop    | 6 x 1,224          | 5 x 1,226 and 1,225        |
+--------------------------------+--------------------+--------------------+----------------------------+
| Abstract                       | equal to release   | equal              | equal (the LEF is byte-    |
|                                | 1.1's              |                    | identical to release       |
|                                |                    |                    | 2.0's)                     |
+--------------------------------+--------------------+--------------------+----------------------------+

Level ``sltx`` gave SIGNOFF PASS with ``--record`` (29 checks) and every
own check of the base passed. Level ``sltx_eco2`` gave SIGNOFF OPEN with
``--record``: 28 checks passed and slack and goals stand open on the setup
miss. Two own checks of the ECO level failed in that run on faults of the
checks themselves, not of the layout: ``make eco2-check-chains`` left a
spare flop that a change has used out of the flops that the chains must
hold, and the spare choice kept the first input net of the chain's delay
cell, which a later chain move had relinked. Both scripts were fixed
(``scripts/check_floorplan.py``, ``eco2/scan.py``); the fixed scan stage,
run again on the clone's connected database, writes the same chains and
changed nets and the corrected row, and both checks then passed on the
clone's final database. The other own checks of the ECO level passed:
crossing names, X check, scan shift, hold buffers (1,430), layers, Vt mix,
capture, views read-back, abstract, masks and the base digest, with their
bad inputs.


Worst paths
===========

The worst paths of the ECO level at SS and FF from sign-off's reports
are listed below; the new paths of the clamp set the setup figure.

+------------------+--------------+--------------------------------------------------------------+
| Check            | Slack        | Worst path                                                   |
+==================+==============+==============================================================+
| func setup SS    | -10.4 ps     | FIFO head's shift bits through lane 5's select, the clamp    |
|                  |              | tree (AND4, AND5, AOI22) to fe_clamp; -6.7 ps to skid_clamp  |
+------------------+--------------+--------------------------------------------------------------+
| func hold FF     | +13.0 ps     | bank 7 SRAM read register to its neighbour, as release 2.0   |
+------------------+--------------+--------------------------------------------------------------+
| shift setup SS   | +4,963.2 ps  | as release 2.0                                               |
+------------------+--------------+--------------------------------------------------------------+
| shift hold FF    | +13.0 ps     | as release 2.0                                               |
+------------------+--------------+--------------------------------------------------------------+
| func setup FF    | +177.0 ps    | fe_ready to the readout's output register                    |
+------------------+--------------+--------------------------------------------------------------+

The new paths of the APB block (pclk, 4 ns) and of the slot record pass
with more than 1 ns to spare; the new chain links pass shift hold at FF,
one through a spare delay cell.


Spares used
===========

77 spares were used in 17 groups, all in the west region (``views/eco2/sltx_eco2_spares.csv``
marks each), as listed below by type. Groups 12, 16 and 20 hold the clamp
tree beside the readout's lanes, groups 25 to 46 the slot record and the
status word, and groups 48 to 51 the APB registers. Eight TIEHI cells stay
open.

+----------------------+----------+------------+
| Type                 | Used     | Free       |
+======================+==========+============+
| AOI22x1              | 16       | 120        |
+----------------------+----------+------------+
| INVx1                | 15       | 121        |
+----------------------+----------+------------+
| SDFHx1               | 11       | 125        |
+----------------------+----------+------------+
| NOR3x1               | 9        | 59         |
+----------------------+----------+------------+
| AO221x1              | 6        | 62         |
+----------------------+----------+------------+
| AOI221x1             | 5        | 63         |
+----------------------+----------+------------+
| AND4x1               | 4        | 64         |
+----------------------+----------+------------+
| AO21x1               | 4        | 64         |
+----------------------+----------+------------+
| AND5x1               | 3        | 65         |
+----------------------+----------+------------+
| OR4x1                | 3        | 65         |
+----------------------+----------+------------+
| HB2xp67              | 1        | 67         |
+----------------------+----------+------------+
| BUFx2, HB1xp67       | 0        | 68 each    |
+----------------------+----------+------------+

After the change the nearest free spare of each type lies at most 29.1 um
from any cell (NOR3x1; 19.25 um for BUFx2), against 19.6 um before, since
the west region gave up its nearby NOR3, AO21, AO221 and INV spares.


Masks
=====

The change alters eleven masks, M1 to M6 and V1 to V5
(``views/eco2/sltx_eco2_masks.csv``, ``make eco2-check-masks``); no layer
below M1, no cell structure and no instance differs from release 2.0's
GDS. M7 and V6 are unchanged.

+-------+----------------+----------------+
| Layer | Shapes added   | Shapes removed |
+=======+================+================+
| M1    | 860            | 784            |
+-------+----------------+----------------+
| V1    | 860            | 784            |
+-------+----------------+----------------+
| M2    | 6,487          | 5,261          |
+-------+----------------+----------------+
| V2    | 3,045          | 2,255          |
+-------+----------------+----------------+
| M3    | 6,575          | 4,393          |
+-------+----------------+----------------+
| V3    | 951            | 320            |
+-------+----------------+----------------+
| M4    | 1,750          | 589            |
+-------+----------------+----------------+
| V4    | 158            | 33             |
+-------+----------------+----------------+
| M5    | 296            | 79             |
+-------+----------------+----------------+
| V5    | 28             | 11             |
+-------+----------------+----------------+
| M6    | 43             | 18             |
+-------+----------------+----------------+

The picture below shows the used spares and the signal nets on their pins
(``make eco2-picture``); clock, scan-enable and tie nets are left out.

.. image:: eco2_spares.png

Not run
=======

- The release bar (``--release``) was not run: level ``sltx_eco2`` is open
  on setup, and the session's time went to the ten trials of the clamp
  tree.
- The fixed chain check and spare choice passed on the clone's final
  database by hand runs of the two scripts, not in a ``make signoff`` run
  of their own.
- No trial metal-only change used delay cells for hold beyond the one
  chain link; no scan patterns were written for the new chains.
- The clamp could reach its aim with the flag registered one cycle later
  (per-lane clamp flops), which is an RTL change and was not tried.
- No top with the abstract was built; SRAM paths rest on typical views.

