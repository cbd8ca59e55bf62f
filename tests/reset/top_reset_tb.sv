// Four-state reset of the top netlist with the partition netlist in each quadrant.
module top_reset_tb;

  // TIMING
  localparam realtime PERIOD = 9.615ns;          // clk; axi_clk has twice the period
  localparam int RESET_EDGES = 8;                // edges of clk at which both resets are sampled low, four of axi_clk
  localparam int LAST_EDGE = 200;

  // The core reset reaches the logic through one register stage, so the core outputs are
  // defined from the second low edge of rst_n. The AXI registers reset at the first edge of
  // axi_clk, which is also the first edge of clk.
  localparam int CORE_DEFINED = 2;
  localparam int AXI_DEFINED = 1;

  // OUTPUTS
  // One bit per output
  localparam int OUTPUTS = 15;

  string names [OUTPUTS] = '{
    "link0_ready", "link1_ready", "link2_ready", "vertex_valid", "vertex_bop", "vertex_eop",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"
  };

  int defined_edge [OUTPUTS] = '{
    CORE_DEFINED, CORE_DEFINED, CORE_DEFINED, CORE_DEFINED, CORE_DEFINED, CORE_DEFINED,
    AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED,
    AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED
  };

  // Ready and valid outputs stay low while the logic behind them is in reset, and the responses
  // are always OKAY. The core outputs rise no earlier than the second edge with rst_n sampled high.
  int low_from [OUTPUTS] = '{
    CORE_DEFINED, CORE_DEFINED, CORE_DEFINED, CORE_DEFINED, 0, 0,
    AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED,
    AXI_DEFINED, AXI_DEFINED, AXI_DEFINED, AXI_DEFINED
  };

  int low_to [OUTPUTS] = '{
    RESET_EDGES + 1, RESET_EDGES + 1, RESET_EDGES + 1, RESET_EDGES + 1, -1, -1,
    RESET_EDGES, RESET_EDGES, RESET_EDGES, RESET_EDGES, RESET_EDGES,
    LAST_EDGE, LAST_EDGE, LAST_EDGE, LAST_EDGE
  };

  logic               clk;
  logic               axi_clk;
  logic               rst_n;
  logic               axi_rst_n;
  int                 edges;
  logic               link0_ready;
  logic               link1_ready;
  logic               link2_ready;
  logic               vertex_valid;
  logic               vertex_bop;
  logic               vertex_eop;
  logic               s_axi_awready;
  logic               s_axi_wready;
  logic               s_axi_bvalid;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arready;
  logic               s_axi_rvalid;
  logic [1:0]         s_axi_rresp;
  logic [OUTPUTS-1:0] outputs;

  assign outputs = {s_axi_rresp, s_axi_bresp, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                    s_axi_awready, vertex_eop, vertex_bop, vertex_valid, link2_ready, link1_ready, link0_ready};

  // Known inputs, unknown netlist
  vsf_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .link0_valid  (1'b0),
    .link0_ready  (link0_ready),
    .link0_data   (32'd0),
    .link0_bop    (1'b0),
    .link0_eop    (1'b0),
    .link1_valid  (1'b0),
    .link1_ready  (link1_ready),
    .link1_data   (32'd0),
    .link1_bop    (1'b0),
    .link1_eop    (1'b0),
    .link2_valid  (1'b0),
    .link2_ready  (link2_ready),
    .link2_data   (32'd0),
    .link2_bop    (1'b0),
    .link2_eop    (1'b0),
    .vertex_valid (vertex_valid),
    .vertex_ready (1'b0),
    .vertex_data  (),
    .vertex_bop   (vertex_bop),
    .vertex_eop   (vertex_eop),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (8'd0),
    .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (8'd0),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
    .scan_out     ()
  );

  // CLOCKS AND RESETS
  // axi_clk rises with the odd edges of clk. Resets change a quarter period after a rising
  // edge, and the outputs are sampled at the falling edge.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    edges = 0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      edges++;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait (edges == RESET_EDGES);
    #(PERIOD / 4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  end

  function automatic string padded(string text, int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // CHECK
  int known_after [OUTPUTS];                     // edge after which the output stays known
  int first_unknown [OUTPUTS];
  int first_high [OUTPUTS];

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(outputs[index])) begin
        known_after[index] = edges + 1;
        if (edges >= defined_edge[index] && first_unknown[index] < 0)
          first_unknown[index] = edges;
      end else if (outputs[index] && edges >= low_from[index] && edges <= low_to[index] && first_high[index] < 0) begin
        first_high[index] = edges;
      end
    end
  endtask

  // Start state, then each edge
  initial begin
    int passed;
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      known_after[index] = 0;
      first_unknown[index] = -1;
      first_high[index] = -1;
    end

    #(PERIOD / 4);
    sample();
    while (edges < LAST_EDGE) begin
      @(negedge clk);
      sample();
    end

    passed = 0;
    failed = 0;
    $display("%s known after  defined  low after  result", padded("output", 15));
    for (int index = 0; index < OUTPUTS; index++) begin
      bit good;

      good = first_unknown[index] < 0 && first_high[index] < 0;
      $display("%s %11d %8d  %s  %s", padded(names[index], 15), known_after[index], defined_edge[index],
               padded(low_to[index] < 0 ? "-" : $sformatf("%0d to %0d", low_from[index], low_to[index]), 9),
               good ? "pass" : "FAIL");
      if (first_unknown[index] >= 0) begin
        if (known_after[index] > LAST_EDGE)
          $display("FAIL %s: unknown after edge %0d and still at the end", names[index], first_unknown[index]);
        else
          $display("FAIL %s: unknown after edge %0d, known only after edge %0d", names[index], first_unknown[index],
                   known_after[index]);
      end
      if (first_high[index] >= 0)
        $display("FAIL %s: 1 after edge %0d, where the specification gives 0", names[index],
                 first_high[index]);
      if (good)
        passed++;
      else
        failed++;
    end

    $display("Four-state reset of vsf_top, %0d control output bits over %0d edges: %0d passed, %0d failed", OUTPUTS,
             LAST_EDGE, passed, failed);
    if (failed != 0)
      $error("four-state reset of vsf_top failed");
    $finish;
  end

endmodule
