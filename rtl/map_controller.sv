// Fill counts, half swap and read port of one memory, placed beside its macro.
module map_controller #(
  parameter bit         SEED_LIST = 1'b0,   // layer-0 seed list, else a layer-1 or layer-2 map
  parameter logic [1:0] QUADRANT = 2'd0,
  localparam int        ADDRESS_WIDTH = SEED_LIST ? 7 : 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // WRITE STREAM
  input  logic                     stream_valid,
  input  logic                     stream_token,
  input  logic [23:0]              stream_word,        // phi[11:0], z[11:0]

  // SEQUENCER
  input  logic                     switch_half,
  output logic                     token_passed,
  output logic [7:0]               closed_count,       // seed lists only

  // PARTITION READ PORT
  input  logic                     read,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [31:0]              read_data,
  output logic                     read_valid,

  output logic                     dropped
);

  localparam int SLOT_WIDTH = SEED_LIST ? 7 : 2;
  localparam int COUNT_WIDTH = SLOT_WIDTH + 1;

  // WRITE INPUT REGISTERS
  logic        write_valid;
  logic        token;
  logic [23:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      token <= 1'b0;
    end else begin
      write_valid <= stream_valid && stream_word[23:22] == QUADRANT;
      token <= stream_token;
    end
  end

  always_ff @(posedge clk)
    word <= stream_word;

  // HALVES
  logic fill_half;
  logic read_half;
  logic switch_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      switch_now <= 1'b0;
    else
      switch_now <= switch_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      read_half <= 1'b1;
    end else begin
      if (token)
        fill_half <= !fill_half;
      if (switch_now)
        read_half <= !fill_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      token_passed <= 1'b0;
    else
      token_passed <= token;
  end

  // FILL
  logic [COUNT_WIDTH-1:0] fill_count;
  logic                   store;

  assign store = write_valid && !fill_count[COUNT_WIDTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= 1'b0;
    else
      dropped <= write_valid && fill_count[COUNT_WIDTH-1];
  end

  // READ ADDRESS REGISTER
  logic                     read_select_n;
  logic [ADDRESS_WIDTH-1:0] read_address_held;
  logic [COUNT_WIDTH-1:0]   read_count;
  logic                     present;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select_n <= 1'b1;
    else
      read_select_n <= !read;
  end

  always_ff @(posedge clk)
    read_address_held <= read_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      present <= 1'b0;
    else
      present <= !read_select_n && {1'b0, read_address_held[SLOT_WIDTH-1:0]} < read_count;
  end

  // WRITE PORT
  // The macro registers its own inputs, so the write goes straight from the input registers.
  logic write_select_n;

  assign write_select_n = !store;

  // CAPTURE
  logic [31:0] macro_data;
  logic [23:0] captured;
  logic [7:0]  unused_data;

  // The macro's data arrives after the falling edge, so nothing may sit between dout1 and this register.
  always_ff @(posedge clk)
    captured <= macro_data[23:0];

  // Bits 31 to 24 are always written as 0, so they are not captured or sent.
  assign read_data = {8'd0, captured};
  assign unused_data = macro_data[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= present;
  end

  // READ LATENCY CHECK
  // A shadow of the partition's reads: the macro samples a read of cycle c at the end of c + 1, and the
  // answer stands at the partition's inputs in cycle c + 3.
  logic [3:1]               check_read;
  logic [ADDRESS_WIDTH-1:0] check_address [3:1];
  logic [COUNT_WIDTH-1:0]   check_count;

  always_ff @(posedge clk) begin
    check_read <= rst_n ? {check_read[2:1], read} : 3'b000;
    check_address[1] <= read_address;
    check_address[2] <= check_address[1];
    check_address[3] <= check_address[2];
  end

  // Judged at the falling edge, on the state that the last rising edge left, so that the
  // unknown state before the first reset never reaches a check.
  always @(negedge clk) begin
    if (rst_n) begin
      if (check_read[1])
        assert (!read_select_n && read_address_held == check_address[1]);
      assert (read_valid == (check_read[3] && {1'b0, check_address[3][SLOT_WIDTH-1:0]} < check_count));
    end
  end

  // HALF CHECKS
  always @(negedge clk) begin
    if (rst_n) begin
      if (write_valid)
        assert (fill_half != read_half);
      if (switch_now)
        assert (fill_half == read_half);
    end
  end

  if (SEED_LIST) begin : seed_list

    // FILL COUNTS OF THE FILLING AND THE READ EVENT
    logic [7:0] filled;
    logic [7:0] readable;

    always_ff @(posedge clk) begin
      if (!rst_n || switch_now)
        filled <= 8'd0;
      else if (store)
        filled <= filled + 8'd1;
    end

    always_ff @(posedge clk)
      if (switch_now || !rst_n)
        readable <= filled;

    assign fill_count = filled;
    assign read_count = readable;
    assign check_count = readable;

    // The count stays until the read half switches, which is after the sequencer has taken it.
    assign closed_count = filled;

    sram_seed u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_select_n(write_select_n),
      .write_address ({fill_half, filled[6:0]}),
      .write_data    ({8'd0, word}),
      .read_select_n (read_select_n),
      .read_address  ({read_half, read_address_held}),
      .read_data     (macro_data)
    );

  end else begin : map

    // BIN OF THE WORD, 16 Z CELLS BY 4 PHI CELLS
    logic [5:0] bin;

    assign bin = {word[11:8], word[21:20]};

    // FILL COUNTS OF THE FILLING EVENT, 64 BINS OF 0 TO 4
    logic [2:0] filled [64];
    logic       fill_clk;

    clock_gate u_fill_gate (
      .clk      (clk),
      .enable   (store || switch_now || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      for (int index = 0; index < 64; index++) begin
        if (!rst_n || switch_now)
          filled[index] <= 3'd0;
        else if (store && bin == 6'(index))
          filled[index] <= fill_count + 3'd1;
      end
    end

    // FILL COUNTS OF THE READ EVENT
    // Copied when the read half switches. It needs no reset: two reset cycles copy the cleared fill counts.
    logic [2:0] readable [64];
    logic       read_clk;

    clock_gate u_read_gate (
      .clk      (clk),
      .enable   (switch_now || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk)
      readable <= filled;

    assign fill_count = filled[bin];
    assign read_count = readable[read_address_held[7:2]];
    assign check_count = readable[check_address[3][7:2]];
    assign closed_count = 8'd0;

    sram_map u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_select_n(write_select_n),
      .write_address ({fill_half, bin, fill_count[1:0]}),
      .write_data    ({8'd0, word}),
      .read_select_n (read_select_n),
      .read_address  ({read_half, read_address_held}),
      .read_data     (macro_data)
    );

  end

endmodule
