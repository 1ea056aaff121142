# ============================================================================
# sltx_func.sdc  Functional mode of SLTX
# ============================================================================

# Hand-off copy, written by flow/write_sdc.tcl from the final database.
# The port delays count from the mean clock arrival of the block's
# registers, which the design's own file takes from a helper of the
# sign-off installation. Each is given here as the clock pin of the
# register nearest that mean at SS, TT and FF, so that the file stands
# alone with the extracted netlist and SPEF. Clocks are propagated
# because a reference pin needs the built tree.

set sltx_clk_period 813.8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $sltx_clk_period [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]

set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: the APB domain runs on pclk and every flop captures D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set encoder_inputs    [get_ports {desc_valid desc_last desc_data[*] bits_valid bits_last bits_data[*]}]
set encoder_outputs   [get_ports {desc_ready bits_ready}]
set front_end_inputs  [get_ports fe_ready]
set front_end_outputs [get_ports {fe_valid fe_data[*] fe_sop fe_symbol[*]}]
set apb_inputs        [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs       [get_ports {prdata[*] pready pslverr irq}]
set scan_inputs       [get_ports scan_in[*]]
set scan_outputs      [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# A net of more than 64 loads is split. Run 022 read 324 ps of slew at FF
# on a 124-load select net of the readout that the flow's estimate held
# under its 272 ps target at SS.
set_max_fanout 64 [current_design]

set_load 3.0  $encoder_outputs
set_load 10.0 $front_end_outputs
set_load 5.0  $apb_outputs
set_load 5.0  $scan_outputs

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Encoder interface (clk)
# ----------------------------------------------------------------------------

set_propagated_clock [get_clocks clk]
set core_clock [list -clock clk -reference_pin [get_pins {u_engine.u_cmul_3.stage1_real[7]$_DFF_P_/CLK}]]

set_input_delay  {*}$core_clock -max 407 $encoder_inputs
set_input_delay  {*}$core_clock -min 0   $encoder_inputs
set_output_delay {*}$core_clock -max 407 $encoder_outputs
set_output_delay {*}$core_clock -min 0   $encoder_outputs

# ----------------------------------------------------------------------------
# Front-end interface (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 452 $front_end_inputs
set_input_delay  {*}$core_clock -min 0   $front_end_inputs
set_output_delay {*}$core_clock -max 452 $front_end_outputs
set_output_delay {*}$core_clock -min 0   $front_end_outputs

# ----------------------------------------------------------------------------
# Scan and reset pins (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 452 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 452 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs

set_input_delay  {*}$core_clock -max 452 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# APB interface (pclk)
# ----------------------------------------------------------------------------

set_propagated_clock [get_clocks pclk]
set apb_clock [list -clock pclk -reference_pin [get_pins {u_apb_regs.status_hold[17]$_DFFE_PP_/CLK}]]

set_input_delay  {*}$apb_clock -max 1600 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 1600 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

set_input_delay  {*}$apb_clock -max 452  [get_ports presetn]
set_input_delay  {*}$apb_clock -min 0    [get_ports presetn]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted without regard to any clock and enter only
# the reset synchronizers, so their wires are bounded to one core period
# instead of a clock edge, and they carry no hold check. The bound counts
# from the launching edge, and the pins' 452 ps input delay already takes
# the tree's mean arrival through its reference pin, so the period is given
# on top of that delay.
set_max_delay [expr {452 + $sltx_clk_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan inputs into the APB domain
# ----------------------------------------------------------------------------

# Chain 0 starts in the APB domain, so its scan_in path is a crossing from
# clk to pclk. Its input delay already holds the core tree's mean arrival
# through the reference pin, so the bound gives the period on top of that
# delay, as for the reset pins. The hold check stays with the crossings'.
set_max_delay [expr {452 + $sltx_clk_period}] -ignore_clock_latency -from $scan_inputs -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The configuration and status snapshots cross by a request and acknowledge
# handshake. Each crossing path is bounded to one core period, so the held
# data settles before the synchronized request can sample it, and has no
# hold check because the clocks are asynchronous.
set_max_delay $sltx_clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $sltx_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
