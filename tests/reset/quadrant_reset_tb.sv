// Four-state reset of the partition netlist.
module quadrant_reset_tb;

  // TIMING
  localparam realtime PERIOD = 9.615ns;
  localparam int RESET_EDGES = 4;                // edges of clk at which rst_n is sampled low
  localparam int LAST_EDGE = 200;

  // The partition's registers take the synchronous reset at the first edge at which rst_n is
  // sampled low.
  localparam int DEFINED_EDGE = 1;

  // OUTPUTS
  localparam int OUTPUTS = 6;

  string names [OUTPUTS] = '{"seed_read", "map1_read", "map2_read", "hist_valid", "hist_last", "event_done"};

  logic               clk;
  logic               rst_n;
  int                 edges;
  logic               seed_read;
  logic               map1_read;
  logic               map2_read;
  logic               hist_valid;
  logic               hist_last;
  logic               event_done;
  logic [OUTPUTS-1:0] outputs;

  assign outputs = {event_done, hist_last, hist_valid, map2_read, map1_read, seed_read};

  // Known inputs, unknown netlist
  vsf_quadrant dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (),
    .seed_read  (seed_read),
    .seed_addr  (),
    .seed_data  (32'd0),
    .seed_valid (1'b0),
    .map1_read  (map1_read),
    .map1_addr  (),
    .map1_data  (32'd0),
    .map1_valid (1'b0),
    .map2_read  (map2_read),
    .map2_addr  (),
    .map2_data  (32'd0),
    .map2_valid (1'b0),
    .event_start(1'b0),
    .seed_count (8'd0),
    .event_done (event_done),
    .hist_valid (hist_valid),
    .hist_last  (hist_last),
    .hist_data  (),
    .hist_ready (1'b0),
    .cfg_beam_z (12'd0),
    .cfg_ratio1 (10'd0),
    .cfg_ratio2 (10'd0),
    .cfg_extrap (10'd0),
    .cfg_back   (10'd0),
    .cfg_tol_z  (8'd0),
    .cfg_tol_phi(8'd0)
  );

  // CLOCK AND RESET
  // rst_n changes a quarter period after a rising edge, and the outputs are sampled at the
  // falling edge.
  initial begin
    clk = 1'b0;
    edges = 0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      edges++;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b0;
    wait (edges == RESET_EDGES);
    #(PERIOD / 4);
    rst_n = 1'b1;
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

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(outputs[index])) begin
        known_after[index] = edges + 1;
        if (edges >= DEFINED_EDGE && first_unknown[index] < 0)
          first_unknown[index] = edges;
      end
  endtask

  // Start state, then each edge
  initial begin
    int passed;
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      known_after[index] = 0;
      first_unknown[index] = -1;
    end

    #(PERIOD / 4);
    sample();
    while (edges < LAST_EDGE) begin
      @(negedge clk);
      sample();
    end

    passed = 0;
    failed = 0;
    $display("%s known after  defined  result", padded("output", 12));
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s %11d %8d  %s", padded(names[index], 12), known_after[index], DEFINED_EDGE,
               first_unknown[index] < 0 ? "pass" : "FAIL");
      if (first_unknown[index] < 0) begin
        passed++;
      end else begin
        if (known_after[index] > LAST_EDGE)
          $display("FAIL %s: unknown after edge %0d and still at the end", names[index], first_unknown[index]);
        else
          $display("FAIL %s: unknown after edge %0d, known only after edge %0d", names[index], first_unknown[index],
                   known_after[index]);
        failed++;
      end
    end

    $display("Four-state reset of vsf_quadrant, %0d control outputs over %0d edges: %0d passed, %0d failed", OUTPUTS,
             LAST_EDGE, passed, failed);
    if (failed != 0)
      $error("four-state reset of vsf_quadrant failed");
    $finish;
  end

endmodule
