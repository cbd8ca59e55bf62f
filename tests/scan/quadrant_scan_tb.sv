// Scan shift through the six chains of the partition netlist.
module quadrant_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  scan_checker #(
    .LEVEL ("vsf_quadrant"),
    .CHAINS(6),
    .CLOCKS(1)
  ) u_checker (
    .clk     (clk),
    .axi_clk (),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs held at 0
  vsf_quadrant dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .seed_read  (),
    .seed_addr  (),
    .seed_data  (32'd0),
    .seed_valid (1'b0),
    .map1_read  (),
    .map1_addr  (),
    .map1_data  (32'd0),
    .map1_valid (1'b0),
    .map2_read  (),
    .map2_addr  (),
    .map2_data  (32'd0),
    .map2_valid (1'b0),
    .event_start(1'b0),
    .seed_count (8'd0),
    .event_done (),
    .hist_valid (),
    .hist_last  (),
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

endmodule
