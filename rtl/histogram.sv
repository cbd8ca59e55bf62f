// Beamline z histogram with one update port per engine, streamed out and cleared at the end of an event.
module histogram
  import vsf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // UPDATES
  input  logic [ENGINES-1:0]      update_valid,
  input  logic [ENGINES-1:0]      update_inside,
  input  logic [ENGINES-1:0][5:0] update_bin,
  input  logic [ENGINES-1:0][2:0] update_count,

  // STREAM
  input  logic                    stream_start,
  input  logic                    hist_ready,
  output logic                    beat_valid,
  output logic                    beat_last,
  output logic [63:0]             beat_data,
  output logic                    stream_done
);

  // MERGE
  // Updates of one cycle that hit the same bin are summed into the lowest engine's port, so
  // that each bin sees at most one increment in the next stage.
  logic [ENGINES-1:0]      bin_hit;
  logic [ENGINES-1:0]      leader;
  logic [ENGINES-1:0][4:0] combined_count;
  logic [4:0]              outside_sum;

  always_comb begin
    outside_sum = 5'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      bin_hit[engine] = update_valid[engine] & update_inside[engine];
      if (update_valid[engine] & !update_inside[engine])
        outside_sum = outside_sum + 5'(update_count[engine]);
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      leader[engine] = bin_hit[engine];
      combined_count[engine] = 5'd0;
      for (int other = 0; other < ENGINES; other++) begin
        if (bin_hit[other] & (update_bin[other] == update_bin[engine])) begin
          if (other < engine)
            leader[engine] = 1'b0;
          else
            combined_count[engine] = combined_count[engine] + 5'(update_count[other]);
        end
      end
    end
  end

  logic [ENGINES-1:0]      merge_valid;
  logic [ENGINES-1:0][5:0] merge_bin;
  logic [ENGINES-1:0][4:0] merge_count;
  logic [4:0]              merge_outside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_outside <= 5'd0;
    end else begin
      merge_valid <= leader;
      merge_outside <= outside_sum;
    end
  end

  always_ff @(posedge clk) begin
    merge_bin <= update_bin;
    merge_count <= combined_count;
  end

  // COUNTERS
  logic [15:0] bin_count [BINS];
  logic        clear;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic        bin_update;
    logic [4:0]  increment;
    logic [16:0] total;
    logic        bin_clk;
    logic [15:0] count;

    always_comb begin
      bin_update = 1'b0;
      increment = 5'd0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (merge_valid[engine] & (merge_bin[engine] == 6'(bin))) begin
          bin_update = 1'b1;
          increment = increment | merge_count[engine];
        end
      end
    end

    assign total = {1'b0, count} + 17'(increment);

    clock_gate u_bin_gate (
      .clk      (clk),
      .enable   (bin_update | clear | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (!rst_n | clear)
        count <= 16'd0;
      else if (total[16])
        count <= 16'hFFFF;
      else
        count <= total[15:0];
    end

    assign bin_count[bin] = count;
  end

  // OUT-OF-RANGE COUNT
  logic [15:0] outside_count;
  logic [16:0] outside_total;
  logic        outside_clk;

  assign outside_total = {1'b0, outside_count} + 17'(merge_outside);

  clock_gate u_outside_gate (
    .clk      (clk),
    .enable   ((merge_outside != 5'd0) | clear | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(outside_clk)
  );

  always_ff @(posedge outside_clk) begin
    if (!rst_n | clear)
      outside_count <= 16'd0;
    else if (outside_total[16])
      outside_count <= 16'hFFFF;
    else
      outside_count <= outside_total[15:0];
  end

  // BEATS
  logic [63:0] bin_beat [16];

  for (genvar beat = 0; beat < 16; beat++) begin : g_beat
    assign bin_beat[beat] = {bin_count[4 * beat + 3], bin_count[4 * beat + 2], bin_count[4 * beat + 1], bin_count[4 * beat]};
  end

  // STREAM
  // The beat register follows hist_ready in the same cycle. After a transfer the next beat
  // must be offered at once, and a captured ready would show the transfer one cycle late.
  logic       streaming;
  logic [4:0] beat_index;
  logic       beat_load;
  logic       beat_clk;
  logic       clear_pending;

  assign beat_load = streaming & (!beat_valid | hist_ready);
  assign stream_done = beat_valid & beat_last & hist_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (!beat_valid | hist_ready)
      beat_valid <= streaming;
  end

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_load | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      beat_data <= 64'd0;
    end else begin
      beat_last <= beat_index[4];
      beat_data <= beat_index[4] ? {48'd0, outside_count} : bin_beat[beat_index[3:0]];
    end
  end

  // The counters clear in the cycle after the last beat is loaded, once every bin has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      beat_index <= 5'd0;
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= beat_load & (beat_index == 5'd16);
      if (stream_start) begin
        streaming <= 1'b1;
        beat_index <= 5'd0;
      end else if (beat_load) begin
        if (beat_index == 5'd16)
          streaming <= 1'b0;
        else
          beat_index <= beat_index + 5'd1;
      end
    end
  end

  assign clear = clear_pending;

endmodule
