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
