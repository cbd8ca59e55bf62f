// Single-word register slice with a registered ready.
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

  logic full;
  logic load;
  logic data_clk;

  assign in_ready = !full;
  assign out_valid = full;
  assign load = in_valid && !full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      full <= 1'b0;
    else if (load)
      full <= 1'b1;
    else if (out_ready)
      full <= 1'b0;
  end

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    out_data <= in_data;

endmodule
