{
  "top": "coriander",
  "files": [
    "rtl/cvp_pkg.sv",
    "rtl/coriander.sv",
    "rtl/cvp_accuracy.sv",
    "rtl/cvp_bank.sv",
    "rtl/cvp_blacklist.sv",
    "rtl/cvp_clock_gate.sv",
    "rtl/cvp_hash.sv",
    "rtl/cvp_lfsr.sv",
    "rtl/cvp_mbist.sv",
    "rtl/cvp_predict.sv",
    "rtl/cvp_ram_128x64.sv",
    "rtl/cvp_ram_64x64.sv",
    "rtl/cvp_reg_port.sv",
    "rtl/cvp_request_queue.sv",
    "rtl/cvp_reset_sync.sv",
    "rtl/cvp_sync.sv",
    "rtl/cvp_tap.sv",
    "rtl/cvp_track_buffer.sv",
    "rtl/cvp_trainer.sv",
    "rtl/cvp_verify.sv",
    "rtl/cvp_write_sched.sv"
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
      "tb/cvp_ref_model.sv",
      "tb/coriander_tb.sv"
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
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cvp_ref_model.sv",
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
