ECO 1: the link ready outputs are low while the receivers' reset input is low

diff --git a/rtl/link_receiver.sv b/rtl/link_receiver.sv
index 99dd912..93f99ec 100644
--- a/rtl/link_receiver.sv
+++ b/rtl/link_receiver.sv
@@ -36,7 +36,9 @@ module link_receiver (
   logic       pop;
   logic [1:0] count_next;
 
-  assign link_ready = accept_ready && !scan_en;
+  // accept_ready is a register and can still be set in the cycle after rst_n falls. The reset
+  // input gates it, so that no word is taken at the edge where the buffer is cleared.
+  assign link_ready = accept_ready && rst_n && !scan_en;
   assign push = link_valid && link_ready;
 
   always_comb begin
