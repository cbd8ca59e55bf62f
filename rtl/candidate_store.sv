// Double-buffered store of the layer-1 and layer-2 candidates and the seed of each window.
module candidate_store
  import vsf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // CANDIDATE WRITE
  input  logic                                fill_write,
  input  logic                                fill_buffer,
  input  logic [3:0]                          fill_index,
  input  logic [24:0]                         fill_layer1,      // {present, phi, z}
  input  logic [24:0]                         fill_layer2,      // {present, phi, z}

  // SEED WRITE
  input  logic                                seed_write,
  input  logic                                seed_buffer,
  input  logic [11:0]                         seed_write_z,
  input  logic [11:0]                         seed_write_phi,
  input  logic signed [13:0]                  seed_write_offset,
  input  logic                                seed_write_present,

  // LAYER-1 AND SEED READS
  input  logic                                deal_buffer,
  input  logic [ENGINES-1:0][3:0]             layer1_index,
  output logic [ENGINES-1:0][11:0]            layer1_z,
  output logic [ENGINES-1:0][11:0]            layer1_phi,
  output logic [ENGINES-1:0]                  layer1_present,
  output logic [11:0]                         seed_z,
  output logic [11:0]                         seed_phi,
  output logic signed [13:0]                  seed_offset,
  output logic                                seed_present,

  // LAYER-2 READS
  input  logic [ENGINES-1:0]                  layer2_buffer,
  input  logic [ENGINES-1:0][1:0]             layer2_window_bin,
  output logic [ENGINES-1:0][LANES-1:0][11:0] layer2_z,
  output logic [ENGINES-1:0][LANES-1:0][11:0] layer2_phi,
  output logic [ENGINES-1:0][LANES-1:0]       layer2_present
);

  // CANDIDATES
  logic [24:0] layer1_entry [2][CANDIDATES];
  logic [24:0] layer2_entry [2][CANDIDATES];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar index = 0; index < CANDIDATES; index++) begin : g_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [24:0] layer1_word;
      logic [24:0] layer2_word;

      assign entry_enable = fill_write & (fill_buffer == 1'(buffer)) & (fill_index == 4'(index));

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (entry_enable | !rst_n),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        layer1_word <= fill_layer1;
        layer2_word <= fill_layer2;
      end

      assign layer1_entry[buffer][index] = layer1_word;
      assign layer2_entry[buffer][index] = layer2_word;
    end
  end

  // SEEDS
  logic [11:0]        slot_z [2];
  logic [11:0]        slot_phi [2];
  logic signed [13:0] slot_offset [2];
  logic               slot_present [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_slot
    logic               slot_enable;
    logic               slot_clk;
    logic [11:0]        stored_z;
    logic [11:0]        stored_phi;
    logic signed [13:0] stored_offset;
    logic               stored_present;

    assign slot_enable = seed_write & (seed_buffer == 1'(buffer));

    clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (slot_enable | !rst_n),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_z <= seed_write_z;
      stored_phi <= seed_write_phi;
      stored_offset <= seed_write_offset;
      stored_present <= seed_write_present;
    end

    assign slot_z[buffer] = stored_z;
    assign slot_phi[buffer] = stored_phi;
    assign slot_offset[buffer] = stored_offset;
    assign slot_present[buffer] = stored_present;
  end

  assign seed_z = slot_z[deal_buffer];
  assign seed_phi = slot_phi[deal_buffer];
  assign seed_offset = slot_offset[deal_buffer];
  assign seed_present = slot_present[deal_buffer];

  // READ PORTS
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_read
    logic [24:0] layer1_word;

    assign layer1_word = layer1_entry[deal_buffer][layer1_index[engine]];
    assign layer1_z[engine] = layer1_word[11:0];
    assign layer1_phi[engine] = layer1_word[23:12];
    assign layer1_present[engine] = layer1_word[24];

    // Candidate m of the window is slot m mod 4 of window bin m / 4
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [24:0] layer2_word;

      assign layer2_word = layer2_entry[layer2_buffer[engine]][{layer2_window_bin[engine], 2'(lane)}];
      assign layer2_z[engine][lane] = layer2_word[11:0];
      assign layer2_phi[engine][lane] = layer2_word[23:12];
      assign layer2_present[engine][lane] = layer2_word[24];
    end
  end

endmodule
