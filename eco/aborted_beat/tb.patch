--- a/tb/labasa_qx_tb.sv
+++ b/tb/labasa_qx_tb.sv
@@ -134,11 +134,14 @@
   integer expect_next;
   integer expect_total;
   integer eof_seen;
+  integer aborts_seen;
   integer beats_accepted;
   longint cycle;
   longint frame_first_cycle;
   longint last_frame_cycles;
   longint eof_cycle;
+  longint abort_cycle;
+  reg [63:0] eof_beat;               // last end-of-frame beat of a frame
   longint aw_cycle;
   integer quad_beats;
   reg frame_open;
@@ -194,6 +197,8 @@
           errors = errors + 1;
         end
         expect_abort <= 1'b0;
+        aborts_seen <= aborts_seen + 1;
+        abort_cycle <= cycle;
       end else if (check_enable) begin
         if (expect_next >= expect_total) begin
           $display("ERROR unexpected beat %b %b %h", m_quad_tuser, m_quad_tlast, m_quad_tdata);
@@ -209,6 +214,7 @@
       if (m_quad_tuser === 1'b1 && !expect_abort) begin
         eof_seen <= eof_seen + 1;
         eof_cycle <= cycle;
+        eof_beat <= m_quad_tdata;
         if (frame_open) begin
           last_frame_cycles <= cycle - frame_first_cycle;
           frame_open <= 1'b0;
@@ -544,8 +550,13 @@
       scan_mode = 1'b0;
       scan_in = 8'h0;
       expect_abort = 1'b1;
-      repeat (8) @(posedge clk_cfg);
-      #(period_ns / 4.0);
+      // shortest pulse of both resets
+      if (test_name == "quadreset")
+        #(8 * period_ns);
+      else begin
+        repeat (8) @(posedge clk_cfg);
+        #(period_ns / 4.0);
+      end
       rst_core_n = 1'b1;
       rst_cfg_n = 1'b1;
       repeat (4) @(posedge clk_cfg);
@@ -936,8 +947,8 @@
       expect_reg(REG_FRAME_SIZE, 32'h0078_00A0, "FRAME_SIZE reset value");
       expect_reg(REG_THRESHOLD, 32'd20, "THRESHOLD reset value");
       expect_reg(REG_FIT, 32'd24, "FIT reset value");
-      expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
-      expect_reg(REG_STATUS, 32'h0, "STATUS reset value");
+      expect_reg(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the aborted beat");
+      expect_reg(REG_STATUS, 32'h0001_0000, "STATUS after the aborted beat");
       expect_reg(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
       expect_reg(12'h0FC, 32'h0, "unmapped register");
       axil_write(REG_ID, 32'h0, 4'hF);
@@ -972,7 +983,7 @@
       axil_meet(REG_THRESHOLD, 32'h33, 32'h5A, 0);
       axil_meet(REG_IRQ_ENABLE, 32'h0, 32'h2, 0);
       if (irq !== 1'b0) begin
-        $display("ERROR irq high with IRQ_STATUS clear");
+        $display("ERROR irq high with frame_done set and only frame_error enabled");
         errors = errors + 1;
       end
     end
@@ -1090,7 +1101,7 @@
       send_beat(32'h0, 1'b0, 1'b1);
       repeat (50) @(posedge clk_core);
       expect_reg(REG_DROPPED_BEATS, 32'd6, "DROPPED_BEATS");
-      expect_reg(REG_STATUS, 32'h0, "STATUS with the block disabled");
+      expect_reg(REG_STATUS, 32'h0001_0000, "STATUS with the block disabled");
       axil_write(REG_CTRL, 32'h1, 4'hF);
       for (frame = 0; frame < frame_total; frame = frame + 1) begin
         target = eof_seen + 1;
@@ -1149,6 +1160,87 @@
     end
   endtask
 
+  // STATUS AFTER THE ABORTED BEAT
+  task automatic wait_abort(input integer count);
+    integer guard;
+    begin
+      guard = 0;
+      while (aborts_seen < count && guard < 1000) begin
+        @(posedge clk_core);
+        guard = guard + 1;
+      end
+      if (aborts_seen < count) begin
+        $display("ERROR no aborted end-of-frame beat accepted after the reset");
+        errors = errors + 1;
+      end
+      while (cycle < abort_cycle + 40)
+        @(posedge clk_core);
+    end
+  endtask
+
+  // the aborted beat is no frame, so the frame count and cycles stay 0
+  task automatic check_abort_status(input string when);
+    begin
+      if (irq !== 1'b1) begin
+        $display("ERROR irq is %b 40 cycles after the aborted beat %s, frame_done enabled", irq, when);
+        errors = errors + 1;
+      end
+      expect_reg(REG_IRQ_STATUS, 32'h1, {"IRQ_STATUS after the aborted beat ", when});
+      expect_reg(REG_STATUS, 32'h0001_0000, {"STATUS after the aborted beat ", when});
+      expect_reg(REG_FRAME_COUNT, 32'h0, {"FRAME_COUNT after the aborted beat ", when});
+      expect_reg(REG_FRAME_CYCLES, 32'h0, {"FRAME_CYCLES after the aborted beat ", when});
+
+      axil_write(REG_IRQ_STATUS, 32'h1, 4'hF);
+      expect_reg(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS after the clear, aborted beat ", when});
+      expect_reg(REG_STATUS, 32'h0001_0000, {"STATUS after the clear, aborted beat ", when});
+      if (irq !== 1'b0) begin
+        $display("ERROR irq high after the clear, aborted beat %s", when);
+        errors = errors + 1;
+      end
+    end
+  endtask
+
+  task automatic check_first_frame(input string when);
+    begin
+      rewind_case;
+      run_frame(0);
+      if (eof_beat[63:48] !== 16'd0) begin
+        $display("ERROR first frame %s is number %0d, expected 0", when, eof_beat[63:48]);
+        errors = errors + 1;
+      end
+      expect_reg(REG_FRAME_COUNT, 32'h1, {"FRAME_COUNT after the first frame ", when});
+      expect_reg(REG_STATUS, 32'h0, {"STATUS after the first frame ", when});
+    end
+  endtask
+
+  // clk_core reset alone in mid-frame, with frame_done enabled beforehand
+  task automatic abort_in_frame(input integer delay, input integer phase);
+    integer target;
+    begin
+      axil_write(REG_IRQ_ENABLE, 32'h1, 4'hF);
+      axil_write(REG_IRQ_STATUS, 32'h3, 4'hF);
+      rewind_case;
+      setup_frame(0);
+      target = aborts_seen + 1;
+      fork
+        begin
+          send_frame;
+        end
+        begin
+          repeat (delay) @(posedge clk_core);
+          if (irq !== 1'b0) begin
+            $display("ERROR irq high in mid-frame with IRQ_STATUS clear");
+            errors = errors + 1;
+          end
+          pulse_core_reset(phase);
+        end
+      join
+      wait_abort(target);
+      check_abort_status($sformatf("following a clk_core reset %0d cycles into a frame", delay));
+      check_first_frame("after a clk_core reset");
+    end
+  endtask
+
   // MAIN
   reg [31:0] frame_cycles_read;
   reg scramble_in_frame;
@@ -1157,6 +1249,8 @@
     errors = 0;
     cycle = 0;
     eof_seen = 0;
+    aborts_seen = 0;
+    abort_cycle = 0;
     beats_accepted = 0;
     frame_open = 1'b0;
     check_enable = 1'b0;
@@ -1274,8 +1368,15 @@
       end
       "quadreset": begin
         load_case("workload");
+        // status after the aborted beat, at power-up and after a clk_core reset alone
+        axil_write(REG_IRQ_ENABLE, 32'h1, 4'hF);
+        wait_abort(1);
+        check_abort_status("at power-up");
         configure;
         check_enable = 1'b1;
+        check_first_frame("after power-up");
+        abort_in_frame(5000, 0);
+        abort_in_frame(30000, 1);
         reset_at_quad_beat(1);
         reset_at_quad_beat(2);
         reset_at_quad_beat(3);
