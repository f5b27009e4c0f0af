rtl/spb_pkg.sv
rtl/spb_sync2.sv
rtl/spb_reset_sync.sv
rtl/spb_clock_gate.sv
rtl/spb_sram_256x64.sv
rtl/spb_sram_256x32.sv
rtl/spb_class_map.sv
rtl/spb_staging.sv
rtl/spb_send_sched.sv
rtl/spb_xpose_send.sv
rtl/spb_xpose_collect.sv
rtl/spb_slice.sv
rtl/spb_xpose_lanes.sv
rtl/spb_free_pool.sv
rtl/spb_link_store.sv
rtl/spb_port_chains.sv
rtl/spb_class_queues.sv
rtl/spb_sched.sv
rtl/spb_dequeue.sv
rtl/spb_uplink_lane.sv
rtl/spb_qm.sv
rtl/spb_admit_pool.sv
rtl/spb_admit_prefix.sv
rtl/spb_admit_stats.sv
rtl/spb_admit_total.sv
rtl/spb_admit.sv
rtl/spb_cfg_decoder.sv
rtl/spb_cfg_cross.sv
rtl/spb_regs.sv
rtl/spb_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/spb_tb.sv
