// Scan shift through the 32 chains of the top netlist, with the partition netlist in each quadrant.
module top_scan_tb;

  logic        clk;
  logic        axi_clk;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  scan_checker #(
    .LEVEL ("vsf_top"),
    .CHAINS(32),
    .CLOCKS(2)
  ) u_checker (
    .clk     (clk),
    .axi_clk (axi_clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Functional inputs held at 0
  vsf_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .link0_valid  (1'b0),
    .link0_ready  (),
    .link0_data   (32'd0),
    .link0_bop    (1'b0),
    .link0_eop    (1'b0),
    .link1_valid  (1'b0),
    .link1_ready  (),
    .link1_data   (32'd0),
    .link1_bop    (1'b0),
    .link1_eop    (1'b0),
    .link2_valid  (1'b0),
    .link2_ready  (),
    .link2_data   (32'd0),
    .link2_bop    (1'b0),
    .link2_eop    (1'b0),
    .vertex_valid (),
    .vertex_ready (1'b0),
    .vertex_data  (),
    .vertex_bop   (),
    .vertex_eop   (),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr (8'd0),
    .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr (8'd0),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
