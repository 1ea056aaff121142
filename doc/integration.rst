.. ============================================================================
.. integration.rst  Notes for integrating SLTX into the modem
.. ============================================================================

=======================
SLTX Integration Notes
=======================

1 Design
========

SLTX is delivered as one hard macro, ``sltx``, on ASAP7 with the metal stack
cut to M1 to M7. The macro is 140.184 um wide and 196.290 um tall, and every
signal pin lies on its west or north edge. The core clock ``clk`` has a
period of 813.8 ps (1,228.8 MHz) from release 3.0 and of 904 ps in earlier
releases, and the APB clock ``pclk`` a period of 4 ns, asynchronous to
``clk``. The ports are given in the SLTX Interface Specification, section
1, and the function in the SLTX Sidelink Transmit Chain Specification.

Every figure below names the run of the run records that it comes from.
Figures that rest on the SRAM's typical view are estimates (section 8).

1.1 Releases
------------

Each release and the layout of its OUTPUT register are listed below. The
pins, the outline and the pin order are the same in all seven, and the
constraints differ only in the core period of releases 3.0 and 3.1.

+---------+-------------+-----------------+------------------------------+----------------+
| Release | Commit      | Level and views | OUTPUT (0x00C)               | Reset value    |
+=========+=============+=================+==============================+================+
| 1.0     | ``845059f`` | ``sltx``,       | [4:0] OUT_SHIFT              | 0x00000005     |
|         |             | ``views/``      |                              |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 1.1     | ``4cd6c9f`` | ``sltx``,       | [4:0] OUT_SHIFT              | 0x00000005     |
|         |             | ``views/``      |                              |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 1.2     | ``75a5dc3`` | ``sltx_eco1``,  | [4:0] OUT_SHIFT, [12:8]      | 0x00000505     |
|         |             | ``views/eco1``  | PSFCH_SHIFT                  |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 2.0     | ``3052635`` | ``sltx``,       | [4:0] OUT_SHIFT, [12:8]      | 0x00000505     |
|         |             | ``views/``      | PSFCH_SHIFT                  |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 2.1     | ``2887eb4`` | ``sltx_eco2``,  | [4:0] OUT_SHIFT, [12:8]      | 0x00000505     |
|         |             | ``views/eco2``  | PSFCH_SHIFT                  |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 3.0     | ``b7f5bc0`` | ``sltx``,       | [4:0] OUT_SHIFT, [12:8]      | 0x00000505     |
|         |             | ``views/``      | PSFCH_SHIFT                  |                |
+---------+-------------+-----------------+------------------------------+----------------+
| 3.1     | ``d27d59d`` | ``sltx``,       | [4:0] OUT_SHIFT, [12:8]      | 0x00000505     |
|         |             | ``views/``      | PSFCH_SHIFT                  |                |
+---------+-------------+-----------------+------------------------------+----------------+

Release 1.2 is ECO 1 on release 1.1's layout (run 018). To take it, the
integrator replaces the GDS, the abstract, the six timing models, the
netlist, the SPEF and the stand-alone SDC with the files of
``build/eco1/handoff`` (``sltx_eco1.*``; the macro and the cell in them
are still ``sltx``), times the top again with the new models, and checks
the top's DRC and LVS with the new GDS. No pin moved and the outline is
the same, so the floorplan, the power connection and the clock and reset
wiring of the top stay as they are. Software that writes OUTPUT must also
write PSFCH_SHIFT: a write with bits 12:8 clear, as release 1.1's software
makes it, sets PSFCH_SHIFT to 0, and the PSFCH symbols then clamp. The
scan chains keep their six ports; their lengths become 1,230, 1,230,
1,230, 1,230, 1,230 and 1,229 flops, so test patterns must be generated
again from the new netlist.

Release 2.0 is a new layout from the RTL, which holds PSFCH_SHIFT, on the
same outline (run 019). For the integrator, the pins, their shapes and
order, the feed points and the OUTPUT register are those of release 1.2,
and ``make check-abstract`` shows the abstract's die, pins, shapes, edges
and order equal to release 1.1's. Every view changes: the GDS, the
abstract's obstructions, the six timing models, the netlist, the SPEF and
the stand-alone SDC are taken from release 2.0's hand-off and the top is
timed again. The chains are six of 1,224 flops again, so test patterns
are generated again. The layout holds 1,088 spare cells and 204 tie cells
in 68 groups for a later metal-only change (SLTX Sidelink Transmit Chain
Specification, section 10.8). The spare list ``sltx_spares.csv`` gives
each one's instance, master, place and tie nets. The spares draw only
leakage and need nothing from the top.

