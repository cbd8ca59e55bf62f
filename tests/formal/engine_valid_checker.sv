// Checks on the stage valids of every triplet engine, bound into the engine as it stands in rtl/.
module engine_valid_checker (
  input logic clk,
  input logic rst_n,
  input logic unit_valid,
  input logic operand_valid,
  input logic delta_valid,
  input logic partial_valid,
  input logic predict_valid,
  input logic residual_valid
);

  // RESET SEEN
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    reset_seen <= reset_seen | !rst_n;

  // CHECKS
  // A unit never sits alone in the partial stage, so that term of the datapath clock enable
  // never decides the gate.
  always_comb begin
    if (reset_seen & rst_n) begin
      assert (!(partial_valid & !(unit_valid | operand_valid | delta_valid | predict_valid | residual_valid)));
      cover (partial_valid & !delta_valid);
    end
  end

endmodule

bind triplet_engine engine_valid_checker u_valid_checker (.*);
