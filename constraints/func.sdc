# Windhover-BHA functional mode

# clk_core period of the speed grade: each sign-off configuration's mode
# sets CLK_CORE_PERIOD (8.695 ns at 115 MHz, 7.692 ns at 130 MHz), and the
# flow constraints set it for layout. Every figure below that follows the
# period takes it from here.
if {[info exists ::CLK_CORE_PERIOD]} {
    set core_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
} else {
    error "func.sdc: CLK_CORE_PERIOD is not set"
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan controls low as in operation. The flow SDC sets
# test_pins_free so that synthesis and layout also see the shift paths.
if {![info exists test_pins_free]} {
    set_case_analysis 0 [get_ports {test_mode test_scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# sample stream, clk_core
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.5 [get_ports s_axis_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports s_axis_*]

# event bus, clk_core
set_output_delay {*}$core_clock -max 4.3 [get_ports evt_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports evt_*]

# test port, clk_core; scan chains 0 to 6 hold the clk_core flops
set test_budget [expr {0.4 * $core_period}]
set test_inputs [get_ports {test_mode test_scan_en test_scan_in[0] test_scan_in[1] test_scan_in[2]
    test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6]}]
set test_outputs [get_ports {test_bist_done test_bist_fail test_scan_out[0] test_scan_out[1]
    test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6]}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# APB and interrupt, pclk
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan chain 7, pclk
set scan_budget [expr {0.4 * 20.0}]
set_input_delay {*}$apb_clock -max $scan_budget [get_ports {test_scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {test_scan_in[7]}]
set_output_delay {*}$apb_clock -max $scan_budget [get_ports {test_scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {test_scan_out[7]}]

# clock crossings
# Bound every path between the clocks to one clk_core period, and drop hold.
# The APB handshake holds address and data while the request passes a
# two-flop synchronizer, so they settle at least a period before they are used.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# asynchronous inputs
set async_inputs [get_ports {rst_core_n presetn test_bist_start}]

# Give the asynchronous inputs a clock as well, because the router counts a
# first synchronizer stage that only a bound reaches as unconstrained.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]
set_input_delay {*}$core_clock -max $test_budget [get_ports test_bist_start]
set_input_delay {*}$core_clock -min 0.0 [get_ports test_bist_start]

# The resets and test_bist_start enter through synchronizers, so they have
# no hold check. One clk_core period keeps their skew into the first stages
# small, and where test_mode is free it also bounds the reset bypass.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# REF readback, two cycles: ref_addr loads on the DECODE edge, the access
# waits in REF_WAIT, and reg_rdata takes the REF data only on the REF_READ
# edge after that, because its clock gate (u_ctrl.u_answer_gate) is off in
# REF_WAIT. The assertion ref_two_cycles in whb_ctrl ends every simulation
# in which reg_rdata takes REF data one edge after ref_addr changed. Hold
# stays on the launch edge. Only paths that end at reg_rdata are covered:
# the REF write from ref_addr into the segments stays a one-cycle path.
set ref_addr_flops [get_cells {u_ctrl.ref_addr[*}]
set ref_answer_flops [get_cells {u_ctrl.reg_rdata[*}]
set_multicycle_path -setup 2 -from $ref_addr_flops -to $ref_answer_flops
set_multicycle_path -hold 1 -from $ref_addr_flops -to $ref_answer_flops
