# Top level, scan shift mode

# Clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# Select scan_clk at every test clock mux and the scan data input of every flop, because this
# file times shift alone. The functional clock pins then reach no register.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the functional clock pins at 0. Inside each lane the test muxes pass scan_clk alone in
# this mode, but the lane's timing model still shows clk_core and rx_clk as clock pins, which
# would otherwise count as registers without a clock.
set_case_analysis 0 [get_ports {clk_core rx0_clk rx1_clk rx2_clk rx3_clk}]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chains at 25 MHz and keeps a quarter of the period on each
# side, 10 ns, for its pads and wiring.
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They still reach flops and pins in shift, so they keep the same tester budget.
set functional_inputs [get_ports {rx*_data[*] rx*_valid rx*_lock bx_strobe cfg_req cfg_we
  cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {up*_data[*] up*_valid cfg_ack cfg_rdata[*]}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# Reset
# Hold rst_n at 1, because the tester releases it ahead of the first shift edge and keeps it
# high while the chains shift. In scan_mode it drives every domain reset through the bypass
# muxes, a tree across the whole die, which would otherwise be bounded as an asynchronous input
# from a pin that never moves during shift. The functional mode bounds it to the synchronizers.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
