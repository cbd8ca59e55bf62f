Revision B0: testbench case with a COMMIT write and a read handshaken at the first edge that samples axi_rst_n low

diff --git a/tb/vsf_tb.sv b/tb/vsf_tb.sv
index fd8de2c..21bc206 100644
--- a/tb/vsf_tb.sv
+++ b/tb/vsf_tb.sv
@@ -1196,6 +1196,63 @@ module vsf_tb;
     axi_rst_n = 1'b1;
   endtask
 
+  // A COMMIT write and a read whose ready outputs are high at the first edge that samples
+  // axi_rst_n low. Both are handshaken at that edge while the slave's logic is still out of
+  // reset, so the commit is taken by the core, and neither gets a response, since the master is
+  // reset with the slave. The reset lasts two AXI cycles. The core is out of reset throughout.
+  task automatic axi_reset_at_handshake();
+    logic [2:0] ready_at_edge;
+    logic [1:0] response;
+
+    // the slave samples both requests at the next edge, with no response waiting
+    @(posedge axi_drive);
+    if (bvalid_s !== 1'b0 || rvalid_s !== 1'b0)
+      report_error("a response waits before the requests at the AXI reset");
+    awvalid = 1'b1;
+    awaddr = ADDRESS_COMMIT;
+    awprot = 3'd0;
+    wvalid = 1'b1;
+    wdata = 32'h1;
+    wstrb = 4'hF;
+    arvalid = 1'b1;
+    araddr = ADDRESS_ID;
+    arprot = 3'd0;
+    bready = 1'b1;
+    rready = 1'b1;
+
+    // after that edge the ready outputs are high and axi_rst_n falls
+    @(posedge axi_drive);
+    axi_rst_n = 1'b0;
+    @(negedge clk);
+    ready_at_edge = {awready, wready, arready};
+
+    // the first edge that samples axi_rst_n low takes both requests
+    @(posedge axi_drive);
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    arvalid = 1'b0;
+    if (ready_at_edge !== 3'b111)
+      report_error($sformatf("awready, wready, arready %b at the first edge that samples axi_rst_n low, expected 111",
+                      ready_at_edge));
+    response = 2'b00;
+    fork
+      begin
+        repeat (6) begin
+          @(negedge clk);
+          response = response | {bvalid === 1'b1, rvalid === 1'b1};
+        end
+      end
+      begin
+        @(posedge axi_drive);
+        axi_rst_n = 1'b1;
+      end
+    join
+    bready = 1'b0;
+    rready = 1'b0;
+    if (response !== 2'b00)
+      report_error($sformatf("bvalid, rvalid %b after the transfers handshaken at the first edge of an AXI reset", response));
+  endtask
+
   task automatic run_axi_reset();
     logic [31:0] value;
 
@@ -1204,8 +1261,13 @@ module vsf_tb;
     commit(1);
     start_links();
 
-    // a commit is pending and half of a new set written when the reset comes
+    // a COMMIT handshaken at the first edge that samples axi_rst_n low is applied
     wait_sync(1);
+    write_shadow(2);
+    axi_reset_at_handshake();
+    expect_read(ADDRESS_STATUS, 32'h2, "STATUS after a COMMIT handshaken at the first edge of an AXI reset");
+
+    // a commit is pending and half of a new set written when the reset comes
     commit(2);
     axi_write(ADDRESS_BEAM, 32'h0000_0123);
     axi_write(ADDRESS_RATIO, 32'h0123_0321);
