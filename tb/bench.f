+define+FUNCTIONAL
+incdir+tb
rtl/bxa_pkg.sv
rtl/bxa_adjudicator.sv
rtl/bxa_bank_router.sv
rtl/bxa_bunch_counter.sv
rtl/bxa_cal_access.sv
rtl/bxa_clock_gate.sv
rtl/bxa_clock_mux.sv
rtl/bxa_elastic_buffer.sv
rtl/bxa_elastic_read.sv
rtl/bxa_elastic_write.sv
rtl/bxa_event_builder.sv
rtl/bxa_event_counter.sv
rtl/bxa_event_queue.sv
rtl/bxa_frame_aligner.sv
rtl/bxa_input_reg.sv
rtl/bxa_lane.sv
rtl/bxa_lane_clocking.sv
rtl/bxa_lane_front.sv
rtl/bxa_lane_merge.sv
rtl/bxa_lane_regs.sv
rtl/bxa_record_fifo.sv
rtl/bxa_reg_decode.sv
rtl/bxa_reset_sync.sv
rtl/bxa_slot_bank.sv
rtl/bxa_sram_256x48.sv
rtl/bxa_sram_256x64.sv
rtl/bxa_sync.sv
rtl/bxa_top.sv
rtl/bxa_top_assembly_engine.sv
rtl/bxa_top_event_counter.sv
rtl/bxa_uplink.sv
rtl/bxa_walk_pipe.sv
rtl/bxa_write_queue.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/bxa_tb.sv
