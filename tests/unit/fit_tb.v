// Unit bench of the fit unit with a stand-in geometry engine.
`timescale 1ns/1ps
module fit_tb;

  parameter RUN = 8;
  parameter REAL_GEOM = 0;         // 1 checks quads against the model with the real geometry engine

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4 clk = ~clk;

  // SCRIPT
  localparam [7:0] OP_FRAME = 8'h01;
  localparam [7:0] OP_POINT = 8'h02;
  localparam [7:0] OP_CLUSTER = 8'h03;
  localparam [7:0] OP_RECORD = 8'h04;
  localparam [7:0] OP_FRAME_END = 8'h05;
  localparam [7:0] OP_QUAD = 8'h06;
  localparam [7:0] OP_END = 8'h0F;

  reg [63:0] script [0:131071];
  integer    pc;
  integer    errors;
  integer    seed;

  // DUT
  reg          clu_valid;
  wire         clu_ready;
  reg  [10:0]  clu_head;
  reg  [11:0]  clu_count;
  reg          clu_done;
  reg  [10:0]  min_points;
  reg          frame_start;
  reg          quad_ready;
  wire         quad_valid;
  wire [127:0] quad_corners;
  wire         fit_done;
  wire [15:0]  quads;
  wire [15:0]  small_skipped;
  wire [15:0]  big_skipped;
  wire [15:0]  rejected;

  wire         ps0_men, ps0_wen, ps0_ren, ps1_men, ps1_wen, ps1_ren;
  wire [8:0]   ps0_addr, ps1_addr;
  wire [63:0]  ps0_din, ps0_bm, ps1_din, ps1_bm;
  wire         sp0_men, sp0_wen, sp0_ren, sp1_men, sp1_wen, sp1_ren;
  wire [8:0]   sp0_addr, sp1_addr;
  wire [63:0]  sp0_din, sp0_bm, sp1_din, sp1_bm, sp0_q, sp1_q;

  // behavioral point store with the wrapper's two-cycle read
  reg  [63:0]  ps_mem0 [0:511];
  reg  [63:0]  ps_mem1 [0:511];
  reg  [63:0]  ps_dout0, ps_dout1, ps0_q, ps1_q;

  always @(posedge clk) begin
    if (ps0_men && ps0_ren)
      ps_dout0 <= ps_mem0[ps0_addr];
    if (ps1_men && ps1_ren)
      ps_dout1 <= ps_mem1[ps1_addr];
    ps0_q <= ps_dout0;
    ps1_q <= ps_dout1;
    if (ps0_wen || ps1_wen || (ps0_men && !ps0_ren) || (ps1_men && !ps1_ren)) begin
      $display("ERROR point store written or enabled without read");
      errors = errors + 1;
    end
  end

  sram_1p_512x64 u_sp0 (.clk(clk), .men(sp0_men), .wen(sp0_wen), .ren(sp0_ren), .addr(sp0_addr),
                        .din(sp0_din), .bm(sp0_bm), .q(sp0_q));
  sram_1p_512x64 u_sp1 (.clk(clk), .men(sp1_men), .wen(sp1_wen), .ren(sp1_ren), .addr(sp1_addr),
                        .din(sp1_din), .bm(sp1_bm), .q(sp1_q));

  fit #(.PRESORT_RUN(RUN)) dut (
    .clk (clk), .rst_n (rst_n),
    .clu_valid (clu_valid), .clu_ready (clu_ready), .clu_head (clu_head), .clu_count (clu_count),
    .clu_done (clu_done), .min_points (min_points), .width (10'd640), .height (9'd480),
    .frame_start (frame_start),
    .ps0_men (ps0_men), .ps0_wen (ps0_wen), .ps0_ren (ps0_ren), .ps0_addr (ps0_addr),
    .ps0_din (ps0_din), .ps0_bm (ps0_bm), .ps0_q (ps0_q),
    .ps1_men (ps1_men), .ps1_wen (ps1_wen), .ps1_ren (ps1_ren), .ps1_addr (ps1_addr),
    .ps1_din (ps1_din), .ps1_bm (ps1_bm), .ps1_q (ps1_q),
    .sp0_men (sp0_men), .sp0_wen (sp0_wen), .sp0_ren (sp0_ren), .sp0_addr (sp0_addr),
    .sp0_din (sp0_din), .sp0_bm (sp0_bm), .sp0_q (sp0_q),
    .sp1_men (sp1_men), .sp1_wen (sp1_wen), .sp1_ren (sp1_ren), .sp1_addr (sp1_addr),
    .sp1_din (sp1_din), .sp1_bm (sp1_bm), .sp1_q (sp1_q),
    .quad_valid (quad_valid), .quad_ready (quad_ready), .quad_corners (quad_corners),
    .fit_done (fit_done), .quads (quads), .small_skipped (small_skipped),
    .big_skipped (big_skipped), .rejected (rejected)
  );

  // a memory enabled must read or write, never both, never neither
  always @(posedge clk) begin
    if (rst_n && ((sp0_men && (sp0_wen == sp0_ren)) || (sp1_men && (sp1_wen == sp1_ren)))) begin
      $display("ERROR sort memory enable without exactly one of read and write");
      errors = errors + 1;
    end
  end

  // FRAME EXPECTATIONS
  integer     clusters;
  reg  [10:0] cl_head  [0:63];
  reg  [11:0] cl_count [0:63];
  reg  [1:0]  cl_kind  [0:63];
  reg  [10:0] cl_cx    [0:63];
  reg  [9:0]  cl_cy    [0:63];
  reg         cl_accept [0:63];
  reg  [127:0] cl_quad  [0:63];
  integer     cl_base  [0:63];
  reg  [31:0] expect_rec [0:4095];
  integer     fitted_seen;
  integer     quads_seen;
  integer     expect_small, expect_big, expect_reject, expect_quads;

  function integer next_fitted;
    input integer from;
    integer c;
    begin
      next_fitted = -1;
      for (c = clusters - 1; c >= from; c = c - 1)
        if (cl_kind[c] == 2'd2)
          next_fitted = c;
    end
  endfunction

  // geometry start and done: records, centroid and size
  integer geom_cluster;
  integer geom_pointer;
  integer j;
  always @(posedge clk) begin
    if (rst_n && dut.u_geom.start) begin
      geom_cluster = next_fitted(geom_pointer);
      if (geom_cluster < 0) begin
        $display("ERROR geometry started with no fitted cluster left");
        errors = errors + 1;
      end else begin
        geom_pointer = geom_cluster + 1;
        if (dut.u_geom.n != cl_count[geom_cluster][10:0] || dut.u_geom.cx != cl_cx[geom_cluster]
            || dut.u_geom.cy != cl_cy[geom_cluster]) begin
          $display("ERROR cluster %0d: n %0d cx %0d cy %0d, expected %0d %0d %0d", geom_cluster,
                   dut.u_geom.n, dut.u_geom.cx, dut.u_geom.cy, cl_count[geom_cluster], cl_cx[geom_cluster],
                   cl_cy[geom_cluster]);
          errors = errors + 1;
        end
      end
    end
    if (rst_n && dut.u_geom.done && geom_cluster >= 0) begin
      fitted_seen = fitted_seen + 1;
    end
  end

  // sorted records as the stand-in read them
  generate
    if (!REAL_GEOM) begin : gen_records
      always @(posedge clk) begin
        if (rst_n && dut.u_geom.done && geom_cluster >= 0) begin
          for (j = 0; j < cl_count[geom_cluster]; j = j + 1) begin
            if (dut.u_geom.got[j] !== expect_rec[cl_base[geom_cluster] + j]) begin
              if (errors < 20)
                $display("ERROR cluster %0d n %0d record %0d: %08x, expected %08x", geom_cluster,
                         cl_count[geom_cluster], j, dut.u_geom.got[j], expect_rec[cl_base[geom_cluster] + j]);
              errors = errors + 1;
            end
          end
        end
      end
    end
  endgenerate

  // quads in cluster order
  integer quad_cluster;
  integer quad_pointer;
  reg [127:0] quad_expect;
  always @(posedge clk) begin
    if (rst_n && quad_valid && quad_ready) begin
      quad_cluster = next_fitted(quad_pointer);
      while (quad_cluster >= 0 && !cl_accept[quad_cluster])
        quad_cluster = next_fitted(quad_cluster + 1);
      if (quad_cluster < 0) begin
        $display("ERROR unexpected quad");
        errors = errors + 1;
      end else begin
        quad_pointer = quad_cluster + 1;
        quad_expect = REAL_GEOM ? cl_quad[quad_cluster] : {5'd0, cl_count[quad_cluster][10:0], 5'd0, cl_cx[quad_cluster], 6'd0, cl_cy[quad_cluster],
                       6'd0, 10'd640, 7'd0, 9'd480, 48'h5a5a_0f0f_c3c3};
        if (quad_corners !== quad_expect) begin
          $display("ERROR quad of cluster %0d: %032x, expected %032x", quad_cluster, quad_corners, quad_expect);
          errors = errors + 1;
        end
      end
      quads_seen = quads_seen + 1;
    end
  end

  always @(posedge clk)
    quad_ready <= ($random(seed) & 3) != 0;

  // STAGE TIMES
  integer cycle;
  integer entered;
  integer stage_cycles [0:7];
  integer total_cycles;
  reg [2:0] last_state;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (dut.state != last_state) begin
      stage_cycles[last_state] = cycle - entered;
      entered = cycle;
      if (last_state == 3'd5)
        $display("STAGES n=%0d run=%0d gather=%0d centroid=%0d presort=%0d merge=%0d", dut.count, RUN,
                 stage_cycles[2], stage_cycles[3], stage_cycles[4], stage_cycles[5]);
      last_state = dut.state;
    end
  end

  // FRAME DRIVER
  integer c;
  integer op;
  integer records;
  integer timeout;
  integer frames;
  reg [63:0] word;

  task run_frame;
    begin
      min_points = script[pc][10:0];
      pc = pc + 1;
      clusters = 0;
      records = 0;
      expect_small = 0;
      expect_big = 0;
      expect_reject = 0;
      expect_quads = 0;
      while (script[pc][63:56] != OP_FRAME_END) begin
        word = script[pc];
        if (word[63:56] == OP_POINT) begin
          if (word[42])
            ps_mem1[word[41:33]][word[32] * 32 +: 32] = word[31:0];
          else
            ps_mem0[word[41:33]][word[32] * 32 +: 32] = word[31:0];
        end else if (word[63:56] == OP_CLUSTER) begin
          cl_head[clusters] = word[10:0];
          cl_count[clusters] = word[23:12];
          cl_kind[clusters] = word[25:24];
          cl_cx[clusters] = word[36:26];
          cl_cy[clusters] = word[46:37];
          cl_base[clusters] = records;
          cl_accept[clusters] = word[13:12] != 2'd3;
          cl_quad[clusters] = 128'd0;
          if (word[25:24] == 2'd0)
            expect_small = expect_small + 1;
          else if (word[25:24] == 2'd1)
            expect_big = expect_big + 1;
          clusters = clusters + 1;
        end else if (word[63:56] == OP_QUAD) begin
          if (REAL_GEOM)
            cl_accept[clusters-1] = word[40];
          cl_quad[clusters-1][word[33:32] * 32 +: 32] = word[31:0];
        end else if (word[63:56] == OP_RECORD) begin
          expect_rec[records] = word[31:0];
          records = records + 1;
        end
        pc = pc + 1;
      end
      pc = pc + 1;
      for (c = 0; c < clusters; c = c + 1) begin
        if (cl_kind[c] == 2'd2 && cl_accept[c])
          expect_quads = expect_quads + 1;
        else if (cl_kind[c] == 2'd2)
          expect_reject = expect_reject + 1;
      end

      geom_pointer = 0;
      quad_pointer = 0;
      fitted_seen = 0;
      quads_seen = 0;
      @(negedge clk);
      frame_start = 1'b1;
      clu_done = 1'b0;
      @(negedge clk);
      frame_start = 1'b0;
      if (fit_done || quads != 0 || rejected != 0) begin
        $display("ERROR frame start left fit_done or counters set");
        errors = errors + 1;
      end

      for (c = 0; c < clusters; c = c + 1) begin
        repeat ($random(seed) & 7) @(negedge clk);
        clu_valid = 1'b1;
        clu_head = cl_head[c];
        clu_count = cl_count[c];
        @(posedge clk);
        while (!clu_ready)
          @(posedge clk);
        @(negedge clk);
        clu_valid = 1'b0;
        if (fit_done) begin
          $display("ERROR fit_done before clu_done");
          errors = errors + 1;
        end
      end
      repeat (3) @(negedge clk);
      clu_done = 1'b1;

      timeout = 0;
      while (!fit_done && timeout < 200000) begin
        @(negedge clk);
        timeout = timeout + 1;
      end
      if (!fit_done) begin
        $display("ERROR fit_done timeout");
        errors = errors + 1;
      end
      repeat (20) @(negedge clk);
      if (!fit_done || quads != expect_quads || small_skipped != expect_small || big_skipped != expect_big
          || rejected != expect_reject || quads_seen != expect_quads) begin
        $display("ERROR counters: quads %0d/%0d small %0d/%0d big %0d/%0d rejected %0d/%0d seen %0d",
                 quads, expect_quads, small_skipped, expect_small, big_skipped, expect_big, rejected,
                 expect_reject, quads_seen);
        errors = errors + 1;
      end
      $display("frame %0d: %0d clusters, %0d fitted, %0d quads, %0d small, %0d big, %0d rejected, errors %0d",
               frames, clusters, fitted_seen, quads, small_skipped, big_skipped, rejected, errors);
      frames = frames + 1;
    end
  endtask

  reg [1023:0] script_path;
  initial begin
    errors = 0;
    cycle = 0;
    entered = 0;
    last_state = 3'd0;
    frames = 0;
    geom_cluster = -1;
    clusters = 0;
    clu_valid = 1'b0;
    clu_head = 11'd0;
    clu_count = 12'd0;
    clu_done = 1'b0;
    min_points = 11'd0;
    frame_start = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("script=%s", script_path))
      script_path = "build/fit/script.hex";
    $readmemh(script_path, script);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    pc = 0;
    while (script[pc][63:56] == OP_FRAME)
      run_frame;
    if (script[pc][63:56] != OP_END) begin
      $display("ERROR script not understood at line %0d", pc);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS fit run %0d, %0d frames", RUN, frames);
    else
      $display("FAIL fit run %0d, %0d errors", RUN, errors);
    $finish;
  end

endmodule
