rtl/wre_pkg.sv
rtl/wre_clock_gate.sv
rtl/wre_sync2.sv
rtl/wre_reset_sync.sv
rtl/wre_reset_pipe.sv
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