Release 2.1 is ECO 2 on release 2.0's layout, a metal-only change on its
spare cells (run 021). For software, STATUS bit 3 (CLAMPED) and IRQ_STATUS
and IRQ_ENABLE bits 3 (CLAMPED) and 4 (COMMIT_DONE) are new; they read 0
on every earlier release, and software that writes IRQ_ENABLE with those
bits set on release 2.1 must also clear them (SLTX Interface
Specification, section 3.1). For the integrator, the cells, their places,
the fill and every layer below M1 are release 2.0's, and the pins, their
shapes and order, the outline and the feed points do not move (``make
eco2-check-abstract`` against release 1.1's abstract). The metal and via
masks M1 to M6 and V1 to V5 change (``sltx_eco2_masks.csv``), so the
integrator takes the GDS, the abstract, the six timing models, the
netlist, the SPEF and the stand-alone SDC from ``build/eco2/handoff``
(``sltx_eco2.*``; the macro and the cell in them are still ``sltx``),
times the top again (the timing of ``irq`` and ``prdata[4:3]`` changes),
and runs the top's DRC and LVS with the new GDS. For test, fourteen new
flops join the chains and 21 flops move between neighbouring chains, so
the chains hold 1,227, 1,227, 1,226, 1,226, 1,226 and 1,226 flops. The
lengths of chains 0 and 1 turn odd, so their ``scan_out`` pins give the
shifted bits inverted, and the order of every chain changes, so the
patterns must be written again from ``sltx_eco2_chains.csv``. The spare
list after the change (``sltx_eco2_spares.csv``) marks each used spare
with what it became.

Release 3.0 is a new layout from the RTL, which holds ECO 2's registers,
on the same outline, with the core clock at 813.8 ps (1,228.8 MHz, run
023). For the integrator, the chip's tree must deliver ``clk`` at the
shorter period, and the port delays outside the block stay as before (407
ps for the encoder, 452 ps for the front end and the other core-clock
ports, 1,600 ps for APB). The pins, their shapes and order, the outline,
the feed points and the SRAM places are those of release 1.1 (``make
check-abstract``). Every view changes: the GDS, the abstract's
obstructions, the six timing models (now at 813.8 ps), the netlist, the
SPEF and the stand-alone SDC are taken from release 3.0's hand-off, and
the top is timed again. The insertion delay of ``clk`` falls by 32.5 ps
at SS (section 5.1), so the chip's tree must balance against the new
figure. Power at TT on the workload rises to 76.8 mW, mostly in the SRAMs
at the higher access rate (section 4). For software nothing changes
against release 2.1: the registers, their reset values and the bits
CLAMPED and COMMIT_DONE are the same. For test, the chains hold 1,227,
1,227, 1,226, 1,226, 1,226 and 1,226 flops, so ``scan_out[0]`` and
``scan_out[1]`` give the shifted bits inverted as in release 2.1, and the
order of every chain changes, so patterns are generated again from the
netlist. The 1,088 spares and 204 ties stand in the same groups and places
as in release 2.0 (``sltx_spares.csv``), all of them free again.

Release 3.1 is a new layout from the RTL on the same outline and clock
(run 024). The mapper now starts a symbol only while at most four entries
wait for the readout (SLTX Sidelink Transmit Chain Specification, section
7.1), so the first good slot after a malformed one meets the latency bound.
For the encoder, the coded bits of the slot after a malformed slot are
taken later, about 2,200 cycles later than in release 3.0 in the locked
bench's ``errors`` run, and ``bits_ready`` stays low meanwhile. For the
front end, ``fe_valid`` can be low between a malformed slot's last guard
symbol and the next slot's first symbol, as between any two symbols (SLTX
Interface Specification, section 1.2). Software needs no change. For the
integrator, the pins, their shapes and order, the outline, the feed points
and the SRAM places are those of release 1.1 (``make check-abstract``),
and every other view changes: the GDS, the abstract's obstructions, the
six timing models, the netlist, the SPEF and the stand-alone SDC are taken
from release 3.1's hand-off, and the top is timed again against the
insertion delay of section 5.1. For test, the chains hold 1,227, 1,227, 1,226, 1,226, 1,226 and 1,226 flops as in release 3.0, so ``scan_out[0]`` and ``scan_out[1]`` give the shifted bits inverted,, and
the order of every chain changes, so patterns are generated again from the
netlist. The spares and ties are those of release 3.0, all free.

2 Views
=======

