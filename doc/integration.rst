.. ============================================================================
.. integration.rst  Notes for integrating SLTX into the modem
.. ============================================================================

=======================
SLTX Integration Notes
=======================

1 Hand-off views
================

The block is delivered as one hard macro named ``sltx`` with the views listed
below, all built by ``make handoff`` from this repository.

+----------------------+-----------------------------------------------------+
| View                 | Content                                             |
+======================+=====================================================+
| GDS                  | layout on M1 to M7, no shape on M8, M9, V7 or V8    |
+----------------------+-----------------------------------------------------+
| LEF                  | seven-metal abstract with pins and obstructions     |
+----------------------+-----------------------------------------------------+
| Liberty              | timing models for ``func`` and ``shift``            |
+----------------------+-----------------------------------------------------+
| Verilog              | extracted gate-level netlist                        |
+----------------------+-----------------------------------------------------+
| SPEF                 | parasitics of the final layout                      |
+----------------------+-----------------------------------------------------+
| SDC                  | constraints of both modes                           |
+----------------------+-----------------------------------------------------+
| Pin order            | ``flow/pin_order.csv``                              |
+----------------------+-----------------------------------------------------+

2 Connection rules
==================

The encoder abuts the west edge's north half, and its pins must follow the
committed pin order. The front end connects to the south half across a
channel. The rules that the neighbours must keep are listed below.

- The encoder offers each slot's descriptor header without waiting for coded
  bits to be accepted. The block completes a slot whether the whole
  descriptor comes before the coded bits or the two are interleaved.
- The encoder shares ``rst_n`` with the block, or restarts both channels at
  a slot start after a core reset. Beats that the block had not accepted are
  lost with the reset.
- Both resets are applied after ``test_mode`` falls.
- ``pclk`` and ``clk`` both run during either reset, for the minimum lengths
  given in the SLTX Interface Specification, section 2.
- The front end applies the upconversion phase term. The block's output is
  the baseband symbol with its cyclic prefix, scaled by OUT_SHIFT.

3 Power
=======

The chip's M7 grid is expected on VDD lines at x = 20i + 5 um and VSS lines at
x = 20i + 15 um from the block origin, with feed points every 20 um at
y = 20j + 10 um. The block's IR-drop figure counts from those points, so the
chip's own drop down to M7 adds to it.

4 Outline and clocks
====================

The block's outline and clock figures at sign-off are listed below, from
the signed-off layout (run 011 of the run records).

+------------------------------+-----------------------------------------------+
| Item                         | Value                                         |
+==============================+===============================================+
| Die                          | 140.184 um wide, 196.290 um tall              |
+------------------------------+-----------------------------------------------+
| Core                         | 1.08 um inside the die on every side          |
+------------------------------+-----------------------------------------------+
| ``clk`` insertion delay      | 396.4 ps at SS, mean over the registers       |
+------------------------------+-----------------------------------------------+
| ``clk`` skew                 | 57.0 ps                                       |
+------------------------------+-----------------------------------------------+
| Hold margin inside the block | +5.0 ps at FF, worst register pair            |
+------------------------------+-----------------------------------------------+

The port delays of both modes count from the mean clock arrival of the
block's registers, so the chip's tree must balance ``clk`` at the pin
against the insertion delay above. The timing models are written one corner
to a session from the constraints without a driving cell, so their arcs
from the clock pin carry no driver delay. A top that times the block flat
should allow a few picoseconds of hold inside it, since the margin above
is thin.
