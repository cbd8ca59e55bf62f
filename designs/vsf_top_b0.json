{
  "top": "vsf_top",
  "files": [
    "build/b0/rtl/vsf_pkg.sv",
    "build/b0/rtl/clock_gate.sv",
    "build/b0/rtl/partial_products.sv",
    "build/b0/rtl/quadrant_control.sv",
    "build/b0/rtl/window.sv",
    "build/b0/rtl/candidate_store.sv",
    "build/b0/rtl/dealer.sv",
    "build/b0/rtl/triplet_engine.sv",
    "build/b0/rtl/histogram.sv",
    "build/b0/rtl/vsf_quadrant.sv",
    "build/b0/rtl/pipeline.sv",
    "build/b0/rtl/stream_register.sv",
    "build/b0/rtl/link_receiver.sv",
    "build/b0/rtl/ingest.sv",
    "build/b0/rtl/sram_map.sv",
    "build/b0/rtl/sram_seed.sv",
    "build/b0/rtl/map_controller.sv",
    "build/b0/rtl/quadrant_sequencer.sv",
    "build/b0/rtl/merge_stage.sv",
    "build/b0/rtl/histogram_merge.sv",
    "build/b0/rtl/axi_registers.sv",
    "build/b0/rtl/vsf_top.sv"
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
      "build/b0/tb/vsf_tb.sv"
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
    "config": "flow/vsf_top_b0/config.mk",
    "sdc": [
      "constraints/vsf_top_func.sdc",
      "constraints/vsf_top_b0_axi_window.sdc"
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
