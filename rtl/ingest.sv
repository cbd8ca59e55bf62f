// Event alignment of the three links and the write streams to the memories.
module ingest (
  input  logic                  clk,
  input  logic                  rst_n,

  // FROM THE RECEIVERS, ONE A LAYER
  input  logic [2:0]            word_valid,
  output logic [2:0]            word_ready,
  input  logic [2:0][31:0]      word_data,
  input  logic [2:0]            word_header,
  input  logic [2:0]            word_end,
  input  logic [2:0]            word_cut,

  // PARTITION STARTS
  input  logic [3:0]            quadrant_started,

  // WORKING CONFIGURATION
  output logic                  load_request,
  input  logic                  load_done,
  input  logic [7:0]            min_charge,

  // WRITE STREAMS, ONE A LAYER
  output logic [2:0]            stream_valid,
  output logic                  stream_token,       // end of event, to every memory
  output logic [2:0][23:0]      stream_word,        // phi and z; the event number with the layer-2 token

  // STATUS
  output logic [1:0]            mismatches
);

  typedef enum logic [1:0] {
    ALIGN,
    LOADING,
    OPEN
  } event_state_t;

  typedef enum logic [1:0] {
    WAITING,
    DROPPING,
    PASSING,
    ENDED
  } link_state_t;

  event_state_t    event_state;
  link_state_t     link_state [3];

  // INPUT REGISTERS
  logic [3:0] started_pulse;
  logic       loaded;
  logic [7:0] charge_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_pulse <= 4'd0;
      loaded <= 1'b0;
    end else begin
      started_pulse <= quadrant_started;
      loaded <= load_done;
    end
  end

  always_ff @(posedge clk)
    charge_cut <= min_charge;

  // PARTITIONS THAT STARTED THE LAST CLOSED EVENT
  logic [3:0] started;
  logic       closing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 4'hf;
    else if (closing)
      started <= 4'h0;
    else
      started <= started | started_pulse;
  end

  // HEADER COMPARISON
  logic [2:0][15:0] number;
  logic [2:0]       older;
  logic             headers;
  logic             waiting;
  logic             compare;

  always_comb begin
    logic [15:0] difference;

    older = 3'b000;
    for (int first = 0; first < 3; first++) begin
      number[first] = word_data[first][15:0];
    end

    // Number a is older than b when (b - a) mod 65536 is 1 to 32768, so at 32768 both are older.
    for (int first = 0; first < 2; first++) begin
      for (int second = first + 1; second < 3; second++) begin
        difference = number[second] - number[first];
        if (difference != 16'd0 && difference <= 16'd32768)
          older[first] = 1'b1;
        if (difference >= 16'd32768)
          older[second] = 1'b1;
      end
    end
  end

  always_comb begin
    headers = 1'b1;
    waiting = 1'b1;
    for (int link = 0; link < 3; link++) begin
      headers &= word_valid[link] && word_header[link];
      waiting &= link_state[link] == WAITING;
    end
  end

  assign compare = event_state == ALIGN && waiting && headers;

  // HANDSHAKES
  logic [2:0] drop;
  logic       request;
  logic       opening;

  assign drop = compare ? older : 3'b000;
  assign request = compare && older == 3'b000 && started == 4'hf;
  assign opening = event_state == LOADING && loaded;
  assign closing = event_state == OPEN && link_state[0] == ENDED && link_state[1] == ENDED && link_state[2] == ENDED;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      case (link_state[link])
        WAITING:  word_ready[link] = drop[link] || opening;
        DROPPING: word_ready[link] = 1'b1;
        PASSING:  word_ready[link] = 1'b1;
        default:  word_ready[link] = 1'b0;
      endcase
    end
  end

  // STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_state <= ALIGN;
    end else begin
      case (event_state)
        ALIGN:   if (request) event_state <= LOADING;
        LOADING: if (loaded) event_state <= OPEN;
        default: if (closing) event_state <= ALIGN;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 3; link++) begin
      if (!rst_n) begin
        link_state[link] <= WAITING;
      end else begin
        case (link_state[link])
          WAITING:
            if (drop[link])
              link_state[link] <= word_end[link] ? WAITING : DROPPING;
            else if (opening)
              link_state[link] <= word_end[link] ? ENDED : PASSING;
          DROPPING:
            if (word_valid[link] && word_end[link])
              link_state[link] <= WAITING;
          PASSING:
            if (word_valid[link] && word_end[link])
              link_state[link] <= ENDED;
          default:
            if (closing)
              link_state[link] <= WAITING;
        endcase
      end
    end
  end

  // CONFIGURATION LOAD AND EVENT NUMBER
  logic [15:0] event_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      mismatches <= 2'd0;
    end else begin
      load_request <= request;
      mismatches <= 2'(drop[0]) + 2'(drop[1]) + 2'(drop[2]);
    end
  end

  always_ff @(posedge clk)
    if (opening)
      event_number <= number[0];

  // CLUSTER STAGE
  logic [2:0]       cluster_valid;
  logic [2:0][31:0] cluster_word;
  logic             token;

  always_ff @(posedge clk) begin
    for (int link = 0; link < 3; link++) begin
      if (!rst_n)
        cluster_valid[link] <= 1'b0;
      else
        cluster_valid[link] <= link_state[link] == PASSING && word_valid[link] && !word_cut[link];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      token <= 1'b0;
    else
      token <= closing;
  end

  always_ff @(posedge clk)
    for (int link = 0; link < 3; link++)
      if (word_valid[link])
        cluster_word[link] <= word_data[link];

  // STREAM STAGE
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 3; layer++) begin
      if (!rst_n)
        stream_valid[layer] <= 1'b0;
      else
        stream_valid[layer] <= cluster_valid[layer] && cluster_word[layer][31:24] >= charge_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_token <= 1'b0;
    else
      stream_token <= token;
  end

  // The charge stops here, and each memory takes its quadrant and bin from phi and z.
  // A token never comes with a cluster, so the layer-2 token carries the event number
  // to the merge beside the east column in place of a bus of its own.
  always_ff @(posedge clk) begin
    stream_word[0] <= cluster_word[0][23:0];
    stream_word[1] <= cluster_word[1][23:0];
    stream_word[2] <= token ? {8'd0, event_number} : cluster_word[2][23:0];
  end

  // CHECKS
  // Judged at the falling edge, on the state that the last rising edge left, so that the
  // unknown state before the first reset never reaches a check.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int link = 0; link < 3; link++)
        if (link_state[link] == WAITING && word_valid[link])
          assert (word_header[link]);
      if (token)
        assert (cluster_valid == 3'b000);
    end
  end

endmodule