``make handoff`` writes the views into ``build/handoff`` from the final
database of the flow. They are listed below.

+-----------------+------------------------------+---------------------------------------------+
| View            | Files                        | How it is made                              |
+=================+==============================+=============================================+
| Layout          | ``sltx.gds``                 | final GDS of the flow, M1 to M7, no shape   |
|                 |                              | on M8, M9, V7 or V8                         |
+-----------------+------------------------------+---------------------------------------------+
| Abstract        | ``sltx.lef``                 | OpenROAD ``write_abstract_lef``, with the   |
|                 |                              | obstructions cut to M1 to M7 and M7 left    |
|                 |                              | open over the VDD and VSS pins              |
+-----------------+------------------------------+---------------------------------------------+
| Timing models   | ``sltx_func_SS.lib`` to      | OpenSTA ``write_timing_model``, one mode    |
|                 | ``sltx_shift_FF.lib``        | and corner a session, from the SDC without  |
|                 |                              | ``set_driving_cell``; port arcs measured    |
|                 |                              | again with the SDC's derates in force       |
+-----------------+------------------------------+---------------------------------------------+
| Output times    | ``sltx_outputs.csv``         | earliest and latest change of every output  |
|                 |                              | in each mode and corner, from the same      |
|                 |                              | sessions as the timing models               |
+-----------------+------------------------------+---------------------------------------------+
| Netlist         | ``sltx.v``                   | written from the final database without     |
|                 |                              | the physical-only cells                     |
+-----------------+------------------------------+---------------------------------------------+
| Parasitics      | ``sltx.spef``                | OpenROAD extraction with the kit's rules    |
+-----------------+------------------------------+---------------------------------------------+
| Constraints     | ``sltx_func.sdc``,           | the design's constraints with each clock    |
|                 | ``sltx_shift.sdc``           | reference resolved to a register clock pin  |
|                 |                              | of the final database                       |
+-----------------+------------------------------+---------------------------------------------+
| Pin order       | ``pin_order.csv``            | the committed ``flow/pin_order.csv``        |
+-----------------+------------------------------+---------------------------------------------+
| Spare list      | ``sltx_spares.csv``          | every spare cell and tie of the final       |
|                 |                              | database, with its group's tie nets         |
+-----------------+------------------------------+---------------------------------------------+

The kit gives one set of extraction rules, and sign-off times SS, TT and FF
with it, so one SPEF serves every corner. The constraints of the design
take their clock reference from a helper of the sign-off installation. The
hand-off copies name the register clock pin nearest the mean clock arrival
at SS, TT and FF instead, so that they stand alone with the netlist and
SPEF. The abstract, the six timing models, the two constraint files and
the spare list are also committed in ``views/``, and sign-off shows that
they equal the views just built. The GDS, netlist and SPEF are built and
never committed.

The operating conditions of the timing models are those of the kit's
libraries, as listed below.

+--------+------------------------+---------+-------------+
| Corner | Operating conditions   | Voltage | Temperature |
+========+========================+=========+=============+
| SS     | ``PVT_0P63V_100C``     | 0.63 V  | 100 C       |
+--------+------------------------+---------+-------------+
| TT     | ``PVT_0P7V_25C``       | 0.70 V  | 25 C        |
+--------+------------------------+---------+-------------+
| FF     | ``PVT_0P77V_0C``       | 0.77 V  | 0 C         |
+--------+------------------------+---------+-------------+

2.1 Read-back
-------------

``make check-views`` reads the views as an integration team would. The
abstract and each timing model are read into OpenROAD in a small top that
instantiates the block, and the pin names, directions and bus widths are
compared across the abstract, every timing model, the netlist and the pin
order. Every pin must lie on its listed edge in the listed order, and the
VDD and VSS pins must cover every feed point. The setup, hold and
clock-to-output arcs of all six models, and the output times, are compared
with the block's own port timing on the netlist and SPEF at the model's
own corner and mode, within 5 ps or 1% of the figure, in one session per
corner. That port timing is taken as the views define it, from the
stand-alone constraints with the driving cell taken off every input.

3 Placement
===========

3.1 Orientation and outline
---------------------------

The macro is placed in R0 only, because the pin order is fixed against the
encoder on the west. The west pins are on M4 and the north pins on M5, each
at the outline. The abstract obstructs M1 to M7 over the whole outline
except for a 1.08 um strip along the east edge and a 1.06 um strip along the
south edge, where the block's own rows end. M7 is open over the VDD and VSS
pins. The block needs no halo of its own on the east and south edges, since
its rows already stop short of the outline there. On the west and north
edges, the chip must keep its routing to the pins free. Note that no DRC
run of a top that holds the abstract has been made.

