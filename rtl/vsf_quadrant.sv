// Partition of one phi quadrant: windows, triplet engines and the beamline z histogram.
module vsf_quadrant
  import vsf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [QUADRANT_CHAINS-1:0] scan_in,
  output logic [QUADRANT_CHAINS-1:0] scan_out,

  // SEED LIST
  output logic                       seed_read,
  output logic [6:0]                 seed_addr,
  input  logic [31:0]                seed_data,
  input  logic                       seed_valid,

  // LAYER-1 MAP
  output logic                       map1_read,
  output logic [7:0]                 map1_addr,
  input  logic [31:0]                map1_data,
  input  logic                       map1_valid,

  // LAYER-2 MAP
  output logic                       map2_read,
  output logic [7:0]                 map2_addr,
  input  logic [31:0]                map2_data,
  input  logic                       map2_valid,

  // EVENT
  input  logic                       event_start,
  input  logic [7:0]                 seed_count,
  output logic                       event_done,

  // HISTOGRAM
  output logic                       hist_valid,
  output logic                       hist_last,
  output logic [63:0]                hist_data,
  input  logic                       hist_ready,

  // CONFIGURATION
  input  logic [11:0]                cfg_beam_z,
  input  logic [9:0]                 cfg_ratio1,
  input  logic [9:0]                 cfg_ratio2,
  input  logic [9:0]                 cfg_extrap,
  input  logic [9:0]                 cfg_back,
  input  logic [7:0]                 cfg_tol_z,
  input  logic [7:0]                 cfg_tol_phi
);

  // SCAN
  // Chains are stitched after placement
  assign scan_out = '0;

  // Charge is not used past the ingest, and scan_in is joined when the chains are stitched
  logic unused_inputs;

  assign unused_inputs = ^{seed_data[31:24], map1_data[31:24], map2_data[31:24], scan_in};

  // INPUT REGISTERS
  logic [11:0] seed_return_z;
  logic [11:0] seed_return_phi;
  logic        seed_return_valid;
  logic [24:0] map1_return;        // {present, phi, z}
  logic [24:0] map2_return;

  always_ff @(posedge clk) begin
    seed_return_z <= seed_data[11:0];
    seed_return_phi <= seed_data[23:12];
    seed_return_valid <= seed_valid;
    map1_return <= {map1_valid, map1_data[23:0]};
    map2_return <= {map2_valid, map2_data[23:0]};
  end

  // CONTROL
  logic        event_done_register;
  logic [7:0]  event_seeds;
  logic [11:0] beam_z;
  logic [9:0]  ratio1;
  logic [9:0]  ratio2;
  logic [9:0]  extrap;
  logic [9:0]  back;
  logic [7:0]  tol_z;
  logic [7:0]  tol_phi;
  logic        event_begin;
  logic        running;
  logic        stream_start;
  logic        seed_dealt;
  logic        stream_done;

  quadrant_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_start (event_start),
    .seed_count  (seed_count),
    .event_done  (event_done_register),
    .cfg_beam_z  (cfg_beam_z),
    .cfg_ratio1  (cfg_ratio1),
    .cfg_ratio2  (cfg_ratio2),
    .cfg_extrap  (cfg_extrap),
    .cfg_back    (cfg_back),
    .cfg_tol_z   (cfg_tol_z),
    .cfg_tol_phi (cfg_tol_phi),
    .event_seeds (event_seeds),
    .beam_z      (beam_z),
    .ratio1      (ratio1),
    .ratio2      (ratio2),
    .extrap      (extrap),
    .back        (back),
    .tol_z       (tol_z),
    .tol_phi     (tol_phi),
    .event_begin (event_begin),
    .running     (running),
    .stream_start(stream_start),
    .seed_dealt  (seed_dealt),
    .stream_done (stream_done)
  );

  // WINDOW
  logic               seed_read_register;
  logic               map1_read_register;
  logic               map2_read_register;
  logic [1:0]         buffer_open;
  logic               fill_write;
  logic               fill_buffer;
  logic [3:0]         fill_index;
  logic               window_filled;
  logic               seed_write;
  logic               seed_buffer;
  logic [11:0]        seed_write_z;
  logic [11:0]        seed_write_phi;
  logic signed [13:0] seed_write_offset;
  logic               seed_write_present;

  window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .event_begin       (event_begin),
    .running           (running),
    .seed_count        (event_seeds),
    .beam_z            (beam_z),
    .ratio1            (ratio1),
    .ratio2            (ratio2),
    .seed_read         (seed_read_register),
    .seed_addr         (seed_addr),
    .seed_return_z     (seed_return_z),
    .seed_return_phi   (seed_return_phi),
    .seed_return_valid (seed_return_valid),
    .map1_read         (map1_read_register),
    .map1_addr         (map1_addr),
    .map2_read         (map2_read_register),
    .map2_addr         (map2_addr),
    .buffer_open       (buffer_open),
    .fill_write        (fill_write),
    .fill_buffer       (fill_buffer),
    .fill_index        (fill_index),
    .window_filled     (window_filled),
    .seed_write        (seed_write),
    .seed_buffer       (seed_buffer),
    .seed_write_z      (seed_write_z),
    .seed_write_phi    (seed_write_phi),
    .seed_write_offset (seed_write_offset),
    .seed_write_present(seed_write_present)
  );

  // DEALER
  logic                    deal_buffer;
  logic [ENGINES-1:0]      unit_valid;
  logic [ENGINES-1:0][5:0] unit_index;

  dealer u_dealer (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_filled(window_filled),
    .filled_buffer(fill_buffer),
    .buffer_open  (buffer_open),
    .deal_buffer  (deal_buffer),
    .unit_valid   (unit_valid),
    .unit_index   (unit_index),
    .seed_dealt   (seed_dealt)
  );

  // CANDIDATE STORE
  logic [ENGINES-1:0][3:0]             layer1_index;
  logic [ENGINES-1:0][11:0]            layer1_z;
  logic [ENGINES-1:0][11:0]            layer1_phi;
  logic [ENGINES-1:0]                  layer1_present;
  logic [11:0]                         seed_z;
  logic [11:0]                         seed_phi;
  logic signed [13:0]                  seed_offset;
  logic                                seed_present;
  logic [ENGINES-1:0]                  layer2_buffer;
  logic [ENGINES-1:0][1:0]             layer2_window_bin;
  logic [ENGINES-1:0][LANES-1:0][11:0] layer2_z;
  logic [ENGINES-1:0][LANES-1:0][11:0] layer2_phi;
  logic [ENGINES-1:0][LANES-1:0]       layer2_present;

  candidate_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_write        (fill_write),
    .fill_buffer       (fill_buffer),
    .fill_index        (fill_index),
    .fill_layer1       (map1_return),
    .fill_layer2       (map2_return),
    .seed_write        (seed_write),
    .seed_buffer       (seed_buffer),
    .seed_write_z      (seed_write_z),
    .seed_write_phi    (seed_write_phi),
    .seed_write_offset (seed_write_offset),
    .seed_write_present(seed_write_present),
    .deal_buffer       (deal_buffer),
    .layer1_index      (layer1_index),
    .layer1_z          (layer1_z),
    .layer1_phi        (layer1_phi),
    .layer1_present    (layer1_present),
    .seed_z            (seed_z),
    .seed_phi          (seed_phi),
    .seed_offset       (seed_offset),
    .seed_present      (seed_present),
    .layer2_buffer     (layer2_buffer),
    .layer2_window_bin (layer2_window_bin),
    .layer2_z          (layer2_z),
    .layer2_phi        (layer2_phi),
    .layer2_present    (layer2_present)
  );

  // ENGINES
  logic [ENGINES-1:0]      update_valid;
  logic [ENGINES-1:0]      update_inside;
  logic [ENGINES-1:0][5:0] update_bin;
  logic [ENGINES-1:0][2:0] update_count;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    assign layer1_index[engine] = unit_index[engine][3:0];

    triplet_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .extrap           (extrap),
      .back             (back),
      .tol_z            (tol_z),
      .tol_phi          (tol_phi),
      .unit_valid       (unit_valid[engine]),
      .unit_buffer      (deal_buffer),
      .unit_window_bin  (unit_index[engine][5:4]),
      .seed_z           (seed_z),
      .seed_phi         (seed_phi),
      .seed_offset      (seed_offset),
      .seed_present     (seed_present),
      .layer1_z         (layer1_z[engine]),
      .layer1_phi       (layer1_phi[engine]),
      .layer1_present   (layer1_present[engine]),
      .layer2_buffer    (layer2_buffer[engine]),
      .layer2_window_bin(layer2_window_bin[engine]),
      .layer2_z         (layer2_z[engine]),
      .layer2_phi       (layer2_phi[engine]),
      .layer2_present   (layer2_present[engine]),
      .update_valid     (update_valid[engine]),
      .update_inside    (update_inside[engine]),
      .update_bin       (update_bin[engine]),
      .update_count     (update_count[engine])
    );
  end

  // HISTOGRAM
  logic beat_valid;

  histogram u_histogram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .update_inside(update_inside),
    .update_bin   (update_bin),
    .update_count (update_count),
    .stream_start (stream_start),
    .hist_ready   (hist_ready),
    .beat_valid   (beat_valid),
    .beat_last    (hist_last),
    .beat_data    (hist_data),
    .stream_done  (stream_done)
  );

  // HANDSHAKE OUTPUTS
  // Held low during scan shift, when the registers behind them hold chain data
  assign seed_read = seed_read_register & !scan_en;
  assign map1_read = map1_read_register & !scan_en;
  assign map2_read = map2_read_register & !scan_en;
  assign hist_valid = beat_valid & !scan_en;
  assign event_done = event_done_register & !scan_en;

endmodule
