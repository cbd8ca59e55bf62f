// Beat-by-beat sum of two partition histograms.
module merge_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PARTITION HISTOGRAMS
  input  logic        first_valid,
  output logic        first_ready,
  input  logic        first_last,
  input  logic [63:0] first_data,

  input  logic        second_valid,
  output logic        second_ready,
  input  logic        second_last,
  input  logic [63:0] second_data,

  // FOUR SUMS OF 17 BITS A BEAT
  output logic        sum_valid,
  input  logic        sum_ready,
  output logic        sum_last,
  output logic [67:0] sum_data
);

  // JOIN
  // A partition holds its beat until it is taken, so a registered ready raised once both beats are
  // offered takes the two together.
  logic take;
  logic sum_valid_next;

  assign first_ready = take;
  assign second_ready = take;

  always_comb begin
    sum_valid_next = sum_valid;
    if (take)
      sum_valid_next = 1'b1;
    else if (sum_ready)
      sum_valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      take <= !take && first_valid && second_valid && !sum_valid_next;
      sum_valid <= sum_valid_next;
    end
  end

  // SUM REGISTER
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (take || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_last <= first_last;
    for (int lane = 0; lane < 4; lane++)
      sum_data[17 * lane +: 17] <= 17'(first_data[16 * lane +: 16]) + 17'(second_data[16 * lane +: 16]);
  end

  // CHECKS
  // Judged at the falling edge, on the state that the last rising edge left, so that the
  // unknown state before the first reset never reaches a check.
  always @(negedge clk)
    if (rst_n && take)
      assert (first_valid && second_valid && first_last == second_last);

endmodule
