# Windhover-BHA scan shift mode

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the scan path and the reset bypass, as the tester does for the
# whole of a shift.
set_case_analysis 1 [get_ports {test_mode test_scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port gets 40% of the tester period each way. With test_mode high
# both resets and test_bist_start are driven by the tester in step with
# the clocks, so they are timed like any other input here.
set port_budget [expr {0.4 * 40.0}]

# clk_core side, test port and scan chains 0 to 6
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n s_axis_* test_mode test_scan_en test_bist_start
    test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4]
    test_scan_in[5] test_scan_in[6]}]
set core_outputs [get_ports {evt_* test_bist_done test_bist_fail test_scan_out[0]
    test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5]
    test_scan_out[6]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB side and scan chain 7, pclk
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
    test_scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq test_scan_out[7]}]
set_input_delay {*}$apb_clock -max $port_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $port_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock crossings
# The tester drives the two clock ports apart, and every scan chain stays
# within one clock (chain 7 holds the pclk flops), so only functional paths
# cross. Bound them to one tester period without hold. The reset ports are
# timed on clk_core here and reach the pclk synchronizer of the core reset
# state through the bypass, so the bound must hold their 16 ns budget too.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
