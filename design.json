{
  "top": "kbd_slice",
  "files": [
    "rtl/kbd_pkg.sv",
    "rtl/kbd_reduce_pkg.sv",
    "rtl/kbd_backtransform.sv",
    "rtl/kbd_bit_sync.sv",
    "rtl/kbd_clock_ctrl.sv",
    "rtl/kbd_clock_gate.sv",
    "rtl/kbd_context_store.sv",
    "rtl/kbd_egress.sv",
    "rtl/kbd_ingress_fifo.sv",
    "rtl/kbd_layer.sv",
    "rtl/kbd_layer_enum.sv",
    "rtl/kbd_layer_recip.sv",
    "rtl/kbd_layer_select.sv",
    "rtl/kbd_llr.sv",
    "rtl/kbd_llr_minimum.sv",
    "rtl/kbd_llr_scale.sv",
    "rtl/kbd_parser.sv",
    "rtl/kbd_reduce.sv",
    "rtl/kbd_reduce_cmul.sv",
    "rtl/kbd_reduce_cordic.sv",
    "rtl/kbd_reduce_format.sv",
    "rtl/kbd_reduce_recip.sv",
    "rtl/kbd_reduce_regfile.sv",
    "rtl/kbd_reduce_sequencer.sv",
    "rtl/kbd_reset_sync.sv",
    "rtl/kbd_rotate.sv",
    "rtl/kbd_search.sv",
    "rtl/kbd_search_issue.sv",
    "rtl/kbd_slice.sv",
    "rtl/kbd_sram_256x128.sv",
    "rtl/kbd_sram_256x32.sv",
    "rtl/kbd_sram_256x64.sv",
    "rtl/kbd_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ingress_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ingress_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kbd_slice_tb",
    "files": [
      "model/kbd_model_reduce_pkg.sv",
      "model/kbd_model_search_pkg.sv",
      "model/kbd_model_llr_pkg.sv",
      "model/kbd_model_pkg.sv",
      "tb/kbd_slice_tb_stimulus_pkg.sv",
      "tb/kbd_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=alternating",
      "+test=groups",
      "+test=reset_ingress",
      "+test=reset_core",
      "+test=limits",
      "+test=malformed",
      "+test=reciprocal",
      "+test=counter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kbd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kbd_slice_func.sdc",
      "constraints/kbd_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvectors_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}