# Lane partition, scan shift mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Select scan_clk at both test clock muxes and the scan data input of every flop, because this
# file times shift alone. The functional clock pins then reach no register.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chains at 25 MHz and keeps a quarter of the period on each
# side, 10 ns, for its pads and the top's wiring.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They still reach flops and pins in shift, so they keep the same tester budget.
set functional_inputs [get_ports {rx_data[*] rx_valid rx_lock bx_strobe bx_number[*] cfg_req
  cfg_we cfg_addr[*] cfg_wdata[*] cfg_rx_reset cfg_core_reset slot_ready}]
set functional_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_rx_in_reset cfg_core_in_reset
  slot_valid slot_data[*]}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# Reset
# In scan_mode rst_n drives every domain reset straight through the bypass muxes. It stays
# asynchronous to scan_clk, so bound it and drop its hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
