{
  "top": "hpf",
  "files": [
    "rtl/hpf_pkg.sv",
    "rtl/hpf_clock_gate.sv",
    "rtl/hpf_sync.sv",
    "rtl/hpf_reset_sync.sv",
    "rtl/hpf_sram.sv",
    "rtl/hpf_peak_finder.sv",
    "rtl/hpf_ingest.sv",
    "rtl/hpf_line_buffer.sv",
    "rtl/hpf_weight_table.sv",
    "rtl/hpf_shift_gather.sv",
    "rtl/hpf_lane.sv",
    "rtl/hpf_detector.sv",
    "rtl/hpf_ahb_regs.sv",
    "rtl/hpf_image_pipe.sv",
    "rtl/hpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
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
      "sync": false
    }
  ],
  "bench": {
    "top": "hpf_tb",
    "files": [
      "tb/hpf_ahb_checker.sv",
      "tb/hpf_image_checker.sv",
      "tb/hpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=ready +seed=3",
      "+test=temporal +seed=4",
      "+test=heights +seed=5",
      "+test=settings +seed=6",
      "+test=pairing +seed=7",
      "+test=resync +seed=8",
      "+test=mixed +seed=9",
      "+test=resets +seed=10",
      "+test=ahb +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hpf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/hpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
