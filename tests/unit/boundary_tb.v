// Unit bench of the boundary unit against the reference model's append and re-key results.
`timescale 1ns/1ps
module boundary_tb;

  localparam FRAME = 8'h01;
  localparam PAIR = 8'h02;
  localparam ROOT = 8'h03;
  localparam COUNTERS = 8'h04;
  localparam CLUSTER = 8'h05;
  localparam POINT = 8'h06;
  localparam FRAME_END = 8'h07;
  localparam RESET = 8'h08;
  localparam SCRIPT_END = 8'h0F;

  reg clk = 1'b0;
  always #4.1665 clk = ~clk;

  reg rst_n = 1'b0;
  integer errors = 0;
  integer seed = 1;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  reg         pair_valid = 1'b0;
  wire        pair_ready;
  reg  [10:0] pair_kb = 11'd0;
  reg  [10:0] pair_kw = 11'd0;
  reg  [10:0] pair_x = 11'd0;
  reg  [9:0]  pair_y = 10'd0;
  reg         roots_ready = 1'b0;
  wire        root_req_valid;
  reg         root_req_ready = 1'b0;
  wire [10:0] root_req_label;
  reg         root_rsp_valid = 1'b0;
  reg  [10:0] root_rsp_root = 11'd0;
  reg         frame_start = 1'b0;
  wire        bnd_owns_lb;
  wire        fit_phase;
  wire        clu_valid;
  reg         clu_ready = 1'b0;
  wire [10:0] clu_head;
  wire [11:0] clu_count;
  wire        clu_done;
  wire [10:0] clusters_used;
  wire [11:0] points_used;
  wire [15:0] slot_drops;
  wire [15:0] point_drops;

  wire        ct0_men, ct0_wen, ct0_ren, ct1_men, ct1_wen, ct1_ren;
  wire        ps0_men, ps0_wen, ps0_ren, ps1_men, ps1_wen, ps1_ren;
  wire        lb0_men, lb0_wen, lb0_ren, lb1_men, lb1_wen, lb1_ren;
  wire [8:0]  ct0_addr, ct1_addr, ps0_addr, ps1_addr, lb0_addr, lb1_addr;
  wire [63:0] ct0_din, ct1_din, ps0_din, ps1_din, lb0_din, lb1_din;
  wire [63:0] ct0_bm, ct1_bm, ps0_bm, ps1_bm, lb0_bm, lb1_bm;
  wire [63:0] ct0_q, ct1_q, ps0_q, ps1_q, lb0_q, lb1_q;

  boundary dut (
    .clk (clk), .rst_n (rst_n),
    .pair_valid (pair_valid), .pair_ready (pair_ready), .pair_kb (pair_kb), .pair_kw (pair_kw),
    .pair_x (pair_x), .pair_y (pair_y),
    .roots_ready (roots_ready), .root_req_valid (root_req_valid), .root_req_ready (root_req_ready),
    .root_req_label (root_req_label), .root_rsp_valid (root_rsp_valid), .root_rsp_root (root_rsp_root),
    .frame_start (frame_start),
    .ct0_men (ct0_men), .ct0_wen (ct0_wen), .ct0_ren (ct0_ren), .ct0_addr (ct0_addr), .ct0_din (ct0_din), .ct0_bm (ct0_bm), .ct0_q (ct0_q),
    .ct1_men (ct1_men), .ct1_wen (ct1_wen), .ct1_ren (ct1_ren), .ct1_addr (ct1_addr), .ct1_din (ct1_din), .ct1_bm (ct1_bm), .ct1_q (ct1_q),
    .ps0_men (ps0_men), .ps0_wen (ps0_wen), .ps0_ren (ps0_ren), .ps0_addr (ps0_addr), .ps0_din (ps0_din), .ps0_bm (ps0_bm), .ps0_q (ps0_q),
    .ps1_men (ps1_men), .ps1_wen (ps1_wen), .ps1_ren (ps1_ren), .ps1_addr (ps1_addr), .ps1_din (ps1_din), .ps1_bm (ps1_bm), .ps1_q (ps1_q),
    .lb0_men (lb0_men), .lb0_wen (lb0_wen), .lb0_ren (lb0_ren), .lb0_addr (lb0_addr), .lb0_din (lb0_din), .lb0_bm (lb0_bm), .lb0_q (lb0_q),
    .lb1_men (lb1_men), .lb1_wen (lb1_wen), .lb1_ren (lb1_ren), .lb1_addr (lb1_addr), .lb1_din (lb1_din), .lb1_bm (lb1_bm), .lb1_q (lb1_q),
    .bnd_owns_lb (bnd_owns_lb), .fit_phase (fit_phase),
    .clu_valid (clu_valid), .clu_ready (clu_ready), .clu_head (clu_head), .clu_count (clu_count), .clu_done (clu_done),
    .clusters_used (clusters_used), .points_used (points_used), .slot_drops (slot_drops), .point_drops (point_drops)
  );

  // MEMORIES
  sram_1p_512x64 u_ct0 (.clk (clk), .men (ct0_men), .wen (ct0_wen), .ren (ct0_ren), .addr (ct0_addr), .din (ct0_din), .bm (ct0_bm), .q (ct0_q));
  sram_1p_512x64 u_ct1 (.clk (clk), .men (ct1_men), .wen (ct1_wen), .ren (ct1_ren), .addr (ct1_addr), .din (ct1_din), .bm (ct1_bm), .q (ct1_q));
  sram_1p_512x64 u_ps0 (.clk (clk), .men (ps0_men), .wen (ps0_wen), .ren (ps0_ren), .addr (ps0_addr), .din (ps0_din), .bm (ps0_bm), .q (ps0_q));
  sram_1p_512x64 u_ps1 (.clk (clk), .men (ps1_men), .wen (ps1_wen), .ren (ps1_ren), .addr (ps1_addr), .din (ps1_din), .bm (ps1_bm), .q (ps1_q));
  sram_1p_512x64 u_lb0 (.clk (clk), .men (lb0_men), .wen (lb0_wen), .ren (lb0_ren), .addr (lb0_addr), .din (lb0_din), .bm (lb0_bm), .q (lb0_q));
  sram_1p_512x64 u_lb1 (.clk (clk), .men (lb1_men), .wen (lb1_wen), .ren (lb1_ren), .addr (lb1_addr), .din (lb1_din), .bm (lb1_bm), .q (lb1_q));

  // Point store as seen through its write ports, since the fit is absent here.
  reg [63:0] point_shadow [0:1023];
  integer i;
  initial begin
    for (i = 0; i < 1024; i = i + 1) point_shadow[i] = 64'd0;
  end
  always @(posedge clk) begin
    if (ps0_men & ps0_wen) point_shadow[{1'b0, ps0_addr}] <= (point_shadow[{1'b0, ps0_addr}] & ~ps0_bm) | (ps0_din & ps0_bm);
    if (ps1_men & ps1_wen) point_shadow[{1'b1, ps1_addr}] <= (point_shadow[{1'b1, ps1_addr}] & ~ps1_bm) | (ps1_din & ps1_bm);
  end

  function [31:0] point_word;
    input [10:0] n;
    reg [63:0] w;
    begin
      w = point_shadow[{n[10], n[9:1]}];
      point_word = n[0] ? w[63:32] : w[31:0];
    end
  endfunction

  // OWNERSHIP CHECKS
  always @(posedge clk) begin
    if (rst_n && (lb0_men || lb1_men) && !bnd_owns_lb) begin
      $display("ERROR %0d: line buffer access without bnd_owns_lb", cycle);
      errors = errors + 1;
    end
    if (rst_n && (ps0_men || ps1_men) && fit_phase) begin
      $display("ERROR %0d: point store access in fit_phase", cycle);
      errors = errors + 1;
    end
    if (rst_n && (ps0_ren || ps1_ren)) begin
      $display("ERROR %0d: point store read", cycle);
      errors = errors + 1;
    end
  end

  // ROOT LOOKUP
  reg  [10:0] root_map [0:2047];
  reg  [10:0] response_value [0:63];
  integer     response_due [0:63];
  integer     response_in = 0;
  integer     response_out = 0;
  integer     requests = 0;

  always @(posedge clk) begin
    if (root_req_valid && root_req_ready) begin
      response_value[response_in % 64] <= root_map[root_req_label];
      response_due[response_in % 64] <= cycle + 2 + ($urandom(seed) % 4);
      response_in <= response_in + 1;
      requests <= requests + 1;
    end
    root_req_ready <= ($urandom % 100) < 70;
    if (response_out < response_in && response_due[response_out % 64] <= cycle) begin
      root_rsp_valid <= 1'b1;
      root_rsp_root <= response_value[response_out % 64];
      response_out <= response_out + 1;
    end else begin
      root_rsp_valid <= 1'b0;
      root_rsp_root <= 11'bx;
    end
  end

  // HAND-OUT
  integer clu_ready_percent = 100;
  reg  [22:0] handed [0:1023];
  integer handed_count = 0;

  always @(posedge clk) begin
    if (clu_valid && clu_ready) begin
      handed[handed_count] <= {clu_count, clu_head};
      handed_count <= handed_count + 1;
    end
    clu_ready <= ($urandom % 100) < clu_ready_percent;
  end

  // APPEND THROUGHPUT
  integer first_push = -1;
  integer last_done = 0;
  integer appends = 0;
  integer stall_cycles = 0;
  integer probes = 0;
  integer blocked_reads = 0;

  always @(posedge clk) begin
    if (pair_valid && pair_ready && first_push < 0) first_push <= cycle;
    if (dut.head_done) begin
      appends <= appends + 1;
      last_done <= cycle;
    end
    if (pair_valid && !pair_ready) stall_cycles <= stall_cycles + 1;
    if (dut.advance) probes <= probes + 1;
    if (dut.read_blocked) blocked_reads <= blocked_reads + 1;
  end

  // SCRIPT
  reg [63:0] script [0:65535];
  integer    at = 0;
  integer    gap_percent;
  integer    expected_clusters;
  integer    frames = 0;
  reg [63:0] entry;
  integer    frame_end_start;
  integer    rekey_cycles;
  integer    handout_cycles;
  integer    n;

  task reset_dut;
    integer sweep;
    begin
      rst_n = 1'b0;
      pair_valid = 1'b0;
      roots_ready = 1'b0;
      repeat (4) @(posedge clk);
      #1 rst_n = 1'b1;
      sweep = 0;
      while (!pair_ready) begin
        @(posedge clk);
        sweep = sweep + 1;
      end
      if (sweep < 512) begin
        $display("ERROR: pair_ready after %0d cycles, before the table sweep", sweep);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh("build/bnd/script.hex", script);
    reset_dut;
    while (script[at][63:56] != SCRIPT_END) begin
      entry = script[at];
      at = at + 1;
      if (entry[63:56] != FRAME) begin
        $display("ERROR: script out of step at %0d", at);
        $finish;
      end
      gap_percent = entry[15:0];
      clu_ready_percent = entry[31:16];
      for (n = 0; n < 2048; n = n + 1) begin
        root_map[n] = script[at][10:0];
        at = at + 1;
      end

      @(posedge clk);
      #1 frame_start = 1'b1;
      @(posedge clk);
      #1 frame_start = 1'b0;
      roots_ready = 1'b0;
      repeat (3) @(posedge clk);
      handed_count = 0;
      first_push = -1;
      appends = 0;
      stall_cycles = 0;
      probes = 0;
      blocked_reads = 0;

      // pairs
      while (script[at][63:56] == PAIR) begin
        #1;
        if (($urandom % 100) < gap_percent) begin
          pair_valid = 1'b0;
          @(posedge clk);
        end else begin
          pair_valid = 1'b1;
          {pair_kb, pair_kw, pair_x, pair_y} = script[at][42:0];
          while (!pair_ready) begin
            @(posedge clk);
            #1;
          end
          @(posedge clk);
          at = at + 1;
        end
      end
      #1 pair_valid = 1'b0;

      if (script[at][63:56] == RESET) begin
        entry = script[at];
        at = at + 1;
        if (entry[15:0] != 0) begin
          repeat (5) @(posedge clk);
          #1 roots_ready = 1'b1;
          repeat (entry[15:0]) @(posedge clk);
        end
        repeat ($urandom % 5) @(posedge clk);
        $display("frame %0d: reset %0d cycles into frame end (bnd_owns_lb %0d fit_phase %0d), table swept",
                 frames, entry[15:0], bnd_owns_lb, fit_phase);
        reset_dut;
      end else begin
        repeat (5 + $urandom % 20) @(posedge clk);
        #1 roots_ready = 1'b1;
        frame_end_start = cycle;
        while (!fit_phase) @(posedge clk);
        rekey_cycles = cycle - frame_end_start;
        while (!clu_done) @(posedge clk);
        handout_cycles = cycle - frame_end_start - rekey_cycles;
        repeat (3) @(posedge clk);

        // counters
        entry = script[at];
        at = at + 1;
        if ({point_drops, slot_drops, points_used, clusters_used} != entry[54:0]) begin
          $display("ERROR frame %0d: counters clusters %0d points %0d slot drops %0d point drops %0d, expected %0d %0d %0d %0d",
                   frames, clusters_used, points_used, slot_drops, point_drops,
                   entry[10:0], entry[22:11], entry[38:23], entry[54:39]);
          errors = errors + 1;
        end

        // clusters in slot order
        expected_clusters = 0;
        while (script[at][63:56] == CLUSTER) begin
          if (expected_clusters >= handed_count || handed[expected_clusters] != script[at][22:0]) begin
            if (errors < 20) $display("ERROR frame %0d: cluster %0d head %0d count %0d, expected head %0d count %0d",
                     frames, expected_clusters, handed[expected_clusters][10:0], handed[expected_clusters][22:11],
                     script[at][10:0], script[at][22:11]);
            errors = errors + 1;
          end
          expected_clusters = expected_clusters + 1;
          at = at + 1;
        end
        if (expected_clusters != handed_count) begin
          $display("ERROR frame %0d: %0d clusters handed out, expected %0d", frames, handed_count, expected_clusters);
          errors = errors + 1;
        end

        // point store
        n = 0;
        while (script[at][63:56] == POINT) begin
          if (point_word(n[10:0]) != script[at][31:0]) begin
            if (errors < 20) $display("ERROR frame %0d: point %0d word %h, expected %h", frames, n, point_word(n[10:0]), script[at][31:0]);
            errors = errors + 1;
          end
          n = n + 1;
          at = at + 1;
        end
        if (script[at][63:56] != FRAME_END) begin
          $display("ERROR: script out of step at %0d", at);
          $finish;
        end
        at = at + 1;
        $display("frame %0d: %0d appends in %0d cycles (%0d stall cycles), %0d clusters, %0d points, re-key %0d cycles, hand-out %0d cycles, %0d extra probes, %0d blocked reads",
                 frames, appends, last_done - first_push + 1, stall_cycles, handed_count, n, rekey_cycles, handout_cycles, probes, blocked_reads);
      end
      requests = 0;
      frames = frames + 1;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
