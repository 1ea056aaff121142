# ============================================================================
# cmul_trim.ys  Twiddle product against its release 1.2 form
# ============================================================================

# The product has no feedback and a depth of four registers, so outputs
# from the fifth cycle on depend on the inputs alone. Checking cycles 4 to 7
# from a free start state therefore covers every cycle. The make target
# reads both designs first.
proc
opt_clean
miter -equiv -flatten -make_outputs cmul_reference sltx_cmul miter
hierarchy -top miter
opt -fast
sat -verify -seq 7 -prove-skip 3 -prove trigger 0 -timeout 600 miter
