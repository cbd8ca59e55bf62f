// Window unit: seed prefetch, window projection and the candidate reads of each seed.
module window
  import vsf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // EVENT
  input  logic               event_begin,
  input  logic               running,
  input  logic [7:0]         seed_count,
  input  logic [11:0]        beam_z,
  input  logic [9:0]         ratio1,
  input  logic [9:0]         ratio2,

  // SEED LIST
  output logic               seed_read,
  output logic [6:0]         seed_addr,
  input  logic [11:0]        seed_return_z,
  input  logic [11:0]        seed_return_phi,
  input  logic               seed_return_valid,

  // MAPS
  output logic               map1_read,
  output logic [7:0]         map1_addr,
  output logic               map2_read,
  output logic [7:0]         map2_addr,

  // CANDIDATE STORE
  input  logic [1:0]         buffer_open,
  output logic               fill_write,
  output logic               fill_buffer,
  output logic [3:0]         fill_index,
  output logic               window_filled,
  output logic               seed_write,
  output logic               seed_buffer,
  output logic [11:0]        seed_write_z,
  output logic [11:0]        seed_write_phi,
  output logic signed [13:0] seed_write_offset,
  output logic               seed_write_present
);

  // SEED PREFETCH
  localparam int QUEUE_DEPTH = 2;

  logic [7:0] seed_next;
  logic [1:0] seed_reserved;     // queue places held by queued and returning seeds
  logic [3:0] seed_returning;    // seed reads in flight, one bit a cycle
  logic       seed_issue;
  logic       seed_arrival;
  logic       seed_take;

  assign seed_issue = running & (seed_next < seed_count) & (seed_reserved < 2'(QUEUE_DEPTH));
  assign seed_arrival = seed_returning[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_read <= 1'b0;
      seed_addr <= 7'd0;
      seed_next <= 8'd0;
      seed_reserved <= 2'd0;
      seed_returning <= 4'd0;
    end else begin
      seed_read <= seed_issue;
      seed_addr <= seed_next[6:0];
      seed_returning <= {seed_returning[2:0], seed_read};
      seed_reserved <= seed_reserved + 2'(seed_issue) - 2'(seed_take);
      if (event_begin)
        seed_next <= 8'd0;
      else if (seed_issue)
        seed_next <= seed_next + 8'd1;
    end
  end

  // Seed queue
  logic [24:0] queue_entry [QUEUE_DEPTH];
  logic        queue_write_slot;
  logic        queue_read_slot;
  logic [1:0]  queue_count;
  logic [24:0] queue_head;

  always_ff @(posedge clk) begin
    if (seed_arrival)
      queue_entry[queue_write_slot] <= {seed_return_valid, seed_return_phi, seed_return_z};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (seed_arrival)
        queue_write_slot <= !queue_write_slot;
      if (seed_take)
        queue_read_slot <= !queue_read_slot;
      queue_count <= queue_count + 2'(seed_arrival) - 2'(seed_take);
    end
  end

  assign queue_head = queue_entry[queue_read_slot];

  // WINDOW PROJECTION
  // One seed at a time, one step a cycle. Both layers share one multiplier, layer 1 first.
  logic [11:0]        seed_z;
  logic [11:0]        seed_phi;
  logic               seed_present;
  logic [4:0]         projection_step;
  logic               pending_valid;
  logic signed [12:0] seed_difference;
  logic [9:0]         ratio;
  logic signed [17:0] ratio_low;
  logic signed [17:0] ratio_high;
  logic signed [17:0] product_low;
  logic signed [17:0] product_high;
  logic [8:0]         center_next;        // zc[15:7]
  logic [14:0]        unused_center_fraction;
  logic [8:0]         center_high;
  logic [3:0]         z_start1;
  logic [3:0]         z_start2;
  logic [1:0]         phi_start;
  logic signed [13:0] seed_offset;
  logic               fill_start;

  assign seed_take = (queue_count != 2'd0) & (projection_step == 5'd0) & !pending_valid;
  assign ratio = projection_step[1] ? ratio1 : ratio2;

  partial_products u_projection (
    .value       (seed_difference),
    .factor      (ratio),
    .low_product (product_low),
    .high_product(product_high)
  );

  // zc = beam_z + ((z0 - beam_z) * ratio >>> 8), with the shift after the sum
  assign {center_next, unused_center_fraction} = (24'(beam_z) <<< 8) + 24'(ratio_low) + (24'(ratio_high) <<< 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projection_step <= 5'd0;
      pending_valid <= 1'b0;
    end else begin
      projection_step <= {projection_step[3:0], seed_take};
      if (projection_step[4])
        pending_valid <= 1'b1;
      else if (fill_start)
        pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_take) begin
      seed_z <= queue_head[11:0];
      seed_phi <= queue_head[23:12];
      seed_present <= queue_head[24];
    end

    if (projection_step[0])
      seed_difference <= $signed({1'b0, seed_z}) - $signed({1'b0, beam_z});

    if (projection_step[1] | projection_step[2]) begin
      ratio_low <= product_low;
      ratio_high <= product_high;
    end

    if (projection_step[2] | projection_step[3])
      center_high <= center_next;

    if (projection_step[3])
      z_start1 <= z_start_cell(center_high);

    if (projection_step[4]) begin
      z_start2 <= z_start_cell(center_high);
      phi_start <= phi_start_cell(seed_phi[9:7]);
      seed_offset <= 14'(seed_difference) + 14'sd512;
    end
  end

  // CANDIDATE READS
  logic               fill_active;
  logic [3:0]         fill_step;          // candidate m of the window
  logic               issue_buffer;
  logic               fill_last;
  logic [3:0]         fill_z_start1;
  logic [3:0]         fill_z_start2;
  logic [1:0]         fill_phi_start;
  logic [3:0]         window_z1;
  logic [3:0]         window_z2;
  logic [1:0]         window_phi;

  assign fill_last = fill_active & (fill_step == 4'd15);
  assign fill_start = pending_valid & buffer_open[!issue_buffer] & (!fill_active | fill_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_step <= 4'd0;
      issue_buffer <= 1'b1;
    end else if (fill_start) begin
      fill_active <= 1'b1;
      fill_step <= 4'd0;
      issue_buffer <= !issue_buffer;
    end else if (fill_active) begin
      fill_active <= !fill_last;
      fill_step <= fill_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_z_start1 <= 4'd0;
      fill_z_start2 <= 4'd0;
      fill_phi_start <= 2'd0;
    end else if (fill_start) begin
      fill_z_start1 <= z_start1;
      fill_z_start2 <= z_start2;
      fill_phi_start <= phi_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      seed_write_z <= seed_z;
      seed_write_phi <= seed_phi;
      seed_write_offset <= seed_offset;
      seed_write_present <= seed_present;
    end
  end

  // Window bins in the order (zs, ps), (zs, ps + 1), (zs + 1, ps), (zs + 1, ps + 1)
  assign window_z1 = fill_z_start1 + 4'(fill_step[3]);
  assign window_z2 = fill_z_start2 + 4'(fill_step[3]);
  assign window_phi = fill_phi_start + 2'(fill_step[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map1_read <= 1'b0;
      map2_read <= 1'b0;
      map1_addr <= 8'd0;
      map2_addr <= 8'd0;
    end else begin
      map1_read <= fill_active;
      map2_read <= fill_active;
      map1_addr <= {window_z1, window_phi, fill_step[1:0]};
      map2_addr <= {window_z2, window_phi, fill_step[1:0]};
    end
  end

  // The seed of the window goes into its buffer with the last read, after the engines' last
  // read of the seed before it.
  assign seed_write = fill_last;
  assign seed_buffer = issue_buffer;

  // RETURNS
  logic [3:0] map_returning;     // map reads in flight, one bit a cycle

  assign fill_write = map_returning[3];
  assign window_filled = fill_write & (fill_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_returning <= 4'd0;
      fill_index <= 4'd0;
      fill_buffer <= 1'b0;
    end else begin
      map_returning <= {map_returning[2:0], map1_read};
      if (fill_write)
        fill_index <= fill_index + 4'd1;
      if (window_filled)
        fill_buffer <= !fill_buffer;
    end
  end

  // START CELLS
  // zc >>> 8, less one when bit 7 of zc is low, within 0 to 14
  function automatic logic [3:0] z_start_cell(input logic [8:0] center_bits);
    logic signed [8:0] position;
    position = 9'($signed(center_bits[8:1])) - 9'(!center_bits[0]);
    if (position < 0)
      return 4'd0;
    else if (position > 14)
      return 4'd14;
    else
      return position[3:0];
  endfunction

  // phi[9:8], less one when phi bit 7 is low, within 0 to 2
  function automatic logic [1:0] phi_start_cell(input logic [2:0] phi_high);
    logic signed [3:0] position;
    position = 4'(phi_high[2:1]) - 4'(!phi_high[0]);
    if (position < 0)
      return 2'd0;
    else if (position > 2)
      return 2'd2;
    else
      return position[1:0];
  endfunction

endmodule
