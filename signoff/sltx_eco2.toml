# ============================================================================
# sltx_eco2.toml  Sign-off configuration of ECO 2 on release 2.0
# ============================================================================

include = "signoff/sltx_eco2.limits.toml"
design  = "eco2/sltx_eco2.json"

# The base flow's work folder and the ECO's, so that a run in another
# folder can be judged with -D flow=PATH -D eco2=PATH.
[vars]
flow = "build/flow"
eco2 = "build/eco2"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sltx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sltx_shift.sdc"]

# ----------------------------------------------------------------------------
# Seven-metal platform and layout files
# ----------------------------------------------------------------------------

[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[files]
synth = "$eco2/synth/results/asap7/sltx/base/1_2_yosys.v"
odb   = "$eco2/flow/results/asap7/sltx/base/6_final.odb"
gds   = "$eco2/flow/results/asap7/sltx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# The locked limits keep the base layers, ports, pins, pin order and
# outline of release 2.0's final database.
[frozen]
start = "$flow/results/asap7/sltx/base/6_final.odb"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop but the reset synchronizers' for its SDFH twin after floorplan and stitches six chains after global placement; ECO 2 cuts its flops into those chains"

# ----------------------------------------------------------------------------
# Targets of release 2.1
# ----------------------------------------------------------------------------

# The specification, section 10.9, gives each target and its reason.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 369

[[goal]]
figure = "placed_cells"
max    = 58500

[[goal]]
figure = "power_mw"
max    = 71.5

[[goal]]
figure = "clock_power_mw"
max    = 9.0

[[goal]]
figure = "clock_skew_ns"
max    = 0.0742

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max    = 0.309

[[goal]]
figure = "clock_slew_ps"
max    = 60.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "header bits 63:57 of a descriptor are reserved and ignored, and the PSFCH entry beats leave them unused too"

[[allow]]
what   = "unread_input"
names  = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
          "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register holds a writable bit above bit 15, and unlisted bits ignore writes"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request", "u_apb_regs.config_acknowledge",
          "u_apb_regs.status_request", "u_apb_regs.status_acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes, each through an sltx_sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.config_send", "u_apb_regs.status_send", "spare_g46_flop_0"]
reason = "snapshot words held from the request until the acknowledge, taken on the synchronized request; spare_g46_flop_0 holds status word bit 50 (CLAMPED) since ECO 2, as eco2/connect.py chose it (build/eco2/db/flops.csv)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into an sltx_reset_sync, and rst_n also into the APB domain's sltx_sync_bit"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and hold the registers in reset or release them while the clock is stopped"

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------

