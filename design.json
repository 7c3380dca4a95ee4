{
  "top": "coreg",
  "files": [
    "rtl/coreg_pkg.sv",
    "rtl/coreg.sv",
    "rtl/coreg_clock_gate.sv",
    "rtl/coreg_coef_store.sv",
    "rtl/coreg_deramp.sv",
    "rtl/coreg_ingest.sv",
    "rtl/coreg_kernel.sv",
    "rtl/coreg_line_buffer.sv",
    "rtl/coreg_output.sv",
    "rtl/coreg_phase_calc.sv",
    "rtl/coreg_phase_gen.sv",
    "rtl/coreg_phasor.sv",
    "rtl/coreg_poly_eval.sv",
    "rtl/coreg_regs.sv",
    "rtl/coreg_reramp.sv",
    "rtl/coreg_reset_sync.sv",
    "rtl/coreg_rotator.sv",
    "rtl/coreg_sram_512x32.sv",
    "rtl/coreg_table_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coreg_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tables",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=commit",
      "+test=offsets",
      "+test=fullscale",
      "+test=lag",
      "+test=axil",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/coreg_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/coreg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
