// Triplet engine that tests one work unit a cycle against its four layer-2 candidates.
module triplet_engine
  import vsf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CONFIGURATION
  input  logic [9:0]             extrap,
  input  logic [9:0]             back,
  input  logic [7:0]             tol_z,
  input  logic [7:0]             tol_phi,

  // WORK UNIT
  input  logic                   unit_valid,
  input  logic                   unit_buffer,
  input  logic [1:0]             unit_window_bin,
  input  logic [11:0]            seed_z,
  input  logic [11:0]            seed_phi,
  input  logic signed [13:0]     seed_offset,      // z0 - beam_z + 512
  input  logic                   seed_present,
  input  logic [11:0]            layer1_z,
  input  logic [11:0]            layer1_phi,
  input  logic                   layer1_present,

  // LAYER-2 CANDIDATES
  output logic                   layer2_buffer,
  output logic [1:0]             layer2_window_bin,
  input  logic [LANES-1:0][11:0] layer2_z,
  input  logic [LANES-1:0][11:0] layer2_phi,
  input  logic [LANES-1:0]       layer2_present,

  // HISTOGRAM UPDATE
  output logic                   update_valid,
  output logic                   update_inside,
  output logic [5:0]             update_bin,
  output logic [2:0]             update_count
);

  // STAGE VALIDS
  logic operand_valid;
  logic delta_valid;
  logic partial_valid;
  logic predict_valid;
  logic residual_valid;
  logic [2:0] accepted_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      delta_valid <= 1'b0;
      partial_valid <= 1'b0;
      predict_valid <= 1'b0;
      residual_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      operand_valid <= unit_valid;
      delta_valid <= operand_valid;
      partial_valid <= delta_valid;
      predict_valid <= partial_valid;
      residual_valid <= predict_valid;
      update_valid <= residual_valid & (accepted_count != 3'd0);
    end
  end

  // CLOCK GATE
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = unit_valid | operand_valid | delta_valid | partial_valid | predict_valid | residual_valid;

  clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (datapath_enable | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  // OPERANDS
  logic [11:0]        operand_seed_z;
  logic [11:0]        operand_seed_phi;
  logic signed [13:0] operand_offset;
  logic [11:0]        operand_layer1_z;
  logic [11:0]        operand_layer1_phi;
  logic               operand_present;
  logic               operand_buffer;
  logic [1:0]         operand_window_bin;

  always_ff @(posedge datapath_clk) begin
    operand_seed_z <= seed_z;
    operand_seed_phi <= seed_phi;
    operand_offset <= seed_offset;
    operand_layer1_z <= layer1_z;
    operand_layer1_phi <= layer1_phi;
    operand_present <= seed_present & layer1_present;
    operand_buffer <= unit_buffer;
    operand_window_bin <= unit_window_bin;
  end

  // DIFFERENCES
  logic signed [12:0] delta_z;
  logic signed [12:0] delta_phi;
  logic [11:0]        delta_layer1_z;
  logic [11:0]        delta_layer1_phi;
  logic signed [13:0] delta_offset;
  logic               delta_present;
  logic               delta_buffer;
  logic [1:0]         delta_window_bin;

  always_ff @(posedge datapath_clk) begin
    delta_z <= $signed({1'b0, operand_layer1_z}) - $signed({1'b0, operand_seed_z});
    delta_phi <= $signed({1'b0, operand_layer1_phi}) - $signed({1'b0, operand_seed_phi});
    delta_layer1_z <= operand_layer1_z;
    delta_layer1_phi <= operand_layer1_phi;
    delta_offset <= operand_offset;
    delta_present <= operand_present;
    delta_buffer <= operand_buffer;
    delta_window_bin <= operand_window_bin;
  end

  // PARTIAL PRODUCTS
  logic signed [17:0] z_extrap_low;
  logic signed [17:0] z_extrap_high;
  logic signed [17:0] phi_extrap_low;
  logic signed [17:0] phi_extrap_high;
  logic signed [17:0] z_back_low;
  logic signed [17:0] z_back_high;

  partial_products u_z_extrap (
    .value       (delta_z),
    .factor      (extrap),
    .low_product (z_extrap_low),
    .high_product(z_extrap_high)
  );

  partial_products u_phi_extrap (
    .value       (delta_phi),
    .factor      (extrap),
    .low_product (phi_extrap_low),
    .high_product(phi_extrap_high)
  );

  partial_products u_z_back (
    .value       (delta_z),
    .factor      (back),
    .low_product (z_back_low),
    .high_product(z_back_high)
  );

  logic signed [17:0] partial_z_extrap_low;
  logic signed [17:0] partial_z_extrap_high;
  logic signed [17:0] partial_phi_extrap_low;
  logic signed [17:0] partial_phi_extrap_high;
  logic signed [17:0] partial_z_back_low;
  logic signed [17:0] partial_z_back_high;
  logic [11:0]        partial_layer1_z;
  logic [11:0]        partial_layer1_phi;
  logic signed [13:0] partial_offset;
  logic               partial_present;
  logic               partial_buffer;
  logic [1:0]         partial_window_bin;

  always_ff @(posedge datapath_clk) begin
    partial_z_extrap_low <= z_extrap_low;
    partial_z_extrap_high <= z_extrap_high;
    partial_phi_extrap_low <= phi_extrap_low;
    partial_phi_extrap_high <= phi_extrap_high;
    partial_z_back_low <= z_back_low;
    partial_z_back_high <= z_back_high;
    partial_layer1_z <= delta_layer1_z;
    partial_layer1_phi <= delta_layer1_phi;
    partial_offset <= delta_offset;
    partial_present <= delta_present;
    partial_buffer <= delta_buffer;
    partial_window_bin <= delta_window_bin;
  end

  // PREDICTION
  // Each product is shifted down by 8 only after the sum with the term it is added to. The
  // floor of the sum equals the sum with the floored product, since that term has no fraction.
  // For the beamline z, t - floor(P / 256) is taken as floor((256 t + 255 - P) / 256).
  logic signed [15:0] z_prediction;
  logic signed [15:0] phi_prediction;
  logic [5:0]         beamline_high;
  logic [5:0]         beamline_bin;
  logic [7:0]         unused_z_fraction;
  logic [7:0]         unused_phi_fraction;
  logic [11:0]        unused_beamline_fraction;

  assign {z_prediction, unused_z_fraction} = (24'(partial_layer1_z) <<< 8) + 24'(partial_z_extrap_low) + (24'(partial_z_extrap_high) <<< 5);
  assign {phi_prediction, unused_phi_fraction} = (24'(partial_layer1_phi) <<< 8) + 24'(partial_phi_extrap_low) + (24'(partial_phi_extrap_high) <<< 5);
  assign {beamline_high, beamline_bin, unused_beamline_fraction} = (24'(partial_offset) <<< 8) + 24'd255 - 24'(partial_z_back_low) - (24'(partial_z_back_high) <<< 5);

  assign layer2_buffer = partial_buffer;
  assign layer2_window_bin = partial_window_bin;

  logic signed [15:0]      predict_z;
  logic signed [15:0]      predict_phi;
  logic [5:0]              predict_bin;
  logic                    predict_inside;
  logic [LANES-1:0][11:0]  predict_layer2_z;
  logic [LANES-1:0][11:0]  predict_layer2_phi;
  logic [LANES-1:0]        predict_present;

  always_ff @(posedge datapath_clk) begin
    predict_z <= z_prediction;
    predict_phi <= phi_prediction;
    predict_bin <= beamline_bin;
    predict_inside <= (beamline_high == 6'd0);
    predict_layer2_z <= layer2_z;
    predict_layer2_phi <= layer2_phi;
    predict_present <= layer2_present & {LANES{partial_present}};
  end

  // LANES
  logic [LANES-1:0] accepted;
  logic [5:0]       residual_bin;
  logic             residual_inside;

  always_ff @(posedge datapath_clk) begin
    residual_bin <= predict_bin;
    residual_inside <= predict_inside;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] z_residual;
    logic signed [15:0] phi_residual;

    assign z_residual = $signed({4'd0, predict_layer2_z[lane]}) - predict_z;
    assign phi_residual = $signed({4'd0, predict_layer2_phi[lane]}) - predict_phi;

    // Only residuals within +-256 can pass a tolerance of at most 255, so nine bits and a
    // range flag are kept.
    logic              residual_z_near;
    logic              residual_phi_near;
    logic signed [8:0] residual_z_low;
    logic signed [8:0] residual_phi_low;
    logic              residual_present;

    always_ff @(posedge datapath_clk) begin
      residual_z_near <= (z_residual[15:8] == 8'h00) | (z_residual[15:8] == 8'hFF);
      residual_phi_near <= (phi_residual[15:8] == 8'h00) | (phi_residual[15:8] == 8'hFF);
      residual_z_low <= z_residual[8:0];
      residual_phi_low <= phi_residual[8:0];
      residual_present <= predict_present[lane];
    end

    // Tolerance compare
    logic signed [9:0] z_wide;
    logic signed [9:0] phi_wide;
    logic [9:0]        z_magnitude;
    logic [9:0]        phi_magnitude;

    assign z_wide = 10'(residual_z_low);
    assign phi_wide = 10'(residual_phi_low);
    assign z_magnitude = z_wide[9] ? -z_wide : z_wide;
    assign phi_magnitude = phi_wide[9] ? -phi_wide : phi_wide;

    assign accepted[lane] = residual_present & residual_z_near & residual_phi_near & (z_magnitude <= {2'd0, tol_z}) & (phi_magnitude <= {2'd0, tol_phi});
  end

  // COUNT
  always_comb begin
    accepted_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_count = accepted_count + 3'(accepted[lane]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    update_count <= accepted_count;
    update_bin <= residual_bin;
    update_inside <= residual_inside;
  end

endmodule
