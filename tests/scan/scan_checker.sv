// Shifts known patterns through every scan chain and measures each chain's length and clock.
module scan_checker #(
  parameter string   LEVEL = "vsf_quadrant",
  parameter int      CHAINS = 6,
  parameter int      CLOCKS = 1,                 // 1: clk alone; 2: clk and axi_clk
  parameter realtime PERIOD = 50ns               // shift period of every clock
) (
  output logic              clk,
  output logic              axi_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // LIMITS
  localparam int LIMIT = 1000;                   // the specification's longest chain
  localparam int SEARCH = 1100;                  // longest delay looked for, so that an overlong chain is still measured
  localparam int WINDOW = 200;                   // bits compared at the longest delay
  localparam int CYCLES = SEARCH + WINDOW;

  string clock_names [2] = '{"clk", "axi_clk"};

  // CHAIN FILE
  int    expected_length [CHAINS];
  string expected_clock [CHAINS];

  // SHIFT RECORD
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  // RESULTS
  int       measured_length [CHAINS];
  bit [1:0] shifts_alone [CHAINS];               // the chain shifts with this clock alone running

  // A walking one and then a walking zero cross the chains so that crossed chains show,
  // and random bits follow.
  function automatic void fill_pattern();
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < CHAINS)
          pattern[cycle][chain] = (cycle == chain);
        else if (cycle < 2 * CHAINS)
          pattern[cycle][chain] = (cycle - CHAINS != chain);
        else
          pattern[cycle][chain] = 1'($urandom);
  endfunction

  // Each cycle samples scan_out a quarter period after the rising edge and drives scan_in at
  // the falling edge. A bit driven in cycle t then leaves a chain of L flops in cycle t + L.
  task automatic shift(input bit [1:0] running);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = running[0];
      axi_clk = running[1];
      #(PERIOD / 4);

      observed[cycle] = scan_out;
      #(PERIOD / 4);

      clk = 1'b0;
      axi_clk = 1'b0;
      scan_in = pattern[cycle];
      #(PERIOD / 2);
    end
  endtask

  // Four-state compare
  function automatic bit shows_pattern(int chain, int source, int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (observed[cycle][chain] !== pattern[cycle - delay][source])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int first_delay(int chain, int source);
    for (int delay = 1; delay <= SEARCH; delay++)
      if (shows_pattern(chain, source, delay))
        return delay;
    return 0;
  endfunction

  function automatic string clock_seen(int chain);
    if (shifts_alone[chain] == 2'b01)
      return clock_names[0];
    if (shifts_alone[chain] == 2'b10)
      return clock_names[1];
    if (shifts_alone[chain] == 2'b00)
      return "none";
    return "both";
  endfunction

  function automatic string padded(string text, int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // CHECK
  initial begin
    string table_path;
    int    table_file;
    int    chain;
    int    length;
    string clock;
    int    passed;
    int    failed;
    int    flops;

    clk = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = 0;
      expected_clock[index] = "";
    end

    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "FAIL no chain table given (+chains=FILE)");
    table_file = $fopen(table_path, "r");
    if (table_file == 0)
      $fatal(1, "FAIL chain table %s cannot be read", table_path);
    while ($fscanf(table_file, "%d %d %s\n", chain, length, clock) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "FAIL chain %0d of the chain file has no scan port", chain);
      expected_length[chain] = length;
      expected_clock[chain] = clock;
    end
    $fclose(table_file);

    // ALL CLOCKS
    fill_pattern();
    shift(CLOCKS == 2 ? 2'b11 : 2'b01);
    for (int index = 0; index < CHAINS; index++) begin
      measured_length[index] = first_delay(index, index);
      shifts_alone[index] = 2'b00;
    end

    // EACH CLOCK ALONE
    // A chain that mixes clocks shifts with neither clock alone.
    if (CLOCKS == 1) begin
      for (int index = 0; index < CHAINS; index++)
        shifts_alone[index][0] = (measured_length[index] != 0);
    end else begin
      for (int clock_index = 0; clock_index < CLOCKS; clock_index++) begin
        fill_pattern();
        shift(2'(1 << clock_index));
        for (int index = 0; index < CHAINS; index++)
          if (measured_length[index] != 0)
            shifts_alone[index][clock_index] = shows_pattern(index, index, measured_length[index]);
      end
    end

    // VERDICT
    passed = 0;
    failed = 0;
    flops = 0;
    $display("chain  length    file   %s %s result", padded("clock", 8), padded("file", 8));
    for (int index = 0; index < CHAINS; index++) begin
      automatic string problems [$];

      if (measured_length[index] == 0) begin
        automatic int crossed;

        crossed = -1;
        for (int source = 0; source < CHAINS && crossed < 0; source++)
          if (source != index && first_delay(index, source) != 0)
            crossed = source;
        if (crossed >= 0)
          problems.push_back($sformatf("scan_out[%0d] shows the pattern of scan_in[%0d]", index, crossed));
        else
          problems.push_back($sformatf("the pattern of scan_in[%0d] does not reach scan_out[%0d] within %0d cycles",
                                       index, index, SEARCH));
      end else if (measured_length[index] > LIMIT) begin
        problems.push_back($sformatf("%0d flops, over the limit of %0d", measured_length[index], LIMIT));
      end

      if (expected_length[index] == 0) begin
        problems.push_back("not in the chain file");
      end else begin
        if (measured_length[index] != 0 && measured_length[index] != expected_length[index])
          problems.push_back($sformatf("%0d flops measured, %0d in the chain file", measured_length[index],
                                       expected_length[index]));
        if (expected_clock[index] == "mixed")
          problems.push_back("the chain file gives more than one clock");
        else if (measured_length[index] != 0 && clock_seen(index) != expected_clock[index])
          problems.push_back($sformatf("shifts with %s alone, the chain file gives %s", clock_seen(index),
                                       expected_clock[index]));
        if (expected_length[index] > LIMIT)
          problems.push_back($sformatf("the chain file gives %0d flops, over the limit of %0d",
                                       expected_length[index], LIMIT));
      end

      $display("%5d %7d %7d   %s %s %s", index, measured_length[index], expected_length[index],
               padded(clock_seen(index), 8), padded(expected_clock[index], 8), problems.size() == 0 ? "pass" : "FAIL");
      foreach (problems[item])
        $display("FAIL chain %0d: %s", index, problems[item]);

      if (problems.size() == 0)
        passed++;
      else
        failed++;
      flops += measured_length[index];
    end

    $display("Scan shift through the %0d chains of %s, %0d flops measured: %0d passed, %0d failed", CHAINS, LEVEL,
             flops, passed, failed);
    if (failed != 0)
      $error("scan shift of %s failed", LEVEL);
    $finish;
  end

endmodule
