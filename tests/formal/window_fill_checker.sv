// Checks on the candidate reads of the window unit, bound into the unit as it stands in rtl/.
module window_fill_checker #(
  parameter int DISTANCE = 16                // cycles from a fill's start to its seed write
) (
  input logic clk,
  input logic rst_n,
  input logic fill_start,
  input logic seed_write
);

  // Reset in first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  // Cycles since fill start
  logic [4:0] since_start = 5'd31;

  always_ff @(posedge clk) begin
    if (fill_start)
      since_start <= 5'd1;
    else if (since_start != 5'd31)
      since_start <= since_start + 5'd1;
  end

  // Seed write DISTANCE after start
  always_comb
    if (!first & seed_write)
      assert (since_start == 5'(DISTANCE));

endmodule

`ifndef WINDOW_FILL_DISTANCE
`define WINDOW_FILL_DISTANCE 16
`endif

bind window window_fill_checker #(.DISTANCE(`WINDOW_FILL_DISTANCE)) u_fill_checker (.*);
