# ============================================================================
# sltx_shift.sdc  Scan shift mode of SLTX
# ============================================================================

# Hand-off copy, written by flow/write_sdc.tcl from the final database.
# The port delays count from the mean clock arrival of the block's
# registers, which the design's own file takes from a helper of the
# sign-off installation. Each is given here as the clock pin of the
# register nearest that mean at SS, TT and FF, so that the file stands
# alone with the extracted netlist and SPEF. Clocks are propagated
# because a reference pin needs the built tree.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The test clock mux clocks the APB domain from clk, so shift has one clock.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: the test clock mux selects clk and every scan flop captures SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set_propagated_clock [get_clocks clk]
set test_clock [list -clock clk -reference_pin [get_pins {u_intake.store_high[1]$_DFF_P_/CLK}]]

set_input_delay  {*}$test_clock -max 4000 $data_inputs
set_input_delay  {*}$test_clock -min 0    $data_inputs
set_output_delay {*}$test_clock -max 4000 [all_outputs]
set_output_delay {*}$test_clock -min 0    [all_outputs]
