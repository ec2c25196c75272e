[tasks]
overflow_alarm_bmc overflow_alarm bmc shallow
overwrite_bmc overwrite bmc deep
overwrite_nominal_bmc overwrite nominal bmc long
duplicate_bmc duplicate bmc shallow
stale_bmc stale bmc short
reach cover

[options]
multiclock on
bmc: mode bmc
short: depth 40
shallow: depth 44
deep: depth 54
long: depth 52
cover: mode cover
cover: depth 120

[engines]
bmc: abc bmc3
cover: smtbmc yices

[script]
verilog_defines -DRUN_LIMIT=2
nominal: verilog_defines -DSLIP_GAP=8
overflow_alarm: verilog_defines -DCHECK_OVERFLOW_ALARM
overwrite: verilog_defines -DCHECK_OVERWRITE
duplicate: verilog_defines -DCHECK_DUPLICATE
stale: verilog_defines -DCHECK_STALE
reach: verilog_defines -DCHECK_REACH
read_verilog -sv -formal bxa_sync_model.sv clock_bounds.sv
read_verilog -sv -formal bxa_reset_sync.sv bxa_clock_mux.sv bxa_lane_clocking.sv
read_verilog -sv -formal bxa_elastic_write.sv bxa_elastic_read.sv
read_verilog -sv -formal buffer_harness.sv
hierarchy -check -top buffer_harness
proc
flatten
connect -set probe_read_state u_read.state
connect -set probe_read_pointer u_read.read_pointer
connect -set probe_read_enable u_read.read_enable
connect -set probe_overflow u_read.overflow
connect -set probe_stopped u_read.stopped
connect -set probe_write_pointer u_write.write_pointer
check -assert
opt_clean

[files]
bxa_sync_model.sv
clock_bounds.sv
../../rtl/bxa_reset_sync.sv
../../rtl/bxa_clock_mux.sv
../../rtl/bxa_lane_clocking.sv
../../rtl/bxa_elastic_write.sv
../../rtl/bxa_elastic_read.sv
buffer_harness.sv
