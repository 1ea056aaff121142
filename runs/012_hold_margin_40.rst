.. ============================================================================
.. 012_hold_margin_40.rst  Hold margin of 40 ps in the flow, not taken
.. ============================================================================

=====================================
Run 012: hold margin 40 ps, rejected
=====================================

Run 011 signed off with hold at FF of +5.0 ps, where the flow had read
+24.8 ps at global routing. Run 012 tried to buy that gap back in the flow:
``HOLD_SLACK_MARGIN`` 40 in place of 25, all else as in run 011, as a clean
``make signoff NUM_CORES=8`` in a clone of its own. The change was not
taken into the flow, and run 011's figures stand.

+--------------------------------------+--------------------+--------------------+
| Figure                               | Run 011 (25 ps)    | Run 012 (40 ps)    |
+======================================+====================+====================+
| Hold buffers, tree step (func)       | 10,744             | 583, then stopped  |
|                                      |                    | at -31.1 ps        |
+--------------------------------------+--------------------+--------------------+
| Hold buffers, shift session          | 469                | 9,295              |
+--------------------------------------+--------------------+--------------------+
| Global route setup WNS / func hold   | +5.2 / +24.8 ps    | +0.9 / +40.0 ps    |
+--------------------------------------+--------------------+--------------------+
| Sign-off setup, func SS              | +19.8 ps           | +2.0 ps            |
+--------------------------------------+--------------------+--------------------+
| Sign-off hold, SS / TT / FF          | +35.3 / +19.1 /    | +63.4 / +38.8 /    |
|                                      | +5.0 ps            | +19.9 ps           |
+--------------------------------------+--------------------+--------------------+
| Cells placed, cell area              | 69,309, 8,901 um2  | 79,165, 9,620 um2  |
+--------------------------------------+--------------------+--------------------+
| Power (workload, TT)                 | 71.5 mW            | 72.7 mW            |
+--------------------------------------+--------------------+--------------------+
| Verdict                              | SIGNOFF PASS       | SIGNOFF FAIL (rtl) |
+--------------------------------------+--------------------+--------------------+

The verdict was::

    SIGNOFF FAIL sltx (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree step's hold repair stopped early (``RSZ-0064 Unable to repair all
hold checks within margin``, worst -31.1 ps at the SRAM inputs of bank 4),
and the shift session, which sees the same SRAM input paths, then inserted
most of the buffers. Hold at FF rose by 15 ps, but setup fell to +2.0 ps
and the cell area grew by 8%.

``rtl`` failed because it could not pair registers: its points file lists
the failing registers and SRAM inputs as unmatched, with 276 flops of the
final netlist that synthesis left unnamed (such as ``_103925_``) and 75
registers of the RTL without a partner. ``equiv`` passed on the same final
netlist against the synthesized one, and the synthesized netlist is the
same as run 011's, whose final netlist ``rtl`` matched and passed. The
failure is therefore taken as a pairing that the extra buffering defeated,
not as a change of function; this was reasoned from the two checks'
results and was not proved separately. Flops that keep their register
names through synthesis would make the pairing independent of the layout.
