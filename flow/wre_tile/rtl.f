rtl/wre_pkg.sv
rtl/wre_clock_gate.sv
rtl/wre_wave_mem.sv
rtl/wre_booth_mult.sv
rtl/wre_round_sat.sv
rtl/wre_lane.sv
rtl/wre_coef_bank.sv
rtl/wre_regfile.sv
rtl/wre_step_seq.sv
rtl/wre_port_change.sv
rtl/wre_tile.sv
