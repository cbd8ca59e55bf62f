// Dealer of the 64 work units of each filled window to the engines in turn.
module dealer
  import vsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FILLS
  input  logic                    window_filled,
  input  logic                    filled_buffer,
  output logic [1:0]              buffer_open,

  // WORK UNITS
  output logic                    deal_buffer,
  output logic [ENGINES-1:0]      unit_valid,
  output logic [ENGINES-1:0][5:0] unit_index,      // {window bin, layer-1 candidate}
  output logic                    seed_dealt
);

  // A buffer opens for its next window REFILL_LEAD cycles before its last deal, so that the
  // reads of the next window overlap the engines and no gap opens between seeds. Units go out
  // window bin by window bin, and the first writes of the refill land six cycles after the
  // opening, so each candidate is written only after its last read. This holds for a lead of 7
  // to 10 cycles at four engines, and for wider ranges at fewer.
  localparam int REFILL_LEAD = 8;
  localparam int REFILL_UNIT = (DEAL_CYCLES - REFILL_LEAD) * ENGINES;

  logic [1:0] buffer_ready;
  logic       dealing;
  logic       upcoming_buffer;
  logic       last_cycle;
  logic       start;
  logic [6:0] following_unit;

  // SCHEDULE
  assign following_unit = 7'(unit_index[0]) + 7'(ENGINES);
  assign last_cycle = dealing & (following_unit >= 7'(UNITS));
  assign upcoming_buffer = dealing ? !deal_buffer : deal_buffer;
  assign start = buffer_ready[upcoming_buffer] & (!dealing | last_cycle);
  assign seed_dealt = last_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealing <= 1'b0;
      deal_buffer <= 1'b0;
    end else if (start) begin
      dealing <= 1'b1;
      deal_buffer <= upcoming_buffer;
    end else if (last_cycle) begin
      dealing <= 1'b0;
      deal_buffer <= !deal_buffer;
    end
  end

  // UNITS
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_unit
    logic [6:0] next_index;

    assign next_index = 7'(unit_index[engine]) + 7'(ENGINES);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_valid[engine] <= 1'b0;
        unit_index[engine] <= 6'd0;
      end else if (start) begin
        unit_valid[engine] <= 1'b1;
        unit_index[engine] <= 6'(engine);
      end else if (last_cycle) begin
        unit_valid[engine] <= 1'b0;
      end else if (dealing) begin
        unit_valid[engine] <= (next_index < 7'(UNITS));
        unit_index[engine] <= next_index[5:0];
      end
    end
  end

  // BUFFER STATE
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_ready[buffer] <= 1'b0;
      else if (window_filled & (filled_buffer == 1'(buffer)))
        buffer_ready[buffer] <= 1'b1;
      else if (start & (upcoming_buffer == 1'(buffer)))
        buffer_ready[buffer] <= 1'b0;
    end

    assign buffer_open[buffer] = !buffer_ready[buffer] & !(dealing & (deal_buffer == 1'(buffer)) & (7'(unit_index[0]) < 7'(REFILL_UNIT)));
  end

endmodule
