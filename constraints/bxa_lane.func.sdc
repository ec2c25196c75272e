# Lane partition, functional mode

# Clocks
create_clock -name clk_core -period 6.237 [get_ports clk_core]
create_clock -name rx_clk -period 6.237 [get_ports rx_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_core rx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core rx_clk}]

# Mode
# Hold the test clock muxes on the functional clocks and every scan flop on its data input,
# because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Lane inputs from the PHY
# The top gives these 2.2 ns after rxN_clk at its south pins. Its wire up to the partition's
# pins, which lie straight above, and one buffer take 0.15 ns, so they arrive here at 2.35 ns.
# They count from rx_clk at the pin, not from the registers' mean arrival, because the top
# sees no register of this clock outside the partition and times the PHY's launch from its
# own pin. The partition's rx tree then delays the capture by about 1 ns, and the partition
# carries the hold delay at its own pins, where it has rows for it.
set lane_inputs [get_ports {rx_data[*] rx_valid rx_lock}]
set_input_delay -clock rx_clk -max 2.35 $lane_inputs
set_input_delay -clock rx_clk -min 0.0 $lane_inputs

# Strobe, register port and slot link from the top
# The top drives these from registers in its north strip. Of the 6.037 ns left after setup
# uncertainty, it keeps 2.5 ns for clock to output, its wire down to the north pins and its
# buffers, which leaves the partition 3.5 ns to its first register.
set top_inputs [get_ports {bx_strobe bx_number[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]
  cfg_rx_reset cfg_core_reset slot_ready}]
set_input_delay {*}$core_outside -max 2.5 $top_inputs
set_input_delay {*}$core_outside -min 0.0 $top_inputs

# Register port, reset state and slot link to the top
# The top captures these in registers beside the north edge and keeps 2.5 ns for its wire,
# buffers and setup, so the partition has 3.5 ns from its last register to the pin.
set top_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_rx_in_reset cfg_core_in_reset
  slot_valid slot_data[*]}]
set_output_delay {*}$core_outside -max 2.5 $top_outputs
set_output_delay {*}$core_outside -min 0.0 $top_outputs

# Scan ports
# Chain 0 runs in the rx domain and chains 1 to 9 in the core domain. In this mode the ports
# carry nothing, and they get the budget of the top's scan ports, 3.1 ns at its north pins,
# plus 0.35 ns for its wire and buffers across the strip. Chain 0 counts from rx_clk at the
# pin, because the top sees no register of that clock outside the partition.
set_input_delay -clock rx_clk -max 3.45 [get_ports {scan_in[0]}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {scan_in[0]}]
set_output_delay -clock rx_clk -max 3.45 [get_ports {scan_out[0]}]
set_output_delay -clock rx_clk -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 3.45 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.45 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Reset
# rst_n is asynchronous to both clocks and only reaches the reset synchronizers. Bound it
# instead of timing it against a clock, and drop its hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/bxa_lane.crossings.sdc

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
