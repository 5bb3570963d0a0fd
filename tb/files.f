--timescale 1ns/1ps
rtl/wre_pkg.sv
rtl/wre_clock_gate.sv
rtl/wre_sync2.sv
rtl/wre_reset_sync.sv
rtl/wre_reset_pipe.sv
rtl/wre_regfile.sv
rtl/wre_booth_mult.sv
rtl/wre_round_sat.sv
rtl/wre_lane.sv
rtl/wre_coef_bank.sv
rtl/wre_step_seq.sv
rtl/wre_port_change.sv
rtl/wre_wave_mem.sv
rtl/wre_tile.sv
rtl/wre_src_mem.sv
rtl/wre_start_mem.sv
rtl/wre_cfg_mem.sv
rtl/wre_src_ingress.sv
rtl/wre_res_egress.sv
rtl/wre_xbar.sv
rtl/wre_conv_check.sv
rtl/wre_apb_slave.sv
rtl/wre_csr.sv
rtl/wre_answer_merge.sv
rtl/wre_tile_link.sv
rtl/wre_window_seq.sv
rtl/wre_engine.sv
models/fakeram7_128x64.sv
models/fakeram7_64x28.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
tests/cells/ICGx1_ASAP7_75t_L.sv
tb/wre_engine_tb.sv
