[tasks]
handshake_prove handshake prove
handshake_reach reach cover

[options]
multiclock on
prove: mode prove
cover: mode cover
cover: depth 120

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
verilog_defines -DRUN_LIMIT=2
handshake: verilog_defines -DCHECK_HANDSHAKE
reach: verilog_defines -DCHECK_HANDSHAKE_REACH
read_verilog -sv -formal bxa_sync_model.sv clock_bounds.sv
read_verilog -sv -formal bxa_reset_sync.sv bxa_clock_mux.sv bxa_lane_clocking.sv
read_verilog -sv -formal handshake_harness.sv
hierarchy -check -top handshake_harness
proc
flatten
connect -set probe_rx_soft_reset u_clocking.rx_soft_reset
check -assert
opt_clean

[files]
bxa_sync_model.sv
clock_bounds.sv
../../rtl/bxa_reset_sync.sv
../../rtl/bxa_clock_mux.sv
../../rtl/bxa_lane_clocking.sv
handshake_harness.sv
