// Unit testbench of the labeler with the find engine, checked against model cases.
`timescale 1ns/1ps
module labeler_tb;

  reg clk = 1'b0;
  always #4.1665 clk = ~clk;

  reg         rst_n;
  reg         cls_valid;
  wire        cls_ready;
  reg  [1:0]  cls;
  reg         cls_eol;
  reg         cls_last;
  reg  [9:0]  width;
  reg         frame_start;

  wire        labrow_rd_en;
  wire [8:0]  labrow_rd_addr;
  wire [31:0] labrow_rd_q;
  wire        labrow_wr_en;
  wire [8:0]  labrow_wr_addr;
  wire [31:0] labrow_wr_data;

  wire        mrg_valid;
  wire        mrg_ready;
  wire [10:0] mrg_a;
  wire [10:0] mrg_b;
  wire        alloc_valid;
  wire [10:0] alloc_label;
  wire        pair_valid;
  reg         pair_ready;
  wire [10:0] pair_kb;
  wire [10:0] pair_kw;
  wire [10:0] pair_x;
  wire [9:0]  pair_y;
  wire        lab_done;
  wire [11:0] lab_count;
  wire [15:0] label_drops;

  reg         root_req_valid;
  wire        root_req_ready;
  reg  [10:0] root_req_label;
  wire        root_rsp_valid;
  wire [10:0] root_rsp_root;
  wire        roots_ready;

  wire        rd_en [0:3];
  wire [8:0]  rd_addr [0:3];
  wire [15:0] rd_q [0:3];
  wire        wr_en [0:3];
  wire [8:0]  wr_addr [0:3];
  wire [15:0] wr_data [0:3];

  labeler u_labeler (
    .clk            (clk),
    .rst_n          (rst_n),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls            (cls),
    .cls_eol        (cls_eol),
    .cls_last       (cls_last),
    .width          (width),
    .frame_start    (frame_start),
    .labrow_rd_en   (labrow_rd_en),
    .labrow_rd_addr (labrow_rd_addr),
    .labrow_rd_q    (labrow_rd_q),
    .labrow_wr_en   (labrow_wr_en),
    .labrow_wr_addr (labrow_wr_addr),
    .labrow_wr_data (labrow_wr_data),
    .mrg_valid      (mrg_valid),
    .mrg_ready      (mrg_ready),
    .mrg_a          (mrg_a),
    .mrg_b          (mrg_b),
    .alloc_valid    (alloc_valid),
    .alloc_label    (alloc_label),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_kb        (pair_kb),
    .pair_kw        (pair_kw),
    .pair_x         (pair_x),
    .pair_y         (pair_y),
    .lab_done       (lab_done),
    .lab_count      (lab_count),
    .label_drops    (label_drops)
  );

  sram_2p_512x32 u_labrow (
    .clk     (clk),
    .rd_en   (labrow_rd_en),
    .rd_addr (labrow_rd_addr),
    .rd_q    (labrow_rd_q),
    .wr_en   (labrow_wr_en),
    .wr_addr (labrow_wr_addr),
    .wr_data (labrow_wr_data)
  );

  find_engine u_find (
    .clk            (clk),
    .rst_n          (rst_n),
    .mrg_valid      (mrg_valid),
    .mrg_ready      (mrg_ready),
    .mrg_a          (mrg_a),
    .mrg_b          (mrg_b),
    .alloc_valid    (alloc_valid),
    .alloc_label    (alloc_label),
    .lab_done       (lab_done),
    .lab_count      (lab_count),
    .frame_start    (frame_start),
    .par0_rd_en     (rd_en[0]),
    .par0_rd_addr   (rd_addr[0]),
    .par0_rd_q      (rd_q[0]),
    .par0_wr_en     (wr_en[0]),
    .par0_wr_addr   (wr_addr[0]),
    .par0_wr_data   (wr_data[0]),
    .par1_rd_en     (rd_en[1]),
    .par1_rd_addr   (rd_addr[1]),
    .par1_rd_q      (rd_q[1]),
    .par1_wr_en     (wr_en[1]),
    .par1_wr_addr   (wr_addr[1]),
    .par1_wr_data   (wr_data[1]),
    .par2_rd_en     (rd_en[2]),
    .par2_rd_addr   (rd_addr[2]),
    .par2_rd_q      (rd_q[2]),
    .par2_wr_en     (wr_en[2]),
    .par2_wr_addr   (wr_addr[2]),
    .par2_wr_data   (wr_data[2]),
    .par3_rd_en     (rd_en[3]),
    .par3_rd_addr   (rd_addr[3]),
    .par3_rd_q      (rd_q[3]),
    .par3_wr_en     (wr_en[3]),
    .par3_wr_addr   (wr_addr[3]),
    .par3_wr_data   (wr_data[3]),
    .root_req_valid (root_req_valid),
    .root_req_ready (root_req_ready),
    .root_req_label (root_req_label),
    .root_rsp_valid (root_rsp_valid),
    .root_rsp_root  (root_rsp_root),
    .roots_ready    (roots_ready)
  );

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      sram_2p_512x16 u_par (
        .clk     (clk),
        .rd_en   (rd_en[g]),
        .rd_addr (rd_addr[g]),
        .rd_q    (rd_q[g]),
        .wr_en   (wr_en[g]),
        .wr_addr (wr_addr[g]),
        .wr_data (wr_data[g])
      );
    end
  endgenerate

  // EXPECTED RESULTS
  integer img [0:76799];
  integer exp_pair [0:4*40000-1];
  integer exp_merge [0:2*20000-1];
  integer exp_parent [0:2047];
  integer exp_labels;
  integer exp_drops;
  integer exp_pairs;
  integer exp_merges;

  integer errors = 0;
  integer cycle = 0;
  integer seed = 1;
  integer gap_percent;
  integer ready_percent;
  integer pairs_seen;
  integer merges_seen;
  integer allocs_seen;
  integer mrg_stalls;
  integer pair_stalls;
  integer cls_stalls;
  integer b;

  // MONITORS
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (labrow_rd_en === 1'b1 && labrow_wr_en === 1'b1 && labrow_rd_addr == labrow_wr_addr) begin
      $display("ERROR cycle %0d: label row read and write of word %0d in one cycle", cycle, labrow_rd_addr);
      errors = errors + 1;
    end
    for (b = 0; b < 4; b = b + 1) begin
      if (rd_en[b] === 1'b1 && wr_en[b] === 1'b1 && rd_addr[b] == wr_addr[b]) begin
        $display("ERROR cycle %0d: parent bank %0d read and write of word %0d in one cycle", cycle, b, rd_addr[b]);
        errors = errors + 1;
      end
    end
    if (rst_n && !frame_start) begin
      if (pair_valid && pair_ready) begin
        if (pairs_seen >= exp_pairs) begin
          $display("ERROR extra pair %0d %0d %0d %0d", pair_kb, pair_kw, pair_x, pair_y);
          errors = errors + 1;
        end else if (pair_kb != exp_pair[4 * pairs_seen] || pair_kw != exp_pair[4 * pairs_seen + 1]
                     || pair_x != exp_pair[4 * pairs_seen + 2] || pair_y != exp_pair[4 * pairs_seen + 3]) begin
          if (errors < 20) begin
            $display("ERROR pair %0d: got %0d %0d %0d %0d expected %0d %0d %0d %0d", pairs_seen,
                     pair_kb, pair_kw, pair_x, pair_y, exp_pair[4 * pairs_seen], exp_pair[4 * pairs_seen + 1],
                     exp_pair[4 * pairs_seen + 2], exp_pair[4 * pairs_seen + 3]);
          end
          errors = errors + 1;
        end
        pairs_seen = pairs_seen + 1;
      end
      if (mrg_valid && mrg_ready) begin
        if (merges_seen >= exp_merges) begin
          $display("ERROR extra merge %0d %0d", mrg_a, mrg_b);
          errors = errors + 1;
        end else if (mrg_a != exp_merge[2 * merges_seen] || mrg_b != exp_merge[2 * merges_seen + 1]) begin
          if (errors < 20) begin
            $display("ERROR merge %0d: got %0d %0d expected %0d %0d", merges_seen, mrg_a, mrg_b,
                     exp_merge[2 * merges_seen], exp_merge[2 * merges_seen + 1]);
          end
          errors = errors + 1;
        end
        merges_seen = merges_seen + 1;
      end
      if (mrg_valid && !mrg_ready) begin
        mrg_stalls = mrg_stalls + 1;
      end
      if (pair_valid && !pair_ready) begin
        pair_stalls = pair_stalls + 1;
      end
      if (cls_valid && !cls_ready) begin
        cls_stalls = cls_stalls + 1;
      end
      if (alloc_valid) begin
        if (alloc_label != allocs_seen) begin
          $display("ERROR alloc %0d expected %0d", alloc_label, allocs_seen);
          errors = errors + 1;
        end
        allocs_seen = allocs_seen + 1;
      end
    end
  end

  // back-pressure on the pair stream
  always @(posedge clk) begin
    pair_ready <= (($random(seed) & 32'h7FFFFFFF) % 100) < ready_percent;
  end

  // CASE LOOP
  integer fd;
  integer cases;
  integer c;
  integer W;
  integer H;
  integer i;
  integer r;
  integer x;
  integer y;
  integer t;
  integer start_cycle;
  integer label_cycles;
  integer flat_cycles;
  integer sent;
  integer got;
  integer total_pixels;
  integer total_cycles;
  reg [8*256-1:0] path;
  reg [8*256-1:0] line;

  initial begin
    rst_n = 1'b0;
    cls_valid = 1'b0;
    cls = 2'd0;
    cls_eol = 1'b0;
    cls_last = 1'b0;
    width = 10'd32;
    frame_start = 1'b0;
    root_req_valid = 1'b0;
    root_req_label = 11'd0;
    ready_percent = 100;
    exp_pairs = 0;
    exp_merges = 0;
    pairs_seen = 0;
    merges_seen = 0;
    allocs_seen = 0;
    total_pixels = 0;
    total_cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL labeler: no +cases file");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL labeler: cannot open cases");
      $finish;
    end
    r = $fgets(line, fd);
    r = $fscanf(fd, "%d", cases);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (c = 0; c < cases; c = c + 1) begin
      r = $fscanf(fd, "%d %d %d %d", W, H, gap_percent, ready_percent);
      for (i = 0; i < W * H; i = i + 1) begin
        r = $fscanf(fd, "%d", img[i]);
      end
      r = $fscanf(fd, "%d %d %d %d", exp_labels, exp_drops, exp_pairs, exp_merges);
      for (i = 0; i < 4 * exp_pairs; i = i + 1) begin
        r = $fscanf(fd, "%d", exp_pair[i]);
      end
      for (i = 0; i < 2 * exp_merges; i = i + 1) begin
        r = $fscanf(fd, "%d", exp_merge[i]);
      end
      for (i = 0; i < exp_labels; i = i + 1) begin
        r = $fscanf(fd, "%d", exp_parent[i]);
      end

      // frame start
      @(posedge clk);
      width <= W[9:0];
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      pairs_seen = 0;
      merges_seen = 0;
      allocs_seen = 0;
      mrg_stalls = 0;
      pair_stalls = 0;
      cls_stalls = 0;
      start_cycle = cycle;

      // pixels
      i = 0;
      for (y = 0; y < H; y = y + 1) begin
        for (x = 0; x < W; x = x + 1) begin
          while ((($random(seed) & 32'h7FFFFFFF) % 100) < gap_percent) begin
            cls_valid <= 1'b0;
            @(posedge clk);
          end
          cls_valid <= 1'b1;
          cls <= img[i][1:0];
          cls_eol <= (x == W - 1);
          cls_last <= (x == W - 1) && (y == H - 1);
          @(posedge clk);
          while (!cls_ready) begin
            @(posedge clk);
          end
          i = i + 1;
        end
      end
      cls_valid <= 1'b0;
      cls_last <= 1'b0;

      t = 0;
      while (!lab_done) begin
        @(posedge clk);
        t = t + 1;
        if (t > 200000) begin
          $display("FAIL labeler: lab_done never came in case %0d", c);
          $finish;
        end
      end
      label_cycles = cycle - start_cycle;
      if (pairs_seen != exp_pairs || merges_seen != exp_merges || allocs_seen != exp_labels) begin
        $display("ERROR case %0d: %0d pairs %0d merges %0d allocs, expected %0d %0d %0d", c,
                 pairs_seen, merges_seen, allocs_seen, exp_pairs, exp_merges, exp_labels);
        errors = errors + 1;
      end
      if (lab_count != exp_labels || label_drops != exp_drops) begin
        $display("ERROR case %0d: lab_count %0d label_drops %0d, expected %0d %0d", c,
                 lab_count, label_drops, exp_labels, exp_drops);
        errors = errors + 1;
      end

      t = 0;
      while (!roots_ready) begin
        @(posedge clk);
        t = t + 1;
        if (t > 200000) begin
          $display("FAIL labeler: roots_ready never came in case %0d", c);
          $finish;
        end
      end
      flat_cycles = cycle - start_cycle - label_cycles;

      // root lookups, in label order with gaps
      sent = 0;
      got = 0;
      while (got < exp_labels) begin
        if (sent < exp_labels && (($random(seed) & 32'h7FFFFFFF) % 100) >= gap_percent) begin
          root_req_valid <= 1'b1;
          root_req_label <= sent[10:0];
        end else begin
          root_req_valid <= 1'b0;
        end
        @(posedge clk);
        if (root_req_valid && root_req_ready) begin
          sent = sent + 1;
        end
        if (root_rsp_valid) begin
          if (root_rsp_root != exp_parent[got]) begin
            if (errors < 20) begin
              $display("ERROR case %0d: root of %0d is %0d, expected %0d", c, got, root_rsp_root, exp_parent[got]);
            end
            errors = errors + 1;
          end
          got = got + 1;
        end
      end
      root_req_valid <= 1'b0;
      total_pixels = total_pixels + W * H;
      total_cycles = total_cycles + label_cycles;
      $display("case %0d: %0dx%0d labels %0d pairs %0d merges %0d, labeling %0d cycles, frame end %0d cycles, stalls cls %0d pair %0d mrg %0d, errors %0d",
               c, W, H, exp_labels, exp_pairs, exp_merges, label_cycles, flat_cycles, cls_stalls, pair_stalls, mrg_stalls, errors);
    end

    if (errors == 0) begin
      $display("PASS labeler: %0d cases", cases);
    end else begin
      $display("FAIL labeler: %0d errors", errors);
    end
    $finish;
  end

endmodule
