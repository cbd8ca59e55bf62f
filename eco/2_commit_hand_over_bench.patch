ECO 1: testbench cases for a COMMIT at the start of a core reset, and the monitor of the COMMIT rule

diff --git a/tb/vsf_tb.sv b/tb/vsf_tb.sv
index a5db766..6a33c26 100644
--- a/tb/vsf_tb.sv
+++ b/tb/vsf_tb.sv
@@ -27,6 +27,10 @@ module vsf_tb;
   // covers the pending copy and the ingest's own registers ahead of the opening.
   localparam int COMMIT_MARGIN = 4;
 
+  // A COMMIT accepted up to this many edges after the first edge that samples rst_n low
+  // waits for the end of the reset.
+  localparam int COMMIT_RESET_EDGES = 2;
+
   // CASE FILE CODES
   localparam logic [1:0] KIND_WORD = 2'd0;
   localparam logic [1:0] KIND_SYNC = 2'd1;
@@ -320,6 +324,7 @@ module vsf_tb;
   int committed_config = 0;
   int config_floor = 0;
   int config_ceiling [GROUPS];
+  int unsigned core_reset_start = 0;   // first edge that samples rst_n low
   int unsigned core_reset_end = 0;
   int poll_group_base = 0;
 
@@ -429,6 +434,14 @@ module vsf_tb;
     return latest;
   endfunction
 
+  // The core takes a COMMIT accepted at the start of a reset as if it had been accepted at the
+  // first edge that samples rst_n high again.
+  function automatic int unsigned commit_time(input int id);
+    if (commit_cycle[id] >= core_reset_start && commit_cycle[id] <= core_reset_start + COMMIT_RESET_EDGES)
+      return core_reset_end + 1;
+    return commit_cycle[id];
+  endfunction
+
   // the newest configuration committed well before all of the event's headers
   function automatic int required_config(input int group);
     int unsigned latest;
@@ -437,7 +450,7 @@ module vsf_tb;
     latest = header_time(group);
     result = 0;
     for (int id = 0; id < CONFIGS; id++)
-      if (commit_seen[id] && commit_cycle[id] >= core_reset_end && commit_cycle[id] + COMMIT_MARGIN < latest)
+      if (commit_seen[id] && commit_time(id) >= core_reset_end && commit_time(id) + COMMIT_MARGIN <= latest)
         result = id;
     return result;
   endfunction
@@ -579,6 +592,9 @@ module vsf_tb;
   logic last_rready = 1'b0;
   logic [33:0] last_read;
   bit monitor_quiet = 0;
+  int unsigned reset_edges = 0;       // edges in a row that sampled rst_n low, up to the last one
+  bit commit_waiting = 0;             // a COMMIT accepted and not yet taken by the core
+  logic write_taken;
 
   always @(negedge clk) begin
     // every handshake output is low while scan_en is high
@@ -600,6 +616,8 @@ module vsf_tb;
       report_error("link ready unknown");
     core_reset_earlier <= core_reset_before;
     core_reset_before <= rst_n;
