ECO 1: testbench monitor of the link ready outputs at the edges where the core logic is in reset

diff --git a/tb/vsf_tb.sv b/tb/vsf_tb.sv
index 94f3768..afae966 100644
--- a/tb/vsf_tb.sv
+++ b/tb/vsf_tb.sv
@@ -401,6 +401,46 @@ module vsf_tb;
     release_point = point;
   endtask
 
+  // LINK READY IN CORE RESET
+  // The core logic is in reset at every edge after one that sampled rst_n low, and no link takes
+  // a word at such an edge. A link that waits at a sync point offers a word without bop in the
+  // cycle before the first of these edges, so that a receiver that is still ready takes it there.
+  // The word is withdrawn an eighth of a period after that edge, ahead of the drive time at which
+  // a reset of two cycles ends and the test may release the link.
+  logic reset_sampled_n = 1'b1;       // rst_n at the last clk edge
+  logic reset_earlier_n = 1'b1;
+  bit [2:0] reset_offer = '0;
+
+  always @(posedge clk) begin
+    reset_earlier_n <= reset_sampled_n;
+    reset_sampled_n <= rst_n;
+  end
+
+  always @(posedge drive)
+    if (reset_sampled_n === 1'b0 && reset_earlier_n === 1'b1 && scan_en === 1'b0)
+      for (int link = 0; link < 3; link++)
+        if (link_syncs[link] > release_point && link_valid[link] === 1'b0) begin
+          link_valid[link] = 1'b1;
+          link_data[link] = 32'h0000_0000;
+          link_bop[link] = 1'b0;
+          link_eop[link] = 1'b0;
+          reset_offer[link] = 1;
+        end
+
+  always @(posedge clk)
+    if (reset_offer != 3'b000) begin
+      #(period_ns / 8.0 * 1ns);
+      for (int link = 0; link < 3; link++)
+        if (reset_offer[link])
+          link_valid[link] = 1'b0;
+      reset_offer = '0;
+    end
+
+  always @(negedge clk)
+    if (reset_sampled_n === 1'b0 && link_ready !== 3'b000)
+      report_error($sformatf("link ready %b, valid %b at an edge where the core logic is in reset",
+                      link_ready, link_valid));
+
   // VERTEX CHECKER
   int next_group = 0;
   int word_count = 0;
