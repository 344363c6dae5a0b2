{
  "top": "veq",
  "files": [
    "rtl/veq_arith_pkg.sv",
    "rtl/veq.sv",
    "rtl/veq_ahb_cdc.sv",
    "rtl/veq_ahb_slave.sv",
    "rtl/veq_basis.sv",
    "rtl/veq_beat_ctrl.sv",
    "rtl/veq_centroid_ram.sv",
    "rtl/veq_centroids.sv",
    "rtl/veq_clock_gate.sv",
    "rtl/veq_coeff.sv",
    "rtl/veq_cordic_step.sv",
    "rtl/veq_csa_tree.sv",
    "rtl/veq_input.sv",
    "rtl/veq_kernel_ram.sv",
    "rtl/veq_kernel_store.sv",
    "rtl/veq_matrix_bank.sv",
    "rtl/veq_regs.sv",
    "rtl/veq_reset_sync.sv",
    "rtl/veq_rls.sv",
    "rtl/veq_rls_datapath.sv",
    "rtl/veq_rls_div.sv",
    "rtl/veq_rls_mac.sv",
    "rtl/veq_rls_matrix.sv",
    "rtl/veq_rls_seq.sv",
    "rtl/veq_slicer.sv",
    "rtl/veq_sync2.sv",
    "rtl/veq_taps.sv",
    "rtl/veq_window.sv"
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
      "tb/veq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random_idle",
      "+test=random_idle +idle=30 +sample_gaps +seed=2",
      "+test=contexts_adapt +seed=3 +then=fade_hold",
      "+test=contexts_adapt +idle=20 +sample_gaps +seed=8",
      "+test=ahb_traffic +seed=4",
      "+test=ahb_traffic +idle=10 +sample_gaps +seed=11",
      "+test=core_reset +seed=5",
      "+test=core_reset +idle=15 +seed=9",
      "+test=ahb_reset +case=short_frames +seed=6",
      "+test=discard_followup +idle=10 +seed=12",
      "+test=rls_limits +seed=13 +then=burst_reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/veq_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
