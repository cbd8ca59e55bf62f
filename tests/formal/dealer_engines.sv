// The dealer driving every triplet engine, with fills, reset and candidate data left free.
module dealer_engines
  import vsf_pkg::*;
#(
  parameter bit FREE_VALID = 1'b0            // engines take free valids instead of the dealer's
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [ENGINES-1:0]                  free_valid,
  input  logic                                window_filled,
  input  logic                                filled_buffer,
  input  logic [9:0]                          extrap,
  input  logic [9:0]                          back,
  input  logic [7:0]                          tol_z,
  input  logic [7:0]                          tol_phi,
  input  logic [11:0]                         seed_z,
  input  logic [11:0]                         seed_phi,
  input  logic signed [13:0]                  seed_offset,
  input  logic                                seed_present,
  input  logic [ENGINES-1:0][11:0]            layer1_z,
  input  logic [ENGINES-1:0][11:0]            layer1_phi,
  input  logic [ENGINES-1:0]                  layer1_present,
  input  logic [ENGINES-1:0][LANES-1:0][11:0] layer2_z,
  input  logic [ENGINES-1:0][LANES-1:0][11:0] layer2_phi,
  input  logic [ENGINES-1:0][LANES-1:0]       layer2_present,
  output logic [ENGINES-1:0]                  update_valid,
  output logic [ENGINES-1:0]                  update_inside,
  output logic [ENGINES-1:0][5:0]             update_bin,
  output logic [ENGINES-1:0][2:0]             update_count
);

  // RESET
  // Reset in first cycle
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  // DEALER
  logic                    deal_buffer;
  logic [1:0]              buffer_open;
  logic [ENGINES-1:0]      unit_valid;
  logic [ENGINES-1:0][5:0] unit_index;
  logic                    seed_dealt;

  dealer u_dealer (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_filled(window_filled),
    .filled_buffer(filled_buffer),
    .buffer_open  (buffer_open),
    .deal_buffer  (deal_buffer),
    .unit_valid   (unit_valid),
    .unit_index   (unit_index),
    .seed_dealt   (seed_dealt)
  );

  // ENGINES
  logic [ENGINES-1:0]      layer2_buffer;
  logic [ENGINES-1:0][1:0] layer2_window_bin;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    triplet_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .extrap           (extrap),
      .back             (back),
      .tol_z            (tol_z),
      .tol_phi          (tol_phi),
      .unit_valid       (FREE_VALID ? free_valid[engine] : unit_valid[engine]),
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

endmodule
