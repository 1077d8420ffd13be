{
  "top": "coriander",
  "files": [
    "build/coriander_fair/src/rtl/cvp_pkg.sv",
    "build/coriander_fair/src/rtl/coriander.sv",
    "build/coriander_fair/src/rtl/cvp_accuracy.sv",
    "build/coriander_fair/src/rtl/cvp_bank.sv",
    "build/coriander_fair/src/rtl/cvp_blacklist.sv",
    "build/coriander_fair/src/rtl/cvp_clock_gate.sv",
    "build/coriander_fair/src/rtl/cvp_hash.sv",
    "build/coriander_fair/src/rtl/cvp_lfsr.sv",
    "build/coriander_fair/src/rtl/cvp_mbist.sv",
    "build/coriander_fair/src/rtl/cvp_predict.sv",
    "build/coriander_fair/src/rtl/cvp_ram_128x64.sv",
    "build/coriander_fair/src/rtl/cvp_ram_64x64.sv",
    "build/coriander_fair/src/rtl/cvp_reg_port.sv",
    "build/coriander_fair/src/rtl/cvp_request_queue.sv",
    "build/coriander_fair/src/rtl/cvp_reset_sync.sv",
    "build/coriander_fair/src/rtl/cvp_sync.sv",
    "build/coriander_fair/src/rtl/cvp_tap.sv",
    "build/coriander_fair/src/rtl/cvp_track_buffer.sv",
    "build/coriander_fair/src/rtl/cvp_trainer.sv",
    "build/coriander_fair/src/rtl/cvp_verify.sv",
    "build/coriander_fair/src/rtl/cvp_write_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coriander_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/AO22x1_ASAP7_75t_L.sv",
      "tb/cells/INVx1_ASAP7_75t_L.sv",
      "build/coriander_fair/src/tb/cvp_ref_model.sv",
      "build/coriander_fair/src/tb/coriander_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=pairs",
      "+test=hazards",
      "+test=flush",
      "+test=registers",
      "+test=mbist",
      "+test=reset",
      "+test=disable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/coriander_fair/src/tb/cvp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coriander_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Context-Base Computational Value Prediction with Value Compression (Ishii, 2018)"
    ]
  }
}
