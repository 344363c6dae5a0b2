{
  "top": "veq",
  "files": [
    "build/lp/src/rtl/veq_arith_pkg.sv",
    "build/lp/src/rtl/veq.sv",
    "build/lp/src/rtl/veq_ahb_cdc.sv",
    "build/lp/src/rtl/veq_ahb_slave.sv",
    "build/lp/src/rtl/veq_basis.sv",
    "build/lp/src/rtl/veq_beat_ctrl.sv",
    "build/lp/src/rtl/veq_centroid_ram.sv",
    "build/lp/src/rtl/veq_centroids.sv",
    "build/lp/src/rtl/veq_clock_gate.sv",
    "build/lp/src/rtl/veq_coeff.sv",
    "build/lp/src/rtl/veq_cordic_step.sv",
    "build/lp/src/rtl/veq_csa_tree.sv",
    "build/lp/src/rtl/veq_input.sv",
    "build/lp/src/rtl/veq_kernel_ram.sv",
    "build/lp/src/rtl/veq_kernel_store.sv",
    "build/lp/src/rtl/veq_matrix_bank.sv",
    "build/lp/src/rtl/veq_regs.sv",
    "build/lp/src/rtl/veq_reset_sync.sv",
    "build/lp/src/rtl/veq_rls.sv",
    "build/lp/src/rtl/veq_rls_datapath.sv",
    "build/lp/src/rtl/veq_rls_div.sv",
    "build/lp/src/rtl/veq_rls_mac.sv",
    "build/lp/src/rtl/veq_rls_matrix.sv",
    "build/lp/src/rtl/veq_rls_seq.sv",
    "build/lp/src/rtl/veq_slicer.sv",
    "build/lp/src/rtl/veq_sync2.sv",
    "build/lp/src/rtl/veq_taps.sv",
    "build/lp/src/rtl/veq_window.sv"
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
      "build/lp/src/tb/veq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random_idle +cases=build/lp/src/tests/cases",
      "+test=random_idle +idle=30 +sample_gaps +seed=2 +then=gamma_clamp +cases=build/lp/src/tests/cases",
      "+test=contexts_adapt +seed=3 +then=fade_hold +cases=build/lp/src/tests/cases",
      "+test=contexts_adapt +idle=20 +sample_gaps +seed=8 +cases=build/lp/src/tests/cases",
      "+test=ahb_traffic +seed=4 +then=output_saturation +cases=build/lp/src/tests/cases",
      "+test=ahb_traffic +idle=10 +sample_gaps +seed=11 +cases=build/lp/src/tests/cases",
      "+test=core_reset +seed=5 +then=gamma_clamp +cases=build/lp/src/tests/cases",
      "+test=core_reset +idle=15 +seed=9 +cases=build/lp/src/tests/cases",
      "+test=ahb_reset +case=short_frames +seed=6 +then=gamma_clamp +cases=build/lp/src/tests/cases",
      "+test=discard_followup +idle=10 +seed=12 +then=output_saturation +cases=build/lp/src/tests/cases",
      "+test=rls_limits +seed=13 +then=burst_reset +cases=build/lp/src/tests/cases",
      "+test=workload +cases=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/veq_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/veq_lp.mk",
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
