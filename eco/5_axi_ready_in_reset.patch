Revision B0: the AXI slave's logic is reset from a register of axi_rst_n, which also gates its ready and valid outputs

diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
index f47a559..2352746 100644
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -69,9 +69,19 @@ module axi_registers
   logic       commit_request;             // COMMIT accepted, not yet taken by the core
   logic       commit_taken;
 
-  assign s_axi_awready = write_ready && !scan_en;
-  assign s_axi_wready = write_ready && !scan_en;
-  assign s_axi_bvalid = write_response && !scan_en;
+  // AXI RESET
+  // axi_rst_n is registered once, and the slave's logic is reset from that register, one edge
+  // after the port. The register also gates every ready and valid output, so they are low from
+  // just after the first edge that samples axi_rst_n low, and a transfer handshaken at that edge
+  // is taken while the slave's logic is still out of reset.
+  logic       axi_reset_n;
+
+  always_ff @(posedge axi_clk)
+    axi_reset_n <= axi_rst_n;
+
+  assign s_axi_awready = write_ready && axi_reset_n && !scan_en;
+  assign s_axi_wready = write_ready && axi_reset_n && !scan_en;
+  assign s_axi_bvalid = write_response && axi_reset_n && !scan_en;
   assign s_axi_bresp = 2'b00;
 
   assign write_index = s_axi_awaddr[7:2];
@@ -81,7 +91,7 @@ module axi_registers
   // a register, a COMMIT can still be accepted in the first cycles of a core reset. It then waits
   // in commit_request, and every later write is held until the core has taken it.
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n) begin
+    if (!axi_reset_n) begin
       write_ready <= 1'b0;
       write_response <= 1'b0;
     end else begin
@@ -111,7 +121,7 @@ module axi_registers
   end
 
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n) begin
+    if (!axi_reset_n) begin
       shadow <= CONFIGURATION_DEFAULT;
       commit_request <= 1'b0;
     end else begin
@@ -152,8 +162,8 @@ module axi_registers
   logic [31:0] counter [EVENTS:TRIPLETS_DROPPED];
   logic        commit_pending;
 
-  assign s_axi_arready = read_ready && !scan_en;
-  assign s_axi_rvalid = read_response && !scan_en;
+  assign s_axi_arready = read_ready && axi_reset_n && !scan_en;
+  assign s_axi_rvalid = read_response && axi_reset_n && !scan_en;
   assign s_axi_rresp = 2'b00;
   assign read_accept = s_axi_arready && s_axi_arvalid;
 
@@ -177,7 +187,7 @@ module axi_registers
   end
 
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n) begin
+    if (!axi_reset_n) begin
       read_ready <= 1'b0;
       read_response <= 1'b0;
     end else begin
