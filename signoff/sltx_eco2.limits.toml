# ============================================================================
# sltx_eco2.limits.toml  Specification limits of the SLTX block, ECO 2 (metal only)
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Each SRAM is modelled at 3 mW on top of its Liberty power, so that every
# macro counts as active in the IR-drop analysis.
[power]
macro_mw.fakeram_256x64 = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.904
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

[[goal]]
figure = "bench_symbol_cycles"
max    = 3100

[[goal]]
figure = "bench_latency_cycles"
max    = 3600

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# Die of 140.184 x 196.290 um: height 1.4 x width, the frozen netlist and
# the eight SRAMs at 48% of the core.
[[goal]]
figure = "die_area_um2"
min    = 27510
max    = 27520

# ----------------------------------------------------------------------------
# Metal-only change on release 2.0
# ----------------------------------------------------------------------------

# ECO 2 keeps release 2.0's cells in their places, filler included, so that
# only metal and via masks change; ports, pins, pin order and outline stay.
[frozen]
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
