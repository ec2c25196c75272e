# Top level, functional mode

# Clocks
create_clock -name clk_core -period 6.237 [get_ports clk_core]
create_clock -name rx0_clk -period 6.237 [get_ports rx0_clk]
create_clock -name rx1_clk -period 6.237 [get_ports rx1_clk]
create_clock -name rx2_clk -period 6.237 [get_ports rx2_clk]
create_clock -name rx3_clk -period 6.237 [get_ports rx3_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold the test clock muxes on the functional clocks and every scan flop on its data input,
# because shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {up0_* up1_*}]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Lanes from the PHY, each on its own recovered clock
foreach lane {0 1 2 3} {
  set lane_outside [at_mean_arrival rx${lane}_clk]
  set lane_inputs [get_ports [list rx${lane}_data[*] rx${lane}_valid rx${lane}_lock]]
  set_input_delay {*}$lane_outside -max 2.2 $lane_inputs
  set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
}

# Uplinks to the PHY
set uplinks [get_ports {up0_data[*] up0_valid up1_data[*] up1_valid}]
set_output_delay {*}$core_outside -max 2.2 $uplinks
set_output_delay {*}$core_outside -min 0.0 $uplinks

# Strobe and register port from slow control
set control_inputs [get_ports {bx_strobe cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$core_outside -max 3.1 $control_inputs
set_input_delay {*}$core_outside -min 0.0 $control_inputs
set_output_delay {*}$core_outside -max 3.1 $control_outputs
set_output_delay {*}$core_outside -min 0.0 $control_outputs

# Scan ports
# Bit 10N of each bus carries chain 0 of lane N, which runs in that lane's rx domain, and the
# other bits run on clk_core. In this mode the ports carry nothing, and they get the budget of
# the slow-control ports beside them.
foreach lane {0 1 2 3} {
  set lane_outside [at_mean_arrival rx${lane}_clk]
  set bit [expr {10 * $lane}]
  set_input_delay {*}$lane_outside -max 3.1 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$lane_outside -max 3.1 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$bit\]"]
}
set core_bits {}
for {set bit 0} {$bit < 48} {incr bit} {
  if {$bit % 10 != 0 || $bit >= 40} { lappend core_bits $bit }
}
set core_scan_in [get_ports [lmap bit $core_bits { format "scan_in\[%d\]" $bit }]]
set core_scan_out [get_ports [lmap bit $core_bits { format "scan_out\[%d\]" $bit }]]
set_input_delay {*}$core_outside -max 3.1 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.1 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Reset
# rst_n is asynchronous to every clock. It reaches the top's reset synchronizer and each lane's
# own reset pin, which holds the lane's synchronizers. Bound it instead of timing it against a
# clock, and drop its hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