+    reset_edges <= rst_n === 1'b0 ? reset_edges + 1 : 0;
+    write_taken = awvalid === 1'b1 && awready === 1'b1 && wvalid === 1'b1 && wready === 1'b1;
 
     if (axi_clk == 1'b0) begin
       // the AXI outputs are idle once the slave has seen its reset
@@ -612,8 +630,13 @@ module vsf_tb;
           report_error("AXI handshake output unknown");
         if ((awvalid && awready) !== (wvalid && wready))
           report_error("AXI write address and data taken in different cycles");
-        if (awvalid && awready && wvalid && wready && awaddr[7:2] == ADDRESS_COMMIT[7:2] && rst_n !== 1'b1)
-          report_error("COMMIT write accepted while the core is in reset");
+        // The core logic is in reset at the coming edge when the last edge sampled rst_n low, and
+        // a COMMIT is still allowed there up to two edges after the first low sample.
+        if (write_taken && awaddr[7:2] == ADDRESS_COMMIT[7:2] && reset_edges > COMMIT_RESET_EDGES)
+          report_error($sformatf("COMMIT write accepted while the core is in reset, %0d edges after it was first sampled",
+                          reset_edges));
+        if (write_taken && commit_waiting)
+          report_error($sformatf("write to %02h accepted before the core took the COMMIT", awaddr));
         if (last_bvalid && !last_bready && bvalid !== 1'b1)
           report_error("bvalid fell before bready");
         if (last_rvalid && !last_rready && (rvalid !== 1'b1 || {rresp, rdata} !== last_read))
@@ -629,6 +652,14 @@ module vsf_tb;
       last_rready <= rready;
       last_read <= {rresp, rdata};
     end
+
+    // The core takes a COMMIT at the first edge after its handshake at which the core logic is
+    // out of reset, and an AXI reset drops one that still waits.
+    if (reset_edges == 0 || axi_rst_n !== 1'b1)
+      commit_waiting = 0;
+    if (axi_clk == 1'b0 && axi_rst_n === 1'b1 && scan_en === 1'b0 && write_taken
+        && awaddr[7:2] == ADDRESS_COMMIT[7:2] && wstrb[0] && wdata[0])
+      commit_waiting = 1;
   end
 
   // AXI MASTER
@@ -743,8 +774,8 @@ module vsf_tb;
   endtask
 
   // COMMIT alone, for a shadow set written beforehand
-  task automatic commit_only(input int id);
-    axi_write(ADDRESS_COMMIT, 32'h1);
+  task automatic commit_only(input int id, input bit aligned = 0);
+    axi_write(ADDRESS_COMMIT, 32'h1, 4'hF, -2, aligned);
     commit_cycle[id] = write_cycle;
     commit_seen[id] = 1;
     committed_config = id;
@@ -755,6 +786,60 @@ module vsf_tb;
     commit_only(id);
   endtask
 
+  // A COMMIT whose handshake falls on the edge `offset` after the first edge that samples rst_n
+  // low. The idle slave raises its ready at the first AXI edge that sees the write, so the
+  // handshake comes at the second AXI edge after the offer. hold is hold_ready in the reset and
+  // must be its present value, since a change in this time step would race the process that
+  // drives vertex_ready.
+  task automatic commit_at_reset_start(input int id, input int offset, input int group, input bit hold);
+    bit accepted;
+
+    accepted = 0;
+    @(posedge axi_drive);
+    fork
+      begin
+        commit_only(id, 1);
+        accepted = 1;
+      end
+    join_none
+    repeat (3 - offset) @(posedge drive);
+    rst_n = 1'b0;
+    core_reset_start = cycle + 1;
+    vertex_after_reset(group);
+    hold_ready = hold;
+    wait (accepted);
+    if (commit_cycle[id] != core_reset_start + offset)
+      report_error($sformatf("COMMIT accepted at cycle %0d, expected %0d edges after the reset was first sampled at %0d",
+                      commit_cycle[id], offset, core_reset_start));
+  endtask
+
+  // a write offered while a COMMIT waits, which must stay without a handshake until the core
+  // has left reset and taken the commit
+  bit held_done;
+  int unsigned held_cycle;
+
+  task automatic offer_held_write(input logic [7:0] address, input logic [31:0] data);
+    held_done = 0;
+    fork
+      begin
+        axi_write(address, data);
+        held_cycle = write_cycle;
+        held_done = 1;
+      end
+    join_none
+    repeat (12) @(posedge axi_drive);
+    if (held_done)
+      report_error($sformatf("write to %02h accepted in the core reset while a COMMIT waits", address));
+  endtask
+
+  task automatic check_held_write();
+    wait (held_done);
+    // the core takes the commit at the second edge that samples rst_n high
+    if (held_cycle <= core_reset_end + 2)
+      report_error($sformatf("write held for a COMMIT accepted at cycle %0d, before the core took the commit at %0d",
+                      held_cycle, core_reset_end + 2));
+  endtask
+
   // STATUS
   task automatic check_counters(input int checkpoint);
     logic [31:0] value;
@@ -825,6 +910,7 @@ module vsf_tb;
       commit_seen[id] = 0;
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
+    core_reset_start = cycle + 1;
     repeat (6) @(posedge axi_drive);
     rst_n = 1'b1;
     axi_rst_n = 1'b1;
@@ -917,7 +1003,21 @@ module vsf_tb;
 
     ready_mode = READY_RANDOM;
     start_run();
-    commit(1);
+
+    // a core reset alone before any traffic, with the COMMIT of set 1 accepted at the edge that
+    // first samples it, and a write of another beam_z held until the core has taken set 1
+    write_shadow(1);
+    commit_at_reset_start(1, 0, 0, 0);
+    expect_read(ADDRESS_STATUS, 32'h3, "STATUS in core reset, with a COMMIT waiting");
+    offer_held_write(ADDRESS_BEAM, config_word(2, 0));
+    rst_n = 1'b1;
+    core_reset_end = cycle;
+    axi_read(ADDRESS_STATUS, value, -1, 1);
+    if (value !== 32'h2)
+      report_error($sformatf("STATUS in the first cycle after the core reset reads %08h, expected 2 with the COMMIT waiting",
+                      value));
+    check_held_write();
+
     cut_group = 1;
     cut_words = 2;
     start_links();
@@ -928,27 +1028,60 @@ module vsf_tb;
     while (!hold_ready)
       @(posedge drive);
     check_counters(0);
+    write_shadow(2);
 
-    // four full quadrants are read when the reset comes, with the links at three places
+    // four full quadrants are read when the reset comes, with the links at three places, and
+    // the COMMIT of set 2 is accepted two edges after the reset is first sampled
     release_links(1);
     wait_sync(2);
     wait_clocks(1200);
     if (next_group != 1 || word_count != 2)
       report_error("a vertex packet came out of the event in flight");
+    commit_at_reset_start(2, 2, 2, 1);
 
-    @(posedge axi_drive);
-    rst_n = 1'b0;
-    vertex_after_reset(2);
-    hold_ready = 1;
-    wait_clocks(4);
-
-    // the AXI side works during the core reset
-    expect_read(ADDRESS_STATUS, 32'h1, "STATUS in core reset");
+    // the AXI side reads during the core reset, and holds a write of another beam_z
+    expect_read(ADDRESS_STATUS, 32'h3, "STATUS in core reset, with a COMMIT waiting");
     for (int index = 0; index < 6; index++)
       expect_read(ADDRESS_EVENTS + 8'(4 * index), 32'h0, "counter in core reset");
+    offer_held_write(ADDRESS_BEAM, config_word(1, 0));
+
+    // a link word and a STATUS read are offered in the first cycle after the reset
+    rst_n = 1'b1;
+    core_reset_end = cycle;
+    hold_ready = 0;
+    release_links(2);
+    axi_read(ADDRESS_STATUS, value, -1, 1);
+    if (value !== 32'h2)
+      report_error($sformatf("STATUS in the first cycle after the core reset reads %08h, expected 2 with the COMMIT waiting",
+                      value));
+    check_held_write();
+    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after the core reset, with the commit pending");
+
+    // every packet of the events after the reset is out before the next stretch
+    wait_sync(3);
+    expected_groups = poll_group_base + int'(sync_value[0]);
+    wait_groups(expected_groups);
+    check_counters(1);
+
+    // with the links idle, a COMMIT of set 2 one edge after a reset is first sampled
     write_shadow(2);
+    commit_at_reset_start(2, 1, expected_groups, 0);
+    expect_read(ADDRESS_STATUS, 32'h3, "STATUS in core reset, with a COMMIT waiting");
+    offer_held_write(ADDRESS_CUTS, config_word(2, 3));
+    rst_n = 1'b1;
+    core_reset_end = cycle;
+    check_held_write();
+    wait_clocks(4);
+    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after the core reset, with the commit taken");
 
-    // a COMMIT offered during the reset waits for its end
+    // the next reset clears that commit, and a COMMIT offered during it waits for its end
+    @(posedge axi_drive);
+    rst_n = 1'b0;
+    core_reset_start = cycle + 1;
+    vertex_after_reset(expected_groups);
+    wait_clocks(4);
+    expect_read(ADDRESS_STATUS, 32'h1, "STATUS in core reset, after a commit taken before it");
+    write_shadow(2);
     commit_done = 0;
     fork
       begin
@@ -960,11 +1093,9 @@ module vsf_tb;
     if (commit_done)
       report_error("COMMIT accepted during the core reset");
 
-    // a link word and the COMMIT are offered in the first cycle after the reset
+    // the COMMIT and a STATUS read are offered in the first cycle after the reset
     rst_n = 1'b1;
     core_reset_end = cycle;
-    hold_ready = 0;
-    release_links(2);
     axi_read(ADDRESS_STATUS, value, -1, 1);
     wait (commit_done);
     if (commit_cycle[2] <= core_reset_end)
@@ -976,20 +1107,17 @@ module vsf_tb;
       report_error($sformatf("STATUS in the first cycle after the core reset reads %08h, expected %08h", value, expected));
     wait_clocks(4);
     expect_read(ADDRESS_STATUS, 32'h2, "STATUS after the core reset, with the commit pending");
-
-    // every packet of the events after the reset is out before the next stretch
-    wait_sync(3);
-    expected_groups = poll_group_base + int'(sync_value[0]);
-    wait_groups(expected_groups);
-    check_counters(1);
     release_links(3);
 
-    // a reset of two cycles while the engines work on an event, and a link word and a STATUS
-    // read in the first cycle after it
+    // set 1 committed a few cycles before a reset of two cycles while the engines work on an
+    // event, so the core has taken it and the reset clears it, and a link word and a STATUS
+    // read in the first cycle after the reset
     wait_sync(4);
+    write_shadow(1);
     wait_clocks(300);
     if (word_count != 0 || next_group != expected_groups)
       report_error("a vertex packet came out of the event in flight");
+    commit_only(1);
 
     // The read is offered at an AXI edge and accepted two AXI edges later, which is the first
     // edge that samples rst_n high. The logic is still in reset at that edge, so core_reset reads 1.
@@ -1003,6 +1131,7 @@ module vsf_tb;
     join_none
     @(posedge drive);
     rst_n = 1'b0;
+    core_reset_start = cycle + 1;
     wait_clocks(2);
     rst_n = 1'b1;
     core_reset_end = cycle;
@@ -1014,6 +1143,9 @@ module vsf_tb;
                       read_cycle, core_reset_end + 1));
     if (value !== 32'h1)
       report_error($sformatf("STATUS at the first edge that samples rst_n high reads %08h, expected 1", value));
+    axi_read(ADDRESS_STATUS, value, -1, 1);
+    if (value !== 32'h0)
+      report_error($sformatf("STATUS after the core reset reads %08h, expected 0 with the commit cleared", value));
     end_run(2);
   endtask
 
@@ -1383,6 +1515,7 @@ module vsf_tb;
     rready = 1'b0;
     rst_n = 1'b0;
     axi_rst_n = 1'b0;
+    core_reset_start = cycle + 1;
     hold_ready = 1;
     repeat (4) @(posedge axi_drive);
     rst_n = 1'b1;
