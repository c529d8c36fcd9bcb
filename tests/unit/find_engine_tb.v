// Unit testbench of the find engine against a union-find reference.
`timescale 1ns/1ps
module find_engine_tb;

  reg clk = 1'b0;
  always #4.1665 clk = ~clk;

  reg         rst_n;
  reg         mrg_valid;
  wire        mrg_ready;
  reg  [10:0] mrg_a;
  reg  [10:0] mrg_b;
  reg         alloc_valid;
  reg  [10:0] alloc_label;
  reg         lab_done;
  reg  [11:0] lab_count;
  reg         frame_start;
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

  find_engine dut (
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

  // BANK CHECKS
  integer errors = 0;
  integer cycle = 0;
  integer stall_cycles = 0;
  integer b;
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (mrg_valid && !mrg_ready) begin
      stall_cycles = stall_cycles + 1;
    end
    for (b = 0; b < 4; b = b + 1) begin
      if (rd_en[b] === 1'b1 && wr_en[b] === 1'b1 && rd_addr[b] == wr_addr[b]) begin
        $display("ERROR cycle %0d: bank %0d read and write of word %0d in one cycle", cycle, b, rd_addr[b]);
        errors = errors + 1;
      end
      if (wr_en[b] === 1'b1 && wr_data[b][10:0] > {wr_addr[b], b[1:0]}) begin
        $display("ERROR cycle %0d: parent above its label", cycle);
        errors = errors + 1;
      end
    end
  end

  // REFERENCE
  integer ref_parent [0:2047];
  integer alloc_cycle [0:2047];
  integer next_label;

  function integer ref_root;
    input integer a;
    integer r;
    begin
      r = a;
      while (ref_parent[r] != r) begin
        r = ref_parent[r];
      end
      ref_root = r;
    end
  endfunction

  task ref_merge;
    input integer a;
    input integer bb;
    integer ra;
    integer rb;
    begin
      ra = ref_root(a);
      rb = ref_root(bb);
      if (ra < rb) begin
        ref_parent[rb] = ra;
      end else if (rb < ra) begin
        ref_parent[ra] = rb;
      end
    end
  endtask

  // DRIVERS
  integer seed = 1;
  integer gap_percent = 0;

  task start_frame;
    begin
      @(posedge clk);
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      lab_done <= 1'b0;
      next_label = 0;
    end
  endtask

  task do_alloc;
    begin
      alloc_valid <= 1'b1;
      alloc_label <= next_label[10:0];
      ref_parent[next_label] = next_label;
      alloc_cycle[next_label] = cycle;
      next_label = next_label + 1;
      @(posedge clk);
      alloc_valid <= 1'b0;
    end
  endtask

  task do_merge;
    input integer a;
    input integer bb;
    begin
      while (($random(seed) & 32'h7FFFFFFF) % 100 < gap_percent) begin
        @(posedge clk);
      end
      mrg_valid <= 1'b1;
      mrg_a <= a[10:0];
      mrg_b <= bb[10:0];
      ref_merge(a, bb);
      @(posedge clk);
      while (!mrg_ready) begin
        @(posedge clk);
      end
      mrg_valid <= 1'b0;
    end
  endtask

  task check_roots;
    integer sent;
    integer got;
    integer expect_root;
    integer order [0:2047];
    integer req;
    integer i;
    integer j;
    integer t;
    begin
      @(posedge clk);
      lab_count <= next_label[11:0];
      lab_done <= 1'b1;
      t = 0;
      while (!roots_ready) begin
        @(posedge clk);
        t = t + 1;
        if (t > 20000) begin
          $display("ERROR roots_ready never came");
          errors = errors + 1;
          $finish;
        end
      end
      for (i = 0; i < next_label; i = i + 1) begin
        order[i] = i;
      end
      for (i = next_label - 1; i > 0; i = i - 1) begin
        j = ($random(seed) & 32'h7FFFFFFF) % (i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      sent = 0;
      got = 0;
      t = 0;
      while (got < next_label) begin
        if (sent < next_label && (($random(seed) & 32'h7FFFFFFF) % 100 >= gap_percent)) begin
          root_req_valid <= 1'b1;
          req = order[sent];
          root_req_label <= req[10:0];
        end else begin
          root_req_valid <= 1'b0;
        end
        @(posedge clk);
        if (root_req_valid && root_req_ready) begin
          sent = sent + 1;
        end
        if (root_rsp_valid) begin
          expect_root = ref_root(order[got]);
          if (root_rsp_root != expect_root) begin
            $display("ERROR label %0d root %0d expected %0d", order[got], root_rsp_root, expect_root);
            errors = errors + 1;
          end
          got = got + 1;
        end
        t = t + 1;
        if (t > 100000) begin
          $display("ERROR lookups stalled");
          errors = errors + 1;
          $finish;
        end
      end
      root_req_valid <= 1'b0;
      @(posedge clk);
      if (root_rsp_valid) begin
        $display("ERROR response without request");
        errors = errors + 1;
      end
    end
  endtask

  // TESTS
  integer s;
  integer k;
  integer n;
  integer m;
  integer l0;
  integer l1;
  integer l2;
  integer frame;
  integer merges_done;
  integer perm;
  integer lab_list [0:2];
  integer bank_word [0:3];
  integer bank_index;
  integer flat_cycles;

  initial begin
    rst_n = 1'b0;
    mrg_valid = 1'b0;
    mrg_a = 11'd0;
    mrg_b = 11'd0;
    alloc_valid = 1'b0;
    alloc_label = 11'd0;
    lab_done = 1'b0;
    lab_count = 12'd0;
    frame_start = 1'b0;
    root_req_valid = 1'b0;
    root_req_label = 11'd0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Comb: a row black across three bars, merges (left, bar) back to back, every
    // bank of every bar and every size order of the three labels.
    start_frame;
    for (k = 0; k < 2048; k = k + 1) begin
      do_alloc;
    end
    for (k = 0; k < 4; k = k + 1) begin
      bank_word[k] = 0;
    end
    for (s = 0; s < 64; s = s + 1) begin
      for (perm = 0; perm < 6; perm = perm + 1) begin
        for (k = 0; k < 3; k = k + 1) begin
          bank_index = (s >> (2 * k)) % 4;
          lab_list[k] = 4 * bank_word[bank_index] + bank_index;
          bank_word[bank_index] = bank_word[bank_index] + 1;
        end
        case (perm)
          0: begin l0 = lab_list[0]; l1 = lab_list[1]; l2 = lab_list[2]; end
          1: begin l0 = lab_list[0]; l1 = lab_list[2]; l2 = lab_list[1]; end
          2: begin l0 = lab_list[1]; l1 = lab_list[0]; l2 = lab_list[2]; end
          3: begin l0 = lab_list[1]; l1 = lab_list[2]; l2 = lab_list[0]; end
          4: begin l0 = lab_list[2]; l1 = lab_list[0]; l2 = lab_list[1]; end
          default: begin l0 = lab_list[2]; l1 = lab_list[1]; l2 = lab_list[0]; end
        endcase
        do_merge(l0, l1);
        do_merge(l0, l2);
      end
    end
    check_roots;
    $display("comb: %0d errors, %0d merge stall cycles", errors, stall_cycles);

    // Stale root: 40 reaches 3 through four hops, then merge(5,40) and merge(5,2)
    start_frame;
    for (k = 0; k < 64; k = k + 1) begin
      do_alloc;
    end
    do_merge(30, 40);
    do_merge(20, 30);
    do_merge(10, 20);
    do_merge(3, 10);
    do_merge(5, 40);
    do_merge(5, 2);
    check_roots;
    if (ref_root(40) != 2 || ref_root(5) != 2 || ref_root(3) != 2) begin
      $display("ERROR reference of the stale-root case is wrong");
      errors = errors + 1;
    end
    $display("stale root: %0d errors", errors);

    // Random forests with allocs and merges interleaved, gaps and back-pressure
    for (frame = 0; frame < 40; frame = frame + 1) begin
      gap_percent = (frame % 4) * 20;
      start_frame;
      n = 1 + ($random(seed) & 32'h7FFFFFFF) % ((frame % 5 == 0) ? 2048 : 300);
      merges_done = 0;
      while (next_label < n) begin
        if (($random(seed) & 32'h7FFFFFFF) % 3 != 0 || next_label < 8) begin
          do_alloc;
        end else begin
          l0 = ($random(seed) & 32'h7FFFFFFF) % (next_label - 4);
          l1 = ($random(seed) & 32'h7FFFFFFF) % (next_label - 4);
          do_merge(l0, l1);
          merges_done = merges_done + 1;
        end
      end
      // a burst of merges at the end fills the queue
      if (next_label > 4) begin
        for (k = 0; k < 40; k = k + 1) begin
          l0 = ($random(seed) & 32'h7FFFFFFF) % next_label;
          l1 = ($random(seed) & 32'h7FFFFFFF) % next_label;
          do_merge(l0, l1);
        end
      end
      flat_cycles = cycle;
      check_roots;
      if (frame % 10 == 0) begin
        $display("random frame %0d: %0d labels, %0d errors", frame, next_label, errors);
      end
    end

    // An empty frame still reaches roots_ready
    start_frame;
    check_roots;

    $display("merge stall cycles %0d", stall_cycles);
    if (errors == 0 && stall_cycles > 0) begin
      $display("PASS find_engine");
    end else begin
      $display("FAIL find_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