3.2 Neighbours
--------------

The encoder abuts the west edge's north half, and its pins meet the
block's in the committed pin order. The front end is connected to the west
edge's south half across a routing channel. APB, clocks, resets, scan and
mode pins are on the north edge. The rules that the neighbours must keep
are listed below.

- The encoder offers each slot's descriptor header without waiting for
  coded bits to be accepted. The block completes a slot whether the whole
  descriptor comes before the coded bits or the two are interleaved.
- The encoder shares ``rst_n`` with the block, or restarts both channels at
  a slot start after a core reset. Beats that the block had not accepted are
  lost with the reset.
- The front end applies the upconversion phase term. The block's output is
  the baseband symbol with its cyclic prefix, scaled by OUT_SHIFT.

4 Power
=======

VDD and VSS are pins on M7, each a strap 0.544 um wide along the full height
of the core. The VDD pins lie at x = 20i + 5 um and the VSS pins at
x = 20i + 15 um from the block origin, seven of each, where the chip's M7
grid lands. The chip connects to them at the feed points every 20 um along
the straps, at y = 20j + 10 um. The block's figures are listed below.

+-----------------------------------------+-------------------------------+---------+
| Figure                                  | Value                         | Run     |
+=========================================+===============================+=========+
| Static IR drop, worst rail, from the    | 1.82% (12.7 mV), with 3.34 mW | run 024 |
| feed points, TT                         | on each SRAM                  |         |
+-----------------------------------------+-------------------------------+---------+
| Power, sustained workload, TT           | 76.3 mW, of which SRAMs       | run 024 |
|                                         | 44.3 mW and clock 7.2 mW      |         |
+-----------------------------------------+-------------------------------+---------+

The block's drop counts from the feed points, so the chip's own drop down
to its M7 grid adds to it. The two together must stay within the chip's
allowance for the block's supply.

5 Clocks
========

5.1 Insertion delay
-------------------

``clk`` enters at the north edge and reaches the registers through a
buffered tree and the clock gates, which the flow clones once for every
cluster of registers that one gate drives within 40 ps at SS, each clone
sized to its load and driving its registers directly, and once beside
each SRAM. After routing, tree buffers and gates are swapped between
threshold flavours of one footprint to even out the arrivals at the
registers (SLTX Sidelink Transmit Chain Specification, section 10.10).
``pclk`` has a tree of its own. The mean insertion delay to the registers at each corner, as sign-off
measures it, is listed below. The chip's tree must balance the ``clk`` pin
against this delay.

+---------------+----------+----------+----------+---------+
| Clock, mode   | SS       | TT       | FF       | Run     |
+===============+==========+==========+==========+=========+
| ``clk``,      | 270.5 ps | 204.6 ps | 168.1 ps | run 024 |
| ``func``      |          |          |          |         |
+---------------+----------+----------+----------+---------+
| ``clk``,      | 270.2 ps | 204.3 ps | 167.9 ps | run 024 |
| ``shift``     |          |          |          |         |
+---------------+----------+----------+----------+---------+
| ``pclk``,     | 131.2 ps | 94.7 ps  | 73.9 ps  | run 024 |
| ``func``      |          |          |          |         |
+---------------+----------+----------+----------+---------+

The skew of ``clk`` over the registers is 52.9 ps, and the port
registers lie within 21.9 ps of the mean (run 024). Sign-off drives every
input through a BUFx2 cell, so these delays count from that cell's input.
The timing models are written without that driver, so their arcs count
from an ideal edge at each pin. At SS the drivers add 15.7 ps (``clk``)
and 22.3 ps (``pclk``) to the latest output change (``make check-views``
in run 024). The top's own drivers take their place.

5.2 Port budgets
----------------

The input and output delays of every port count from the mean clock
arrival at the block's registers. They are listed below with the driver
and load that the constraints assume.

