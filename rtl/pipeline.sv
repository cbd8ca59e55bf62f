// Chain of register stages on a bus that crosses the die.
module pipeline #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter int RESET_WIDTH = 0             // low bits cleared by reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam logic [WIDTH-1:0] HELD = ~((WIDTH'(1) << RESET_WIDTH) - WIDTH'(1));

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= rst_n ? data_in : data_in & HELD;
    for (int index = 1; index < STAGES; index++)
      stage[index] <= rst_n ? stage[index - 1] : stage[index - 1] & HELD;
  end

  assign data_out = stage[STAGES - 1];

endmodule
