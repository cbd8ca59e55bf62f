// Cluster link port with a two-word buffer and the packet framing check.
module link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINK
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [31:0] link_data,
  input  logic        link_bop,
  input  logic        link_eop,

  // TO THE INGEST
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_header,          // first word of a packet
  output logic        word_end,             // last word of a packet, or an end marker
  output logic        word_cut,             // end marker of a packet cut short, without data

  output logic        frame_error
);

  // BUFFER
  typedef struct packed {
    logic        bop;
    logic        eop;
    logic [31:0] data;
  } entry_t;

  entry_t     entry [2];
  logic [1:0] count;
  logic       accept_ready;
  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign link_ready = accept_ready && !scan_en;
  assign push = link_valid && link_ready;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      accept_ready <= 1'b0;
    end else begin
      count <= count_next;
      accept_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      entry[0] <= (count == 2'd2) ? entry[1] : '{bop: link_bop, eop: link_eop, data: link_data};
    else if (push && count == 2'd0)
      entry[0] <= '{bop: link_bop, eop: link_eop, data: link_data};

    if (push && count_next == 2'd2)
      entry[1] <= '{bop: link_bop, eop: link_eop, data: link_data};
  end

  // FRAMING
  logic in_packet;
  logic head_valid;
  logic cut;
  logic stray;

  assign head_valid = count != 2'd0;

  // A header inside a packet first sends an end marker and stays in the buffer.
  assign cut = head_valid && entry[0].bop && in_packet;
  assign stray = head_valid && !entry[0].bop && !in_packet;

  assign word_valid = head_valid && !stray;
  assign word_data = entry[0].data;
  assign word_header = entry[0].bop && !in_packet;
  assign word_end = entry[0].eop || cut;
  assign word_cut = cut;

  assign pop = stray || (word_valid && word_ready && !cut);

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_packet <= 1'b0;
    else if (word_valid && word_ready)
      in_packet <= !cut && !entry[0].eop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_error <= 1'b0;
    else
      frame_error <= stray || (cut && word_ready);
  end

endmodule
