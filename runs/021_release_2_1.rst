.. ============================================================================
.. 021_release_2_1.rst  Release 2.1: ECO 2 taken at the FIFO read
.. ============================================================================

=====================================================================
Run 021: release 2.1, ECO 2 with the clamps taken at the FIFO read
=====================================================================

Run 020 made ECO 2 in metal only on release 2.0's spares and missed setup
at SS by 10.4 ps at the two flops that carried each beat's clamp. Run 021
changes how the readout gathers the clamp record (second form of
``eco2/rtl.patch``), rebuilds release 2.0 in a clean clone and makes the
change again on its routed database. The rest of the change (status word
bit 50, IRQ bits, COMMIT_DONE) is run 020's, unchanged. Both levels gave
SIGNOFF PASS with ``--record`` and then with ``--release`` at commit
``2887eb4``, every own check passing, so release 2.1 is signed off.

Cause and fix
=============

In the first form the clamp travelled with its beat. The beat's clamp was
an OR over the sixteen saturation selects of the FIFO head's eight values,
merged with the late output load (``fe_ready``) into the D pins of the
skid and output clamp flops. The selects settle 950 to 1,005 ps after the
clock source edge against a capture near 1,140 ps, and the spare groups
stand 15 um apart along the values' logic, so every form of that tree had
three gates and one long wire on some path (ten routed trials, best
-10.4 ps; run 020).

Every beat read from the output FIFO is sent, in order, so the clamps can
be taken as the beats leave the FIFO instead. The second form registers
the head's clamps in three groups of values (6, 5, 4; 7, 3, 2; 1, 0), as
their logic lies up the west edge, each next to a spare group with a free
flop, and zero while the FIFO is empty or in core reset. A slot-end
marker, one cycle after the read of the last beat of symbol 13, passes the
record to a pending flag, which SLOT_COUNT's increment loads into the flag
beside it (specification, sections 8 and 10.9). Each group flag is two
gates from its latest tap, a NOR3 over the high selects and an AND3 over
the inverted low selects into an AOI21, all in the group beside it. The
patch now adds fourteen registers in place of eleven.

The chain balance needed one more rule. Nine of the fourteen flops land in
chain 0 and five in chain 2, so six flops must cross the boundary of
chains 2 and 3, which share a single leaf whose side-by-side pairs run out
after five. The scan stage now also moves a flop whose predecessor sits on
another leaf, and cuts each new flop into the shortest chain that passes
its leaf within 12 um (specification, section 10.8).

A development run on run 020's base database read setup at SS +22.8 ps,
and its routed database is byte-identical to the release clone's.

Base
====

