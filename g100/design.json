{
  "top": "madrid_sbf",
  "files": [
    "g100/rtl/sbf_grade_pkg.sv",
    "g100/rtl/sbf_output.sv",
    "g100/rtl/sbf_regport.sv",
    "build/madrid_sbf_g100/src/rtl/madrid_sbf.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_clock_gate.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_cordic.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_corrector.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_corrector_step.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_divider.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_estimator.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_estimator_cmul.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_regfile.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_reset_sync.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_solver.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_solver_register.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_sram.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_store.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_sync.sv",
    "build/madrid_sbf_g100/src/rtl/sbf_writer.sv"
  ],
  "inc": [],
  "defines": [
    "SBF_GRADE_100"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "madrid_sbf_tb",
    "files": [
      "build/madrid_sbf_g100/src/model/sbf_model_pkg.sv",
      "build/madrid_sbf_g100/src/tb/sbf_scene_pkg.sv",
      "build/madrid_sbf_g100/src/tb/madrid_sbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=backpressure",
      "+test=marks",
      "+test=scenes",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=random_start +reset=core",
      "+test=random_start +reset=port",
      "+test=random_start +reset=both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/madrid_sbf_g100/src/model/sbf_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/g100/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
