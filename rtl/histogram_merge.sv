// Sum of the four quadrant histograms, the four highest bins and the vertex packet.
module histogram_merge
  import vsf_pkg::*;
(
  input  logic             clk,
  input  logic             west_rst_n,          // west stage and its lanes
  input  logic             east_rst_n,          // east stage, join and vertex output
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

  // OUT-OF-RANGE TRIPLETS, LOW PART FIRST
  output logic             dropped_valid,
  output logic [5:0]       dropped_part
);

  // WEST STAGE, QUADRANTS 0 AND 2
  logic        west_valid;
  logic        west_ready;
  logic        west_last;
  logic [67:0] west_sum;

  merge_stage u_west (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .first_valid (hist_valid[0]),
    .first_ready (hist_ready[0]),
    .first_last  (hist_last[0]),
    .first_data  (hist_data[0]),
    .second_valid(hist_valid[2]),
    .second_ready(hist_ready[2]),
    .second_last (hist_last[2]),
    .second_data (hist_data[2]),
    .sum_valid   (west_valid),
    .sum_ready   (west_ready),
    .sum_last    (west_last),
    .sum_data    (west_sum)
  );

  // WEST LANES
  // The join ranks one bin a cycle, so the west sums cross the die one lane of 17 bits at a time
  // rather than as whole beats of four lanes.
  logic [1:0]  west_lane;
  logic        lane_valid [MERGE_STAGES + 1];
  logic        lane_ready [MERGE_STAGES + 1];
  logic [17:0] lane_data [MERGE_STAGES + 1];        // {last, sum}

  assign lane_valid[0] = west_valid;
  assign lane_data[0] = {west_last, west_sum[17 * west_lane +: 17]};
  assign west_ready = lane_ready[0] && west_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (!west_rst_n)
      west_lane <= 2'd0;
    else if (lane_valid[0] && lane_ready[0])
      west_lane <= west_lane + 2'd1;
  end

  // The first slice sits beside the west stage, the others on the way east.
  for (genvar stage = 0; stage < MERGE_STAGES; stage++) begin : west_transport
    stream_register #(
      .WIDTH(18)
    ) u_slice (
      .clk      (clk),
      .rst_n    (stage == 0 ? west_rst_n : east_rst_n),
      .scan_en  (scan_en),
      .in_valid (lane_valid[stage]),
      .in_ready (lane_ready[stage]),
      .in_data  (lane_data[stage]),
      .out_valid(lane_valid[stage + 1]),
      .out_ready(lane_ready[stage + 1]),
      .out_data (lane_data[stage + 1])
    );
  end

  // EAST STAGE, QUADRANTS 1 AND 3
  logic        east_valid;
  logic        east_ready;
  logic        east_last;
  logic [67:0] east_sum;

  merge_stage u_east (
    .clk         (clk),
    .rst_n       (east_rst_n),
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

  // LANE JOIN
  typedef enum logic {
    COLLECT,
    SEND
  } merge_state_t;

  merge_state_t state;
  logic         take;
  logic         last;
  logic [16:0]  west_count;
  logic [16:0]  east_count;
  logic [1:0]   lane;                  // lane of the east beat, which is also the lane in from the west
  logic [3:0]   beat_index;

  assign last = lane_data[MERGE_STAGES][17];
  assign west_count = lane_data[MERGE_STAGES][16:0];
  assign east_count = east_sum[17 * lane +: 17];
  assign take = state == COLLECT && lane_valid[MERGE_STAGES] && east_valid;
  assign lane_ready[MERGE_STAGES] = take;
  assign east_ready = take && lane == 2'd3;

  // MERGED BIN, RANKED IN THE NEXT CYCLE
  logic        bin_valid;
  logic [17:0] bin_count;
  logic [5:0]  bin_number;

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      bin_valid <= 1'b0;
    else
      bin_valid <= take && !last;
  end

  always_ff @(posedge clk) begin
    if (take && !last) begin
      bin_count <= 18'(west_count) + 18'(east_count);
      bin_number <= {beat_index, lane};
    end
  end

  // OUT-OF-RANGE COUNT
  // The last beat holds it in lane 0. It goes to the registers in three parts on consecutive
  // cycles, which the next event's count can never overlap.
  logic [17:0] dropped_shift;
  logic [1:0]  dropped_left;
  logic        dropped_load;

  assign dropped_load = take && last && lane == 2'd0;
  assign dropped_valid = dropped_left != 2'd0;
  assign dropped_part = dropped_shift[5:0];

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      dropped_left <= 2'd0;
    else if (dropped_load)
      dropped_left <= 2'd3;
    else if (dropped_valid)
      dropped_left <= dropped_left - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (dropped_load)
      dropped_shift <= 18'(west_count) + 18'(east_count);
    else if (dropped_valid)
      dropped_shift <= dropped_shift >> 6;
  end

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
      greater[index] = !peak_valid[index] || bin_count > peak_count[index];

  always_ff @(posedge clk) begin
    if (!east_rst_n)
      peak_valid <= 4'h0;
    else if (bin_valid)
      peak_valid <= {peak_valid[2:0], 1'b1};
    else if (state == SEND && word_index == 3'd5 && word_taken)
      peak_valid <= 4'h0;
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      if (greater[0]) begin
        peak_count[0] <= bin_count;
        peak_bin[0] <= bin_number;
      end
      for (int index = 1; index < 4; index++) begin
        if (greater[index]) begin
          peak_count[index] <= greater[index - 1] ? peak_count[index - 1] : bin_count;
          peak_bin[index] <= greater[index - 1] ? peak_bin[index - 1] : bin_number;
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
    if (!east_rst_n) begin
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
    if (!east_rst_n)
      output_valid <= 1'b0;
    else if (load_word)
      output_valid <= 1'b1;
    else if (word_taken)
      output_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      vertex_bop <= 1'b0;
      vertex_eop <= 1'b0;
    end else if (load_word) begin
      vertex_bop <= word_index == 3'd0;
      vertex_eop <= word_index == 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      if (word_index == 3'd0)
        vertex_data <= {16'd0, header_queue[queue_read]};
      else
        vertex_data <= {2'd0, peak_bin[peak_index], 6'd0, peak_count[peak_index]};
    end
  end

  // STATES
  // The last beat's four lanes are taken like the others, and the packet is sent after its lane 3.
  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      state <= COLLECT;
      beat_index <= 4'd0;
      lane <= 2'd0;
      word_index <= 3'd0;
    end else begin
      case (state)
        COLLECT: begin
          if (take) begin
            lane <= lane + 2'd1;
            if (lane == 2'd3 && last)
              state <= SEND;
            else if (lane == 2'd3)
              beat_index <= beat_index + 4'd1;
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
  // Judged at the falling edge, on the state that the last rising edge left, so that the
  // unknown state before the first reset never reaches a check.
  always @(negedge clk) begin
    if (east_rst_n) begin
      if (take)
        assert (last == east_last);
      if (take && last && lane == 2'd3)
        assert (peak_valid == 4'hf && beat_index == 4'd0 && !bin_valid);
      if (dropped_load)
        assert (!dropped_valid);
      if (header_push)
        assert (queue_count != 3'd4);
      if (queue_pop)
        assert (queue_count != 3'd0);
    end
  end

endmodule
