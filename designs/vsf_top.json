{
  "top": "vsf_top",
  "files": [
    "rtl/vsf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/partial_products.sv",
    "rtl/quadrant_control.sv",
    "rtl/window.sv",
    "rtl/candidate_store.sv",
    "rtl/dealer.sv",
    "rtl/triplet_engine.sv",
    "rtl/histogram.sv",
    "rtl/vsf_quadrant.sv",
    "rtl/pipeline.sv",
    "rtl/stream_register.sv",
    "rtl/link_receiver.sv",
    "rtl/ingest.sv",
    "rtl/sram_map.sv",
    "rtl/sram_seed.sv",
    "rtl/map_controller.sv",
    "rtl/quadrant_sequencer.sv",
    "rtl/merge_stage.sv",
    "rtl/histogram_merge.sv",
    "rtl/axi_registers.sv",
    "rtl/vsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "axi_clk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsf_tb",
    "files": [
      "tb/vsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=framing",
      "+test=overflow",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=config",
      "+test=halves",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vsf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "vsf_quadrant"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vsf_top/config.mk",
    "sdc": [
      "constraints/vsf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
