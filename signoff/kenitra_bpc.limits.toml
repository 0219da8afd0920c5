# Kenitra-BPC sign-off limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size, corrected at RTL freeze to the measured 75,000 synthesized
# cells at CORDIC_STAGES = 6; sign-off allows 1.5 times it
cells = 75000

# 2% static drop at 1.25 times power-virus power is 1.6% at the virus power itself
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 8.3

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# link clock
[[timing.clock]]
name = "link_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.5]

# ADC inputs
[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

# DAC outputs
[[timing.port]]
name = "dac*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.75]
load_ff = 50

# link, both directions
[[timing.port]]
name = "link_rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "link_tx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 50

# scan and test pins at half their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "test_mode"
modes = ["func", "shift", "mbist"]
input_pct = [0, 50]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 50

# clocks and asynchronous resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

# loop delay and filter throughput from the workload run
[[goal]]
figure = "bench_loop_delay_cycles"
max = 80

[[goal]]
figure = "bench_filter_update_cycles"
max = 512

# outline frozen at RTL freeze: 53% utilization of the routed area at 1.5:1,
# die 2790.24 x 1867.32 um
[[goal]]
figure = "die_area_um2"
min = 5200000
max = 5220000