+--------------------------+---------+----------------+----------------+---------+
| Ports                    | Clock   | Input delay    | Output delay   | Load    |
+==========================+=========+================+================+=========+
| ``desc_*``, ``bits_*``   | ``clk`` | 0 to 407 ps    | 0 to 407 ps    | 3 fF    |
+--------------------------+---------+----------------+----------------+---------+
| ``fe_*``                 | ``clk`` | 0 to 452 ps    | 0 to 452 ps    | 10 fF   |
+--------------------------+---------+----------------+----------------+---------+
| ``scan_in``,             | ``clk`` | 0 to 452 ps    | 0 to 452 ps    | 5 fF    |
| ``scan_out``, ``rst_n``  |         |                |                |         |
+--------------------------+---------+----------------+----------------+---------+
| APB                      | ``pclk``| 0 to 1,600 ps  | 0 to 1,600 ps  | 5 fF    |
+--------------------------+---------+----------------+----------------+---------+
| ``presetn``              | ``pclk``| 0 to 452 ps    |                |         |
+--------------------------+---------+----------------+----------------+---------+
| Every port in ``shift``  | ``clk`` | 0 to 4,000 ps  | 0 to 4,000 ps  | 5 fF    |
+--------------------------+---------+----------------+----------------+---------+

Every input drives a register or its enable directly, and every output
comes from a register, except the scan outputs in ``shift``. ``rst_n`` and
``presetn`` are bounded to one core period beyond their input delay and
carry no hold check, because they enter only the reset synchronizers.

5.3 Early output change
-----------------------

A timing model holds one clock-to-output table for each output, and it is
the latest change. The earliest change comes up to 74.8 ps sooner at SS
(run 024), so a hold check at the block's outputs that uses the
model alone is optimistic. The earliest and latest change of every output
in each mode and corner, at the load that the constraints set, are given
in ``sltx_outputs.csv``. The top should check hold at the block's outputs
against the earliest figure.

6 Resets
========

``rst_n`` and ``presetn`` are asynchronous and active low, and each enters
its own domain through a synchronizer. Their minimum lengths are listed
below, from the SLTX Interface Specification, section 2.

+-------------+--------------------------------------------------------------+
| Reset       | Minimum length                                               |
+=============+==============================================================+
| ``rst_n``   | 16 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer |
+-------------+--------------------------------------------------------------+
| ``presetn`` | 4 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer |
+-------------+--------------------------------------------------------------+

Both clocks must run during either reset. After ``test_mode`` falls, both
resets must be applied, because the flops of the clock-crossing handshakes
hold shift data. No port accepts a beat while the logic behind it is in
reset.

7 Test
======

The block has full scan with clock gating. The test pins and their values
in each mode are listed below.

+---------------+-------------+-------------+-----------------------------------+
| Mode          | test_mode   | scan_en     | Clocks                            |
+===============+=============+=============+===================================+
| Function      | 0           | 0           | ``clk`` 813.8 ps, ``pclk`` 4 ns   |
+---------------+-------------+-------------+-----------------------------------+
| Scan shift    | 1           | 1           | ``clk`` 10 ns (100 MHz), which    |
|               |             |             | also clocks the APB domain        |
+---------------+-------------+-------------+-----------------------------------+
| Scan capture  | 1           | 0           | ``clk`` only, as in shift         |
+---------------+-------------+-------------+-----------------------------------+

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 5. Chain 0
starts in the APB domain. Every functional flop except the reset
synchronizers' is in a chain, and in test mode the reset pins bypass the
synchronizers. The 136 spare flops are in no chain, with every input tied
low. Each
stage inverts the shifted bit, and with an even chain length ``scan_out``
gives the bits in the polarity in which they entered. Chains 0 and 1 have
odd lengths, so their ``scan_out`` gives the bits inverted. The chains and
the test figures are listed below.

+---------------------------------------------+---------------------------+---------+
| Figure                                      | Value                     | Run     |
+=============================================+===========================+=========+
| Chain length                                | 1,227 flops in chains 0   | run 024 |
|                                             | and 1, 1,226 in chains 2  |         |
|                                             | to 5                      |         |
+---------------------------------------------+---------------------------+---------+
| Shift, setup / hold slack, worst corner     | +5,083 ps / +12.3 ps      | run 024 |
+---------------------------------------------+---------------------------+---------+
| Capture, hold slack between the domains,    | +66.1 ps / +28.7 ps       | run 024 |
| SS / FF                                     |                           |         |
+---------------------------------------------+---------------------------+---------+

The order of the flops in each chain is set after the clock tree is built,
by clock leaf and placement, and is read from the netlist. Scan capture is not a mode of sign-off. Its hold between the
domains is timed by ``make check-capture``.

8 Estimates
===========

The SRAM is the kit's ``fakeram_256x64``, which has only a typical timing
view. Paths that start or end at an SRAM are timed on that view with a 10%
derate at every corner, so their slack is an estimate. No port path passes
through an SRAM, so the timing models' port arcs do not rest on it. The IR
drop takes each SRAM's Liberty power with 3 mW added, which is also an
estimate.

No top that holds the abstract has been routed or checked for DRC.
