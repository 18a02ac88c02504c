{
  "top": "hulun_iboc",
  "files": [
    "rtl/hulun_pkg.sv",
    "rtl/canceller.sv",
    "rtl/clock_gate.sv",
    "rtl/cma_error.sv",
    "rtl/fm_demod.sv",
    "eco/base_rtl/input_stage.sv",
    "rtl/mac_lane.sv",
    "rtl/mpx_lowpass.sv",
    "rtl/output_stage.sv",
    "eco/base_rtl/pass_sequencer.sv",
    "rtl/remodulator.sv",
    "rtl/reset_sync.sv",
    "eco/base_rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sum_tree.sv",
    "rtl/sync_cell.sv",
    "rtl/hulun_iboc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hulun_tb",
    "files": [
      "model/hulun_model.sv",
      "tb/hulun_stimulus.sv",
      "tb/hulun_track.sv",
      "tb/hulun_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=convergence",
      "+test=fade_restore",
      "+test=freeze",
      "+test=ring",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=fullscale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hulun_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hulun_iboc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