# Generated by flow/power_sources.py from the floorplan; do not edit.
[power]
sources.VDD = [
    ["M7", 5.000, 10.000],
    ["M7", 5.000, 30.000],
    ["M7", 5.000, 50.000],
    ["M7", 5.000, 70.000],
    ["M7", 5.000, 90.000],
    ["M7", 5.000, 110.000],
    ["M7", 5.000, 130.000],
    ["M7", 5.000, 150.000],
    ["M7", 5.000, 170.000],
    ["M7", 5.000, 190.000],
    ["M7", 25.000, 10.000],
    ["M7", 25.000, 30.000],
    ["M7", 25.000, 50.000],
    ["M7", 25.000, 70.000],
    ["M7", 25.000, 90.000],
    ["M7", 25.000, 110.000],
    ["M7", 25.000, 130.000],
    ["M7", 25.000, 150.000],
    ["M7", 25.000, 170.000],
    ["M7", 25.000, 190.000],
    ["M7", 45.000, 10.000],
    ["M7", 45.000, 30.000],
    ["M7", 45.000, 50.000],
    ["M7", 45.000, 70.000],
    ["M7", 45.000, 90.000],
    ["M7", 45.000, 110.000],
    ["M7", 45.000, 130.000],
    ["M7", 45.000, 150.000],
    ["M7", 45.000, 170.000],
    ["M7", 45.000, 190.000],
    ["M7", 65.000, 10.000],
    ["M7", 65.000, 30.000],
    ["M7", 65.000, 50.000],
    ["M7", 65.000, 70.000],
    ["M7", 65.000, 90.000],
    ["M7", 65.000, 110.000],
    ["M7", 65.000, 130.000],
    ["M7", 65.000, 150.000],
    ["M7", 65.000, 170.000],
    ["M7", 65.000, 190.000],
    ["M7", 85.000, 10.000],
    ["M7", 85.000, 30.000],
    ["M7", 85.000, 50.000],
    ["M7", 85.000, 70.000],
    ["M7", 85.000, 90.000],
    ["M7", 85.000, 110.000],
    ["M7", 85.000, 130.000],
    ["M7", 85.000, 150.000],
    ["M7", 85.000, 170.000],
    ["M7", 85.000, 190.000],
    ["M7", 105.000, 10.000],
    ["M7", 105.000, 30.000],
    ["M7", 105.000, 50.000],
    ["M7", 105.000, 70.000],
    ["M7", 105.000, 90.000],
    ["M7", 105.000, 110.000],
    ["M7", 105.000, 130.000],
    ["M7", 105.000, 150.000],
    ["M7", 105.000, 170.000],
    ["M7", 105.000, 190.000],
    ["M7", 125.000, 10.000],
    ["M7", 125.000, 30.000],
    ["M7", 125.000, 50.000],
    ["M7", 125.000, 70.000],
    ["M7", 125.000, 90.000],
    ["M7", 125.000, 110.000],
    ["M7", 125.000, 130.000],
    ["M7", 125.000, 150.000],
    ["M7", 125.000, 170.000],
    ["M7", 125.000, 190.000],
]
sources.VSS = [
    ["M7", 15.000, 10.000],
    ["M7", 15.000, 30.000],
    ["M7", 15.000, 50.000],
    ["M7", 15.000, 70.000],
    ["M7", 15.000, 90.000],
    ["M7", 15.000, 110.000],
    ["M7", 15.000, 130.000],
    ["M7", 15.000, 150.000],
    ["M7", 15.000, 170.000],
    ["M7", 15.000, 190.000],
    ["M7", 35.000, 10.000],
    ["M7", 35.000, 30.000],
    ["M7", 35.000, 50.000],
    ["M7", 35.000, 70.000],
    ["M7", 35.000, 90.000],
    ["M7", 35.000, 110.000],
    ["M7", 35.000, 130.000],
    ["M7", 35.000, 150.000],
    ["M7", 35.000, 170.000],
    ["M7", 35.000, 190.000],
    ["M7", 55.000, 10.000],
    ["M7", 55.000, 30.000],
    ["M7", 55.000, 50.000],
    ["M7", 55.000, 70.000],
    ["M7", 55.000, 90.000],
    ["M7", 55.000, 110.000],
    ["M7", 55.000, 130.000],
    ["M7", 55.000, 150.000],
    ["M7", 55.000, 170.000],
    ["M7", 55.000, 190.000],
    ["M7", 75.000, 10.000],
    ["M7", 75.000, 30.000],
    ["M7", 75.000, 50.000],
    ["M7", 75.000, 70.000],
    ["M7", 75.000, 90.000],
    ["M7", 75.000, 110.000],
    ["M7", 75.000, 130.000],
    ["M7", 75.000, 150.000],
    ["M7", 75.000, 170.000],
    ["M7", 75.000, 190.000],
    ["M7", 95.000, 10.000],
    ["M7", 95.000, 30.000],
    ["M7", 95.000, 50.000],
    ["M7", 95.000, 70.000],
    ["M7", 95.000, 90.000],
    ["M7", 95.000, 110.000],
    ["M7", 95.000, 130.000],
    ["M7", 95.000, 150.000],
    ["M7", 95.000, 170.000],
    ["M7", 95.000, 190.000],
    ["M7", 115.000, 10.000],
    ["M7", 115.000, 30.000],
    ["M7", 115.000, 50.000],
    ["M7", 115.000, 70.000],
    ["M7", 115.000, 90.000],
    ["M7", 115.000, 110.000],
    ["M7", 115.000, 130.000],
    ["M7", 115.000, 150.000],
    ["M7", 115.000, 170.000],
    ["M7", 115.000, 190.000],
    ["M7", 135.000, 10.000],
    ["M7", 135.000, 30.000],
    ["M7", 135.000, 50.000],
    ["M7", 135.000, 70.000],
    ["M7", 135.000, 90.000],
    ["M7", 135.000, 110.000],
    ["M7", 135.000, 130.000],
    ["M7", 135.000, 150.000],
    ["M7", 135.000, 170.000],
    ["M7", 135.000, 190.000],
]
# End of generated feed points

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# make eco2-release-views renews them in views/eco2, apart from release
# 2.0's, whose configuration compares views/sltx_*.
[[rebuilt]]
committed = "views/eco2/sltx_eco2.lef"
built     = "build/eco2/handoff/sltx_eco2.lef"

[[rebuilt]]
committed = "views/eco2/sltx_eco2_*.lib"
built     = "build/eco2/handoff/sltx_eco2_*.lib"

[[rebuilt]]
committed = "views/eco2/sltx_eco2_*.sdc"
built     = "build/eco2/handoff/sltx_eco2_*.sdc"

[[rebuilt]]
committed = "views/eco2/sltx_eco2_spares.csv"
built     = "build/eco2/handoff/sltx_eco2_spares.csv"

[[rebuilt]]
committed = "views/eco2/sltx_eco2_chains.csv"
built     = "build/eco2/handoff/sltx_eco2_chains.csv"

[[rebuilt]]
committed = "views/eco2/sltx_eco2_masks.csv"
built     = "build/eco2/handoff/sltx_eco2_masks.csv"