The release clone (cloned at commit ``48e67a9`` with an empty build
folder, ``NUM_CORES=8``; pulled to ``6dd07db`` for the ECO stages and to
``dbd9b6d`` for the record run, none of which changed the base's inputs)
built release 2.0 from the RTL in 46 minutes. Its final
database, DEF and netlist are byte-identical to runs 019 and 020, and its
ten views and spare list equal the committed ones. ``make eco2-check-base``
compares its digest with run 019's (``tests/reference/sltx_release_2_0.digest``).

The change
==========

The netlist stages (``make eco2-final``) gave the figures below.

- ``eco2/taps.py`` found 187 candidate nets of 46 signals, among them the
  sixteen saturation selects, the FIFO's empty flag and the head's last
  and symbol bits.
- ``eco2/map.py`` mapped the change onto 64 spare gates (the nine of the
  group flags by hand), and ``eco2/connect.py`` chose 64 gate spares and
  14 flop spares and connected them; 171 nets changed.
- ``eco2/scan.py`` cut the 14 flops into chains 0 and 2 and moved 21
  flops between neighbouring chains, one of them with its predecessor on
  another leaf; one bypass between two leaves took a spare delay cell.
  219 nets changed in all, the count that the specification, section 10.9,
  gives before the release routing.
- ``eco2/route.tcl`` rerouted the changed nets; the flow wrote the final
  database and GDS.

Results
=======

The targets of release 2.1 against release 2.0 are listed below, from the
record run of level ``sltx`` (the rebuilt base) and of level
``sltx_eco2`` in the release clone (``make signoff
SIGNOFF_RECORD=--record``), and from the own checks.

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
|                                |                    |                    | 20; readout bench passes   |
+--------------------------------+--------------------+--------------------+----------------------------+
| frozen; cells added, removed,  | keep passes; 0     |                    | pass; 0 / 0 / 0 / 0        |
| moved, resized                 |                    |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Nets changed / rerouted        | at most 369        |                    | 219 / 253                  |
|                                | rerouted           |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| rtl, equiv at sltx_eco2        | every register     |                    | every register proved      |
|                                |                    |                    | (7,364 in the netlist)     |
+--------------------------------+--------------------+--------------------+----------------------------+
| Setup, func at SS              | at least +15 ps    | +27.0 ps           | +22.8 ps                   |
+--------------------------------+--------------------+--------------------+----------------------------+
| Hold, func / shift at FF       | at least +10 ps    | +13.0 / +13.0 ps   | +13.0 / +13.0 ps           |
+--------------------------------+--------------------+--------------------+----------------------------+
| Scan capture hold, APB to      | at least 0         | +79.1 / +35.3 ps   | +79.1 / +35.3 ps           |
| core, SS / FF                  |                    |                    |                            |
+--------------------------------+--------------------+--------------------+----------------------------+
| Clock skew / insertion at SS / | 74.2 / 309 / 60 ps | 57.0 / 296.7 /     | 56.8 / 297.2 / 53.1 ps     |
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
| Chains                         | within one flop    | 6 x 1,224          | 1,227 x 2 and 1,226 x 4    |
+--------------------------------+--------------------+--------------------+----------------------------+
| Abstract                       | equal to release   | equal              | equal (the LEF is          |
|                                | 1.1's              |                    | byte-identical to release  |
|                                |                    |                    | 2.0's)                     |
+--------------------------------+--------------------+--------------------+----------------------------+

Both levels gave SIGNOFF PASS with ``--record`` (``sltx`` 29 checks,
``sltx_eco2`` 30 checks), and every own check of both levels passed in
the same ``make signoff`` run, among them the chain check and the spare
check that failed on faults of their own in run 020, the readout bench and
its bad input, the masks and the base digest. The record run took 70
minutes at ``NUM_CORES=8``. At commit ``2887eb4``, which holds the record,
``make signoff SIGNOFF_RECORD=--release`` in the same clone gave SIGNOFF
PASS for ``sltx`` (30 checks) and ``sltx_eco2`` (31 checks: rebuilt 12 of
12, record 17 of 17, goals 18 of 18), every own check of both levels
passing again, in 70 minutes; nothing was rebuilt.

Worst paths
===========

The worst paths of the ECO level at SS and FF from sign-off's reports are
listed below. The base's own readout paths now set the setup figure, 4 ps
below release 2.0's, since each saturation select carries one more load.

+------------------+--------------+--------------------------------------------------------------+
| Check            | Slack        | Worst path                                                   |
+==================+==============+==============================================================+
| func setup SS    | +22.8 ps     | FIFO head's shift bit 2 through the scaling to fe_data[103], |
|                  |              | as release 2.0 (+27.0 ps there)                              |
+------------------+--------------+--------------------------------------------------------------+
| func hold FF     | +13.0 ps     | bank 7 SRAM read register to its neighbour, as release 2.0   |
+------------------+--------------+--------------------------------------------------------------+
| shift setup SS   | +4,971.4 ps  | as release 2.0                                               |
+------------------+--------------+--------------------------------------------------------------+
| shift hold FF    | +13.0 ps     | as release 2.0                                               |
+------------------+--------------+--------------------------------------------------------------+
| func setup FF    | +190.2 ps    | as release 2.0                                               |
+------------------+--------------+--------------------------------------------------------------+

The new paths at SS are listed below.

+----------------------------------------+----------------------+--------------+
| Endpoint                               | Spare                | Setup SS     |
+========================================+======================+==============+
| group flag of values 6, 5, 4           | spare_g12_flop_1     | +39.9 ps     |
+----------------------------------------+----------------------+--------------+
| group flag of values 7, 3, 2           | spare_g16_flop_1     | +77.4 ps     |
+----------------------------------------+----------------------+--------------+
| group flag of values 1, 0              | spare_g20_flop_1     | +112.6 ps    |
+----------------------------------------+----------------------+--------------+
| slot-end marker                        | spare_g38_flop_0     | +179.7 ps    |
+----------------------------------------+----------------------+--------------+
| flag beside SLOT_COUNT                 | spare_g42_flop_0     | +348.9 ps    |
+----------------------------------------+----------------------+--------------+
| pending flag                           | spare_g42_flop_1     | +367.8 ps    |
+----------------------------------------+----------------------+--------------+
| record                                 | spare_g46_flop_1     | +397.2 ps    |
+----------------------------------------+----------------------+--------------+
| status word bit 50, send register      | spare_g46_flop_0     | +425.3 ps    |
+----------------------------------------+----------------------+--------------+
| APB registers (pclk)                   | groups 49 to 51      | +711.7 ps or |
|                                        |                      | more         |
+----------------------------------------+----------------------+--------------+

Clock slew rose from 43.1 to 53.1 ps (at most 60 ps) at the slot-end
marker's clock pin, on the slot counter's leaf, which now drives four new
flops in spare groups 38 to 46.

Spares used
===========

79 spares were used in 16 groups, all in the west region
(``views/eco2/sltx_eco2_spares.csv`` marks each), as listed below by type.
Groups 12, 16 and 20 hold the group flags beside the values' logic, groups
25 to 46 the slot record and the status word, group 39 the chain's delay
cell, and groups 45 to 51 the APB registers.

+----------------------+----------+------------+
| Type                 | Used     | Free       |
+======================+==========+============+
| SDFHx1               | 14       | 122        |
+----------------------+----------+------------+
| INVx1                | 14       | 122        |
+----------------------+----------+------------+
| AOI22x1              | 13       | 123        |
+----------------------+----------+------------+
| NOR3x1               | 8        | 60         |
+----------------------+----------+------------+
| AO221x1              | 7        | 61         |
+----------------------+----------+------------+
| AOI221x1             | 6        | 62         |
+----------------------+----------+------------+
| AO21x1               | 6        | 62         |
+----------------------+----------+------------+
| AND5x1               | 5        | 63         |
+----------------------+----------+------------+
| AND4x1               | 3        | 65         |
+----------------------+----------+------------+
| OR4x1                | 2        | 66         |
+----------------------+----------+------------+
| HB2xp67              | 1        | 67         |
+----------------------+----------+------------+
| BUFx2, HB1xp67       | 0        | 68 each    |
+----------------------+----------+------------+

After the change the nearest free spare of each type lies at most
29.2 um from any cell (AO221x1; 19.25 um for BUFx2), against 19.6 um
before.

Masks
=====

The change alters eleven masks, M1 to M6 and V1 to V5
(``views/eco2/sltx_eco2_masks.csv``, ``make eco2-check-masks``); no layer
below M1, no cell structure and no instance differs from release 2.0's
GDS. M7 and V6 are unchanged.

+-------+----------------+----------------+
| Layer | Shapes added   | Shapes removed |
+=======+================+================+
| M1    | 842            | 762            |
+-------+----------------+----------------+
| V1    | 842            | 762            |
+-------+----------------+----------------+
| M2    | 6,612          | 5,417          |
+-------+----------------+----------------+
| V2    | 3,179          | 2,405          |
+-------+----------------+----------------+
| M3    | 6,898          | 4,770          |
+-------+----------------+----------------+
| V3    | 1,021          | 392            |
+-------+----------------+----------------+
| M4    | 1,866          | 709            |
+-------+----------------+----------------+
| V4    | 157            | 35             |
+-------+----------------+----------------+
| M5    | 308            | 82             |
+-------+----------------+----------------+
| V5    | 34             | 11             |
+-------+----------------+----------------+
| M6    | 52             | 18             |
+-------+----------------+----------------+

The picture below shows the used spares and the signal nets on their pins
(``make eco2-picture``); clock, scan-enable and tie nets are left out.

.. image:: eco2_spares.png

Not run
=======

- No scan patterns were written for the new chains, and no top with the
  abstract was built; SRAM paths rest on typical views.
- CI does not map the change onto the spares, since that needs release
  2.0's routed database; the mapping ran in the release clone and in one
  development run on run 020's database.
- The hand mutants that survive as equivalent are argued, not proved
  (SLTX Verification Notes, section 2.2).
- No gate-level run of the ECO netlist was made outside sign-off's own
  ``gatesim`` (24 items).
