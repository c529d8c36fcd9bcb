// Cluster table of black-white boundary points, with frame-end re-keying and cluster hand-out.
module boundary (
  input  wire        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // pair stream
  input  wire        pair_valid,
  output wire        pair_ready,
  input  wire [10:0] pair_kb,
  input  wire [10:0] pair_kw,
  input  wire [10:0] pair_x,
  input  wire [9:0]  pair_y,

  // root lookup
  input  wire        roots_ready,
  output reg         root_req_valid,
  input  wire        root_req_ready,
  output reg  [10:0] root_req_label,
  input  wire        root_rsp_valid,
  input  wire [10:0] root_rsp_root,

  input  wire        frame_start,

  // old cluster table
  output reg         ct0_men,
  output reg         ct0_wen,
  output reg         ct0_ren,
  output reg  [8:0]  ct0_addr,
  output wire [63:0] ct0_din,
  output wire [63:0] ct0_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] ct0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         ct1_men,
  output reg         ct1_wen,
  output reg         ct1_ren,
  output reg  [8:0]  ct1_addr,
  output wire [63:0] ct1_din,
  output wire [63:0] ct1_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] ct1_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // point store, write only
  output reg         ps0_men,
  output reg         ps0_wen,
  output wire        ps0_ren,
  output reg  [8:0]  ps0_addr,
  output wire [63:0] ps0_din,
  output wire [63:0] ps0_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] ps0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         ps1_men,
  output reg         ps1_wen,
  output wire        ps1_ren,
  output reg  [8:0]  ps1_addr,
  output wire [63:0] ps1_din,
  output wire [63:0] ps1_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] ps1_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // new cluster table in the line buffer
  output reg         lb0_men,
  output reg         lb0_wen,
  output reg         lb0_ren,
  output reg  [8:0]  lb0_addr,
  output wire [63:0] lb0_din,
  output wire [63:0] lb0_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] lb0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         lb1_men,
  output reg         lb1_wen,
  output reg         lb1_ren,
  output reg  [8:0]  lb1_addr,
  output wire [63:0] lb1_din,
  output wire [63:0] lb1_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] lb1_q,
  /* verilator lint_on UNUSEDSIGNAL */

  output reg         bnd_owns_lb,
  output reg         fit_phase,

  // cluster hand-out
  output reg         clu_valid,
  input  wire        clu_ready,
  output reg  [10:0] clu_head,
  output reg  [11:0] clu_count,
  output reg         clu_done,

  // counters
  output reg  [10:0] clusters_used,
  output reg  [11:0] points_used,
  output reg  [15:0] slot_drops,
  output reg  [15:0] point_drops
);

  localparam S_CLEAR   = 3'd0;
  localparam S_APPEND  = 3'd1;
  localparam S_LBCLEAR = 3'd2;
  localparam S_REKEY   = 3'd3;
  localparam S_DRAIN   = 3'd4;
  localparam S_HANDOUT = 3'd5;
  localparam S_DONE    = 3'd6;

  function [9:0] key_hash;
    input [10:0] kb;
    input [10:0] kw;
    begin
      key_hash = kb[9:0] ^ {kw[4:0], 5'd0} ^ {5'd0, kw[9:5]} ^ {kb[10], 9'd0} ^ {1'b0, kw[10], 8'd0};
    end
  endfunction

  reg  [2:0]  state;
  reg  [8:0]  sweep_word;
  reg         frame_start_delayed;
  reg         armed;

  // Table and point store words are written whole or by the mask below.
  assign ct0_bm = {64{1'b1}};
  assign ct1_bm = {64{1'b1}};
  assign lb0_bm = {64{1'b1}};
  assign lb1_bm = {64{1'b1}};
  assign ps0_ren = 1'b0;
  assign ps1_ren = 1'b0;

  // PAIR QUEUE
  wire        queue_empty;
  wire [42:0] queue_data;
  wire        queue_pop;
  wire        pair_push = pair_valid & pair_ready;
  wire        clear_next;

  boundary_pair_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pair_push),
    .push_data ({pair_kb, pair_kw, pair_x, pair_y}),
    .pop       (queue_pop),
    .hold      (clear_next),
    .ready     (pair_ready),
    .empty     (queue_empty),
    .head_data (queue_data)
  );

  wire [10:0] queue_kb = queue_data[42:32];
  wire [10:0] queue_kw = queue_data[31:21];
  wire [9:0]  queue_hash = key_hash(queue_kb, queue_kw);

  // APPEND HEAD
  reg         head_valid;
  reg  [10:0] head_kb;
  reg  [10:0] head_kw;
  reg  [10:0] head_x;
  reg  [9:0]  head_y;
  reg  [2:0]  head_probe;
  reg  [9:0]  head_slot;

  // Two recently used slots, written through to the table. Every later
  // append to such a slot takes its state from here, so a read of the slot
  // is never needed while its write is in flight.
  reg  [1:0]  cache_valid;
  reg         cache_victim;
  reg  [9:0]  cache_slot0;
  reg  [10:0] cache_kb0;
  reg  [10:0] cache_kw0;
  reg  [10:0] cache_head0;
  reg  [10:0] cache_tail0;
  reg  [11:0] cache_count0;
  reg  [9:0]  cache_slot1;
  reg  [10:0] cache_kb1;
  reg  [10:0] cache_kw1;
  reg  [10:0] cache_head1;
  reg  [10:0] cache_tail1;
  reg  [11:0] cache_count1;

  reg         read_need;          // probe read of head_slot still to issue
  reg         read_stage1;
  reg         read_stage2;
  reg         read_stage3;        // probe read data on the table q

  wire        appending = (state == S_APPEND);
  wire [21:0] head_key = {head_kb, head_kw};
  wire        hit0 = cache_valid[0] & ({cache_kb0, cache_kw0} == head_key);
  wire        hit1 = cache_valid[1] & ({cache_kb1, cache_kw1} == head_key);
  wire        key_hit = hit0 | hit1;
  wire        slot_cached = (cache_valid[0] & (cache_slot0 == head_slot)) | (cache_valid[1] & (cache_slot1 == head_slot));
  wire [56:0] table_q = head_slot[0] ? ct1_q[56:0] : ct0_q[56:0];
  wire        table_valid = table_q[56];
  wire        table_match = (table_q[55:34] == head_key);
  wire        store_full = points_used[11];

  wire        examine = appending & head_valid;
  wire        probe_read = examine & ~key_hit & ~slot_cached & read_stage3;
  wire        found = (examine & key_hit) | (probe_read & (~table_valid | table_match));
  wire        skip = (examine & ~key_hit & slot_cached) | (probe_read & table_valid & ~table_match);
  wire        slot_drop = skip & (head_probe == 3'd7);
  wire        advance = skip & (head_probe != 3'd7);
  wire        point_drop = found & store_full;
  wire        store = found & ~store_full;
  wire        claim = store & ~key_hit & ~table_valid;
  wire        head_done = slot_drop | found;
  wire        head_load = appending & ~queue_empty & (~head_valid | head_done);

  assign queue_pop = head_load;

  // new slot state
  wire [10:0] point_index = points_used[10:0];
  wire [9:0]  write_slot = hit0 ? cache_slot0 : (hit1 ? cache_slot1 : head_slot);
  wire [10:0] old_head = hit0 ? cache_head0 : (hit1 ? cache_head1 : table_q[33:23]);
  wire [10:0] old_tail = hit0 ? cache_tail0 : (hit1 ? cache_tail1 : table_q[22:12]);
  wire [11:0] old_count = hit0 ? cache_count0 : (hit1 ? cache_count1 : table_q[11:0]);
  wire [10:0] new_tail = claim ? point_index : old_tail;
  wire [11:0] new_count = claim ? 12'd1 : old_count + 12'd1;
  wire [10:0] point_next = claim ? point_index : old_head;
  wire [56:0] append_word = {1'b1, head_kb, head_kw, point_index, new_tail, new_count};
  wire [31:0] point_record = {point_next, head_x, head_y};
  wire        cache_entry = key_hit ? hit1 : cache_victim;

  // probe reads, behind the write of the same macro
  wire        read_want = head_load | advance | (read_need & head_valid & ~head_done);
  wire [9:0]  read_slot = head_load ? queue_hash : (advance ? head_slot + 10'd1 : head_slot);
  wire        read_blocked = read_want & store & (write_slot[0] == read_slot[0]);
  wire        read_issue = read_want & ~read_blocked;
  wire        read_kill = head_load | advance | head_done;

  wire        frame_end = appending & armed & roots_ready & queue_empty & ~head_valid & ~pair_push;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_kb <= 11'd0;
      head_kw <= 11'd0;
      head_x <= 11'd0;
      head_y <= 10'd0;
      head_probe <= 3'd0;
      head_slot <= 10'd0;
      read_need <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head_kb <= queue_kb;
        head_kw <= queue_kw;
        head_x <= queue_data[20:10];
        head_y <= queue_data[9:0];
        head_probe <= 3'd0;
        head_slot <= queue_hash;
      end else if (head_done) begin
        head_valid <= 1'b0;
      end else if (advance) begin
        head_probe <= head_probe + 3'd1;
        head_slot <= head_slot + 10'd1;
      end
      read_need <= read_blocked;
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1 & ~read_kill;
      read_stage3 <= read_stage2;
    end
  end

  // SLOT CACHE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 2'b00;
      cache_victim <= 1'b0;
      cache_slot0 <= 10'd0;
      cache_kb0 <= 11'd0;
      cache_kw0 <= 11'd0;
      cache_head0 <= 11'd0;
      cache_tail0 <= 11'd0;
      cache_count0 <= 12'd0;
      cache_slot1 <= 10'd0;
      cache_kb1 <= 11'd0;
      cache_kw1 <= 11'd0;
      cache_head1 <= 11'd0;
      cache_tail1 <= 11'd0;
      cache_count1 <= 12'd0;
    end else if (frame_end) begin
      cache_valid <= 2'b00;
    end else if (store) begin
      cache_victim <= ~cache_entry;
      if (cache_entry) begin
        cache_valid[1] <= 1'b1;
        cache_slot1 <= write_slot;
        cache_kb1 <= head_kb;
        cache_kw1 <= head_kw;
        cache_head1 <= point_index;
        cache_tail1 <= new_tail;
        cache_count1 <= new_count;
      end else begin
        cache_valid[0] <= 1'b1;
        cache_slot0 <= write_slot;
        cache_kb0 <= head_kb;
        cache_kw0 <= head_kw;
        cache_head0 <= point_index;
        cache_tail0 <= new_tail;
        cache_count0 <= new_count;
      end
    end
  end

  // COUNTERS
  // The register file reads these in clk_cfg, so they take the reset
  // synchronously and never change between clk_core edges.
  always @(posedge clk) begin
    if (!rst_n) begin
      clusters_used <= 11'd0;
      points_used <= 12'd0;
      slot_drops <= 16'd0;
      point_drops <= 16'd0;
    end else if (frame_start) begin
      clusters_used <= 11'd0;
      points_used <= 12'd0;
      slot_drops <= 16'd0;
      point_drops <= 16'd0;
    end else begin
      if (claim) begin
        clusters_used <= clusters_used + 11'd1;
      end
      if (store) begin
        points_used <= points_used + 12'd1;
      end
      if (slot_drop & (slot_drops != 16'hFFFF)) begin
        slot_drops <= slot_drops + 16'd1;
      end
      if (point_drop & (point_drops != 16'hFFFF)) begin
        point_drops <= point_drops + 16'd1;
      end
    end
  end

  // SLOT SCANNER
  // Frame end reads a table two slots a word, a word a cycle. The scan runs
  // ahead over empty words while the slots of one word are in progress. A
  // second word with a valid slot parks the scan: it and the reads behind it
  // are dropped and issued again once the first word is done.
  reg  [9:0]  scan_next;
  reg         scan_stage1;
  reg         scan_stage2;
  reg         scan_stage3;
  reg  [8:0]  scan_word1;
  reg  [8:0]  scan_word2;
  reg  [8:0]  scan_word3;
  reg         scan_parked;
  reg         scan_end;           // last word taken
  reg         busy;               // slots of one word in progress
  reg         busy_odd;
  reg  [44:0] slot_even;          // kw, head, tail, count
  reg  [56:0] slot_odd;

  wire        rekeying = (state == S_REKEY);
  wire        handing = (state == S_HANDOUT);
  wire        scanning = rekeying | handing;
  wire [56:0] scan_even = rekeying ? ct0_q[56:0] : lb0_q[56:0];
  wire [56:0] scan_odd = rekeying ? ct1_q[56:0] : lb1_q[56:0];
  wire        arrive = scanning & scan_stage3;
  wire        arrive_used = arrive & (scan_even[56] | scan_odd[56]);
  wire        arrive_busy = arrive_used & ~busy;
  wire        arrive_park = arrive_used & busy;
  wire        arrive_flush = arrive_used;
  wire        scan_issue = scanning & ~scan_parked & ~arrive_flush & ~scan_next[9];
  wire        next_even = arrive_busy & scan_even[56];
  wire [10:0] next_kb = next_even ? scan_even[55:45] : (arrive_busy ? scan_odd[55:45] : slot_odd[55:45]);
  wire [10:0] next_head = next_even ? scan_even[33:23] : (arrive_busy ? scan_odd[33:23] : slot_odd[33:23]);
  wire [11:0] next_count = next_even ? scan_even[11:0] : (arrive_busy ? scan_odd[11:0] : slot_odd[11:0]);
  wire [44:0] busy_slot = busy_odd ? slot_odd[44:0] : slot_even;   // kw, head, tail, count
  wire        more_slots = ~busy_odd & slot_odd[56];
  wire        slot_finish;
  wire        new_read;
  wire        scan_done = scan_end & ~busy;

  // A parked word is read again as soon as the last slot of the busy word
  // starts its final probe read, so it tends to arrive just as that slot is
  // written. When it arrives too early it parks again.
  wire        scan_resume = slot_finish | (rekeying & new_read);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_next <= 10'd0;
      scan_stage1 <= 1'b0;
      scan_stage2 <= 1'b0;
      scan_stage3 <= 1'b0;
      scan_word1 <= 9'd0;
      scan_word2 <= 9'd0;
      scan_word3 <= 9'd0;
      scan_parked <= 1'b0;
      scan_end <= 1'b0;
      busy <= 1'b0;
      busy_odd <= 1'b0;
      slot_even <= 45'd0;
      slot_odd <= 57'd0;
    end else if (!scanning) begin
      scan_next <= 10'd0;
      scan_stage1 <= 1'b0;
      scan_stage2 <= 1'b0;
      scan_stage3 <= 1'b0;
      scan_parked <= 1'b0;
      scan_end <= 1'b0;
      busy <= 1'b0;
    end else begin
      scan_word1 <= scan_next[8:0];
      scan_word2 <= scan_word1;
      scan_word3 <= scan_word2;
      scan_stage1 <= scan_issue;
      scan_stage2 <= scan_stage1 & ~arrive_flush;
      scan_stage3 <= scan_stage2 & ~arrive_flush;
      if (arrive & ~arrive_park & (scan_word3 == 9'd511)) begin
        scan_end <= 1'b1;
      end
      if (arrive_busy) begin
        scan_next <= {1'b0, scan_word3} + 10'd1;
      end else if (arrive_park) begin
        scan_next <= {1'b0, scan_word3};
        scan_parked <= 1'b1;
      end else if (scan_issue) begin
        scan_next <= scan_next + 10'd1;
      end
      if (arrive_busy) begin
        busy <= 1'b1;
        busy_odd <= ~scan_even[56];
        slot_even <= scan_even[44:0];
        slot_odd <= scan_odd;
      end else if (slot_finish) begin
        if (more_slots) begin
          busy_odd <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end
      if (scan_resume & ~more_slots) begin
        scan_parked <= 1'b0;
      end
    end
  end

  // RE-KEY
  reg         request_second;
  reg         response_second;
  reg  [10:0] root_black;
  reg  [10:0] root_white;
  reg  [9:0]  new_slot;
  reg         new_stage1;
  reg         new_stage2;
  reg         new_stage3;

  wire        lookup_start = (arrive_busy & rekeying) | (slot_finish & rekeying & more_slots);
  wire        roots_back = rekeying & busy & root_rsp_valid & response_second;
  wire [56:0] new_q = new_slot[0] ? lb1_q[56:0] : lb0_q[56:0];
  wire        new_valid = new_q[56];
  wire        new_match = (new_q[55:34] == {root_black, root_white});
  wire        new_eval = rekeying & new_stage3;
  wire        new_insert = new_eval & (~new_valid | new_match);
  wire        splice = new_eval & new_valid & new_match;
  wire        new_advance = new_eval & new_valid & ~new_match;
  assign new_read = roots_back | new_advance;
  wire [9:0]  new_read_slot = roots_back ? key_hash(root_black, root_rsp_root) : new_slot + 10'd1;
  wire [11:0] splice_count = new_q[11:0] + busy_slot[11:0];
  wire [56:0] insert_word = splice ? {1'b1, root_black, root_white, new_q[33:23], busy_slot[22:12], splice_count}
                                   : {1'b1, root_black, root_white, busy_slot[33:12], busy_slot[11:0]};
  wire [10:0] splice_point = new_q[22:12];
  wire        rekey_clear = arrive_busy & rekeying;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_req_valid <= 1'b0;
      root_req_label <= 11'd0;
      request_second <= 1'b0;
      response_second <= 1'b0;
      root_black <= 11'd0;
      root_white <= 11'd0;
      new_slot <= 10'd0;
      new_stage1 <= 1'b0;
      new_stage2 <= 1'b0;
      new_stage3 <= 1'b0;
    end else begin
      if (lookup_start) begin
        root_req_valid <= 1'b1;
        root_req_label <= next_kb;
        request_second <= 1'b0;
        response_second <= 1'b0;
      end else begin
        if (root_req_valid & root_req_ready) begin
          if (request_second) begin
            root_req_valid <= 1'b0;
          end else begin
            root_req_label <= busy_slot[44:34];
            request_second <= 1'b1;
          end
        end
        if (rekeying & busy & root_rsp_valid) begin
          if (response_second) begin
            root_white <= root_rsp_root;
          end else begin
            root_black <= root_rsp_root;
            response_second <= 1'b1;
          end
        end
      end
      if (new_read) begin
        new_slot <= new_read_slot;
      end
      new_stage1 <= new_read;
      new_stage2 <= new_stage1;
      new_stage3 <= new_stage2;
    end
  end

  // CLUSTER HAND-OUT
  wire        clu_accept = clu_valid & clu_ready;
  wire        handout_start = (arrive_busy & handing) | (clu_accept & more_slots);

  assign slot_finish = rekeying ? new_insert : clu_accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_valid <= 1'b0;
      clu_head <= 11'd0;
      clu_count <= 12'd0;
    end else if (handout_start) begin
      clu_valid <= 1'b1;
      clu_head <= next_head;
      clu_count <= next_count;
    end else if (clu_accept) begin
      clu_valid <= 1'b0;
    end
  end

  // FRAME STATE
  assign clear_next = (state == S_CLEAR) & (sweep_word != 9'd511);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      sweep_word <= 9'd0;
      frame_start_delayed <= 1'b0;
      armed <= 1'b0;
      bnd_owns_lb <= 1'b0;
      fit_phase <= 1'b0;
      clu_done <= 1'b0;
    end else begin
      frame_start_delayed <= frame_start;
      if (frame_start_delayed) begin
        armed <= 1'b1;
      end
      case (state)
        S_CLEAR: begin
          sweep_word <= sweep_word + 9'd1;
          if (sweep_word == 9'd511) begin
            state <= S_APPEND;
          end
        end
        S_APPEND: begin
          if (frame_end) begin
            state <= S_LBCLEAR;
            armed <= 1'b0;
            bnd_owns_lb <= 1'b1;
          end
        end
        S_LBCLEAR: begin
          sweep_word <= sweep_word + 9'd1;
          if (sweep_word == 9'd511) begin
            state <= S_REKEY;
          end
        end
        S_REKEY: begin
          if (scan_done) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          state <= S_HANDOUT;
          fit_phase <= 1'b1;
        end
        S_HANDOUT: begin
          if (scan_done) begin
            state <= S_DONE;
            clu_done <= 1'b1;
          end
        end
        default: begin
          if (frame_start) begin
            state <= S_APPEND;
            bnd_owns_lb <= 1'b0;
            fit_phase <= 1'b0;
            clu_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // TABLE PORTS
  // The two macros of a table never take different write data in one cycle,
  // so they share one data register.
  reg  [56:0] ct_data;
  reg  [56:0] lb_data;
  reg  [31:0] ps_data;
  reg  [1:0]  ps_mask;            // next field only, high half

  assign ct0_din = {7'd0, ct_data};
  assign ct1_din = {7'd0, ct_data};
  assign lb0_din = {7'd0, lb_data};
  assign lb1_din = {7'd0, lb_data};
  assign ps0_din = {ps_data, ps_data};
  assign ps1_din = {ps_data, ps_data};
  assign ps0_bm = {{11{ps_mask[1]}}, {21{ps_mask[1] & ~ps_mask[0]}}, {11{~ps_mask[1]}}, {21{~ps_mask[1] & ~ps_mask[0]}}};
  assign ps1_bm = ps0_bm;

  wire        sweeping_ct = (state == S_CLEAR);
  wire        sweeping_lb = (state == S_LBCLEAR);
  wire        ct_write0 = store & ~write_slot[0];
  wire        ct_write1 = store & write_slot[0];
  wire        ct_read0 = appending & read_issue & ~read_slot[0];
  wire        ct_read1 = appending & read_issue & read_slot[0];
  wire        ct_scan = scan_issue & rekeying;
  wire        ct_clear = sweeping_ct | rekey_clear;
  wire [8:0]  ct_clear_word = sweeping_ct ? sweep_word : scan_word3;
  wire [8:0]  ct_read_word = ct_scan ? scan_next[8:0] : read_slot[9:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct0_men <= 1'b0;
      ct0_wen <= 1'b0;
      ct0_ren <= 1'b0;
      ct0_addr <= 9'd0;
      ct1_men <= 1'b0;
      ct1_wen <= 1'b0;
      ct1_ren <= 1'b0;
      ct1_addr <= 9'd0;
      ct_data <= 57'd0;
    end else begin
      ct0_men <= ct_clear | ct_write0 | ct_read0 | ct_scan;
      ct0_wen <= ct_clear | ct_write0;
      ct0_ren <= ct_read0 | ct_scan;
      ct1_men <= ct_clear | ct_write1 | ct_read1 | ct_scan;
      ct1_wen <= ct_clear | ct_write1;
      ct1_ren <= ct_read1 | ct_scan;
      if (ct_clear) begin
        ct_data <= 57'd0;
      end else if (store) begin
        ct_data <= append_word;
      end
      if (ct_clear) begin
        ct0_addr <= ct_clear_word;
        ct1_addr <= ct_clear_word;
      end else begin
        if (ct_write0) begin
          ct0_addr <= write_slot[9:1];
        end else if (ct_read0 | ct_scan) begin
          ct0_addr <= ct_read_word;
        end
        if (ct_write1) begin
          ct1_addr <= write_slot[9:1];
        end else if (ct_read1 | ct_scan) begin
          ct1_addr <= ct_read_word;
        end
      end
    end
  end

  // POINT STORE PORTS
  wire        ps_write0 = (store & ~point_index[10]) | (splice & ~splice_point[10]);
  wire        ps_write1 = (store & point_index[10]) | (splice & splice_point[10]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps0_men <= 1'b0;
      ps0_wen <= 1'b0;
      ps0_addr <= 9'd0;
      ps1_men <= 1'b0;
      ps1_wen <= 1'b0;
      ps1_addr <= 9'd0;
      ps_data <= 32'd0;
      ps_mask <= 2'd0;
    end else begin
      ps0_men <= ps_write0;
      ps0_wen <= ps_write0;
      ps1_men <= ps_write1;
      ps1_wen <= ps_write1;
      if (store) begin
        ps0_addr <= point_index[9:1];
        ps1_addr <= point_index[9:1];
        ps_data <= point_record;
        ps_mask <= {point_index[0], 1'b0};
      end else if (splice) begin
        ps0_addr <= splice_point[9:1];
        ps1_addr <= splice_point[9:1];
        ps_data <= {busy_slot[33:23], 21'd0};
        ps_mask <= {splice_point[0], 1'b1};
      end
    end
  end

  // LINE BUFFER PORTS
  wire        lb_write0 = new_insert & ~new_slot[0];
  wire        lb_write1 = new_insert & new_slot[0];
  wire        lb_read0 = (new_read & ~new_read_slot[0]) | (scan_issue & handing);
  wire        lb_read1 = (new_read & new_read_slot[0]) | (scan_issue & handing);
  wire [8:0]  lb_read_word = handing ? scan_next[8:0] : new_read_slot[9:1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb0_men <= 1'b0;
      lb0_wen <= 1'b0;
      lb0_ren <= 1'b0;
      lb0_addr <= 9'd0;
      lb1_men <= 1'b0;
      lb1_wen <= 1'b0;
      lb1_ren <= 1'b0;
      lb1_addr <= 9'd0;
      lb_data <= 57'd0;
    end else begin
      lb0_men <= sweeping_lb | lb_write0 | lb_read0;
      lb0_wen <= sweeping_lb | lb_write0;
      lb0_ren <= lb_read0;
      lb1_men <= sweeping_lb | lb_write1 | lb_read1;
      lb1_wen <= sweeping_lb | lb_write1;
      lb1_ren <= lb_read1;
      if (sweeping_lb) begin
        lb_data <= 57'd0;
      end else if (new_insert) begin
        lb_data <= insert_word;
      end
      if (sweeping_lb) begin
        lb0_addr <= sweep_word;
        lb1_addr <= sweep_word;
      end else begin
        if (lb_write0) begin
          lb0_addr <= new_slot[9:1];
        end else if (lb_read0) begin
          lb0_addr <= lb_read_word;
        end
        if (lb_write1) begin
          lb1_addr <= new_slot[9:1];
        end else if (lb_read1) begin
          lb1_addr <= lb_read_word;
        end
      end
    end
  end

endmodule
