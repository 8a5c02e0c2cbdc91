$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeram7_64x28.v
models/fakeregfile_64x64.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_sp_64x28.v
rtl/sram_1r1w_64x64.v
rtl/dceg_lane.v
rtl/dceg_read_tap.v
rtl/dceg_array.v
rtl/dceg_root_in.v
rtl/dceg_seq.v
rtl/dceg_out.v
rtl/dceg_mem_access.v
rtl/dceg_irq.v
rtl/dceg_axi.v
rtl/dceg.v
tb/dceg_model.sv
tb/dceg_tb.sv
