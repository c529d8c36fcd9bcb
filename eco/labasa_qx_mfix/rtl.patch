--- a/rtl/boundary.v
+++ b/rtl/boundary.v
@@ -108,11 +108,15 @@
   localparam S_HANDOUT = 3'd5;
   localparam S_DONE    = 3'd6;
 
+  // The release 1.1 fold, with its bits reordered in metal so that
+  // neighbouring labels land in slots far apart.
   function [9:0] key_hash;
     input [10:0] kb;
     input [10:0] kw;
+    reg   [9:0]  fold;
     begin
-      key_hash = kb[9:0] ^ {kw[4:0], 5'd0} ^ {5'd0, kw[9:5]} ^ {kb[10], 9'd0} ^ {1'b0, kw[10], 8'd0};
+      fold = kb[9:0] ^ {kw[4:0], 5'd0} ^ {5'd0, kw[9:5]} ^ {kb[10], 9'd0} ^ {1'b0, kw[10], 8'd0};
+      key_hash = {fold[4], fold[8], fold[6], fold[1], fold[5], fold[3], fold[2], fold[9], fold[7], fold[0]};
     end
   endfunction
 
--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -82,7 +82,7 @@
   localparam [9:0] A_REJECTED      = 10'h013;
   localparam [9:0] A_DROPPED_BEATS = 10'h014;
 
-  localparam [31:0] ID_VALUE = 32'h51584C41;
+  localparam [31:0] ID_VALUE = 32'h11584C41;
 
   assign s_axil_bresp = 2'b00;
   assign s_axil_rresp = 2'b00;
