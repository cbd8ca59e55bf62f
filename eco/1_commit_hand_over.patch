ECO 1: a COMMIT accepted in the first cycles of a core reset waits and is taken once the core leaves reset

diff --git a/rtl/axi_registers.sv b/rtl/axi_registers.sv
index 4c96cce..f47a559 100644
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -66,6 +66,8 @@ module axi_registers
   logic       write_response;
   logic       write_accept;
   logic [5:0] write_index;
+  logic       commit_request;             // COMMIT accepted, not yet taken by the core
+  logic       commit_taken;
 
   assign s_axi_awready = write_ready && !scan_en;
   assign s_axi_wready = write_ready && !scan_en;
@@ -75,14 +77,15 @@ module axi_registers
   assign write_index = s_axi_awaddr[7:2];
   assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
 
-  // rst_n is the core reset as the core logic sees it, one edge after the port, so a COMMIT is
-  // taken only after that logic has left reset.
+  // rst_n is the core reset as the core logic sees it, one edge after the port. Because ready is
+  // a register, a COMMIT can still be accepted in the first cycles of a core reset. It then waits
+  // in commit_request, and every later write is held until the core has taken it.
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       write_ready <= 1'b0;
       write_response <= 1'b0;
     end else begin
-      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_response
+      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_response && !commit_request
                      && (write_index != COMMIT || rst_n);
       if (write_accept)
         write_response <= 1'b1;
@@ -95,7 +98,6 @@ module axi_registers
   configuration_t shadow;
   logic [31:0]    shadow_word;
   logic [31:0]    write_value;
-  logic           commit_strobe;
 
   always_comb begin
     case (write_index)
@@ -111,9 +113,12 @@ module axi_registers
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       shadow <= CONFIGURATION_DEFAULT;
-      commit_strobe <= 1'b0;
+      commit_request <= 1'b0;
     end else begin
-      commit_strobe <= write_accept && write_index == COMMIT && s_axi_wstrb[0] && s_axi_wdata[0];
+      if (write_accept && write_index == COMMIT && s_axi_wstrb[0] && s_axi_wdata[0])
+        commit_request <= 1'b1;
+      else if (commit_taken)
+        commit_request <= 1'b0;
       if (write_accept) begin
         case (write_index)
           BEAM: begin
@@ -156,7 +161,7 @@ module axi_registers
     read_value = 32'd0;
     case (s_axi_araddr[7:2])
       ID:      read_value = 32'h5653_4601;
-      STATUS:  read_value = {30'd0, commit_pending, !rst_n};
+      STATUS:  read_value = {30'd0, commit_pending || commit_request, !rst_n};
       BEAM:    read_value = {20'd0, shadow.beam_z};
       RATIO:   read_value = {6'd0, shadow.ratio2, 6'd0, shadow.ratio1};
       FIT:     read_value = {6'd0, shadow.back, 6'd0, shadow.extrap};
@@ -188,19 +193,19 @@ module axi_registers
     if (read_accept)
       s_axi_rdata <= read_value;
 
-  // COMMIT DETECTION
-  logic commit_seen;
+  // COMMIT HAND-OVER
   logic commit;
 
-  // The strobe lasts one AXI cycle and only its rising edge commits, so an AXI reset cannot commit.
+  // The core takes a request at its first clk edge out of reset, and the request is cleared at
+  // the next AXI edge.
   always_ff @(posedge clk) begin
     if (!rst_n)
-      commit_seen <= 1'b0;
+      commit_taken <= 1'b0;
     else
-      commit_seen <= commit_strobe;
+      commit_taken <= commit_request;
   end
 
-  assign commit = commit_strobe && !commit_seen;
+  assign commit = commit_request && !commit_taken;
 
   // PENDING AND WORKING SETS
   configuration_t pending;
