// Self-checking testbench of vsf_top against the reference model's generated cases.
module vsf_tb;

  // SIZES
  localparam int LINK_DEPTH = 16384;
  localparam int RECORD_DEPTH = 4096;
  localparam int STATUS_DEPTH = 64;
  localparam int CONFIG_DEPTH = 64;
  localparam int HEADERS = 1024;
  localparam int GROUPS = 256;
  localparam int CONFIGS = 16;

  // LIMITS
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int LINK_STALL_CYCLES = 20000;
  localparam int AXI_WAIT_CYCLES = 64;      // axi_clk cycles for a handshake
  localparam int ERRORS_SHOWN = 20;

  // THROUGHPUT
  // A full-window seed takes the engines' share of its 64 units, or the reads of the next
  // window if they take longer.
  localparam int ENGINE_CYCLES = (vsf_pkg::UNITS + vsf_pkg::ENGINES - 1) / vsf_pkg::ENGINES;
  localparam int WINDOW_READ_CYCLES = 20;   // 16 reads and the read latency
  localparam int SEED_INTERVAL_LIMIT = ENGINE_CYCLES > WINDOW_READ_CYCLES ? ENGINE_CYCLES : WINDOW_READ_CYCLES;

  // A header accepted this many cycles after a COMMIT handshake must see the commit. It
  // covers the pending copy and the ingest's own registers ahead of the opening.
  localparam int COMMIT_MARGIN = 4;

  // CASE FILE CODES
  localparam logic [1:0] KIND_WORD = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [31:0] NO_POLL = 32'hFFFF_FFFF;
  localparam logic [31:0] TRACKED = 32'hFFFF_FFFF;

  // REGISTERS
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_BEAM = 8'h10;
  localparam logic [7:0] ADDRESS_RATIO = 8'h14;
  localparam logic [7:0] ADDRESS_FIT = 8'h18;
  localparam logic [7:0] ADDRESS_CUTS = 8'h1C;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5653_4601;

  // VERTEX READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  // CLOCKS
  // The bench drives its inputs a quarter period after each rising edge of clk
  // (drive, and axi_drive after the rising edges of axi_clk) and samples the
  // outputs at the falling edge, so that no simulator's ordering of the events
  // of one time step can change what the design or the bench sees.
  real period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic drive = 1'b0;
  logic axi_drive = 1'b0;
  int unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.615;
    #(period_ns / 2.0 * 1ns);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 4.0 * 1ns);
      drive = 1'b1;
      axi_drive = axi_clk;
      #(period_ns / 4.0 * 1ns);
      clk = 1'b0;
      #(period_ns / 4.0 * 1ns);
      drive = 1'b0;
      axi_drive = 1'b0;
      #(period_ns / 4.0 * 1ns);
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic [2:0] link_valid = '0;
  logic [2:0][31:0] link_data = '0;
  logic [2:0] link_bop = '0;
  logic [2:0] link_eop = '0;
  wire [2:0] link_ready;

  wire vertex_valid;
  logic vertex_ready = 1'b0;
  wire [31:0] vertex_data;
  wire vertex_bop;
  wire vertex_eop;

  logic awvalid = 1'b0;
  wire awready;
  logic [7:0] awaddr = '0;
  logic [2:0] awprot = '0;
  logic wvalid = 1'b0;
  wire wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  wire bvalid;
  logic bready = 1'b0;
  wire [1:0] bresp;
  logic arvalid = 1'b0;
  wire arready;
  logic [7:0] araddr = '0;
  logic [2:0] arprot = '0;
  wire rvalid;
  logic rready = 1'b0;
  wire [31:0] rdata;
  wire [1:0] rresp;

  vsf_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .link0_valid  (link_valid[0]),
    .link0_ready  (link_ready[0]),
    .link0_data   (link_data[0]),
    .link0_bop    (link_bop[0]),
    .link0_eop    (link_eop[0]),
    .link1_valid  (link_valid[1]),
    .link1_ready  (link_ready[1]),
    .link1_data   (link_data[1]),
    .link1_bop    (link_bop[1]),
    .link1_eop    (link_eop[1]),
    .link2_valid  (link_valid[2]),
    .link2_ready  (link_ready[2]),
    .link2_data   (link_data[2]),
    .link2_bop    (link_bop[2]),
    .link2_eop    (link_eop[2]),
    .vertex_valid (vertex_valid),
    .vertex_ready (vertex_ready),
    .vertex_data  (vertex_data),
    .vertex_bop   (vertex_bop),
    .vertex_eop   (vertex_eop),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr (awaddr),
    .s_axi_awprot (awprot),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr (araddr),
    .s_axi_arprot (arprot),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp)
  );

  // OUTPUT SAMPLES
  logic [2:0] link_ready_s;
  logic awready_s;
  logic wready_s;
  logic bvalid_s;
  logic [1:0] bresp_s;
  logic arready_s;
  logic rvalid_s;
  logic [31:0] rdata_s;
  logic [1:0] rresp_s;
  logic vertex_valid_s;

  always @(negedge clk) begin
    link_ready_s <= link_ready;
    awready_s <= awready;
    wready_s <= wready;
    bvalid_s <= bvalid;
    bresp_s <= bresp;
    arready_s <= arready;
    rvalid_s <= rvalid;
    rdata_s <= rdata;
    rresp_s <= rresp;
    vertex_valid_s <= vertex_valid;
  end

  // RESULTS
  int errors = 0;

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
  endtask

  task automatic fatal(input string message);
    $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES)
      fatal("watchdog: the run did not end");

  // RANDOM NUMBERS
  // Own generators, so that each simulator draws the same sequence.
  logic [31:0] ready_random = 32'h1234_5678;
  logic [31:0] bench_random = 32'h9E37_79B9;

  function automatic logic [31:0] step_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    bench_random = step_random(bench_random);
    return bench_random % range;
  endfunction

  // CASE FILES
  string test_name;
  string case_name;
  int seed;

  logic [39:0] link_memory0 [LINK_DEPTH];
  logic [39:0] link_memory1 [LINK_DEPTH];
  logic [39:0] link_memory2 [LINK_DEPTH];
  logic [63:0] record_memory [RECORD_DEPTH];
  logic [31:0] status_memory [STATUS_DEPTH];
  logic [31:0] config_memory [CONFIG_DEPTH];

  int groups;
  int group_first [GROUPS];
  int group_records [GROUPS];

  function automatic logic [39:0] link_entry(input int link, input int index);
    case (link)
      0: return link_memory0[index];
      1: return link_memory1[index];
      default: return link_memory2[index];
    endcase
  endfunction

  task automatic load_cases();
    int index;
    int group;
    bit ended;
    logic [39:0] entry;

    $readmemh({"tests/cases/", case_name, "_link0.hex"}, link_memory0);
    $readmemh({"tests/cases/", case_name, "_link1.hex"}, link_memory1);
    $readmemh({"tests/cases/", case_name, "_link2.hex"}, link_memory2);
    $readmemh({"tests/cases/", case_name, "_vertex.hex"}, record_memory);
    $readmemh({"tests/cases/", case_name, "_status.hex"}, status_memory);
    $readmemh({"tests/cases/", case_name, "_config.hex"}, config_memory);

    for (int link = 0; link < 3; link++) begin
      ended = 0;
      for (index = 0; index < LINK_DEPTH && !ended; index++) begin
        entry = link_entry(link, index);
        if (entry[35:34] === KIND_END)
          ended = 1;
      end
      if (!ended)
        fatal($sformatf("link %0d case file of %s is missing or has no end", link, case_name));
    end

    groups = 0;
    index = 0;
    while (1) begin
      if (index >= RECORD_DEPTH || $isunknown(record_memory[index]))
        fatal($sformatf("vertex case file of %s is missing or has no end", case_name));
      group = int'(record_memory[index][63:48]);
      if (group == 'hFFFF)
        break;
      if (group == groups) begin
        group_first[groups] = index;
        group_records[groups] = 0;
        groups = groups + 1;
      end else if (group != groups - 1) begin
        fatal("vertex case file out of order");
      end
      group_records[groups - 1] = group_records[groups - 1] + 1;
      index = index + 8;
    end

    if ($isunknown(config_memory[0]) || config_memory[0] == 0 || config_memory[1] !== 32'h800)
      fatal($sformatf("configuration case file of %s is missing", case_name));
    if ($isunknown(status_memory[0]) || status_memory[0] == 0)
      fatal($sformatf("status case file of %s is missing", case_name));
  endtask

  // CONFIGURATION BOOKKEEPING
  int unsigned commit_cycle [CONFIGS];
  bit commit_seen [CONFIGS];
  int committed_config = 0;
  int config_floor = 0;
  int config_ceiling [GROUPS];
  int unsigned core_reset_end = 0;
  int poll_group_base = 0;

  // LINK DRIVERS
  int link_syncs [3] = '{0, 0, 0};
  logic [31:0] sync_value [3];
  int release_point = 0;
  int bop_count [3] = '{0, 0, 0};
  int unsigned header_cycle [3][HEADERS];
  int words_accepted [3] = '{0, 0, 0};
  bit link_done [3] = '{0, 0, 0};

  task automatic drive_link(input int link);
    logic [39:0] entry;
    int index;
    int waited;

    index = 0;
    while (1) begin
      entry = link_entry(link, index);
      index = index + 1;

      case (entry[35:34])
        KIND_END: begin
          link_done[link] = 1;
          return;
        end

        KIND_SYNC: begin
          link_syncs[link] = link_syncs[link] + 1;
          sync_value[link] = entry[31:0];
          wait (release_point >= link_syncs[link]);
        end

        KIND_WORD: begin
          repeat (int'(entry[39:36])) @(posedge drive);
          link_valid[link] = 1'b1;
          link_data[link] = entry[31:0];
          link_bop[link] = entry[33];
          link_eop[link] = entry[32];

          waited = 0;
          do begin
            @(posedge drive);
            waited = waited + 1;
            if (waited > LINK_STALL_CYCLES)
              fatal($sformatf("link %0d word %0d not taken", link, index - 1));
          end while (link_ready_s[link] !== 1'b1);

          if (entry[33]) begin
            if (bop_count[link] < HEADERS)
              header_cycle[link][bop_count[link]] = cycle;
            bop_count[link] = bop_count[link] + 1;
          end
          words_accepted[link] = words_accepted[link] + 1;
          link_valid[link] = 1'b0;
        end

        default:
          fatal($sformatf("link %0d case entry %0d unreadable", link, index - 1));
      endcase
    end
  endtask

  task automatic start_links();
    fork
      drive_link(0);
      drive_link(1);
      drive_link(2);
    join_none
  endtask

  task automatic release_links(input int point);
    release_point = point;
  endtask

  // VERTEX CHECKER
  int next_group = 0;
  int word_count = 0;
  logic [33:0] packet_words [5];
  int unsigned group_cycle [GROUPS];
  int group_config [GROUPS];
  int unsigned tracked_seeds = 0;
  int unsigned tracked_clusters = 0;
  int unsigned tracked_triplets = 0;
  int ready_mode = READY_ALWAYS;
  bit hold_ready = 0;
  int cut_group = -1;
  int cut_words = 0;
  bit stalled = 0;
  logic [33:0] stalled_word;
  int unsigned packet_start;

  function automatic int unsigned header_time(input int group);
    logic [63:0] first;
    int unsigned latest;
    int index [3];

    first = record_memory[group_first[group]];
    index[0] = int'(first[39:30]);
    index[1] = int'(first[29:20]);
    index[2] = int'(first[19:10]);
    latest = 0;
    for (int link = 0; link < 3; link++)
      if (index[link] < bop_count[link] && header_cycle[link][index[link]] > latest)
        latest = header_cycle[link][index[link]];
    return latest;
  endfunction

  // the newest configuration committed well before all of the event's headers
  function automatic int required_config(input int group);
    int unsigned latest;
    int result;

    latest = header_time(group);
    result = 0;
    for (int id = 0; id < CONFIGS; id++)
      if (commit_seen[id] && commit_cycle[id] >= core_reset_end && commit_cycle[id] + COMMIT_MARGIN < latest)
        result = id;
    return result;
  endfunction

  function automatic string packet_text(input logic [33:0] words [5]);
    string text;
    text = "";
    for (int index = 0; index < 5; index++)
      text = {text, $sformatf(" %s%s%08h", words[index][33] ? "b" : "", words[index][32] ? "e" : "", words[index][31:0])};
    return text;
  endfunction

  task automatic check_packet();
    int lowest;
    int highest;
    int record;
    int found;
    int id;
    logic [33:0] expected [5];
    bit same;

    if (next_group >= groups) begin
      report_error($sformatf("vertex packet beyond the %0d expected:%s", groups, packet_text(packet_words)));
      return;
    end

    lowest = required_config(next_group);
    if (config_floor > lowest)
      lowest = config_floor;
    highest = committed_config;
    if (config_ceiling[next_group] < highest)
      highest = config_ceiling[next_group];

    found = -1;
    for (int alternative = 0; alternative < group_records[next_group] && found < 0; alternative++) begin
      record = group_first[next_group] + 8 * alternative;
      id = int'(record_memory[record][47:40]);
      if (id < lowest || id > highest)
        continue;
      same = 1;
      for (int index = 0; index < 5; index++)
        if (packet_words[index] !== record_memory[record + 3 + index][33:0])
          same = 0;
      if (same)
        found = record;
    end

    if (found < 0) begin
      record = group_first[next_group];
      for (int index = 0; index < 5; index++)
        expected[index] = record_memory[record + 3 + index][33:0];
      report_error($sformatf("vertex packet %0d (event %04h) matches no configuration from %0d to %0d; got%s, configuration %0d gives%s",
                      next_group, record_memory[record + 2][47:32], lowest, highest, packet_text(packet_words),
                      int'(record_memory[record][47:40]), packet_text(expected)));
      group_config[next_group] = -1;
    end else begin
      id = int'(record_memory[found][47:40]);
      config_floor = id;
      group_config[next_group] = id;
      tracked_seeds = tracked_seeds + record_memory[found + 1][63:32];
      tracked_clusters = tracked_clusters + record_memory[found + 1][31:0];
      tracked_triplets = tracked_triplets + record_memory[found + 2][31:0];
    end

    group_cycle[next_group] = packet_start;
    next_group = next_group + 1;
  endtask

  task automatic take_word(input logic [33:0] word);
    if (word_count == 0) begin
      packet_start = cycle + 1;
      if (!word[33])
        report_error($sformatf("vertex packet starts without bop: %09h", word));
    end else if (word[33]) begin
      report_error($sformatf("vertex bop inside a packet after %0d words", word_count));
    end
    if (word[32] && word_count != 4)
      report_error($sformatf("vertex eop on word %0d of a packet", word_count));
    if (!word[32] && word_count == 4)
      report_error("vertex packet of five words without eop");

    packet_words[word_count] = word;
    word_count = word_count + 1;
    if (word_count == 5) begin
      check_packet();
      word_count = 0;
    end
    if (cut_group == next_group && cut_words == word_count)
      hold_ready = 1;
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      stalled = 0;
    end else begin
      if ($isunknown(vertex_valid))
        report_error("vertex_valid unknown");
      if (stalled && (vertex_valid !== 1'b1 || {vertex_bop, vertex_eop, vertex_data} !== stalled_word))
        report_error("vertex word changed while vertex_ready was low");
      if (vertex_valid === 1'b1 && vertex_ready === 1'b1)
        take_word({vertex_bop, vertex_eop, vertex_data});
      stalled = vertex_valid === 1'b1 && vertex_ready !== 1'b1;
      stalled_word = {vertex_bop, vertex_eop, vertex_data};
    end
  end

  always @(posedge drive) begin
    if (hold_ready || (cut_group == next_group && cut_words == 0)) begin
      vertex_ready = 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      ready_random = step_random(ready_random);
      vertex_ready = ready_random[7:0] < 8'd170;
    end else begin
      vertex_ready = 1'b1;
    end
  end

  // the vertex checker's state after a core reset: the packet in flight is cut short
  task automatic vertex_after_reset(input int group);
    next_group = group;
    word_count = 0;
    cut_group = -1;
    hold_ready = 0;
    config_floor = 0;
    committed_config = 0;
    poll_group_base = group;
    tracked_seeds = 0;
    tracked_clusters = 0;
    tracked_triplets = 0;
  endtask

  // PROTOCOL MONITORS
  logic core_reset_before = 1'b1;
  logic core_reset_earlier = 1'b1;
  logic axi_reset_before = 1'b1;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [33:0] last_read;
  bit monitor_quiet = 0;

  always @(negedge clk) begin
    // every handshake output is low while scan_en is high
    if (scan_en === 1'b1) begin
      if (link_ready !== 3'b000 || vertex_valid !== 1'b0)
        report_error($sformatf("scan_en high but link ready %b, vertex_valid %b", link_ready, vertex_valid));
      if ({awready, wready, bvalid, arready, rvalid} !== 5'b00000)
        report_error($sformatf("scan_en high but AXI awready, wready, bvalid, arready, rvalid %b",
                        {awready, wready, bvalid, arready, rvalid}));
    end

    // link ready and vertex_valid are low from the second edge that samples the core reset
    // until the logic leaves reset, one edge after rst_n is sampled high
    if (((rst_n === 1'b0 && core_reset_before === 1'b0 && core_reset_earlier === 1'b0)
         || (rst_n === 1'b1 && core_reset_before === 1'b0))
        && (link_ready !== 3'b000 || vertex_valid !== 1'b0))
      report_error($sformatf("core reset but link ready %b, vertex_valid %b", link_ready, vertex_valid));
    if (rst_n === 1'b1 && scan_en === 1'b0 && $isunknown(link_ready))
      report_error("link ready unknown");
    core_reset_earlier <= core_reset_before;
    core_reset_before <= rst_n;

    if (axi_clk == 1'b0) begin
      // the AXI outputs are idle once the slave has seen its reset
      if (axi_rst_n === 1'b0 && axi_reset_before === 1'b0 && {awready, wready, bvalid, arready, rvalid} !== 5'b00000)
        report_error($sformatf("AXI reset but awready, wready, bvalid, arready, rvalid %b", {awready, wready, bvalid, arready, rvalid}));
      axi_reset_before <= axi_rst_n;

      if (axi_rst_n === 1'b1 && scan_en === 1'b0 && !monitor_quiet) begin
        if ($isunknown({awready, wready, bvalid, arready, rvalid}))
          report_error("AXI handshake output unknown");
        if ((awvalid && awready) !== (wvalid && wready))
          report_error("AXI write address and data taken in different cycles");
        if (awvalid && awready && wvalid && wready && awaddr[7:2] == ADDRESS_COMMIT[7:2] && rst_n !== 1'b1)
          report_error("COMMIT write accepted while the core is in reset");
        if (last_bvalid && !last_bready && bvalid !== 1'b1)
          report_error("bvalid fell before bready");
        if (last_rvalid && !last_rready && (rvalid !== 1'b1 || {rresp, rdata} !== last_read))
          report_error("read data changed before rready");
        if (bvalid === 1'b1 && bresp !== 2'b00)
          report_error($sformatf("write response %b", bresp));
        if (rvalid === 1'b1 && rresp !== 2'b00)
          report_error($sformatf("read response %b", rresp));
      end
      last_bvalid <= bvalid === 1'b1 && axi_rst_n === 1'b1 && scan_en === 1'b0;
      last_bready <= bready;
      last_rvalid <= rvalid === 1'b1 && axi_rst_n === 1'b1 && scan_en === 1'b0;
      last_rready <= rready;
      last_read <= {rresp, rdata};
    end
  end

  // AXI MASTER
  int unsigned write_cycle;
  int unsigned read_cycle;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int response_wait = -2, input bit aligned = 0);
    int waited;
    int wait_cycles;

    wait_cycles = response_wait == -2 ? int'(draw(4)) - 1 : response_wait;
    if (!aligned)
      @(posedge axi_drive);
    awvalid = 1'b1;
    awaddr = address;
    awprot = 3'(draw(8));
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;

    waited = 0;
    do begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal($sformatf("AXI write to %02h not accepted", address));
    end while (!(awready_s === 1'b1 && wready_s === 1'b1));
    write_cycle = cycle;
    awvalid = 1'b0;
    wvalid = 1'b0;

    if (wait_cycles < 0)
      bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal($sformatf("no write response for %02h", address));
    end while (bvalid_s !== 1'b1);

    if (wait_cycles >= 0) begin
      repeat (wait_cycles) @(posedge axi_drive);
      bready = 1'b1;
      @(posedge axi_drive);
      if (bvalid_s !== 1'b1)
        report_error("bvalid fell before bready");
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int response_wait = -2,
                          input bit aligned = 0);
    int waited;
    int wait_cycles;

    wait_cycles = response_wait == -2 ? int'(draw(4)) - 1 : response_wait;
    if (!aligned)
      @(posedge axi_drive);
    arvalid = 1'b1;
    araddr = address;
    arprot = 3'(draw(8));

    waited = 0;
    do begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal($sformatf("AXI read of %02h not accepted", address));
    end while (arready_s !== 1'b1);
    read_cycle = cycle;
    arvalid = 1'b0;

    if (wait_cycles < 0)
      rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal($sformatf("no read data for %02h", address));
    end while (rvalid_s !== 1'b1);

    if (wait_cycles >= 0) begin
      repeat (wait_cycles) @(posedge axi_drive);
      rready = 1'b1;
      @(posedge axi_drive);
      if (rvalid_s !== 1'b1)
        report_error("rvalid fell before rready");
    end
    data = rdata_s;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic logic [31:0] config_word(input int id, input int index);
    return config_memory[1 + 4 * id + index];
  endfunction

  task automatic write_shadow(input int id, input int spacing = 0);
    for (int index = 0; index < 4; index++) begin
      axi_write(ADDRESS_BEAM + 8'(4 * index), config_word(id, index));
      repeat (spacing == 0 ? 0 : int'(draw(spacing))) @(posedge axi_drive);
    end
  endtask

  // COMMIT alone, for a shadow set written beforehand
  task automatic commit_only(input int id);
    axi_write(ADDRESS_COMMIT, 32'h1);
    commit_cycle[id] = write_cycle;
    commit_seen[id] = 1;
    committed_config = id;
  endtask

  task automatic commit(input int id);
    write_shadow(id);
    commit_only(id);
  endtask

  // STATUS
  task automatic check_counters(input int checkpoint);
    logic [31:0] value;
    logic [31:0] expected;
    string names [6];

    names = '{"EVENTS", "SEEDS_DROPPED", "CLUSTERS_DROPPED", "FRAME_ERRORS", "MISMATCHES", "TRIPLETS_DROPPED"};
    if (checkpoint >= int'(status_memory[0]))
      fatal($sformatf("no counter checkpoint %0d", checkpoint));
    for (int index = 0; index < 6; index++) begin
      expected = status_memory[1 + 6 * checkpoint + index];
      if (expected == TRACKED)
        expected = index == 1 ? tracked_seeds : index == 2 ? tracked_clusters : tracked_triplets;
      axi_read(ADDRESS_EVENTS + 8'(4 * index), value);
      if (value !== expected)
        report_error($sformatf("checkpoint %0d: %s reads %0d, expected %0d", checkpoint, names[index], value, expected));
    end
  endtask

  task automatic wait_groups(input int count, input int limit = 60000);
    int waited;
    waited = 0;
    while (next_group < count) begin
      @(posedge drive);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("%0d of %0d vertex packets after %0d cycles", next_group, count, limit));
    end
  endtask

  task automatic wait_sync(input int point, input int limit = 60000);
    int waited;
    logic [31:0] opened;

    waited = 0;
    while (!(link_syncs[0] == point && link_syncs[1] == point && link_syncs[2] == point)) begin
      @(posedge drive);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("links did not reach point %0d: %0d %0d %0d", point, link_syncs[0], link_syncs[1], link_syncs[2]));
    end

    if (sync_value[0] != NO_POLL) begin
      waited = 0;
      do begin
        axi_read(ADDRESS_EVENTS, opened, -1);
        waited = waited + 1;
        if (waited > limit / 8)
          fatal($sformatf("EVENTS stays at %0d, expected %0d at point %0d", opened, sync_value[0], point));
      end while (opened != sync_value[0]);

      // events opened by now cannot take a later commit
      for (int group = poll_group_base; group < poll_group_base + int'(opened) && group < GROUPS; group++)
        if (config_ceiling[group] > committed_config)
          config_ceiling[group] = committed_config;
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge drive);
  endtask

  // RUN START AND END
  task automatic start_run();
    for (int group = 0; group < GROUPS; group++)
      config_ceiling[group] = CONFIGS;
    for (int id = 0; id < CONFIGS; id++)
      commit_seen[id] = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (6) @(posedge axi_drive);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_end = cycle;
    repeat (4) @(posedge drive);
  endtask

  task automatic end_run(input int checkpoint);
    wait_groups(groups);
    wait_clocks(64);
    check_counters(checkpoint);
    wait_clocks(64);
    if (word_count != 0)
      report_error($sformatf("a vertex packet stopped after %0d words", word_count));
    for (int link = 0; link < 3; link++)
      if (!link_done[link])
        report_error($sformatf("link %0d did not send all of its words", link));
    for (int group = 0; group < groups; group++)
      if (group_records[group] > 1)
        $display("event %0d took configuration %0d", group, group_config[group]);
    $display("%0d vertex packets checked, link words %0d %0d %0d, %0d cycles", next_group, words_accepted[0],
             words_accepted[1], words_accepted[2], cycle);
    finish_run();
  endtask

  // RUNS
  task automatic run_workload();
    int unsigned long_events;
    int unsigned short_events;

    ready_mode = READY_ALWAYS;
    start_run();
    start_links();
    wait_groups(groups);

    // events of 128 seeds, then of 64 seeds, in quadrant 0: the difference of their
    // spacing is 64 seed intervals, since the overhead of an event cancels
    long_events = group_cycle[2] - group_cycle[0];
    short_events = group_cycle[5] - group_cycle[3];
    $display("event spacing in cycles: %0d %0d %0d %0d %0d", group_cycle[1] - group_cycle[0],
             group_cycle[2] - group_cycle[1], group_cycle[3] - group_cycle[2], group_cycle[4] - group_cycle[3],
             group_cycle[5] - group_cycle[4]);
    if (long_events <= short_events)
      report_error("events of 128 seeds are not slower than events of 64");
    else if ((long_events - short_events) % 128 == 0)
      $display("FIGURE seed_interval_cycles %0d", (long_events - short_events) / 128);
    else
      $display("FIGURE seed_interval_cycles %0.2f", real'(long_events - short_events) / 128.0);

    // stated seed interval
    if (long_events - short_events > 128 * SEED_INTERVAL_LIMIT)
      report_error($sformatf("a full-window seed takes %0.2f cycles, more than %0d",
                      real'(long_events - short_events) / 128.0, SEED_INTERVAL_LIMIT));
    end_run(0);
  endtask

  task automatic run_random();
    ready_mode = READY_RANDOM;
    start_run();
    commit(1);
    start_links();
    end_run(0);
  endtask

  task automatic run_framing();
    ready_mode = READY_RANDOM;
    start_run();
    start_links();
    end_run(0);
  endtask

  task automatic run_overflow();
    ready_mode = READY_RANDOM;
    start_run();
    start_links();
    for (int point = 1; point < int'(config_memory[0]); point++) begin
      wait_sync(point);
      commit(point);
      release_links(point);
    end
    end_run(0);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] expected;
    bit commit_done;
    bit read_done;
    int expected_groups;

    ready_mode = READY_RANDOM;
    start_run();
    commit(1);
    cut_group = 1;
    cut_words = 2;
    start_links();

    // event 1 is out, event 2 stops after two words
    wait_sync(1);
    wait_groups(1);
    while (!hold_ready)
      @(posedge drive);
    check_counters(0);

    // four full quadrants are read when the reset comes, with the links at three places
    release_links(1);
    wait_sync(2);
    wait_clocks(1200);
    if (next_group != 1 || word_count != 2)
      report_error("a vertex packet came out of the event in flight");

    @(posedge axi_drive);
    rst_n = 1'b0;
    vertex_after_reset(2);
    hold_ready = 1;
    wait_clocks(4);

    // the AXI side works during the core reset
    expect_read(ADDRESS_STATUS, 32'h1, "STATUS in core reset");
    for (int index = 0; index < 6; index++)
      expect_read(ADDRESS_EVENTS + 8'(4 * index), 32'h0, "counter in core reset");
    write_shadow(2);

    // a COMMIT offered during the reset waits for its end
    commit_done = 0;
    fork
      begin
        commit_only(2);
        commit_done = 1;
      end
    join_none
    repeat (12) @(posedge axi_drive);
    if (commit_done)
      report_error("COMMIT accepted during the core reset");

    // a link word and the COMMIT are offered in the first cycle after the reset
    rst_n = 1'b1;
    core_reset_end = cycle;
    hold_ready = 0;
    release_links(2);
    axi_read(ADDRESS_STATUS, value, -1, 1);
    wait (commit_done);
    if (commit_cycle[2] <= core_reset_end)
      report_error("COMMIT accepted before the core reset ended");

    // a read accepted with the COMMIT returns STATUS from before it
    expected = {30'd0, commit_cycle[2] < read_cycle, read_cycle <= core_reset_end + 1};
    if (value !== expected)
      report_error($sformatf("STATUS in the first cycle after the core reset reads %08h, expected %08h", value, expected));
    wait_clocks(4);
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after the core reset, with the commit pending");

    // every packet of the events after the reset is out before the next stretch
    wait_sync(3);
    expected_groups = poll_group_base + int'(sync_value[0]);
    wait_groups(expected_groups);
    check_counters(1);
    release_links(3);

    // a reset of two cycles while the engines work on an event, and a link word and a STATUS
    // read in the first cycle after it
    wait_sync(4);
    wait_clocks(300);
    if (word_count != 0 || next_group != expected_groups)
      report_error("a vertex packet came out of the event in flight");

    // The read is offered at an AXI edge and accepted two AXI edges later, which is the first
    // edge that samples rst_n high. The logic is still in reset at that edge, so core_reset reads 1.
    @(posedge axi_drive);
    read_done = 0;
    fork
      begin
        axi_read(ADDRESS_STATUS, value, -1, 1);
        read_done = 1;
      end
    join_none
    @(posedge drive);
    rst_n = 1'b0;
    wait_clocks(2);
    rst_n = 1'b1;
    core_reset_end = cycle;
    vertex_after_reset(expected_groups);
    release_links(4);
    wait (read_done);
    if (read_cycle != core_reset_end + 1)
      report_error($sformatf("STATUS read accepted at cycle %0d, expected at %0d, the first edge that samples rst_n high",
                      read_cycle, core_reset_end + 1));
    if (value !== 32'h1)
      report_error($sformatf("STATUS at the first edge that samples rst_n high reads %08h, expected 1", value));
    end_run(2);
  endtask

  task automatic axi_reset_pulse();
    @(posedge axi_drive);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_drive);
    axi_rst_n = 1'b1;
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;

    ready_mode = READY_RANDOM;
    start_run();
    commit(1);
    start_links();

    // a commit is pending and half of a new set written when the reset comes
    wait_sync(1);
    commit(2);
    axi_write(ADDRESS_BEAM, 32'h0000_0123);
    axi_write(ADDRESS_RATIO, 32'h0123_0321);
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS with a commit pending");
    axi_reset_pulse();

    // a read in the first cycle after the reset
    axi_read(ADDRESS_BEAM, value, -1, 1);
    if (value !== 32'h0000_0800)
      report_error($sformatf("BEAM reads %08h after the AXI reset", value));
    expect_read(ADDRESS_RATIO, 32'h0300_0200, "RATIO after the AXI reset");
    expect_read(ADDRESS_FIT, 32'h0100_0100, "FIT after the AXI reset");
    expect_read(ADDRESS_CUTS, 32'h0000_1010, "CUTS after the AXI reset");
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after the AXI reset");
    release_links(1);

    // a second reset while the links carry clusters, then a write in its first cycle
    wait_clocks(60);
    axi_reset_pulse();
    axi_write(ADDRESS_BEAM, 32'h0000_0456, 4'hF, -1, 1);
    expect_read(ADDRESS_BEAM, 32'h0000_0456, "BEAM written after the AXI reset");
    end_run(0);
  endtask

  // shadow register model of the axi run
  logic [31:0] shadow [4];
  localparam logic [31:0] SHADOW_MASK [4] = '{32'h0000_0FFF, 32'h03FF_03FF, 32'h03FF_03FF, 32'h00FF_FFFF};
  localparam logic [31:0] SHADOW_RESET [4] = '{32'h0000_0800, 32'h0300_0200, 32'h0100_0100, 32'h0000_1010};

  function automatic logic [31:0] expected_register(input logic [7:0] address);
    case (address & 8'hFC)
      ADDRESS_ID: return ID_VALUE;
      8'h10, 8'h14, 8'h18, 8'h1C: return shadow[address[3:2]];
      default: return 32'h0;
    endcase
  endfunction

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    int index;
    axi_write(address, data, strobe);
    if (address[7:4] == 4'h1) begin
      index = int'(address[3:2]);
      bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      shadow[index] = ((shadow[index] & ~bytes) | (data & bytes)) & SHADOW_MASK[index];
    end
  endtask

  task automatic check_all_registers(input string what);
    for (int address = 0; address < 8'h40; address += 4)
      expect_read(8'(address), expected_register(8'(address)), what);
    expect_read(8'h40, 32'h0, what);
    expect_read(8'h7C, 32'h0, what);
    expect_read(8'hFC, 32'h0, what);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [3:0] strobes [8];
    int waited;
    int read_edge;
    int write_edge;

    ready_mode = READY_RANDOM;
    start_run();
    foreach (shadow[index])
      shadow[index] = SHADOW_RESET[index];

    // reset values, then every bit of the shadow registers
    check_all_registers("reset value");
    for (int index = 0; index < 4; index++)
      shadow_write(8'h10 + 8'(4 * index), 32'hFFFF_FFFF, 4'hF);
    check_all_registers("all ones written");
    for (int index = 0; index < 4; index++)
      shadow_write(8'h10 + 8'(4 * index), 32'h0, 4'hF);
    check_all_registers("zeros written");

    // byte strobes
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h5, 4'hA};
    for (int index = 0; index < 4; index++)
      foreach (strobes[step]) begin
        shadow_write(8'h10 + 8'(4 * index), draw(32'hFFFF_FFFF), strobes[step]);
        expect_read(8'h10 + 8'(4 * index), shadow[index], "byte strobe write");
      end

    // read-only and unmapped writes are ignored, and so are address bits 1 and 0
    for (int address = 0; address < 8'h40; address += 4)
      if (address != 8 && (address < 16 || address > 28))
        shadow_write(8'(address), 32'hFFFF_FFFF, 4'hF);
    shadow_write(8'h40, 32'hFFFF_FFFF, 4'hF);
    shadow_write(8'hFC, 32'hFFFF_FFFF, 4'hF);
    shadow_write(8'h13, 32'h0000_0ABC, 4'hF);
    expect_read(8'h11, 32'h0000_0ABC, "BEAM through address bits 1 and 0");
    check_all_registers("after read-only and unmapped writes");

    // COMMIT with bit 0 clear, or without its byte, commits nothing
    axi_write(ADDRESS_COMMIT, 32'h0000_0000);
    axi_write(ADDRESS_COMMIT, 32'h0000_0001, 4'hE);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after COMMIT writes that commit nothing");

    // a read and a write of one register in one cycle: the read returns the old value
    old_value = shadow[2];
    @(posedge axi_drive);
    arvalid = 1'b1;
    araddr = ADDRESS_FIT;
    awvalid = 1'b1;
    awaddr = ADDRESS_FIT;
    wvalid = 1'b1;
    wdata = 32'h0155_02AA;
    wstrb = 4'hF;
    rready = 1'b1;
    bready = 1'b1;
    read_edge = 0;
    write_edge = 0;
    waited = 0;
    while (read_edge == 0 || write_edge == 0) begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal("a read and a write offered together are not accepted");
      if (read_edge == 0 && arready_s === 1'b1) begin
        read_edge = waited;
        arvalid = 1'b0;
      end
      if (write_edge == 0 && awready_s === 1'b1 && wready_s === 1'b1) begin
        write_edge = waited;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    end
    if (read_edge != write_edge)
      report_error("a read and a write offered together are accepted in different cycles");
    read_edge = 0;
    write_edge = 0;
    waited = 0;
    while (read_edge == 0 || write_edge == 0) begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal("no responses to a read and a write offered together");
      if (read_edge == 0 && rvalid_s === 1'b1) begin
        read_edge = waited;
        value = rdata_s;
        rready = 1'b0;
      end
      if (write_edge == 0 && bvalid_s === 1'b1) begin
        write_edge = waited;
        bready = 1'b0;
      end
    end
    if (value !== old_value)
      report_error($sformatf("read beside a write returns %08h, expected the old %08h", value, old_value));
    shadow[2] = 32'h0155_02AA & SHADOW_MASK[2];
    expect_read(ADDRESS_FIT, shadow[2], "FIT after the write beside a read");

    // a second write offered while the first one's response is held is not accepted
    @(posedge axi_drive);
    awvalid = 1'b1;
    awaddr = ADDRESS_CUTS;
    wvalid = 1'b1;
    wdata = 32'h0000_3344;
    wstrb = 4'hF;
    do
      @(posedge axi_drive);
    while (!(awready_s === 1'b1 && wready_s === 1'b1));
    wdata = 32'h0000_5566;
    repeat (6) begin
      @(posedge axi_drive);
      if (awready_s === 1'b1 || wready_s === 1'b1)
        report_error("write accepted while a write response waits");
    end
    if (bvalid_s !== 1'b1)
      report_error("no write response while bready is low");
    expect_read(ADDRESS_CUTS, 32'h0000_3344, "CUTS while its write response waits");
    bready = 1'b1;
    @(posedge axi_drive);
    waited = 0;
    while (!(awready_s === 1'b1 && wready_s === 1'b1)) begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal("second write not accepted after the response");
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    do
      @(posedge axi_drive);
    while (bvalid_s !== 1'b1);
    bready = 1'b0;
    shadow[3] = 32'h0000_5566;

    // a second read offered while the first one's data is held is not accepted
    @(posedge axi_drive);
    arvalid = 1'b1;
    araddr = ADDRESS_CUTS;
    do
      @(posedge axi_drive);
    while (arready_s !== 1'b1);
    araddr = ADDRESS_ID;
    repeat (6) begin
      @(posedge axi_drive);
      if (arready_s === 1'b1)
        report_error("read accepted while read data waits");
    end
    rready = 1'b1;
    @(posedge axi_drive);
    if (rvalid_s !== 1'b1 || rdata_s !== shadow[3])
      report_error($sformatf("held read data %08h, expected %08h", rdata_s, shadow[3]));
    waited = 0;
    while (arready_s !== 1'b1) begin
      @(posedge axi_drive);
      waited = waited + 1;
      if (waited > AXI_WAIT_CYCLES)
        fatal("second read not accepted after the data");
    end
    arvalid = 1'b0;
    do
      @(posedge axi_drive);
    while (rvalid_s !== 1'b1);
    if (rdata_s !== ID_VALUE)
      report_error($sformatf("ID reads %08h after a held read", rdata_s));
    rready = 1'b0;

    // an event with the defaults, then one set written byte by byte and committed
    start_links();
    wait_sync(1);
    for (int index = 0; index < 4; index++)
      for (int part = 0; part < 4; part++)
        axi_write(ADDRESS_BEAM + 8'(4 * index), config_word(1, index), 4'(1 << part));
    commit_only(1);
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after COMMIT");
    release_links(1);
    wait_groups(groups);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after the committed set took effect");
    end_run(0);
  endtask

  task automatic run_config();
    ready_mode = READY_RANDOM;
    start_run();
    commit(1);
    start_links();

    // a set written with gaps and committed in mid-traffic
    while (bop_count[0] < 3)
      @(posedge drive);
    write_shadow(2, 3);
    commit_only(2);

    // a commit, then half of the next set, which must not reach an event
    while (bop_count[0] < 6)
      @(posedge drive);
    commit(3);
    axi_write(ADDRESS_BEAM, config_word(4, 0));
    axi_write(ADDRESS_CUTS, config_word(4, 3));

    // two commits before the next event: the later one applies
    wait_sync(1);
    commit(4);
    commit(5);
    release_links(1);
    end_run(0);
  endtask

  task automatic run_halves();
    ready_mode = READY_RANDOM;
    start_run();
    commit(1);
    write_shadow(2);
    start_links();

    // commit between two events that follow each other on the links
    while (bop_count[0] < 5)
      @(posedge drive);
    commit_only(2);
    end_run(0);
  endtask

  task automatic run_scan();
    int waited;

    ready_mode = READY_ALWAYS;
    start_run();
    cut_group = 1;
    cut_words = 0;
    start_links();
    wait_sync(1);
    wait_groups(1);
    waited = 0;
    while (vertex_valid !== 1'b1) begin
      @(posedge drive);
      waited = waited + 1;
      if (waited > 20000)
        fatal("the second vertex packet is not offered");
    end
    check_counters(0);

    // a write response and read data wait when scan_en rises
    @(posedge axi_drive);
    awvalid = 1'b1;
    awaddr = ADDRESS_BEAM;
    wvalid = 1'b1;
    wdata = 32'h321;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = ADDRESS_ID;
    do
      @(posedge axi_drive);
    while (!(awready_s === 1'b1 && wready_s === 1'b1));
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!(bvalid_s === 1'b1 && rvalid_s === 1'b1)) begin
      @(posedge axi_drive);
      if (arready_s === 1'b1)
        arvalid = 1'b0;
    end
    arvalid = 1'b0;

    // every handshake output stays low with scan_en high, whatever is offered
    @(posedge axi_drive);
    scan_en = 1'b1;
    monitor_quiet = 1;
    @(posedge drive);
    link_valid = 3'b111;
    link_bop = 3'b111;
    link_eop = 3'b000;
    link_data = {32'h0E09, 32'h0E09, 32'h0E09};
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    cut_group = -1;
    hold_ready = 0;
    ready_mode = READY_ALWAYS;
    wait_clocks(40);

    // both resets follow before normal traffic
    @(posedge axi_drive);
    scan_en = 1'b0;
    link_valid = 3'b000;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    hold_ready = 1;
    repeat (4) @(posedge axi_drive);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_end = cycle;
    vertex_after_reset(2);
    ready_mode = READY_RANDOM;
    monitor_quiet = 0;
    wait_clocks(2);
    expect_read(ADDRESS_BEAM, 32'h0000_0800, "BEAM after scan and reset");
    release_links(1);
    end_run(1);
  endtask

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test= given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_random = bench_random ^ (32'(seed) * 32'h0101_0101);
    ready_random = ready_random ^ (32'(seed) << 3);
    case_name = test_name == "random" ? $sformatf("random%0d", seed) : test_name;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_cases();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "framing": run_framing();
      "overflow": run_overflow();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "config": run_config();
      "halves": run_halves();
      "scan": run_scan();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
