// Merge passes over sorted runs, ping-pong between the two sort memories.
module fit_merge #(
  parameter RUN = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [10:0] count,
  output reg         sp0_men,
  output reg         sp0_wen,
  output reg  [8:0]  sp0_addr,
  output reg  [63:0] sp0_din,
  output reg  [63:0] sp0_bm,
  input  wire [63:0] sp0_q,
  output reg         sp1_men,
  output reg         sp1_wen,
  output reg  [8:0]  sp1_addr,
  output reg  [63:0] sp1_din,
  output reg  [63:0] sp1_bm,
  input  wire [63:0] sp1_q,
  output reg         done,
  output reg         sorted_in_sp1
);

  localparam [31:0] RUN_WORD = RUN;
  localparam [10:0] FIRST_RUN = RUN_WORD[10:0];

  // PASS CONTROL
  reg  [1:0]  state;                // 0 idle, 1 setup, 2 merging
  reg  [10:0] run_len;
  reg         source_sp1;
  reg         init;
  reg  [10:0] out_index;

  // CONSUMER
  reg  [11:0] pair_base;
  reg  [10:0] a_left;
  reg  [10:0] b_left;
  reg  [10:0] next_a_len;
  reg  [10:0] next_b_len;

  wire        a_request;
  wire        b_request;
  wire [8:0]  a_word;
  wire [8:0]  b_word;
  wire [1:0]  a_records;
  wire [1:0]  b_records;
  wire [31:0] a_head;
  wire [31:0] b_head;
  wire        a_ready;
  wire        b_ready;

  reg         need_a;
  reg         need_b;
  wire        a_first = a_head <= b_head;
  wire        take = state == 2'd2 && ((need_a && need_b) ? (a_ready && b_ready) : (need_a ? a_ready : (need_b && b_ready)));
  wire        take_a = need_a && (!need_b || a_first);
  wire        pair_end = take_a ? (a_left == 11'd1 && !need_b) : (b_left == 11'd1 && !need_a);
  wire        pass_end = take && out_index + 11'd1 == count;

  // lengths of the pair after the current one
  wire [11:0] following = pair_base + {run_len, 1'b0};
  wire [11:0] following_b = following + {1'b0, run_len};
  wire [11:0] a_room = {1'b0, count} - following;
  wire [11:0] b_room = {1'b0, count} - following_b;

  // first pair of a pass
  wire [10:0] first_b_room = count - run_len;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 2'd0;
      run_len <= 11'd0;
      source_sp1 <= 1'b0;
      init <= 1'b0;
      out_index <= 11'd0;
      pair_base <= 12'd0;
      a_left <= 11'd0;
      b_left <= 11'd0;
      need_a <= 1'b0;
      need_b <= 1'b0;
      next_a_len <= 11'd0;
      next_b_len <= 11'd0;
      done <= 1'b0;
      sorted_in_sp1 <= 1'b0;
    end else begin
      init <= 1'b0;
      done <= 1'b0;

      if (following < {1'b0, count})
        next_a_len <= a_room > {1'b0, run_len} ? run_len : a_room[10:0];
      else
        next_a_len <= 11'd0;
      if (following_b < {1'b0, count})
        next_b_len <= b_room > {1'b0, run_len} ? run_len : b_room[10:0];
      else
        next_b_len <= 11'd0;

      case (state)
        2'd0: begin
          if (start) begin
            state <= 2'd1;
            run_len <= FIRST_RUN;
            source_sp1 <= 1'b1;
          end
        end
        2'd1: begin
          if ({1'b0, run_len} >= {1'b0, count}) begin
            state <= 2'd0;
            done <= 1'b1;
            sorted_in_sp1 <= source_sp1;
          end else begin
            state <= 2'd2;
            init <= 1'b1;
            out_index <= 11'd0;
            pair_base <= 12'd0;
            a_left <= run_len;
            b_left <= first_b_room > run_len ? run_len : first_b_room;
            need_a <= 1'b1;
            need_b <= 1'b1;
          end
        end
        2'd2: begin
          if (take) begin
            out_index <= out_index + 11'd1;
            if (pair_end) begin
              pair_base <= following;
              a_left <= next_a_len;
              b_left <= next_b_len;
              need_a <= next_a_len != 11'd0;
              need_b <= next_b_len != 11'd0;
            end else if (take_a) begin
              a_left <= a_left - 11'd1;
              need_a <= a_left != 11'd1;
            end else begin
              b_left <= b_left - 11'd1;
              need_b <= b_left != 11'd1;
            end
            if (pass_end) begin
              state <= 2'd1;
              run_len <= {run_len[9:0], 1'b0};
              source_sp1 <= ~source_sp1;
            end
          end
        end
        default: begin
          state <= 2'd0;
        end
      endcase
    end
  end

  // READ ARBITER
  reg  [2:0]  tag_valid;
  reg  [2:0]  tag_b;
  reg  [5:0]  tag_records;

  reg         b_prefer;

  wire        grant_a = a_request && !(b_request && b_prefer);
  wire        grant_b = b_request && !grant_a;
  wire [63:0] source_q = source_sp1 ? sp1_q : sp0_q;
  wire [1:0]  push_records = tag_valid[2] ? tag_records[5:4] : 2'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_prefer <= 1'b0;
      tag_valid <= 3'd0;
      tag_b <= 3'd0;
      tag_records <= 6'd0;
    end else begin
      if (grant_a | grant_b)
        b_prefer <= grant_a;
      tag_valid <= {tag_valid[1:0], grant_a | grant_b};
      tag_b <= {tag_b[1:0], grant_b};
      tag_records <= {tag_records[3:0], grant_b ? b_records : a_records};
    end
  end

  fit_merge_stream u_stream_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .init_base    (12'd0),
    .run_len      (run_len),
    .count        (count),
    .request      (a_request),
    .read_word    (a_word),
    .read_records (a_records),
    .grant        (grant_a),
    .push_records (tag_b[2] ? 2'd0 : push_records),
    .push_low     (source_q[31:0]),
    .push_high    (source_q[63:32]),
    .pop          (take && take_a),
    .head         (a_head),
    .head_valid   (a_ready)
  );

  fit_merge_stream u_stream_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (init),
    .init_base    ({1'b0, run_len}),
    .run_len      (run_len),
    .count        (count),
    .request      (b_request),
    .read_word    (b_word),
    .read_records (b_records),
    .grant        (grant_b),
    .push_records (tag_b[2] ? push_records : 2'd0),
    .push_low     (source_q[31:0]),
    .push_high    (source_q[63:32]),
    .pop          (take && !take_a),
    .head         (b_head),
    .head_valid   (b_ready)
  );

  // MEMORY PORTS
  wire [8:0]  read_addr = grant_b ? b_word : a_word;
  wire        read = grant_a | grant_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp0_men <= 1'b0;
      sp0_wen <= 1'b0;
      sp0_addr <= 9'd0;
      sp0_din <= 64'd0;
      sp0_bm <= 64'd0;
      sp1_men <= 1'b0;
      sp1_wen <= 1'b0;
      sp1_addr <= 9'd0;
      sp1_din <= 64'd0;
      sp1_bm <= 64'd0;
    end else begin
      sp0_men <= 1'b0;
      sp0_wen <= 1'b0;
      sp0_bm <= 64'd0;
      sp1_men <= 1'b0;
      sp1_wen <= 1'b0;
      sp1_bm <= 64'd0;
      if (read) begin
        if (source_sp1) begin
          sp1_men <= 1'b1;
          sp1_addr <= read_addr;
        end else begin
          sp0_men <= 1'b1;
          sp0_addr <= read_addr;
        end
      end
      if (take) begin
        if (source_sp1) begin
          sp0_men <= 1'b1;
          sp0_wen <= 1'b1;
          sp0_addr <= out_index[9:1];
          sp0_din <= take_a ? {a_head, a_head} : {b_head, b_head};
          sp0_bm <= out_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end else begin
          sp1_men <= 1'b1;
          sp1_wen <= 1'b1;
          sp1_addr <= out_index[9:1];
          sp1_din <= take_a ? {a_head, a_head} : {b_head, b_head};
          sp1_bm <= out_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
      end
    end
  end

endmodule
