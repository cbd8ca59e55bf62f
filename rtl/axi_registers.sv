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

  // STATUS PULSES
  input  logic [2:0]     frame_errors,
  input  logic [1:0]     mismatches,
  input  logic [3:0]     seeds_dropped,
  input  logic [7:0]     clusters_dropped,
  input  logic           triplets_valid,
  input  logic [17:0]    triplets_dropped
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

  function automatic logic [3:0] pulse_count(input logic [7:0] pulses);
    pulse_count = 4'd0;
    for (int index = 0; index < 8; index++)
      pulse_count += 4'(pulses[index]);
  endfunction

  // WRITE CHANNEL
  logic       write_ready;
  logic       write_response;
  logic       write_accept;
  logic [5:0] write_index;
  logic       commit_allowed;
  logic       core_in_reset;

  assign s_axi_awready = write_ready && !scan_en;
  assign s_axi_wready = write_ready && !scan_en;
  assign s_axi_bvalid = write_response && !scan_en;
  assign s_axi_bresp = 2'b00;

  assign write_index = s_axi_awaddr[7:2];
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  // COMMIT waits until rst_n has been high for one cycle.
  assign commit_allowed = rst_n && !core_in_reset;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_response
                     && (write_index != COMMIT || commit_allowed);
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

  // CORE RESET AND COMMIT DETECTION
  logic commit_seen;
  logic commit;

  always_ff @(posedge clk)
    core_in_reset <= !rst_n;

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
  logic           pending_clk;
  logic           working_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
      load_done <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      load <= load_request;
      load_done <= load;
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
    .enable   ((load && commit_pending) || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk)
    working <= rst_n ? pending : CONFIGURATION_DEFAULT;

  // STATUS COUNTERS
  logic [2:0]  frame_pulse;
  logic [1:0]  mismatch_pulse;
  logic [3:0]  seed_pulse;
  logic [7:0]  cluster_pulse;
  logic        triplet_pulse;
  logic [17:0] triplet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pulse <= 3'd0;
      mismatch_pulse <= 2'd0;
      seed_pulse <= 4'd0;
      cluster_pulse <= 8'd0;
      triplet_pulse <= 1'b0;
    end else begin
      frame_pulse <= frame_errors;
      mismatch_pulse <= mismatches;
      seed_pulse <= seeds_dropped;
      cluster_pulse <= clusters_dropped;
      triplet_pulse <= triplets_valid;
    end
  end

  always_ff @(posedge clk)
    triplet_count <= triplets_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '{default: 32'd0};
    end else begin
      counter[EVENTS] <= counter[EVENTS] + 32'(load);
      counter[SEEDS_DROPPED] <= counter[SEEDS_DROPPED] + 32'(pulse_count({4'd0, seed_pulse}));
      counter[CLUSTERS_DROPPED] <= counter[CLUSTERS_DROPPED] + 32'(pulse_count(cluster_pulse));
      counter[FRAME_ERRORS] <= counter[FRAME_ERRORS] + 32'(pulse_count({5'd0, frame_pulse}));
      counter[MISMATCHES] <= counter[MISMATCHES] + 32'(mismatch_pulse);
      if (triplet_pulse)
        counter[TRIPLETS_DROPPED] <= counter[TRIPLETS_DROPPED] + 32'(triplet_count);
    end
  end

endmodule
