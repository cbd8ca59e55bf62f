// Register slice with a registered ready that passes one word a cycle.
module stream_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A word offered while the output is held goes to the spare entry, so that the ready seen
  // upstream can be a register and still no cycle is lost.
  logic             spare_full;
  logic [WIDTH-1:0] spare_data;
  logic             advance;
  logic             accept;

  assign in_ready = !spare_full;
  assign advance = !out_valid || out_ready;
  assign accept = in_valid && !spare_full;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_full <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_full || in_valid;
      spare_full <= 1'b0;
    end else if (accept) begin
      spare_full <= 1'b1;
    end
  end

  // OUTPUT ENTRY
  logic out_clk;

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   ((advance && (spare_full || in_valid)) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk)
    out_data <= spare_full ? spare_data : in_data;

  // SPARE ENTRY
  logic spare_clk;

  clock_gate u_spare_gate (
    .clk      (clk),
    .enable   ((!advance && accept) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

endmodule
