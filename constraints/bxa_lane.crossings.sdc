# Lane crossings between rx_clk and clk_core

# Elastic buffer registers, by instance name
set write_side *u_elastic_buffer.u_write
set read_side *u_elastic_buffer.u_read
set write_pointer [get_cells $write_side.write_pointer_gray*]
set write_pointer_stage1 [get_cells $read_side.u_write_pointer_sync.stage1*]

# Write pointer into the core domain
# Gray coded, so the synchronizer sees one bit change at a time and only the spread of the
# bus matters. Bound launch to first stage at 5 ns without clock latency, and drop the hold
# check, which means nothing between asynchronous clocks.
set_max_delay 5.0 -ignore_clock_latency -from $write_pointer -to $write_pointer_stage1
set_false_path -hold -from $write_pointer -to $write_pointer_stage1

# Write-side running flag into the core domain
# A single level through a two-flop synchronizer. Bound it like the pointers, and drop the
# hold check between the asynchronous clocks.
set running [get_cells $write_side.write_running*]
set running_stage1 [get_cells $read_side.u_write_running_sync.stage1*]
set_max_delay 5.0 -ignore_clock_latency -from $running -to $running_stage1
set_false_path -hold -from $running -to $running_stage1

# Stored words into the core read register and read logic
# The read side reads an entry only after the synchronized write pointer shows it written,
# two core cycles or more after the write, so these paths need no single-cycle timing. Bound
# them at 5 ns like the pointers and drop the hold check.
set entries [get_cells [list $write_side.entry_data* $write_side.entry_valid*]]
set_max_delay 5.0 -ignore_clock_latency -from $entries -to [get_clocks clk_core]
set_false_path -hold -from $entries -to [get_clocks clk_core]

# Soft reset handshake
# The rx reset request crosses into the rx domain and the rx domain's ready state comes
# back, each as a level held until the other side has answered, through two-flop
# synchronizers. Bound each at 5 ns and drop the hold check.
set request [get_cells *u_clocking.rx_reset_request*]
set request_stage1 [get_cells *u_clocking.u_rx_request_sync.stage1*]
set_max_delay 5.0 -ignore_clock_latency -from $request -to $request_stage1
set_false_path -hold -from $request -to $request_stage1

set ready [get_cells *u_clocking.rx_ready*]
set ready_stage1 [get_cells *u_clocking.u_rx_ready_sync.stage1*]
# The rx domain's ready state back into the core domain, bounded the same way
set_max_delay 5.0 -ignore_clock_latency -from $ready -to $ready_stage1
set_false_path -hold -from $ready -to $ready_stage1

# The rx domain's copy of the request, echoed back to close the handshake, bounded the
# same way
set echo [get_cells *u_clocking.u_rx_request_sync.sync_out*]
set echo_stage1 [get_cells *u_clocking.u_rx_echo_sync.stage1*]
set_max_delay 5.0 -ignore_clock_latency -from $echo -to $echo_stage1
set_false_path -hold -from $echo -to $echo_stage1
