// Vertex-seed finder of one barrel sector: links, memories, four partitions, merge and registers.
module vsf_top
  import vsf_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // LINK 0
  input  logic        link0_valid,
  output logic        link0_ready,
  input  logic [31:0] link0_data,
  input  logic        link0_bop,
  input  logic        link0_eop,

  // LINK 1
  input  logic        link1_valid,
  output logic        link1_ready,
  input  logic [31:0] link1_data,
  input  logic        link1_bop,
  input  logic        link1_eop,

  // LINK 2
  input  logic        link2_valid,
  output logic        link2_ready,
  input  logic [31:0] link2_data,
  input  logic        link2_bop,
  input  logic        link2_eop,

  // VERTEX OUTPUT
  output logic        vertex_valid,
  input  logic        vertex_ready,
  output logic [31:0] vertex_data,
  output logic        vertex_bop,
  output logic        vertex_eop,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // SCAN
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // CORE RESET
  // rst_n is registered once in each region of the die before it reaches the logic, so that no
  // reset path has to cross the die and a whole unit within one cycle. Every core register sees
  // the reset one cycle late.
  logic reset_west_n;                 // receivers, ingest, west layer-2 maps, west merge stage
  logic reset_north_n;                // north row, sequencers 0 and 1, registers
  logic reset_south_n;                // south row, sequencers 2 and 3, ring receivers
  logic reset_east_n;                 // east layer-2 maps, streams to them, east merge and vertex port
  logic reset_centre_n;               // partitions

  always_ff @(posedge clk) begin
    reset_west_n <= rst_n;
    reset_north_n <= rst_n;
    reset_south_n <= rst_n;
    reset_east_n <= rst_n;
    reset_centre_n <= rst_n;
  end

  // LINK RECEIVERS
  logic [2:0]       word_valid;
  logic [2:0]       word_ready;
  logic [2:0][31:0] word_data;
  logic [2:0]       word_header;
  logic [2:0]       word_end;
  logic [2:0]       word_cut;
  logic [2:0]       frame_errors;

  link_receiver u_receiver0 (
    .clk        (clk),
    .rst_n      (reset_west_n),
    .scan_en    (scan_en),
    .link_valid (link0_valid),
    .link_ready (link0_ready),
    .link_data  (link0_data),
    .link_bop   (link0_bop),
    .link_eop   (link0_eop),
    .word_valid (word_valid[0]),
    .word_ready (word_ready[0]),
    .word_data  (word_data[0]),
    .word_header(word_header[0]),
    .word_end   (word_end[0]),
    .word_cut   (word_cut[0]),
    .frame_error(frame_errors[0])
  );

  link_receiver u_receiver1 (
    .clk        (clk),
    .rst_n      (reset_west_n),
    .scan_en    (scan_en),
    .link_valid (link1_valid),
    .link_ready (link1_ready),
    .link_data  (link1_data),
    .link_bop   (link1_bop),
    .link_eop   (link1_eop),
    .word_valid (word_valid[1]),
    .word_ready (word_ready[1]),
    .word_data  (word_data[1]),
    .word_header(word_header[1]),
    .word_end   (word_end[1]),
    .word_cut   (word_cut[1]),
    .frame_error(frame_errors[1])
  );

  link_receiver u_receiver2 (
    .clk        (clk),
    .rst_n      (reset_west_n),
    .scan_en    (scan_en),
    .link_valid (link2_valid),
    .link_ready (link2_ready),
    .link_data  (link2_data),
    .link_bop   (link2_bop),
    .link_eop   (link2_eop),
    .word_valid (word_valid[2]),
    .word_ready (word_ready[2]),
    .word_data  (word_data[2]),
    .word_header(word_header[2]),
    .word_end   (word_end[2]),
    .word_cut   (word_cut[2]),
    .frame_error(frame_errors[2])
  );

  // INGEST
  // A write stream carries only what the memories keep. Each memory takes its quadrant and bin
  // from phi and z, so a stream is 26 bits wide.
  typedef struct packed {
    logic [11:0] phi;
    logic [11:0] z;
    logic        token;
    logic        valid;
  } stream_t;

  localparam int STREAM_WIDTH = $bits(stream_t);

  logic [3:0]       event_start;
  logic             load_request;
  logic             load_done;
  configuration_t   working;
  logic [2:0]       stream_valid;
  logic             stream_token;
  logic [2:0][23:0] stream_word;
  stream_t          layer_stream [3];
  logic [1:0]       mismatches;

  ingest u_ingest (
    .clk             (clk),
    .rst_n           (reset_west_n),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_header     (word_header),
    .word_end        (word_end),
    .word_cut        (word_cut),
    .quadrant_started(event_start),
    .load_request    (load_request),
    .load_done       (load_done),
    .min_charge      (working.min_charge),
    .stream_valid    (stream_valid),
    .stream_token    (stream_token),
    .stream_word     (stream_word),
    .mismatches      (mismatches)
  );

  always_comb
    for (int layer = 0; layer < 3; layer++)
      layer_stream[layer] = '{
        phi:   stream_word[layer][23:12],
        z:     stream_word[layer][11:0],
        token: stream_token,
        valid: stream_valid[layer]
      };

  // WRITE STREAMS
  // The west memories take each stream straight from the ingest, and the others through register stages.
  stream_t seed_stream;
  stream_t map1_east_stream;
  stream_t map2_east_stream;

  pipeline #(
    .WIDTH      (STREAM_WIDTH),
    .STAGES     (SEED_STAGES),
    .RESET_WIDTH(2)
  ) u_seed_stream (
    .clk     (clk),
    .rst_n   (reset_west_n),
    .data_in (layer_stream[0]),
    .data_out(seed_stream)
  );

  pipeline #(
    .WIDTH      (STREAM_WIDTH),
    .STAGES     (EAST_STAGES),
    .RESET_WIDTH(2)
  ) u_map1_east_stream (
    .clk     (clk),
    .rst_n   (reset_east_n),
    .data_in (layer_stream[1]),
    .data_out(map1_east_stream)
  );

  pipeline #(
    .WIDTH      (STREAM_WIDTH),
    .STAGES     (EAST_STAGES),
    .RESET_WIDTH(2)
  ) u_map2_east_stream (
    .clk     (clk),
    .rst_n   (reset_east_n),
    .data_in (layer_stream[2]),
    .data_out(map2_east_stream)
  );

  // MEMORIES
  logic [3:0]       seed_read;
  logic [3:0][6:0]  seed_addr;
  logic [3:0][31:0] seed_data;
  logic [3:0]       seed_valid;
  logic [3:0]       map1_read;
  logic [3:0][7:0]  map1_addr;
  logic [3:0][31:0] map1_data;
  logic [3:0]       map1_valid;
  logic [3:0]       map2_read;
  logic [3:0][7:0]  map2_addr;
  logic [3:0][31:0] map2_data;
  logic [3:0]       map2_valid;
  logic [3:0]       seed_passed;
  logic [3:0][7:0]  seed_closed_count;
  logic [3:0]       map1_passed;
  logic [3:0]       map2_passed;
  logic [3:0]       seeds_dropped;
  logic [3:0]       map1_dropped;
  logic [3:0]       map2_dropped;

  map_controller #(
    .SEED_LIST(1'b1),
    .QUADRANT (2'd0)
  ) u_seed_controller0 (
    .clk            (clk),
    .rst_n          (reset_north_n),
    .scan_en        (scan_en),
    .stream_valid   (seed_stream.valid),
    .stream_token   (seed_stream.token),
    .stream_word    ({seed_stream.phi, seed_stream.z}),
    .switch_half    (event_start[0]),
    .token_passed   (seed_passed[0]),
    .closed_count   (seed_closed_count[0]),
    .read           (seed_read[0]),
    .read_address   (seed_addr[0]),
    .read_data      (seed_data[0]),
    .read_valid     (seed_valid[0]),
    .dropped        (seeds_dropped[0])
  );

  map_controller #(
    .SEED_LIST(1'b1),
    .QUADRANT (2'd1)
  ) u_seed_controller1 (
    .clk            (clk),
    .rst_n          (reset_north_n),
    .scan_en        (scan_en),
    .stream_valid   (seed_stream.valid),
    .stream_token   (seed_stream.token),
    .stream_word    ({seed_stream.phi, seed_stream.z}),
    .switch_half    (event_start[1]),
    .token_passed   (seed_passed[1]),
    .closed_count   (seed_closed_count[1]),
    .read           (seed_read[1]),
    .read_address   (seed_addr[1]),
    .read_data      (seed_data[1]),
    .read_valid     (seed_valid[1]),
    .dropped        (seeds_dropped[1])
  );

  map_controller #(
    .SEED_LIST(1'b1),
    .QUADRANT (2'd2)
  ) u_seed_controller2 (
    .clk            (clk),
    .rst_n          (reset_south_n),
    .scan_en        (scan_en),
    .stream_valid   (seed_stream.valid),
    .stream_token   (seed_stream.token),
    .stream_word    ({seed_stream.phi, seed_stream.z}),
    .switch_half    (event_start[2]),
    .token_passed   (seed_passed[2]),
    .closed_count   (seed_closed_count[2]),
    .read           (seed_read[2]),
    .read_address   (seed_addr[2]),
    .read_data      (seed_data[2]),
    .read_valid     (seed_valid[2]),
    .dropped        (seeds_dropped[2])
  );

  map_controller #(
    .SEED_LIST(1'b1),
    .QUADRANT (2'd3)
  ) u_seed_controller3 (
    .clk            (clk),
    .rst_n          (reset_south_n),
    .scan_en        (scan_en),
    .stream_valid   (seed_stream.valid),
    .stream_token   (seed_stream.token),
    .stream_word    ({seed_stream.phi, seed_stream.z}),
    .switch_half    (event_start[3]),
    .token_passed   (seed_passed[3]),
    .closed_count   (seed_closed_count[3]),
    .read           (seed_read[3]),
    .read_address   (seed_addr[3]),
    .read_data      (seed_data[3]),
    .read_valid     (seed_valid[3]),
    .dropped        (seeds_dropped[3])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd0)
  ) u_map1_controller0 (
    .clk            (clk),
    .rst_n          (reset_north_n),
    .scan_en        (scan_en),
    .stream_valid   (layer_stream[1].valid),
    .stream_token   (layer_stream[1].token),
    .stream_word    ({layer_stream[1].phi, layer_stream[1].z}),
    .switch_half    (event_start[0]),
    .token_passed   (map1_passed[0]),
    .closed_count   (),
    .read           (map1_read[0]),
    .read_address   (map1_addr[0]),
    .read_data      (map1_data[0]),
    .read_valid     (map1_valid[0]),
    .dropped        (map1_dropped[0])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd1)
  ) u_map1_controller1 (
    .clk            (clk),
    .rst_n          (reset_north_n),
    .scan_en        (scan_en),
    .stream_valid   (map1_east_stream.valid),
    .stream_token   (map1_east_stream.token),
    .stream_word    ({map1_east_stream.phi, map1_east_stream.z}),
    .switch_half    (event_start[1]),
    .token_passed   (map1_passed[1]),
    .closed_count   (),
    .read           (map1_read[1]),
    .read_address   (map1_addr[1]),
    .read_data      (map1_data[1]),
    .read_valid     (map1_valid[1]),
    .dropped        (map1_dropped[1])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd2)
  ) u_map1_controller2 (
    .clk            (clk),
    .rst_n          (reset_south_n),
    .scan_en        (scan_en),
    .stream_valid   (layer_stream[1].valid),
    .stream_token   (layer_stream[1].token),
    .stream_word    ({layer_stream[1].phi, layer_stream[1].z}),
    .switch_half    (event_start[2]),
    .token_passed   (map1_passed[2]),
    .closed_count   (),
    .read           (map1_read[2]),
    .read_address   (map1_addr[2]),
    .read_data      (map1_data[2]),
    .read_valid     (map1_valid[2]),
    .dropped        (map1_dropped[2])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd3)
  ) u_map1_controller3 (
    .clk            (clk),
    .rst_n          (reset_south_n),
    .scan_en        (scan_en),
    .stream_valid   (map1_east_stream.valid),
    .stream_token   (map1_east_stream.token),
    .stream_word    ({map1_east_stream.phi, map1_east_stream.z}),
    .switch_half    (event_start[3]),
    .token_passed   (map1_passed[3]),
    .closed_count   (),
    .read           (map1_read[3]),
    .read_address   (map1_addr[3]),
    .read_data      (map1_data[3]),
    .read_valid     (map1_valid[3]),
    .dropped        (map1_dropped[3])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd0)
  ) u_map2_controller0 (
    .clk            (clk),
    .rst_n          (reset_west_n),
    .scan_en        (scan_en),
    .stream_valid   (layer_stream[2].valid),
    .stream_token   (layer_stream[2].token),
    .stream_word    ({layer_stream[2].phi, layer_stream[2].z}),
    .switch_half    (event_start[0]),
    .token_passed   (map2_passed[0]),
    .closed_count   (),
    .read           (map2_read[0]),
    .read_address   (map2_addr[0]),
    .read_data      (map2_data[0]),
    .read_valid     (map2_valid[0]),
    .dropped        (map2_dropped[0])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd1)
  ) u_map2_controller1 (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .stream_valid   (map2_east_stream.valid),
    .stream_token   (map2_east_stream.token),
    .stream_word    ({map2_east_stream.phi, map2_east_stream.z}),
    .switch_half    (event_start[1]),
    .token_passed   (map2_passed[1]),
    .closed_count   (),
    .read           (map2_read[1]),
    .read_address   (map2_addr[1]),
    .read_data      (map2_data[1]),
    .read_valid     (map2_valid[1]),
    .dropped        (map2_dropped[1])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd2)
  ) u_map2_controller2 (
    .clk            (clk),
    .rst_n          (reset_west_n),
    .scan_en        (scan_en),
    .stream_valid   (layer_stream[2].valid),
    .stream_token   (layer_stream[2].token),
    .stream_word    ({layer_stream[2].phi, layer_stream[2].z}),
    .switch_half    (event_start[2]),
    .token_passed   (map2_passed[2]),
    .closed_count   (),
    .read           (map2_read[2]),
    .read_address   (map2_addr[2]),
    .read_data      (map2_data[2]),
    .read_valid     (map2_valid[2]),
    .dropped        (map2_dropped[2])
  );

  map_controller #(
    .SEED_LIST(1'b0),
    .QUADRANT (2'd3)
  ) u_map2_controller3 (
    .clk            (clk),
    .rst_n          (reset_east_n),
    .scan_en        (scan_en),
    .stream_valid   (map2_east_stream.valid),
    .stream_token   (map2_east_stream.token),
    .stream_word    ({map2_east_stream.phi, map2_east_stream.z}),
    .switch_half    (event_start[3]),
    .token_passed   (map2_passed[3]),
    .closed_count   (),
    .read           (map2_read[3]),
    .read_address   (map2_addr[3]),
    .read_data      (map2_data[3]),
    .read_valid     (map2_valid[3]),
    .dropped        (map2_dropped[3])
  );

  // EVENT SEQUENCERS
  // A start also switches the quadrant's read halves and tells the ingest that the quadrant has started.
  // Each sequencer sits by its partition's event pins, on the outer side of the cluster.
  logic [3:0][7:0] seed_count;
  logic [3:0]      event_done;

  quadrant_sequencer u_sequencer0 (
    .clk              (clk),
    .rst_n            (reset_north_n),
    .seed_passed      (seed_passed[0]),
    .seed_closed_count(seed_closed_count[0]),
    .map1_passed      (map1_passed[0]),
    .map2_passed      (map2_passed[0]),
    .event_start      (event_start[0]),
    .seed_count       (seed_count[0]),
    .event_done       (event_done[0])
  );

  quadrant_sequencer u_sequencer1 (
    .clk              (clk),
    .rst_n            (reset_north_n),
    .seed_passed      (seed_passed[1]),
    .seed_closed_count(seed_closed_count[1]),
    .map1_passed      (map1_passed[1]),
    .map2_passed      (map2_passed[1]),
    .event_start      (event_start[1]),
    .seed_count       (seed_count[1]),
    .event_done       (event_done[1])
  );

  quadrant_sequencer u_sequencer2 (
    .clk              (clk),
    .rst_n            (reset_south_n),
    .seed_passed      (seed_passed[2]),
    .seed_closed_count(seed_closed_count[2]),
    .map1_passed      (map1_passed[2]),
    .map2_passed      (map2_passed[2]),
    .event_start      (event_start[2]),
    .seed_count       (seed_count[2]),
    .event_done       (event_done[2])
  );

  quadrant_sequencer u_sequencer3 (
    .clk              (clk),
    .rst_n            (reset_south_n),
    .seed_passed      (seed_passed[3]),
    .seed_closed_count(seed_closed_count[3]),
    .map1_passed      (map1_passed[3]),
    .map2_passed      (map2_passed[3]),
    .event_start      (event_start[3]),
    .seed_count       (seed_count[3]),
    .event_done       (event_done[3])
  );

  // CONFIGURATION TO THE PARTITIONS
  // Quadrants 0 and 1 have their pins beside the registers. Quadrants 2 and 3 are reached around
  // the ring, quadrant 2 down the west side and quadrant 3 down the east side, and take a changed
  // working set in four parts of 17 bits. The ingest opens the event only after the last part has
  // arrived, so each partition holds its event's set before that event's event_start.
  typedef struct packed {
    logic [11:0] beam_z;
    logic [9:0]  ratio1;
    logic [9:0]  ratio2;
    logic [9:0]  extrap;
    logic [9:0]  back;
    logic [7:0]  tol_z;
    logic [7:0]  tol_phi;
  } partition_configuration_t;

  localparam partition_configuration_t PARTITION_DEFAULT = '{
    beam_z:  CONFIGURATION_DEFAULT.beam_z,
    ratio1:  CONFIGURATION_DEFAULT.ratio1,
    ratio2:  CONFIGURATION_DEFAULT.ratio2,
    extrap:  CONFIGURATION_DEFAULT.extrap,
    back:    CONFIGURATION_DEFAULT.back,
    tol_z:   CONFIGURATION_DEFAULT.tol_z,
    tol_phi: CONFIGURATION_DEFAULT.tol_phi
  };

  partition_configuration_t north_configuration;

  assign north_configuration = '{
    beam_z:  working.beam_z,
    ratio1:  working.ratio1,
    ratio2:  working.ratio2,
    extrap:  working.extrap,
    back:    working.back,
    tol_z:   working.tol_z,
    tol_phi: working.tol_phi
  };

  // Ring transport, one a side
  logic        ring_valid;
  logic [16:0] ring_part;
  logic        ring2_valid;
  logic [16:0] ring2_part;
  logic        ring3_valid;
  logic [16:0] ring3_part;

  pipeline #(
    .WIDTH      (18),
    .STAGES     (RING_STAGES),
    .RESET_WIDTH(1)
  ) u_ring2 (
    .clk     (clk),
    .rst_n   (reset_west_n),
    .data_in ({ring_part, ring_valid}),
    .data_out({ring2_part, ring2_valid})
  );

  pipeline #(
    .WIDTH      (18),
    .STAGES     (RING_STAGES),
    .RESET_WIDTH(1)
  ) u_ring3 (
    .clk     (clk),
    .rst_n   (reset_east_n),
    .data_in ({ring_part, ring_valid}),
    .data_out({ring3_part, ring3_valid})
  );

  // Receivers beside the configuration pins of quadrants 2 and 3
  partition_configuration_t quadrant2_configuration;
  partition_configuration_t quadrant3_configuration;
  logic                     quadrant2_clk;
  logic                     quadrant3_clk;

  clock_gate u_quadrant2_gate (
    .clk      (clk),
    .enable   (ring2_valid || !reset_south_n),
    .scan_en  (scan_en),
    .gated_clk(quadrant2_clk)
  );

  always_ff @(posedge quadrant2_clk)
    quadrant2_configuration <= reset_south_n ? {ring2_part, quadrant2_configuration[67:17]}
                                             : PARTITION_DEFAULT;

  clock_gate u_quadrant3_gate (
    .clk      (clk),
    .enable   (ring3_valid || !reset_south_n),
    .scan_en  (scan_en),
    .gated_clk(quadrant3_clk)
  );

  always_ff @(posedge quadrant3_clk)
    quadrant3_configuration <= reset_south_n ? {ring3_part, quadrant3_configuration[67:17]}
                                             : PARTITION_DEFAULT;

  // PARTITIONS
  logic [3:0]       hist_valid;
  logic [3:0]       hist_ready;
  logic [3:0]       hist_last;
  logic [3:0][63:0] hist_data;

  vsf_quadrant u_quadrant0 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0]),
    .seed_read  (seed_read[0]),
    .seed_addr  (seed_addr[0]),
    .seed_data  (seed_data[0]),
    .seed_valid (seed_valid[0]),
    .map1_read  (map1_read[0]),
    .map1_addr  (map1_addr[0]),
    .map1_data  (map1_data[0]),
    .map1_valid (map1_valid[0]),
    .map2_read  (map2_read[0]),
    .map2_addr  (map2_addr[0]),
    .map2_data  (map2_data[0]),
    .map2_valid (map2_valid[0]),
    .event_start(event_start[0]),
    .seed_count (seed_count[0]),
    .event_done (event_done[0]),
    .hist_valid (hist_valid[0]),
    .hist_last  (hist_last[0]),
    .hist_data  (hist_data[0]),
    .hist_ready (hist_ready[0]),
    .cfg_beam_z (north_configuration.beam_z),
    .cfg_ratio1 (north_configuration.ratio1),
    .cfg_ratio2 (north_configuration.ratio2),
    .cfg_extrap (north_configuration.extrap),
    .cfg_back   (north_configuration.back),
    .cfg_tol_z  (north_configuration.tol_z),
    .cfg_tol_phi(north_configuration.tol_phi)
  );

  vsf_quadrant u_quadrant1 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:6]),
    .scan_out   (scan_out[11:6]),
    .seed_read  (seed_read[1]),
    .seed_addr  (seed_addr[1]),
    .seed_data  (seed_data[1]),
    .seed_valid (seed_valid[1]),
    .map1_read  (map1_read[1]),
    .map1_addr  (map1_addr[1]),
    .map1_data  (map1_data[1]),
    .map1_valid (map1_valid[1]),
    .map2_read  (map2_read[1]),
    .map2_addr  (map2_addr[1]),
    .map2_data  (map2_data[1]),
    .map2_valid (map2_valid[1]),
    .event_start(event_start[1]),
    .seed_count (seed_count[1]),
    .event_done (event_done[1]),
    .hist_valid (hist_valid[1]),
    .hist_last  (hist_last[1]),
    .hist_data  (hist_data[1]),
    .hist_ready (hist_ready[1]),
    .cfg_beam_z (north_configuration.beam_z),
    .cfg_ratio1 (north_configuration.ratio1),
    .cfg_ratio2 (north_configuration.ratio2),
    .cfg_extrap (north_configuration.extrap),
    .cfg_back   (north_configuration.back),
    .cfg_tol_z  (north_configuration.tol_z),
    .cfg_tol_phi(north_configuration.tol_phi)
  );

  vsf_quadrant u_quadrant2 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:12]),
    .scan_out   (scan_out[17:12]),
    .seed_read  (seed_read[2]),
    .seed_addr  (seed_addr[2]),
    .seed_data  (seed_data[2]),
    .seed_valid (seed_valid[2]),
    .map1_read  (map1_read[2]),
    .map1_addr  (map1_addr[2]),
    .map1_data  (map1_data[2]),
    .map1_valid (map1_valid[2]),
    .map2_read  (map2_read[2]),
    .map2_addr  (map2_addr[2]),
    .map2_data  (map2_data[2]),
    .map2_valid (map2_valid[2]),
    .event_start(event_start[2]),
    .seed_count (seed_count[2]),
    .event_done (event_done[2]),
    .hist_valid (hist_valid[2]),
    .hist_last  (hist_last[2]),
    .hist_data  (hist_data[2]),
    .hist_ready (hist_ready[2]),
    .cfg_beam_z (quadrant2_configuration.beam_z),
    .cfg_ratio1 (quadrant2_configuration.ratio1),
    .cfg_ratio2 (quadrant2_configuration.ratio2),
    .cfg_extrap (quadrant2_configuration.extrap),
    .cfg_back   (quadrant2_configuration.back),
    .cfg_tol_z  (quadrant2_configuration.tol_z),
    .cfg_tol_phi(quadrant2_configuration.tol_phi)
  );

  vsf_quadrant u_quadrant3 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:18]),
    .scan_out   (scan_out[23:18]),
    .seed_read  (seed_read[3]),
    .seed_addr  (seed_addr[3]),
    .seed_data  (seed_data[3]),
    .seed_valid (seed_valid[3]),
    .map1_read  (map1_read[3]),
    .map1_addr  (map1_addr[3]),
    .map1_data  (map1_data[3]),
    .map1_valid (map1_valid[3]),
    .map2_read  (map2_read[3]),
    .map2_addr  (map2_addr[3]),
    .map2_data  (map2_data[3]),
    .map2_valid (map2_valid[3]),
    .event_start(event_start[3]),
    .seed_count (seed_count[3]),
    .event_done (event_done[3]),
    .hist_valid (hist_valid[3]),
    .hist_last  (hist_last[3]),
    .hist_data  (hist_data[3]),
    .hist_ready (hist_ready[3]),
    .cfg_beam_z (quadrant3_configuration.beam_z),
    .cfg_ratio1 (quadrant3_configuration.ratio1),
    .cfg_ratio2 (quadrant3_configuration.ratio2),
    .cfg_extrap (quadrant3_configuration.extrap),
    .cfg_back   (quadrant3_configuration.back),
    .cfg_tol_z  (quadrant3_configuration.tol_z),
    .cfg_tol_phi(quadrant3_configuration.tol_phi)
  );

  // Chains 24 to 31 are the top's own and are stitched after placement.
  assign scan_out[31:24] = 8'd0;

  // HISTOGRAM MERGE AND VERTEX OUTPUT
  // The event number comes with the layer-2 end token, which reaches the east column beside the merge.
  logic       triplets_valid;
  logic [5:0] triplets_part;

  histogram_merge u_merge (
    .clk          (clk),
    .west_rst_n   (reset_west_n),
    .east_rst_n   (reset_east_n),
    .scan_en      (scan_en),
    .hist_valid   (hist_valid),
    .hist_ready   (hist_ready),
    .hist_last    (hist_last),
    .hist_data    (hist_data),
    .header_push  (map2_east_stream.token),
    .header_event ({map2_east_stream.phi[3:0], map2_east_stream.z}),
    .vertex_valid (vertex_valid),
    .vertex_ready (vertex_ready),
    .vertex_data  (vertex_data),
    .vertex_bop   (vertex_bop),
    .vertex_eop   (vertex_eop),
    .dropped_valid(triplets_valid),
    .dropped_part (triplets_part)
  );

  // STATUS COUNTS
  // Pulses are added up in the region they come from, so that counts, not pulses, travel to the registers.
  logic [1:0] west_frame_errors;
  logic [1:0] west_clusters_dropped;
  logic [1:0] south_seeds_dropped;
  logic [1:0] south_clusters_dropped;
  logic [1:0] east_clusters_dropped;

  assign west_frame_errors = 2'(frame_errors[0]) + 2'(frame_errors[1]) + 2'(frame_errors[2]);
  assign west_clusters_dropped = 2'(map2_dropped[0]) + 2'(map2_dropped[2]);
  assign south_seeds_dropped = 2'(seeds_dropped[2]) + 2'(seeds_dropped[3]);
  assign south_clusters_dropped = 2'(map1_dropped[2]) + 2'(map1_dropped[3]);
  assign east_clusters_dropped = 2'(map2_dropped[1]) + 2'(map2_dropped[3]);

  logic [1:0] west_frame_errors_north;
  logic [1:0] west_mismatches_north;
  logic [1:0] west_clusters_dropped_north;
  logic [1:0] south_seeds_dropped_north;
  logic [1:0] south_clusters_dropped_north;
  logic [1:0] east_clusters_dropped_north;
  logic       triplets_valid_north;
  logic [5:0] triplets_part_north;

  pipeline #(
    .WIDTH      (6),
    .STAGES     (STATUS_STAGES),
    .RESET_WIDTH(6)
  ) u_west_status (
    .clk     (clk),
    .rst_n   (reset_west_n),
    .data_in ({west_clusters_dropped, mismatches, west_frame_errors}),
    .data_out({west_clusters_dropped_north, west_mismatches_north, west_frame_errors_north})
  );

  pipeline #(
    .WIDTH      (4),
    .STAGES     (STATUS_STAGES),
    .RESET_WIDTH(4)
  ) u_south_status (
    .clk     (clk),
    .rst_n   (reset_south_n),
    .data_in ({south_clusters_dropped, south_seeds_dropped}),
    .data_out({south_clusters_dropped_north, south_seeds_dropped_north})
  );

  pipeline #(
    .WIDTH      (9),
    .STAGES     (STATUS_STAGES),
    .RESET_WIDTH(3)
  ) u_east_status (
    .clk     (clk),
    .rst_n   (reset_east_n),
    .data_in ({triplets_part, triplets_valid, east_clusters_dropped}),
    .data_out({triplets_part_north, triplets_valid_north, east_clusters_dropped_north})
  );

  // Totals beside the registers, with the north row's own pulses
  logic [2:0] seeds_dropped_total;
  logic [3:0] clusters_dropped_total;

  assign seeds_dropped_total = 3'(seeds_dropped[0]) + 3'(seeds_dropped[1]) + 3'(south_seeds_dropped_north);
  assign clusters_dropped_total = 4'(map1_dropped[0]) + 4'(map1_dropped[1]) + 4'(west_clusters_dropped_north)
                                  + 4'(south_clusters_dropped_north) + 4'(east_clusters_dropped_north);

  // REGISTERS
  axi_registers u_registers (
    .clk             (clk),
    .rst_n           (reset_north_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .load_request    (load_request),
    .load_done       (load_done),
    .working         (working),
    .ring_valid      (ring_valid),
    .ring_part       (ring_part),
    .frame_errors    (west_frame_errors_north),
    .mismatches      (west_mismatches_north),
    .seeds_dropped   (seeds_dropped_total),
    .clusters_dropped(clusters_dropped_total),
    .triplets_valid  (triplets_valid_north),
    .triplets_part   (triplets_part_north)
  );

endmodule
