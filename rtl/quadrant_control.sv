// Event sequencing of the partition and the configuration sampled at event start.
module quadrant_control
  import vsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // EVENT PORTS
  input  logic        event_start,
  input  logic [7:0]  seed_count,
  output logic        event_done,

  // CONFIGURATION PORTS
  input  logic [11:0] cfg_beam_z,
  input  logic [9:0]  cfg_ratio1,
  input  logic [9:0]  cfg_ratio2,
  input  logic [9:0]  cfg_extrap,
  input  logic [9:0]  cfg_back,
  input  logic [7:0]  cfg_tol_z,
  input  logic [7:0]  cfg_tol_phi,

  // SAMPLED EVENT
  output logic [7:0]  event_seeds,
  output logic [11:0] beam_z,
  output logic [9:0]  ratio1,
  output logic [9:0]  ratio2,
  output logic [9:0]  extrap,
  output logic [9:0]  back,
  output logic [7:0]  tol_z,
  output logic [7:0]  tol_phi,

  // SEQUENCE
  output logic        event_begin,
  output logic        running,
  output logic        stream_start,
  input  logic        seed_dealt,
  input  logic        stream_done
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    STREAM
  } state_t;

  state_t     state;
  logic       start_request;
  logic [7:0] seeds_remaining;
  logic [3:0] drain_count;

  // SAMPLED CONFIGURATION
  // These registers are also the input registers of seed_count and the configuration. They
  // follow the ports while idle and hold from the cycle that sees event_start, so they keep
  // the values of the event_start cycle for the whole event.
  logic sample_enable;
  logic sample_clk;

  assign sample_enable = (state == IDLE) & !start_request;

  clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_enable | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    event_seeds <= seed_count;
    beam_z <= cfg_beam_z;
    ratio1 <= cfg_ratio1;
    ratio2 <= cfg_ratio2;
    extrap <= cfg_extrap;
    back <= cfg_back;
    tol_z <= cfg_tol_z;
    tol_phi <= cfg_tol_phi;
  end

  // SEQUENCE
  assign event_begin = (state == IDLE) & start_request;
  assign running = (state == RUN);
  assign stream_start = (state == DRAIN) & (drain_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      event_done <= 1'b0;
      state <= IDLE;
      seeds_remaining <= 8'd0;
      drain_count <= 4'd0;
    end else begin
      start_request <= event_start;
      event_done <= stream_done;
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= RUN;
            seeds_remaining <= event_seeds;
          end
        end
        RUN: begin
          if (seeds_remaining == 8'd0) begin
            state <= DRAIN;
            drain_count <= 4'(UPDATE_LATENCY);
          end else if (seed_dealt) begin
            seeds_remaining <= seeds_remaining - 8'd1;
          end
        end
        // Wait for the last units to reach the histogram
        DRAIN: begin
          if (drain_count == 4'd0)
            state <= STREAM;
          else
            drain_count <= drain_count - 4'd1;
        end
        STREAM: begin
          if (stream_done)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
