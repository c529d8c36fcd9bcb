// Union-find over the four parent banks: merges, forest flattening and root lookups.
module find_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        mrg_valid,
  output reg         mrg_ready,
  input  wire [10:0] mrg_a,
  input  wire [10:0] mrg_b,
  input  wire        alloc_valid,
  input  wire [10:0] alloc_label,
  input  wire        lab_done,
  input  wire [11:0] lab_count,
  input  wire        frame_start,
  output wire        par0_rd_en,
  output wire [8:0]  par0_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] par0_rd_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        par0_wr_en,
  output wire [8:0]  par0_wr_addr,
  output wire [15:0] par0_wr_data,
  output wire        par1_rd_en,
  output wire [8:0]  par1_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] par1_rd_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        par1_wr_en,
  output wire [8:0]  par1_wr_addr,
  output wire [15:0] par1_wr_data,
  output wire        par2_rd_en,
  output wire [8:0]  par2_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] par2_rd_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        par2_wr_en,
  output wire [8:0]  par2_wr_addr,
  output wire [15:0] par2_wr_data,
  output wire        par3_rd_en,
  output wire [8:0]  par3_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] par3_rd_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        par3_wr_en,
  output wire [8:0]  par3_wr_addr,
  output wire [15:0] par3_wr_data,
  input  wire        root_req_valid,
  output reg         root_req_ready,
  input  wire [10:0] root_req_label,
  output reg         root_rsp_valid,
  output reg  [10:0] root_rsp_root,
  output reg         roots_ready
);

  localparam KIND_A      = 3'd0;
  localparam KIND_B      = 3'd1;
  localparam KIND_FLAT   = 3'd2;
  localparam KIND_SECOND = 3'd3;
  localparam KIND_LOOKUP = 3'd4;

  // INPUT REGISTERS
  reg        lab_done_q;
  reg [11:0] lab_count_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lab_done_q <= 1'b0;
      lab_count_q <= 12'd0;
    end else begin
      lab_done_q <= lab_done & ~frame_start;
      lab_count_q <= lab_count;
    end
  end

  // MERGE QUEUE
  reg  [10:0] queue_a [0:15];
  reg  [10:0] queue_b [0:15];
  reg  [3:0]  queue_rd;
  reg  [3:0]  queue_wr;
  reg  [4:0]  queue_count;
  wire        queue_push = mrg_valid & mrg_ready;
  wire        queue_pop;
  wire [4:0]  queue_count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

  integer slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        queue_a[slot] <= 11'd0;
        queue_b[slot] <= 11'd0;
      end
    end else if (queue_push) begin
      queue_a[queue_wr] <= mrg_a;
      queue_b[queue_wr] <= mrg_b;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd <= 4'd0;
      queue_wr <= 4'd0;
      queue_count <= 5'd0;
      mrg_ready <= 1'b0;
    end else if (frame_start) begin
      queue_rd <= 4'd0;
      queue_wr <= 4'd0;
      queue_count <= 5'd0;
      mrg_ready <= 1'b1;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 4'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 4'd1;
      end
      queue_count <= queue_count_next;
      mrg_ready <= ~queue_count_next[4];
    end
  end

  // READ RING
  // A read issued from r0 returns at r2, where the parent is selected, compared and
  // fed back into r0, so every chain keeps its slot of the three-cycle ring.
  reg         r0_valid;
  reg  [10:0] r0_label;
  reg  [2:0]  r0_kind;
  reg  [10:0] r0_aux;
  reg  [3:0]  rd_en;
  reg         r1_valid;
  reg  [10:0] r1_label;
  reg  [2:0]  r1_kind;
  reg  [10:0] r1_aux;
  reg         r2_valid;
  reg  [10:0] r2_label;
  reg  [2:0]  r2_kind;
  reg  [10:0] r2_aux;
  reg         r2_forward;

  reg  [10:0] parent;

  always @(*) begin
    case (r2_label[1:0])
      2'd0: parent = par0_rd_q[10:0];
      2'd1: parent = par1_rd_q[10:0];
      2'd2: parent = par2_rd_q[10:0];
      default: parent = par3_rd_q[10:0];
    endcase
  end

  wire at_root = (parent == r2_label);
  wire is_a = r2_valid & (r2_kind == KIND_A);
  wire is_b = r2_valid & (r2_kind == KIND_B);
  wire is_flat = r2_valid & (r2_kind == KIND_FLAT);
  wire is_second = r2_valid & (r2_kind == KIND_SECOND);
  wire is_lookup = r2_valid & (r2_kind == KIND_LOOKUP);

  wire        chain_next = (is_a | is_b | is_flat) & ~at_root;
  wire [2:0]  chain_kind = is_flat ? KIND_SECOND : r2_kind;

  // MERGE CONTROL
  reg         merge_busy;
  reg         issue_b;
  reg  [10:0] b_label;
  reg         a_done;
  reg         b_done;
  reg  [10:0] root_a;
  reg  [10:0] root_b;
  reg         link_pending;
  reg  [10:0] link_high;
  reg  [10:0] link_low;
  reg         flat_active;
  reg         link_write;

  wire merge_start = ~merge_busy & ~link_pending & (queue_count != 5'd0) & ~flat_active & ~roots_ready;
  wire both_done = merge_busy & a_done & b_done;
  assign queue_pop = merge_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_busy <= 1'b0;
      issue_b <= 1'b0;
      b_label <= 11'd0;
      a_done <= 1'b0;
      b_done <= 1'b0;
      root_a <= 11'd0;
      root_b <= 11'd0;
      link_pending <= 1'b0;
      link_high <= 11'd0;
      link_low <= 11'd0;
    end else if (frame_start) begin
      merge_busy <= 1'b0;
      issue_b <= 1'b0;
      a_done <= 1'b0;
      b_done <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      issue_b <= merge_start;
      if (merge_start) begin
        merge_busy <= 1'b1;
        b_label <= queue_b[queue_rd];
        a_done <= 1'b0;
        b_done <= 1'b0;
      end else if (both_done) begin
        merge_busy <= 1'b0;
      end

      if (is_a && at_root) begin
        a_done <= 1'b1;
        root_a <= r2_label;
      end
      if (is_b && at_root) begin
        b_done <= 1'b1;
        root_b <= r2_label;
      end

      // link the larger root under the smaller
      if (both_done && root_a != root_b) begin
        link_pending <= 1'b1;
        if (root_a < root_b) begin
          link_high <= root_b;
          link_low <= root_a;
        end else begin
          link_high <= root_a;
          link_low <= root_b;
        end
      end else if (link_write) begin
        link_pending <= 1'b0;
      end
    end
  end

  // FLATTEN
  // Label i reads parent[i] in an even cycle and parent[parent[i]] in the following
  // odd one, and writes in an even cycle, so no read meets a write of its address.
  // Only the write of label i-1 is still on its way when label i reads, and that
  // value is forwarded from flat_last.
  reg  [11:0] flat_index;
  reg  [11:0] flat_count;
  reg         flat_phase;
  reg  [2:0]  flat_drain;
  reg  [10:0] flat_last_label;
  reg  [10:0] flat_last_root;

  wire        flat_go = lab_done_q & (queue_count == 5'd0) & ~merge_busy & ~link_pending & ~flat_active & ~roots_ready;
  wire        flat_issue = flat_active & ~flat_phase & (flat_index != flat_count);
  wire [10:0] flat_value = r2_forward ? flat_last_root : parent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flat_active <= 1'b0;
      flat_index <= 12'd0;
      flat_count <= 12'd0;
      flat_phase <= 1'b0;
      flat_drain <= 3'd0;
      flat_last_label <= 11'd0;
      flat_last_root <= 11'd0;
      roots_ready <= 1'b0;
      root_req_ready <= 1'b0;
    end else if (frame_start) begin
      flat_active <= 1'b0;
      roots_ready <= 1'b0;
      root_req_ready <= 1'b0;
    end else begin
      if (flat_go) begin
        flat_active <= 1'b1;
        flat_index <= 12'd0;
        flat_count <= lab_count_q;
        flat_phase <= 1'b0;
        flat_drain <= 3'd0;
        flat_last_label <= 11'd0;
        flat_last_root <= 11'd0;
      end else if (flat_active) begin
        flat_phase <= ~flat_phase;
        if (flat_issue) begin
          flat_index <= flat_index + 12'd1;
        end
        if (flat_index == flat_count) begin
          flat_drain <= flat_drain + 3'd1;
          if (flat_drain == 3'd7) begin
            flat_active <= 1'b0;
            roots_ready <= 1'b1;
            root_req_ready <= 1'b1;
          end
        end
      end

      if (is_second) begin
        flat_last_label <= r2_aux;
        flat_last_root <= flat_value;
      end
    end
  end

  // RING REGISTERS
  wire        lookup_accept = root_req_valid & root_req_ready;
  reg         r0_valid_next;
  reg  [10:0] r0_label_next;
  reg  [2:0]  r0_kind_next;
  reg  [10:0] r0_aux_next;

  always @(*) begin
    r0_valid_next = 1'b1;
    r0_label_next = parent;
    r0_kind_next = chain_kind;
    r0_aux_next = r2_label;
    if (chain_next) begin
      r0_label_next = parent;
    end else if (merge_start) begin
      r0_label_next = queue_a[queue_rd];
      r0_kind_next = KIND_A;
    end else if (issue_b) begin
      r0_label_next = b_label;
      r0_kind_next = KIND_B;
    end else if (flat_issue) begin
      r0_label_next = flat_index[10:0];
      r0_kind_next = KIND_FLAT;
    end else if (lookup_accept) begin
      r0_label_next = root_req_label;
      r0_kind_next = KIND_LOOKUP;
    end else begin
      r0_valid_next = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_label <= 11'd0;
      r0_kind <= 3'd0;
      r0_aux <= 11'd0;
      rd_en <= 4'd0;
      r1_valid <= 1'b0;
      r1_label <= 11'd0;
      r1_kind <= 3'd0;
      r1_aux <= 11'd0;
      r2_valid <= 1'b0;
      r2_label <= 11'd0;
      r2_kind <= 3'd0;
      r2_aux <= 11'd0;
      r2_forward <= 1'b0;
    end else if (frame_start) begin
      r0_valid <= 1'b0;
      rd_en <= 4'd0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r0_valid <= r0_valid_next;
      r0_label <= r0_label_next;
      r0_kind <= r0_kind_next;
      r0_aux <= r0_aux_next;
      rd_en[0] <= r0_valid_next & (r0_label_next[1:0] == 2'd0);
      rd_en[1] <= r0_valid_next & (r0_label_next[1:0] == 2'd1);
      rd_en[2] <= r0_valid_next & (r0_label_next[1:0] == 2'd2);
      rd_en[3] <= r0_valid_next & (r0_label_next[1:0] == 2'd3);
      r1_valid <= r0_valid;
      r1_label <= r0_label;
      r1_kind <= r0_kind;
      r1_aux <= r0_aux;
      r2_valid <= r1_valid;
      r2_label <= r1_label;
      r2_kind <= r1_kind;
      r2_aux <= r1_aux;
      r2_forward <= (r1_kind == KIND_SECOND) & (r1_label == flat_last_label);
    end
  end

  assign par0_rd_en = rd_en[0];
  assign par1_rd_en = rd_en[1];
  assign par2_rd_en = rd_en[2];
  assign par3_rd_en = rd_en[3];
  assign par0_rd_addr = r0_label[10:2];
  assign par1_rd_addr = r0_label[10:2];
  assign par2_rd_addr = r0_label[10:2];
  assign par3_rd_addr = r0_label[10:2];

  // WRITE PORT
  // New labels take the write port first, a flatten or link write waits for it.
  reg  [3:0]  wr_en;
  reg  [8:0]  wr_addr;
  reg  [10:0] wr_value;
  reg         wr_valid_next;
  reg  [10:0] wr_label_next;
  reg  [10:0] wr_value_next;

  always @(*) begin
    wr_valid_next = 1'b1;
    wr_label_next = alloc_label;
    wr_value_next = alloc_label;
    link_write = 1'b0;
    if (alloc_valid) begin
      wr_label_next = alloc_label;
    end else if (is_second) begin
      wr_label_next = r2_aux;
      wr_value_next = flat_value;
    end else if (link_pending) begin
      wr_label_next = link_high;
      wr_value_next = link_low;
      link_write = 1'b1;
    end else begin
      wr_valid_next = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 4'd0;
      wr_addr <= 9'd0;
      wr_value <= 11'd0;
    end else begin
      wr_en[0] <= wr_valid_next & (wr_label_next[1:0] == 2'd0);
      wr_en[1] <= wr_valid_next & (wr_label_next[1:0] == 2'd1);
      wr_en[2] <= wr_valid_next & (wr_label_next[1:0] == 2'd2);
      wr_en[3] <= wr_valid_next & (wr_label_next[1:0] == 2'd3);
      if (wr_valid_next) begin
        wr_addr <= wr_label_next[10:2];
        wr_value <= wr_value_next;
      end
    end
  end

  assign par0_wr_en = wr_en[0];
  assign par1_wr_en = wr_en[1];
  assign par2_wr_en = wr_en[2];
  assign par3_wr_en = wr_en[3];
  assign par0_wr_addr = wr_addr;
  assign par1_wr_addr = wr_addr;
  assign par2_wr_addr = wr_addr;
  assign par3_wr_addr = wr_addr;
  assign par0_wr_data = {5'd0, wr_value};
  assign par1_wr_data = {5'd0, wr_value};
  assign par2_wr_data = {5'd0, wr_value};
  assign par3_wr_data = {5'd0, wr_value};

  // LOOKUP RESPONSE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_rsp_valid <= 1'b0;
      root_rsp_root <= 11'd0;
    end else begin
      root_rsp_valid <= is_lookup & ~frame_start;
      if (is_lookup) begin
        root_rsp_root <= parent;
      end
    end
  end

endmodule
