# Bad input for scripts/check_floorplan.py: a synthesized area 10% above the
# one that the outline was drawn for, so that the cells and macros would fill
# about 53% of the core, over the 50% ceiling. Written by hand, not generated.
export SLTX_SYNTH_AREA = 14145.0
