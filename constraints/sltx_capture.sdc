# ============================================================================
# sltx_capture.sdc  Scan capture mode of SLTX
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In capture the test clock mux clocks the APB domain from clk too, so the
# paths between the two domains, asynchronous in func, are timed here.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: the test clock mux selects clk and every scan flop captures D.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has only a typical view, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------

set data_inputs [get_ports -filter "direction == input" {desc_* bits_* fe_* psel penable pwrite paddr[*] pwdata[*] rst_n presetn scan_in[*]}]

set test_clock [at_mean_arrival clk]

set_input_delay  {*}$test_clock -max 4000 $data_inputs
set_input_delay  {*}$test_clock -min 0    $data_inputs
set_output_delay {*}$test_clock -max 4000 [all_outputs]
set_output_delay {*}$test_clock -min 0    [all_outputs]
