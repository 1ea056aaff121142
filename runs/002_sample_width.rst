.. ============================================================================
.. 002_sample_width.rst  Choice of the engine's sample width
.. ============================================================================

===============================
Run 002: engine sample width
===============================

``SAMPLE_WIDTH`` moves the size of the transform engine, whose three complex
multipliers are about half of its cells. The engine was synthesized alone at
three widths with the project's synthesis settings, and the whole block was
placed at width 18 (run 001). The counts are listed below.

+-------+---------------------+--------------+---------------------------+
| Width | Engine cells, synth | Engine flops | Whole block, placed       |
|       |                     |              | without tap cells         |
+=======+=====================+==============+===========================+
| 16    | 28,652              | 2,640        | 53,331 (run 003)          |
+-------+---------------------+--------------+---------------------------+
| 18    | 31,289              | 2,872        | 56,782 (run 001)          |
+-------+---------------------+--------------+---------------------------+
| 20    | 32,288              | 2,929        | not placed                |
+-------+---------------------+--------------+---------------------------+

Both placed counts include the eight SRAMs and leave out the tap cells, as
``scripts/vt_mix.py`` counts them. At width 18 the block was 6,800 above
the planned 50,000. Width 16 removes about 3,400 placed cells and is the
nearest of the accepted widths, though still 3,300 above the plan. The model
gives width 16 an output SQNR of 51.6 dB on full-scale 256QAM (63.3 dB at
width 18), well above what 256QAM needs. The default is therefore 16, and
the bench vectors were generated again at that width.
