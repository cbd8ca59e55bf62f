{
  "top": "vsf_quadrant",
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
    "rtl/vsf_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vsf_tb",
    "files": [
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
      "rtl/vsf_top.sv",
      "tb/vsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_quadrant0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vsf_quadrant_b0/config.mk",
    "sdc": [
      "constraints/vsf_quadrant_func.sdc"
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
