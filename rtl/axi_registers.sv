// AXI4-Lite registers, the configuration sets and the status counters.
module axi_registers
  import vsf_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           axi_clk,
  input  logic           axi_rst_n,
  input  logic           scan_en,

  // AXI4-LITE SLAVE
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [7:0]     s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [7:0]     s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // EVENT OPENING
  input  logic           load_request,
  output logic           load_done,
  output configuration_t working,

  // WORKING SET OF QUADRANTS 2 AND 3, LOW PART FIRST
  output logic           ring_valid,
  output logic [16:0]    ring_part,

  // STATUS COUNTS OF ONE CYCLE
  input  logic [1:0]     frame_errors,
  input  logic [1:0]     mismatches,
  input  logic [2:0]     seeds_dropped,
  input  logic [3:0]     clusters_dropped,
  input  logic           triplets_valid,        // three parts of a count, low part first
  input  logic [5:0]     triplets_part
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] COMMIT = 6'h02;
  localparam logic [5:0] BEAM = 6'h04;
  localparam logic [5:0] RATIO = 6'h05;
  localparam logic [5:0] FIT = 6'h06;
  localparam logic [5:0] CUTS = 6'h07;
  localparam logic [5:0] EVENTS = 6'h08;
  localparam logic [5:0] SEEDS_DROPPED = 6'h09;
  localparam logic [5:0] CLUSTERS_DROPPED = 6'h0a;
  localparam logic [5:0] FRAME_ERRORS = 6'h0b;
  localparam logic [5:0] MISMATCHES = 6'h0c;
  localparam logic [5:0] TRIPLETS_DROPPED = 6'h0d;

  // WRITE CHANNEL
  logic       write_ready;
  logic       write_response;
  logic       write_accept;
  logic [5:0] write_index;

  assign s_axi_awready = write_ready && !scan_en;
  assign s_axi_wready = write_ready && !scan_en;
  assign s_axi_bvalid = write_response && !scan_en;
  assign s_axi_bresp = 2'b00;

  assign write_index = s_axi_awaddr[7:2];
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  // rst_n is the core reset as the core logic sees it, one edge after the port, so a COMMIT is
  // taken only after that logic has left reset.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_response
                     && (write_index != COMMIT || rst_n);
      if (write_accept)
        write_response <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        write_response <= 1'b0;
    end
  end

  // SHADOW REGISTERS
  configuration_t shadow;
  logic [31:0]    shadow_word;
  logic [31:0]    write_value;
  logic           commit_strobe;

  always_comb begin
    case (write_index)
      BEAM:    shadow_word = {20'd0, shadow.beam_z};
      RATIO:   shadow_word = {6'd0, shadow.ratio2, 6'd0, shadow.ratio1};
      FIT:     shadow_word = {6'd0, shadow.back, 6'd0, shadow.extrap};
      default: shadow_word = {8'd0, shadow.min_charge, shadow.tol_phi, shadow.tol_z};
    endcase
    for (int lane = 0; lane < 4; lane++)
      write_value[8 * lane +: 8] = s_axi_wstrb[lane] ? s_axi_wdata[8 * lane +: 8] : shadow_word[8 * lane +: 8];
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      shadow <= CONFIGURATION_DEFAULT;
      commit_strobe <= 1'b0;
    end else begin
      commit_strobe <= write_accept && write_index == COMMIT && s_axi_wstrb[0] && s_axi_wdata[0];
      if (write_accept) begin
        case (write_index)
          BEAM: begin
            shadow.beam_z <= write_value[11:0];
          end
          RATIO: begin
            shadow.ratio1 <= write_value[9:0];
            shadow.ratio2 <= write_value[25:16];
          end
          FIT: begin
            shadow.extrap <= write_value[9:0];
            shadow.back <= write_value[25:16];
          end
          CUTS: begin
            shadow.tol_z <= write_value[7:0];
            shadow.tol_phi <= write_value[15:8];
            shadow.min_charge <= write_value[23:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // READ CHANNEL
  logic        read_ready;
  logic        read_response;
  logic        read_accept;
  logic [31:0] read_value;
  logic [31:0] counter [EVENTS:TRIPLETS_DROPPED];
  logic        commit_pending;

  assign s_axi_arready = read_ready && !scan_en;
  assign s_axi_rvalid = read_response && !scan_en;
  assign s_axi_rresp = 2'b00;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_comb begin
    read_value = 32'd0;
    case (s_axi_araddr[7:2])
      ID:      read_value = 32'h5653_4601;
      STATUS:  read_value = {30'd0, commit_pending, !rst_n};
      BEAM:    read_value = {20'd0, shadow.beam_z};
      RATIO:   read_value = {6'd0, shadow.ratio2, 6'd0, shadow.ratio1};
      FIT:     read_value = {6'd0, shadow.back, 6'd0, shadow.extrap};
      CUTS:    read_value = {8'd0, shadow.min_charge, shadow.tol_phi, shadow.tol_z};
      EVENTS:           read_value = rst_n ? counter[EVENTS] : 32'd0;
      SEEDS_DROPPED:    read_value = rst_n ? counter[SEEDS_DROPPED] : 32'd0;
      CLUSTERS_DROPPED: read_value = rst_n ? counter[CLUSTERS_DROPPED] : 32'd0;
      FRAME_ERRORS:     read_value = rst_n ? counter[FRAME_ERRORS] : 32'd0;
      MISMATCHES:       read_value = rst_n ? counter[MISMATCHES] : 32'd0;
      TRIPLETS_DROPPED: read_value = rst_n ? counter[TRIPLETS_DROPPED] : 32'd0;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axi_arvalid && !read_response;
      if (read_accept)
        read_response <= 1'b1;
      else if (s_axi_rvalid && s_axi_rready)
        read_response <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk)
    if (read_accept)
      s_axi_rdata <= read_value;

  // COMMIT DETECTION
  logic commit_seen;
  logic commit;

  // The strobe lasts one AXI cycle and only its rising edge commits, so an AXI reset cannot commit.
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_seen <= 1'b0;
    else
      commit_seen <= commit_strobe;
  end

  assign commit = commit_strobe && !commit_seen;

  // PENDING AND WORKING SETS
  configuration_t pending;
  logic           load;
  logic           change;
  logic [3:0]     settle;
  logic           pending_clk;
  logic           working_clk;

  assign change = load && commit_pending;

  // A changed set opens the event only once quadrants 2 and 3 hold it: four parts from the ring
  // register, the ring stages and the receiver's register.
  localparam int RING_PARTS = 4;
  localparam int SETTLE_CYCLES = RING_PARTS + RING_STAGES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      load_done <= 1'b0;
      settle <= 4'd0;
      commit_pending <= 1'b0;
    end else begin
      load <= load_request;
      load_done <= (load && !commit_pending) || settle == 4'd1;
      if (change)
        settle <= 4'(SETTLE_CYCLES);
      else if (settle != 4'd0)
        settle <= settle - 4'd1;
      if (commit)
        commit_pending <= 1'b1;
      else if (load)
        commit_pending <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (commit || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  // The pending set needs no reset, since nothing pending is applied after a core reset.
  always_ff @(posedge pending_clk)
    pending <= shadow;

  clock_gate u_working_gate (
    .clk      (clk),
    .enable   (change || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk)
    working <= rst_n ? pending : CONFIGURATION_DEFAULT;

  // RING TO QUADRANTS 2 AND 3
  // The partition fields of a changed working set go around the ring in parts of 17 bits on
  // consecutive cycles. Their receivers reset to the defaults, as the working set does.
  logic [67:0] ring_set;
  logic [2:0]  ring_left;
  logic [1:0]  ring_index;

  assign ring_set = {working.beam_z, working.ratio1, working.ratio2, working.extrap, working.back,
                     working.tol_z, working.tol_phi};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_left <= 3'd0;
      ring_index <= 2'd0;
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= ring_left != 3'd0;
      if (change) begin
        ring_left <= 3'(RING_PARTS);
        ring_index <= 2'd0;
      end else if (ring_left != 3'd0) begin
        ring_left <= ring_left - 3'd1;
        ring_index <= ring_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk)
    if (ring_left != 3'd0)
      ring_part <= ring_set[17 * ring_index +: 17];

  // STATUS COUNTERS
  logic [1:0] frame_count;
  logic [1:0] mismatch_count;
  logic [2:0] seed_count;
  logic [3:0] cluster_count;
  logic       triplet_valid;
  logic [5:0] triplet_part;
  logic [1:0] triplet_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
      mismatch_count <= 2'd0;
      seed_count <= 3'd0;
      cluster_count <= 4'd0;
      triplet_valid <= 1'b0;
    end else begin
      frame_count <= frame_errors;
      mismatch_count <= mismatches;
      seed_count <= seeds_dropped;
      cluster_count <= clusters_dropped;
      triplet_valid <= triplets_valid;
    end
  end

  always_ff @(posedge clk)
    triplet_part <= triplets_part;

  // Parts of one count arrive on consecutive cycles, and counts are many cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n || !triplet_valid)
      triplet_position <= 2'd0;
    else
      triplet_position <= triplet_position + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '{default: 32'd0};
    end else begin
      counter[EVENTS] <= counter[EVENTS] + 32'(load);
      counter[SEEDS_DROPPED] <= counter[SEEDS_DROPPED] + 32'(seed_count);
      counter[CLUSTERS_DROPPED] <= counter[CLUSTERS_DROPPED] + 32'(cluster_count);
      counter[FRAME_ERRORS] <= counter[FRAME_ERRORS] + 32'(frame_count);
      counter[MISMATCHES] <= counter[MISMATCHES] + 32'(mismatch_count);
      if (triplet_valid)
        counter[TRIPLETS_DROPPED] <= counter[TRIPLETS_DROPPED]
                                     + (32'(triplet_part) << (6 * triplet_position));
    end
  end

endmodule
