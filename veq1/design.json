{
  "top": "veq1",
  "files": [
    "build/r2/src/rtl/veq_arith_pkg.sv",
    "build/r2/src/rtl/veq.sv",
    "build/r2/src/rtl/veq_ahb_cdc.sv",
    "build/r2/src/rtl/veq_ahb_slave.sv",
    "build/r2/src/rtl/veq_basis.sv",
    "build/r2/src/rtl/veq_beat_ctrl.sv",
    "build/r2/src/rtl/veq_centroid_ram.sv",
    "build/r2/src/rtl/veq_centroids.sv",
    "build/r2/src/rtl/veq_clock_gate.sv",
    "build/r2/src/rtl/veq_coeff.sv",
    "build/r2/src/rtl/veq_cordic_step.sv",
    "build/r2/src/rtl/veq_csa_tree.sv",
    "build/r2/src/rtl/veq_input.sv",
    "build/r2/src/rtl/veq_kernel_ram.sv",
    "build/r2/src/rtl/veq_kernel_store.sv",
    "build/r2/src/rtl/veq_matrix_bank.sv",
    "build/r2/src/rtl/veq_regs.sv",
    "build/r2/src/rtl/veq_reset_sync.sv",
    "build/r2/src/rtl/veq_rls.sv",
    "build/r2/src/rtl/veq_rls_datapath.sv",
    "build/r2/src/rtl/veq_rls_div.sv",
    "build/r2/src/rtl/veq_rls_mac.sv",
    "build/r2/src/rtl/veq_rls_matrix.sv",
    "build/r2/src/rtl/veq_rls_seq.sv",
    "build/r2/src/rtl/veq_slicer.sv",
    "build/r2/src/rtl/veq_sync2.sv",
    "build/r2/src/rtl/veq_taps.sv",
    "build/r2/src/rtl/veq_window.sv",
    "veq1/rtl/veq1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "veq_tb",
    "files": [
      "build/r2/src/tb/veq_tb.sv"
    ],
    "inc": [],
    "defines": [
      "VEQ_TB_DUT=veq1",
      "VEQ_TB_LANES=1"
    ],
    "data": [
      "build/veq1/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random_idle +cases=build/veq1/cases",
      "+test=random_idle +idle=30 +sample_gaps +seed=2 +cases=build/veq1/cases",
      "+test=contexts_adapt +seed=3 +then=fade_hold +cases=build/veq1/cases",
      "+test=contexts_adapt +idle=20 +sample_gaps +seed=8 +cases=build/veq1/cases",
      "+test=ahb_traffic +seed=4 +then=output_saturation +cases=build/veq1/cases",
      "+test=ahb_traffic +idle=10 +sample_gaps +seed=11 +cases=build/veq1/cases",
      "+test=core_reset +seed=5 +cases=build/veq1/cases",
      "+test=core_reset +idle=15 +seed=9 +cases=build/veq1/cases",
      "+test=ahb_reset +case=short_frames +seed=6 +cases=build/veq1/cases",
      "+test=discard_followup +idle=10 +seed=12 +then=output_saturation +cases=build/veq1/cases",
      "+test=rls_limits +seed=13 +then=burst_reset +cases=build/veq1/cases",
      "+test=workload +cases=build/veq1/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r2/src/model/veq_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/veq1.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
