rtl/spb_pkg.sv
rtl/spb_clock_gate.sv
rtl/spb_sram_256x64.sv
rtl/spb_sram_256x32.sv
rtl/spb_class_map.sv
rtl/spb_staging.sv
rtl/spb_send_sched.sv
rtl/spb_xpose_send.sv
rtl/spb_xpose_collect.sv
rtl/spb_slice.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/spb_slice_tb.sv
