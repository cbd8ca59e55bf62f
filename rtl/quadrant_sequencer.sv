// Event start of one quadrant once its three memories are filled and its partition is idle.
module quadrant_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // MEMORIES OF THE QUADRANT
  input  logic       seed_passed,
  input  logic [7:0] seed_closed_count,
  input  logic       map1_passed,
  input  logic       map2_passed,

  // PARTITION
  output logic       event_start,          // also switches the read halves and reports the start to the ingest
  output logic [7:0] seed_count,
  input  logic       event_done
);

  // INPUT REGISTERS
  logic       seed_pulse;
  logic       map1_pulse;
  logic       map2_pulse;
  logic       done_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_pulse <= 1'b0;
      map1_pulse <= 1'b0;
      map2_pulse <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      seed_pulse <= seed_passed;
      map1_pulse <= map1_passed;
      map2_pulse <= map2_passed;
      done_pulse <= event_done;
    end
  end

  // FILLED MEMORIES AND IDLE PARTITION
  logic seed_filled;
  logic map1_filled;
  logic map2_filled;
  logic idle;
  logic launch;

  assign launch = seed_filled && map1_filled && map2_filled && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_filled <= 1'b0;
      map1_filled <= 1'b0;
      map2_filled <= 1'b0;
      idle <= 1'b1;
    end else if (launch) begin
      seed_filled <= 1'b0;
      map1_filled <= 1'b0;
      map2_filled <= 1'b0;
      idle <= 1'b0;
    end else begin
      seed_filled <= seed_filled || seed_pulse;
      map1_filled <= map1_filled || map1_pulse;
      map2_filled <= map2_filled || map2_pulse;
      idle <= idle || done_pulse;
    end
  end

  // START
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_start <= 1'b0;
    else
      event_start <= launch;
  end

  // The seed list holds its closed count until its next token, which comes only after this start.
  always_ff @(posedge clk)
    if (launch)
      seed_count <= seed_closed_count;

endmodule
