--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -48,6 +48,7 @@
   output reg         eof_valid,
   input  wire        eof_ready,
   input  wire        eof_taken,          // the end-of-frame beat was accepted at the port
+  input  wire        abort_taken,        // the aborted beat after a reset was accepted at the port
   output reg  [63:0] eof_data,
 
   // status read by the register file
@@ -196,10 +197,14 @@
         cycle_run <= cycle_run + 32'd1;
       end
 
+      // The aborted beat is no frame. It is the first beat after a reset,
+      // so the other flags are still clear when it sets its own.
       if (eof_taken) begin
         frame_cycles <= cycle_run;
         frame_count <= frame_count + 32'd1;
         last_flags <= eof_data[21:16];
+      end else if (abort_taken) begin
+        last_flags[0] <= 1'b1;
       end
 
       if (dropped_beat) begin
@@ -225,7 +230,7 @@
     end else begin
       clr_done_prev <= clr_frame_done;
       clr_error_prev <= clr_frame_error;
-      if (eof_taken) begin
+      if (eof_taken || abort_taken) begin
         irq_status[0] <= 1'b1;
       end else if (clr_frame_done && !clr_done_prev) begin
         irq_status[0] <= 1'b0;
--- a/rtl/labasa_qx.v
+++ b/rtl/labasa_qx.v
@@ -75,6 +75,7 @@
   wire        eof_valid;
   wire        eof_ready;
   wire        eof_taken;
+  wire        abort_taken;
   wire [63:0] eof_data;
   wire        busy;
   wire [5:0]  last_flags;
@@ -786,7 +787,8 @@
     .m_quad_tdata  (m_quad_tdata),
     .m_quad_tlast  (m_quad_tlast),
     .m_quad_tuser  (m_quad_tuser),
-    .eof_taken     (eof_taken)
+    .eof_taken     (eof_taken),
+    .abort_taken   (abort_taken)
   );
 
   // FRAME CONTROL
@@ -823,6 +825,7 @@
     .eof_valid        (eof_valid),
     .eof_ready        (eof_ready),
     .eof_taken        (eof_taken),
+    .abort_taken      (abort_taken),
     .eof_data         (eof_data),
     .busy             (busy),
     .last_flags       (last_flags),
--- a/rtl/quad_out.v
+++ b/rtl/quad_out.v
@@ -19,7 +19,8 @@
   output reg  [63:0]  m_quad_tdata,
   output reg          m_quad_tlast,
   output reg          m_quad_tuser,
-  output reg          eof_taken          // the frame's end-of-frame beat left the port
+  output reg          eof_taken,         // the frame's end-of-frame beat left the port
+  output reg          abort_taken        // the aborted beat after a reset left the port
 );
 
   localparam [63:0] ABORT_BEAT = 64'h0000_0000_0001_0000;
@@ -77,13 +78,15 @@
   end
 
   // END OF FRAME TAKEN
-  // The aborted beat after a reset is not a frame's end, so it is not flagged.
+  // The aborted beat is the only beat with tuser set that no frame sent.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       eof_on_port <= 1'b0;
       eof_taken <= 1'b0;
+      abort_taken <= 1'b0;
     end else begin
       eof_taken <= eof_on_port & beat_taken;
+      abort_taken <= m_quad_tuser & ~eof_on_port & beat_taken;
       if (eof_accept) begin
         eof_on_port <= 1'b1;
       end else if (beat_taken) begin
