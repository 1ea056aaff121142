# ============================================================================
# sltx.limits.toml  Specification limits of the SLTX block
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Each SRAM is modelled at 3 mW at 1,105.92 MHz on top of its Liberty
# power, so that every macro counts as active in the IR-drop analysis. At
# one access a cycle of 1,228.8 MHz the same energy per access gives
# 3.34 mW.
[power]
macro_mw.fakeram_256x64 = 3.34

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Speed grade of release 3.0: 1,228.8 MHz, 20 times the 61.44 Msps sample
# rate (813.8 ps, rounded down as 904 ps was for 1,105.92 MHz).
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The encoder abuts and the front end lies across a channel, so neither
# delay shortens with the period: 407 and 452 ps stay as at 904 ps.

[[timing.port]]
name      = ["desc_*", "bits_*"]
modes     = ["func"]
input_ns  = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["fe_*"]
modes     = ["func"]
input_ns  = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# Both bounds stay in core-clock cycles, so they tighten in time at the
# faster grade.

[[goal]]
figure = "bench_symbol_cycles"
max    = 3100

[[goal]]
figure = "bench_latency_cycles"
max    = 3600

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# Die of 140.184 x 196.290 um: height 1.4 x width, the netlist frozen for
# release 1.0 and the eight SRAMs at 48% of the core. Later releases keep
# this die, its pins and their order.
[[goal]]
figure = "die_area_um2"
min    = 27510
max    = 27520
