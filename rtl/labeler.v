// Raster labeling of the class stream against the previous row, with merge, alloc and pair outputs.
module labeler (
  input  wire        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire        cls_valid,
  output wire        cls_ready,
  input  wire [1:0]  cls,
  input  wire        cls_eol,
  input  wire        cls_last,
  input  wire [9:0]  width,
  input  wire        frame_start,
  output reg         labrow_rd_en,
  output reg  [8:0]  labrow_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] labrow_rd_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         labrow_wr_en,
  output reg  [8:0]  labrow_wr_addr,
  output reg  [31:0] labrow_wr_data,
  output wire        mrg_valid,
  input  wire        mrg_ready,
  output wire [10:0] mrg_a,
  output wire [10:0] mrg_b,
  output reg         alloc_valid,
  output reg  [10:0] alloc_label,
  output wire        pair_valid,
  input  wire        pair_ready,
  output wire [10:0] pair_kb,
  output wire [10:0] pair_kw,
  output wire [10:0] pair_x,
  output wire [9:0]  pair_y,
  output reg         lab_done,
  output wire [11:0] lab_count,
  output reg  [15:0] label_drops
);

  // INPUT BUFFER
  wire       head_valid;
  wire [3:0] head_data;
  wire       advance;

  labeler_skid #(
    .WIDTH (4)
  ) u_cls_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (frame_start),
    .in_valid  (cls_valid),
    .in_ready  (cls_ready),
    .in_data   ({cls_last, cls_eol, cls}),
    .out_valid (head_valid),
    .out_ready (advance),
    .out_data  (head_data)
  );

  wire [1:0] head_cls  = head_data[1:0];
  wire       head_eol  = head_data[2];
  wire       head_last = head_data[3];

  // POSITION
  reg  [9:0] x;
  reg  [8:0] y;
  reg        first_col;
  reg        first_row;
  wire [9:0] width_m1 = width - 10'd1;
  wire       last_col = (x == width_m1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 10'd0;
      y <= 9'd0;
      first_col <= 1'b1;
      first_row <= 1'b1;
    end else if (frame_start) begin
      x <= 10'd0;
      y <= 9'd0;
      first_col <= 1'b1;
      first_row <= 1'b1;
    end else if (advance) begin
      if (head_eol) begin
        x <= 10'd0;
        y <= y + 9'd1;
        first_col <= 1'b1;
        first_row <= 1'b0;
      end else begin
        x <= x + 10'd1;
        first_col <= 1'b0;
      end
    end
  end

  // PREVIOUS ROW PREFETCH
  // Words of the label row are read in a continuous cycle over the row, at most
  // seven words ahead of the pixel being labeled. A word is written one cycle after
  // its odd pixel, so with W/2 of at least 16 words a read never meets the write
  // of its own address and always sees the row just finished.
  reg  [25:0] up0;
  reg  [25:0] up1;
  reg  [25:0] up2;
  reg  [25:0] up3;
  reg  [2:0]  up_count;
  reg  [12:0] up_prev;
  reg  [8:0]  rd_word;
  reg         rd_wait;
  reg         rd_data;
  wire [8:0]  last_word = width[9:1] - 9'd1;
  wire [2:0]  up_total = up_count + {2'b00, labrow_rd_en} + {2'b00, rd_wait} + {2'b00, rd_data};
  wire        rd_issue = (up_total < 3'd4);
  wire        up_pop = advance & x[0];
  wire        up_push = rd_data;
  wire [25:0] row_word = {labrow_rd_q[28:16], labrow_rd_q[12:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labrow_rd_en <= 1'b0;
      labrow_rd_addr <= 9'd0;
      rd_word <= 9'd0;
      rd_wait <= 1'b0;
      rd_data <= 1'b0;
    end else if (frame_start) begin
      labrow_rd_en <= 1'b0;
      rd_word <= 9'd0;
      rd_wait <= 1'b0;
      rd_data <= 1'b0;
    end else begin
      labrow_rd_en <= rd_issue;
      if (rd_issue) begin
        labrow_rd_addr <= rd_word;
        if (rd_word == last_word) begin
          rd_word <= 9'd0;
        end else begin
          rd_word <= rd_word + 9'd1;
        end
      end
      rd_wait <= labrow_rd_en;
      rd_data <= rd_wait;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_count <= 3'd0;
    end else if (frame_start) begin
      up_count <= 3'd0;
    end else begin
      up_count <= up_count + {2'b00, up_push} - {2'b00, up_pop};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up0 <= 26'd0;
      up1 <= 26'd0;
      up2 <= 26'd0;
      up3 <= 26'd0;
      up_prev <= 13'd0;
    end else if (up_pop) begin
      up_prev <= up0[25:13];
      up0 <= (up_push && up_count == 3'd1) ? row_word : up1;
      up1 <= (up_push && up_count == 3'd2) ? row_word : up2;
      up2 <= (up_push && up_count == 3'd3) ? row_word : up3;
      up3 <= row_word;
    end else if (up_push) begin
      if (up_count == 3'd0) begin
        up0 <= row_word;
      end
      if (up_count == 3'd1) begin
        up1 <= row_word;
      end
      if (up_count == 3'd2) begin
        up2 <= row_word;
      end
      if (up_count == 3'd3) begin
        up3 <= row_word;
      end
    end
  end

  wire window_ok = x[0] ? (up_count >= 3'd2) : (up_count != 3'd0);

  // NEIGHBORS
  // An entry is {class, label}, class 0 when the pixel carries no label.
  reg  [1:0]  left_cls;
  reg  [10:0] left_lab;
  wire [12:0] ul_entry = x[0] ? up0[12:0] : up_prev[12:0];
  wire [12:0] u_entry  = x[0] ? up0[25:13] : up0[12:0];
  wire [12:0] ur_entry = x[0] ? up1[12:0] : up0[25:13];

  wire [1:0]  l_cls  = first_col ? 2'd0 : left_cls;
  wire [1:0]  ul_cls = (first_col | first_row) ? 2'd0 : ul_entry[12:11];
  wire [1:0]  u_cls  = first_row ? 2'd0 : u_entry[12:11];
  wire [1:0]  ur_cls = (last_col | first_row) ? 2'd0 : ur_entry[12:11];
  wire [10:0] ul_lab = ul_entry[10:0];
  wire [10:0] u_lab  = u_entry[10:0];
  wire [10:0] ur_lab = ur_entry[10:0];

  // LABEL CHOICE
  reg  [11:0] next_label;
  wire        active = (head_cls == 2'd1) | (head_cls == 2'd2);
  wire        left_match = active & (l_cls == head_cls);
  wire        up_match = active & (u_cls == head_cls);
  wire        fresh = active & ~left_match & ~up_match;
  wire        new_label = fresh & ~next_label[11];
  wire        drop = fresh & next_label[11];
  wire        labeled = active & ~drop;
  wire [10:0] label = left_match ? left_lab : (up_match ? u_lab : next_label[10:0]);
  wire        merge = left_match & up_match & (left_lab != u_lab);
  wire [1:0]  own_cls = labeled ? head_cls : 2'd0;
  wire [15:0] own_entry = {3'b000, own_cls, label};

  wire        l_pair  = labeled & (l_cls != 2'd0) & (l_cls != head_cls);
  wire        ul_pair = labeled & (ul_cls != 2'd0) & (ul_cls != head_cls);
  wire        u_pair  = labeled & (u_cls != 2'd0) & (u_cls != head_cls);
  wire        ur_pair = labeled & (ur_cls != 2'd0) & (ur_cls != head_cls);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_cls <= 2'd0;
      left_lab <= 11'd0;
    end else if (advance) begin
      left_cls <= own_cls;
      left_lab <= label;
    end
  end

  // Label count and drops are read by the register file, so they reset synchronously
  always @(posedge clk) begin
    if (!rst_n || frame_start) begin
      next_label <= 12'd0;
      label_drops <= 16'd0;
    end else if (advance) begin
      if (new_label) begin
        next_label <= next_label + 12'd1;
      end
      if (drop && label_drops != 16'hFFFF) begin
        label_drops <= label_drops + 16'd1;
      end
    end
  end

  assign lab_count = next_label;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_label <= 11'd0;
    end else begin
      alloc_valid <= advance & new_label & ~frame_start;
      if (advance) begin
        alloc_label <= next_label[10:0];
      end
    end
  end

  // LABEL ROW WRITE
  reg [15:0] even_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_entry <= 16'd0;
      labrow_wr_en <= 1'b0;
      labrow_wr_addr <= 9'd0;
      labrow_wr_data <= 32'd0;
    end else begin
      labrow_wr_en <= advance & x[0] & ~frame_start;
      if (advance) begin
        if (x[0]) begin
          labrow_wr_addr <= x[9:1];
          labrow_wr_data <= {own_entry, even_entry};
        end else begin
          even_entry <= own_entry;
        end
      end
    end
  end

  // PAIR AND MERGE ISSUE
  // One record per pixel, its pairs issued one a cycle in the order left, upper left,
  // up, upper right. The merge leaves in the record's first cycle with room for it.
  reg         rec_valid;
  reg  [3:0]  rec_mask;
  reg         rec_black;
  reg         rec_merge;
  reg         rec_last;
  reg  [10:0] rec_label;
  reg  [10:0] rec_l;
  reg  [10:0] rec_ul;
  reg  [10:0] rec_u;
  reg  [10:0] rec_ur;
  reg  [9:0]  rec_x;
  reg  [8:0]  rec_y;
  reg         last_done;

  wire        pair_space;
  wire        mrg_space;
  wire [3:0]  pick;
  assign pick[0] = rec_mask[0];
  assign pick[1] = rec_mask[1] & ~rec_mask[0];
  assign pick[2] = rec_mask[2] & ~rec_mask[1] & ~rec_mask[0];
  assign pick[3] = rec_mask[3] & ~rec_mask[2] & ~rec_mask[1] & ~rec_mask[0];

  wire        pair_push = rec_valid & (rec_mask != 4'd0) & pair_space;
  wire        mrg_push = rec_valid & rec_merge & mrg_space;
  wire [3:0]  mask_next = pair_push ? (rec_mask & ~pick) : rec_mask;
  wire        merge_next = rec_merge & ~mrg_push;
  wire        rec_finish = rec_valid & (mask_next == 4'd0) & ~merge_next;
  wire        rec_free = ~rec_valid | rec_finish;

  assign advance = head_valid & window_ok & rec_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_mask <= 4'd0;
      rec_merge <= 1'b0;
      rec_last <= 1'b0;
      rec_black <= 1'b0;
      rec_label <= 11'd0;
      rec_l <= 11'd0;
      rec_ul <= 11'd0;
      rec_u <= 11'd0;
      rec_ur <= 11'd0;
      rec_x <= 10'd0;
      rec_y <= 9'd0;
    end else if (frame_start) begin
      rec_valid <= 1'b0;
      rec_mask <= 4'd0;
      rec_merge <= 1'b0;
      rec_last <= 1'b0;
    end else if (advance) begin
      rec_valid <= 1'b1;
      rec_mask <= {ur_pair, u_pair, ul_pair, l_pair};
      rec_merge <= merge;
      rec_last <= head_last;
      rec_black <= (head_cls == 2'd1);
      rec_label <= label;
      rec_l <= left_lab;
      rec_ul <= ul_lab;
      rec_u <= u_lab;
      rec_ur <= ur_lab;
      rec_x <= x;
      rec_y <= y;
    end else begin
      rec_valid <= rec_valid & ~rec_finish;
      rec_mask <= mask_next;
      rec_merge <= merge_next;
    end
  end

  // Pair coordinates
  wire [10:0] other = pick[0] ? rec_l : (pick[1] ? rec_ul : (pick[2] ? rec_u : rec_ur));
  wire [9:0]  x_m1 = rec_x - 10'd1;
  wire [8:0]  y_m1 = rec_y - 9'd1;
  wire [10:0] point_x = pick[2] ? {rec_x, 1'b0} : (pick[3] ? {rec_x, 1'b1} : {x_m1, 1'b1});
  wire [9:0]  point_y = pick[0] ? {rec_y, 1'b0} : {y_m1, 1'b1};
  wire [10:0] key_black = rec_black ? rec_label : other;
  wire [10:0] key_white = rec_black ? other : rec_label;

  labeler_skid #(
    .WIDTH (43)
  ) u_pair_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (frame_start),
    .in_valid  (pair_push),
    .in_ready  (pair_space),
    .in_data   ({key_black, key_white, point_x, point_y}),
    .out_valid (pair_valid),
    .out_ready (pair_ready),
    .out_data  ({pair_kb, pair_kw, pair_x, pair_y})
  );

  labeler_skid #(
    .WIDTH (22)
  ) u_mrg_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (frame_start),
    .in_valid  (mrg_push),
    .in_ready  (mrg_space),
    .in_data   ({rec_label, rec_u}),
    .out_valid (mrg_valid),
    .out_ready (mrg_ready),
    .out_data  ({mrg_a, mrg_b})
  );

  // DONE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_done <= 1'b0;
      lab_done <= 1'b0;
    end else if (frame_start) begin
      last_done <= 1'b0;
      lab_done <= 1'b0;
    end else begin
      if (rec_finish && rec_last) begin
        last_done <= 1'b1;
      end
      lab_done <= last_done & ~pair_valid & ~mrg_valid;
    end
  end

endmodule
