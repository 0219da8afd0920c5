# Budgets, margins and exceptions of every mode, read after the mode's clocks

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pad drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Once the tree
# is built, at_mean_arrival adds the register nearest that mean as reference pin.
source /opt/signoff/sdc.tcl

# Core clock
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set core [at_mean_arrival clk]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]

# ADC samples, west edge
set_input_delay {*}$core -max 3.3 [get_ports adc_*]
set_input_delay {*}$core -min 0.0 [get_ports adc_*]

# DAC codes, east edge
set_output_delay {*}$core -max 3.75 [get_ports dac*]
set_output_delay {*}$core -min 0.0 [get_ports dac*]

# Scan chains 0 to 7 and scan enable
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_half [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max $core_half $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Test mode select
set_input_delay {*}$core -max $core_half [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# Link clock
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
set link [at_mean_arrival link_clk]
set link_half [expr {0.5 * [get_property [get_clocks link_clk] period]}]

# Host link, north edge
set link_inputs [get_ports {link_rx_data* link_rx_last link_rx_valid link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_data* link_tx_last link_tx_valid}]
set_input_delay {*}$link -max 7.2 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 7.2 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# Scan chain 8
set_input_delay {*}$link -max $link_half [get_ports {scan_in[8]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$link -max $link_half [get_ports {scan_out[8]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[8]}]

# Test clock
set_clock_uncertainty -setup 0.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set tap [at_mean_arrival tck]
set tap_half [expr {0.5 * [get_property [get_clocks tck] period]}]

# TAP pins, south edge
set_input_delay {*}$tap -max $tap_half [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]

# TDO launches on the falling edge of TCK, as IEEE 1149.1 requires, so its
# budget counts from that edge (-clock_fall) rather than the rising edge before it.
set_output_delay {*}$tap -clock_fall -max $tap_half [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports tdo]

# Clock crossings
# clk, link_clk and tck are asynchronous. Every path between two of them ends
# on a two-flop synchronizer, or on a link FIFO word that a synchronized Gray
# pointer qualifies, so we bound it to one core period without clock latency in
# place of setup, and drop hold, which means nothing between unrelated edges.

# Transmit FIFO words and write pointer, receive read pointer, core reset and
# core-up flag. The core reset's capture flop on link_clk must clear within
# this bound of the FIFO pointers, which the edge count at the crossing uses.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
# no hold between the unrelated core and link edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]

# Receive FIFO words and write pointer, transmit read pointer, discard toggle
# and the link side's reset into its capture flop on clk, which the edge count
# at the crossing likewise bounds.
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
# no hold between the unrelated link and core edges
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# BIST run and invert bits and the TAP-out-of-reset flag into the BIST controller
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold between the unrelated test and core edges
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST status into the TAP
set_max_delay 8.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold between the unrelated core and test edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Asynchronous resets
# The three resets are asserted at any time and released through reset
# synchronizers (trst_n directly, with TMS held high), so they have no clock at
# the pin. We bound each to one core period in place of recovery.
set_max_delay 8.3 -ignore_clock_latency -from [get_ports {rst_n link_rst_n trst_n}]
# removal has no meaning without a clock at the pin
set_false_path -hold -from [get_ports {rst_n link_rst_n trst_n}]
