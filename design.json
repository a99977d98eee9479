{
  "top": "acr",
  "files": [
    "rtl/acr_pkg.sv",
    "rtl/acr_sync.sv",
    "rtl/acr_reset_sync.sv",
    "rtl/acr_reset_stage.sv",
    "rtl/acr_clock_gate.sv",
    "rtl/acr_sram_512x32.sv",
    "rtl/acr_sram_256x32.sv",
    "rtl/acr_ingress.sv",
    "rtl/acr_lane_shadow.sv",
    "rtl/acr_delay_model.sv",
    "rtl/acr_delay_buffer.sv",
    "rtl/acr_farrow.sv",
    "rtl/acr_weight.sv",
    "rtl/acr_correlator.sv",
    "rtl/acr_combine.sv",
    "rtl/acr_accumulator.sv",
    "rtl/acr_solver.sv",
    "rtl/acr_sine_table.sv",
    "rtl/acr_carrier_loop.sv",
    "rtl/acr_egress.sv",
    "rtl/acr_regs.sv",
    "rtl/acr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_smp",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acr_tb",
    "files": [
      "tb/acr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_h",
      "+test=gaps",
      "+test=delay_load",
      "+test=acquire",
      "+test=load_during_int",
      "+test=fullscale",
      "+test=ahb_errors",
      "+test=beat_slip",
      "+test=loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
