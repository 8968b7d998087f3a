# Windhover-BHA limits from the specification, for the DETECT interrupt ECO on the release 2.2 base at 130 MHz

kind = "block"
kit = "ihp-sg13g2"

# Planned size 32,000 cells; held here at twice that as a ceiling
cells = 64000

[limits]
# 2% per rail at 1.25 times the virus workload's power is 1.6% at its own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample input from the demodulator
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Event bus to the demodulator
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# APB and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test port in functional mode
[[timing.port]]
name = ["test_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained sample rate of the workload run
[[goal]]
figure = "bench_throughput_msps"
min = 130.0

# Last header symbol to its detection event
[[goal]]
figure = "bench_max_detect_latency_cycles"
max = 12

# The grade keeps within the outline of release 1.0: die 1,956.48 x 1,512.00 um,
# core 1,936.32 x 1,489.32 um
[[goal]]
figure = "die_area_um2"
max = 2958200
