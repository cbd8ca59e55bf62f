// Sum of the four quadrant histograms, the four highest bins and the vertex packet.
module histogram_merge
  import vsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PARTITION HISTOGRAMS
  input  logic [3:0]       hist_valid,
  output logic [3:0]       hist_ready,
  input  logic [3:0]       hist_last,
  input  logic [3:0][63:0] hist_data,

  // EVENT NUMBERS FROM THE INGEST
  input  logic             header_push,
  input  logic [15:0]      header_event,

  // VERTEX OUTPUT
  output logic             vertex_valid,
  input  logic             vertex_ready,
  output logic [31:0]      vertex_data,
  output logic             vertex_bop,
  output logic             vertex_eop,

  // OUT-OF-RANGE TRIPLETS
  output logic             dropped_valid,
  output logic [17:0]      dropped_count
);

  // WEST STAGE, QUADRANTS 0 AND 2
  logic        west_valid [MERGE_STAGES + 1];
  logic        west_ready [MERGE_STAGES + 1];
  logic [68:0] west_beat [MERGE_STAGES + 1];

  merge_stage u_west (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .first_valid (hist_valid[0]),
    .first_ready (hist_ready[0]),
    .first_last  (hist_last[0]),
    .first_data  (hist_data[0]),
    .second_valid(hist_valid[2]),
    .second_ready(hist_ready[2]),
    .second_last (hist_last[2]),
    .second_data (hist_data[2]),
    .sum_valid   (west_valid[0]),
    .sum_ready   (west_ready[0]),
    .sum_last    (west_beat[0][68]),
    .sum_data    (west_beat[0][67:0])
  );

  // The west sums cross the die to the east column through register slices.
  for (genvar stage = 0; stage < MERGE_STAGES; stage++) begin : west_transport
    stream_register #(
      .WIDTH(69)
    ) u_slice (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (west_valid[stage]),
      .in_ready (west_ready[stage]),
      .in_data  (west_beat[stage]),
      .out_valid(west_valid[stage + 1]),
      .out_ready(west_ready[stage + 1]),
      .out_data (west_beat[stage + 1])
    );
  end

  // EAST STAGE, QUADRANTS 1 AND 3
  logic        east_valid;
  logic        east_ready;
  logic        east_last;
  logic [67:0] east_sum;

  merge_stage u_east (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .first_valid (hist_valid[1]),
    .first_ready (hist_ready[1]),
    .first_last  (hist_last[1]),
    .first_data  (hist_data[1]),
    .second_valid(hist_valid[3]),
    .second_ready(hist_ready[3]),
    .second_last (hist_last[3]),
    .second_data (hist_data[3]),
    .sum_valid   (east_valid),
    .sum_ready   (east_ready),
    .sum_last    (east_last),
    .sum_data    (east_sum)
  );

  // FINAL JOIN
  typedef enum logic [1:0] {
    COLLECT,
    RANK,
    SEND
  } merge_state_t;

  merge_state_t state;
  logic         take;
  logic         last;
  logic [67:0]  west_sum;

  assign west_sum = west_beat[MERGE_STAGES][67:0];
  assign last = west_beat[MERGE_STAGES][68];
  assign take = state == COLLECT && west_valid[MERGE_STAGES] && east_valid;
  assign west_ready[MERGE_STAGES] = take;
  assign east_ready = take;

  // BEAT OF FOUR MERGED BINS, RANKED ONE A CYCLE
  logic [3:0][17:0] beat;
  logic [3:0]       beat_index;
  logic [1:0]       lane;

  always_ff @(posedge clk) begin
    if (take && !last) begin
      for (int index = 0; index < 4; index++)
        beat[index] <= 18'(west_sum[17 * index +: 17]) + 18'(east_sum[17 * index +: 17]);
    end else if (state == RANK) begin
      beat <= beat >> 18;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_valid <= 1'b0;
    end else begin
      dropped_valid <= take && last;
    end
  end

  always_ff @(posedge clk)
    if (take && last)
      dropped_count <= 18'(west_sum[16:0]) + 18'(east_sum[16:0]);

  // FOUR HIGHEST BINS, COUNT THEN BIN ORDER
  logic [2:0] word_index;                  // word of the vertex packet
  logic       word_taken;
  logic       load_word;
  logic       output_valid;

  logic [3:0]       peak_valid;
  logic [3:0][17:0] peak_count;
  logic [3:0][5:0]  peak_bin;
  logic [3:0]       greater;

  // Bins arrive in rising order, so a bin passes another only with a higher count.
  always_comb
    for (int index = 0; index < 4; index++)
      greater[index] = !peak_valid[index] || beat[0] > peak_count[index];

  always_ff @(posedge clk) begin
    if (!rst_n)
      peak_valid <= 4'h0;
    else if (state == RANK)
      peak_valid <= {peak_valid[2:0], 1'b1};
    else if (state == SEND && word_index == 3'd5 && word_taken)
      peak_valid <= 4'h0;
  end

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      if (greater[0]) begin
        peak_count[0] <= beat[0];
        peak_bin[0] <= {beat_index, lane};
      end
      for (int index = 1; index < 4; index++) begin
        if (greater[index]) begin
          peak_count[index] <= greater[index - 1] ? peak_count[index - 1] : beat[0];
          peak_bin[index] <= greater[index - 1] ? peak_bin[index - 1] : {beat_index, lane};
        end
      end
    end
  end

  // EVENT NUMBERS
  logic [15:0] header_queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (header_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(header_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk)
    if (header_push)
      header_queue[queue_write] <= header_event;

  // VERTEX PACKET
  logic [1:0] peak_index;

  assign peak_index = 2'(word_index - 3'd1);
  assign vertex_valid = output_valid && !scan_en;
  assign word_taken = vertex_valid && vertex_ready;
  assign load_word = state == SEND && word_index != 3'd5 && (!output_valid || word_taken);
  assign queue_pop = load_word && word_index == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else if (load_word)
      output_valid <= 1'b1;
    else if (word_taken)
      output_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      vertex_bop <= word_index == 3'd0;
      vertex_eop <= word_index == 3'd4;
      if (word_index == 3'd0)
        vertex_data <= {16'd0, header_queue[queue_read]};
      else
        vertex_data <= {2'd0, peak_bin[peak_index], 6'd0, peak_count[peak_index]};
    end
  end

  // STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COLLECT;
      beat_index <= 4'd0;
      lane <= 2'd0;
      word_index <= 3'd0;
    end else begin
      case (state)
        COLLECT: begin
          if (take)
            state <= last ? SEND : RANK;
        end
        RANK: begin
          lane <= lane + 2'd1;
          if (lane == 2'd3) begin
            beat_index <= beat_index + 4'd1;
            state <= COLLECT;
          end
        end
        default: begin
          if (load_word)
            word_index <= word_index + 3'd1;
          if (word_index == 3'd5 && word_taken) begin
            word_index <= 3'd0;
            state <= COLLECT;
          end
        end
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (take)
        assert (last == east_last);
      if (take && last)
        assert (peak_valid == 4'hf && beat_index == 4'd0);
      if (header_push)
        assert (queue_count != 3'd4);
      if (queue_pop)
        assert (queue_count != 3'd0);
    end
  end

endmodule
