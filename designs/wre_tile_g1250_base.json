{
  "top": "wre_tile",
  "files": [
    "build/g1250/eco/src/rtl/wre_pkg.sv",
    "build/g1250/eco/src/rtl/wre_clock_gate.sv",
    "build/g1250/eco/src/rtl/wre_regfile.sv",
    "build/g1250/eco/src/rtl/wre_booth_mult.sv",
    "build/g1250/eco/src/rtl/wre_round_sat.sv",
    "build/g1250/eco/src/rtl/wre_lane.sv",
    "build/g1250/eco/src/rtl/wre_coef_bank.sv",
    "build/g1250/eco/src/rtl/wre_step_seq.sv",
    "build/g1250/eco/src/rtl/wre_port_change.sv",
    "build/g1250/eco/src/rtl/wre_wave_mem.sv",
    "build/g1250/eco/src/rtl/wre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wre_engine_tb",
    "files": [
      "build/g1250/eco/src/rtl/wre_pkg.sv",
      "build/g1250/eco/src/rtl/wre_sync2.sv",
      "build/g1250/eco/src/rtl/wre_reset_sync.sv",
      "build/g1250/eco/src/rtl/wre_reset_pipe.sv",
      "build/g1250/eco/src/rtl/wre_src_mem.sv",
      "build/g1250/eco/src/rtl/wre_start_mem.sv",
      "build/g1250/eco/src/rtl/wre_cfg_mem.sv",
      "build/g1250/eco/src/rtl/wre_src_ingress.sv",
      "build/g1250/eco/src/rtl/wre_res_egress.sv",
      "build/g1250/eco/src/rtl/wre_xbar.sv",
      "build/g1250/eco/src/rtl/wre_conv_check.sv",
      "build/g1250/eco/src/rtl/wre_apb_slave.sv",
      "build/g1250/eco/src/rtl/wre_csr.sv",
      "build/g1250/eco/src/rtl/wre_answer_merge.sv",
      "build/g1250/eco/src/rtl/wre_tile_link.sv",
      "build/g1250/eco/src/rtl/wre_window_seq.sv",
      "build/g1250/eco/src/rtl/wre_engine.sv",
      "build/g1250/eco/src/tb/wre_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload,backpressure,restart,reconfig +seed=1 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=stop,reset_compute,unconverged,unconverged_clear,unconverged_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=saturate,margins,last_iteration +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wre_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wre_tile_g1250/config.mk",
    "sdc": [
      "constraints/wre_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
