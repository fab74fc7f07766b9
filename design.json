{
  "top": "orris_ce",
  "files": [
    "rtl/ce_capture.v",
    "rtl/ce_cg_divider.v",
    "rtl/ce_cg_solver.v",
    "rtl/ce_chip_store.v",
    "rtl/ce_clock_gate.v",
    "rtl/ce_clock_mux.v",
    "rtl/ce_correlator.v",
    "rtl/ce_data_sync.v",
    "rtl/ce_gram.v",
    "rtl/ce_handshake.v",
    "rtl/ce_obs_writer.v",
    "rtl/ce_pruner.v",
    "rtl/ce_regs.v",
    "rtl/ce_reset_sync.v",
    "rtl/ce_residual.v",
    "rtl/ce_sample_fifo.v",
    "rtl/ce_selector.v",
    "rtl/ce_sequencer.v",
    "rtl/ce_sram_256x32.v",
    "rtl/ce_sram_512x32.v",
    "rtl/ce_sync2.v",
    "rtl/ce_topk.v",
    "rtl/ce_tracker.v",
    "rtl/orris_ce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "smp_clk",
      "period_ns": 33.069,
      "target_ns": 33.069
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_orris_ce",
    "files": [
      "tb/tb_orris_ce.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=10 +verilator+error+limit+100",
      "+test=pn420 +seed=2 +period_ns=10 +verilator+error+limit+100",
      "+test=modes +seed=3 +period_ns=10 +verilator+error+limit+100",
      "+test=registers +seed=4 +period_ns=10 +verilator+error+limit+100",
      "+test=counters +seed=5 +period_ns=10 +verilator+error+limit+100",
      "+test=reset_core +seed=6 +period_ns=10 +verilator+error+limit+100",
      "+test=reset_smp +seed=7 +period_ns=10 +verilator+error+limit+100",
      "+test=reset_reg +seed=8 +period_ns=10 +verilator+error+limit+100",
      "+test=reset_phase +seed=9 +period_ns=10 +verilator+error+limit+100",
      "+test=reset_all +seed=10 +period_ns=10 +verilator+error+limit+100",
      "+test=r1_r2 +seed=11 +period_ns=10 +verilator+error+limit+100",
      "+test=r9_carry255,ghost +seed=12 +period_ns=10 +verilator+error+limit+100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/orris_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/orris_ce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "W. Cheng, H. Song, D. Li, P. Yi, M. Cheng, D. Liu and L. Deng, A Robust Sparse RLS-Volterra Nonlinear Equalizer Using l0-Regularization for 4 x 150 Gbit/s IMDD-Based Optical Interconnect, IEEE Access, 2021, doi:10.1109/ACCESS.2021.3059522"
    ]
  }
}
