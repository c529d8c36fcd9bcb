// Corner search, segment moments, line fits and corner intersections of one sorted cluster.
module fit_geom (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [10:0]  n,
  input  wire [10:0]  cx,
  input  wire [9:0]   cy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         sorted_in_sp1,   // the fit top muxes the memory
  input  wire [9:0]   width,
  input  wire [8:0]   height,
  output reg          sp_men,
  output reg  [8:0]   sp_addr,
  input  wire [63:0]  sp_q,            // the angle keys are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          done,
  output reg          accept,
  output reg  [127:0] corners
);

  // STATES
  localparam [5:0] ST_IDLE     = 6'd0;
  localparam [5:0] ST_STREAM   = 6'd1;
  localparam [5:0] ST_END1     = 6'd2;
  localparam [5:0] ST_END2     = 6'd3;
  localparam [5:0] ST_CHK2     = 6'd4;
  localparam [5:0] ST_END3     = 6'd5;
  localparam [5:0] ST_F_NSXX   = 6'd6;
  localparam [5:0] ST_F_SXSX   = 6'd7;
  localparam [5:0] ST_F_NSXY   = 6'd8;
  localparam [5:0] ST_F_SXSY   = 6'd9;
  localparam [5:0] ST_F_NSYY   = 6'd10;
  localparam [5:0] ST_F_SYSY   = 6'd11;
  localparam [5:0] ST_F_LEN    = 6'd13;
  localparam [5:0] ST_F_SHIFT  = 6'd14;
  localparam [5:0] ST_F_D      = 6'd15;
  localparam [5:0] ST_F_DD     = 6'd16;
  localparam [5:0] ST_F_BB     = 6'd17;
  localparam [5:0] ST_F_SQRT   = 6'd18;
  localparam [5:0] ST_F_U      = 6'd19;
  localparam [5:0] ST_F_PUSH   = 6'd20;
  localparam [5:0] ST_K_DEN1   = 6'd21;
  localparam [5:0] ST_K_DEN2   = 6'd22;
  localparam [5:0] ST_K_NUM1   = 6'd23;
  localparam [5:0] ST_K_NUM2   = 6'd24;
  localparam [5:0] ST_K_QX     = 6'd25;
  localparam [5:0] ST_K_QY     = 6'd26;
  localparam [5:0] ST_K_QXW    = 6'd27;
  localparam [5:0] ST_K_QYW    = 6'd28;
  localparam [5:0] ST_K_G      = 6'd29;
  localparam [5:0] ST_K_CHK    = 6'd30;

  reg  [5:0]  state;
  reg  [1:0]  pass;          // 1 farthest point, 2 farthest from c0, 3 error, 0 segment moments
  reg         op_wait;       // an operation of the current state is in flight

  // CLUSTER PARAMETERS
  reg  [9:0]  n_q;            // 1024 wraps to 0, which the modulo index arithmetic expects
  reg  [10:0] cx_q;
  reg  [9:0]  cy_q;
  reg  [9:0]  width_q;
  reg  [8:0]  height_q;
  wire [9:0]  last_index = n_q - 10'd1;

  // CORNER SEARCH RESULTS
  reg  [9:0]  c0;
  reg  [11:0] dx_c0;
  reg  [10:0] dy_c0;
  reg  [10:0] x_c0;
  reg  [9:0]  y_c0;
  reg  [11:0] ex;
  reg  [11:0] ey;
  reg  [9:0]  t_c2;
  reg  [9:0]  c2;

  // ------------------------------------------------------------------
  // STREAM ISSUE
  reg         issuing;
  reg  [9:0]  t_issue;
  reg  [9:0]  j_issue;
  reg  [9:0]  issue_last;
  reg         v0;
  reg         odd0;

  wire        stream_go;
  wire [9:0]  stream_base;
  wire [9:0]  stream_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      t_issue <= 10'd0;
      j_issue <= 10'd0;
      issue_last <= 10'd0;
      sp_men <= 1'b0;
      sp_addr <= 9'd0;
      v0 <= 1'b0;
      odd0 <= 1'b0;
    end else begin
      sp_men <= issuing;
      v0 <= issuing;
      if (issuing) begin
        sp_addr <= j_issue[9:1];
        odd0 <= j_issue[0];
      end
      if (stream_go) begin
        issuing <= 1'b1;
        t_issue <= 10'd0;
        j_issue <= stream_base;
        issue_last <= stream_last;
      end else if (issuing) begin
        t_issue <= t_issue + 10'd1;
        if (j_issue == last_index) begin
          j_issue <= 10'd0;
        end else begin
          j_issue <= j_issue + 10'd1;
        end
        if (t_issue == issue_last) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // STREAM PIPELINE
  // Read data is taken from the wrapper's capture register into s3 with
  // only the half-word select in between.
  reg         v1, v2, v3, v4, v5, v6, v7;
  reg         odd1, odd2;
  reg  [9:0]  j7;             // index and loop position of the point in s7
  reg  [9:0]  t7;
  reg  [10:0] x3;
  reg  [9:0]  y3;
  reg  [11:0] dx4, dx5, dx6, dx7;
  reg  [10:0] dy4, dy5, dy6, dy7;
  reg  [11:0] op0a, op0b, op1a, op1b;
  reg  [24:0] metric7;

  wire [20:0] rec_word = odd2 ? sp_q[52:32] : sp_q[20:0];

  wire [11:0] dx_full = {1'b0, x3} - {1'b0, cx_q};
  wire [10:0] dy_full = {1'b0, y3} - {1'b0, cy_q};
  wire [11:0] du_full = {1'b0, x3} - {1'b0, x_c0};
  wire [10:0] dv_full = {1'b0, y3} - {1'b0, y_c0};

  wire [23:0] m0, m1, m2;

  wire [24:0] m0_ext = {m0[23], m0};
  wire [24:0] m1_ext = {m1[23], m1};
  wire [24:0] sq_sum = m0_ext + m1_ext;
  wire [24:0] cross_diff = m0_ext - m1_ext;
  wire [24:0] cross_abs = cross_diff[24] ? (25'd0 - cross_diff) : cross_diff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      v5 <= 1'b0;
      v6 <= 1'b0;
      v7 <= 1'b0;
      odd1 <= 1'b0;
      odd2 <= 1'b0;
      x3 <= 11'd0;
      y3 <= 10'd0;
      dx4 <= 12'd0;
      dx5 <= 12'd0;
      dx6 <= 12'd0;
      dx7 <= 12'd0;
      dy4 <= 11'd0;
      dy5 <= 11'd0;
      dy6 <= 11'd0;
      dy7 <= 11'd0;
      op0a <= 12'd0;
      op0b <= 12'd0;
      op1a <= 12'd0;
      op1b <= 12'd0;
      metric7 <= 25'd0;
    end else begin
      // tags
      v1 <= v0;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
      v5 <= v4;
      v6 <= v5;
      v7 <= v6;
      odd1 <= odd0;
      odd2 <= odd1;

      // record capture
      x3 <= rec_word[20:10];
      y3 <= rec_word[9:0];

      // offsets and multiplier operands
      dx4 <= dx_full;
      dy4 <= dy_full;
      if (pass == 2'd1 | pass == 2'd0) begin
        op0a <= dx_full;
        op0b <= dx_full;
        op1a <= {dy_full[10], dy_full};
        op1b <= {dy_full[10], dy_full};
      end else if (pass == 2'd2) begin
        op0a <= du_full;
        op0b <= du_full;
        op1a <= {dv_full[10], dv_full};
        op1b <= {dv_full[10], dv_full};
      end else begin
        op0a <= ex;
        op0b <= {dv_full[10], dv_full};
        op1a <= ey;
        op1b <= du_full;
      end

      // products
      dx5 <= dx4;
      dy5 <= dy4;
      dx6 <= dx5;
      dy6 <= dy5;

      // metric and moment terms
      dx7 <= dx6;
      dy7 <= dy6;
      if (pass == 2'd3) begin
        metric7 <= cross_abs;
      end else begin
        metric7 <= sq_sum;
      end
    end
  end

  fit_geom_smul u_mul0 (.clk(clk), .rst_n(rst_n), .a(op0a), .b(op0b), .p(m0));
  fit_geom_smul u_mul1 (.clk(clk), .rst_n(rst_n), .a(op1a), .b(op1b), .p(m1));
  fit_geom_smul u_mul2 (.clk(clk), .rst_n(rst_n), .a(dx4), .b({dy4[10], dy4}), .p(m2));

  // point position in s7
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      j7 <= 10'd0;
      t7 <= 10'd0;
    end else if (stream_go) begin
      j7 <= stream_base;
      t7 <= 10'd0;
    end else if (v7) begin
      t7 <= t7 + 10'd1;
      if (j7 == last_index) begin
        j7 <= 10'd0;
      end else begin
        j7 <= j7 + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // MOMENT VECTORS
  // {N[10:0], Sx[21:0], Sy[20:0], Sxx[30:0], Sxy[31:0], Syy[29:0]}
  function [146:0] mom_add;
    input [146:0] p;
    input [146:0] q;
    begin
      mom_add[146:136] = p[146:136] + q[146:136];
      mom_add[135:114] = p[135:114] + q[135:114];
      mom_add[113:93]  = p[113:93] + q[113:93];
      mom_add[92:62]   = p[92:62] + q[92:62];
      mom_add[61:30]   = p[61:30] + q[61:30];
      mom_add[29:0]    = p[29:0] + q[29:0];
    end
  endfunction

  // moments take the products as they leave the multipliers, one stage
  // ahead of the point comparisons
  wire [146:0] contrib = {11'd1,
                          {10{dx6[11]}}, dx6,
                          {10{dy6[10]}}, dy6,
                          7'd0, m0,
                          {8{m2[23]}}, m2,
                          6'd0, m1};

  // ------------------------------------------------------------------
  // BEST POINT TRACKING
  reg         best_have;
  reg  [24:0] best_val;
  reg  [9:0]  best_j;
  reg  [11:0] best_dx;
  reg  [10:0] best_dy;

  reg         a_have;
  reg  [24:0] a_val;
  reg  [9:0]  a_j;
  reg  [9:0]  a_t;
  reg         b_have;
  reg  [24:0] b_val;
  reg  [9:0]  b_j;
  reg  [9:0]  b_t;

  reg  [146:0] acc;

  wire        side_b = (t7 >= t_c2);
  wire        better_best = ~best_have | (metric7 > best_val);
  wire        better_a = ~a_have | (metric7 > a_val) | ((metric7 == a_val) & (j7 < a_j));
  wire        better_b = ~b_have | (metric7 > b_val) | ((metric7 == b_val) & (j7 < b_j));
  wire [146:0] acc_sum = mom_add(acc, contrib);

  wire        stream_end = v7 & (t7 == issue_last);

  // ------------------------------------------------------------------
  // LINE FIT DATAPATH
  reg  [1:0]  seg_index;

  wire [10:0] sel_n   = acc[146:136];
  wire [21:0] sel_sx  = acc[135:114];
  wire [20:0] sel_sy  = acc[113:93];
  wire [30:0] sel_sxx = acc[92:62];
  wire [31:0] sel_sxy = acc[61:30];
  wire [29:0] sel_syy = acc[29:0];

  reg  [42:0] cxx;
  reg  [42:0] cxy;
  reg  [42:0] cyy;
  reg  [4:0]  shift_count;
  reg  [16:0] dd;
  reg  [16:0] b2;
  reg  [17:0] ux;
  reg  [17:0] uy;
  reg  [15:0] px_w;
  reg  [1:0]  div_state;     // 0 idle, 1 px, 2 py

  // lines as {px, py, ux, uy}, shifted in at line3
  reg  [67:0] line0;
  reg  [67:0] line1;
  reg  [67:0] line2;
  reg  [67:0] line3;

  function [5:0] bitlen43;
    input [42:0] v;
    integer i;
    begin
      bitlen43 = 6'd0;
      for (i = 0; i < 43; i = i + 1) begin
        if (v[i]) begin
          bitlen43 = i[5:0] + 6'd1;
        end
      end
    end
  endfunction

  wire [42:0] cxy_abs = cxy[42] ? (43'd0 - cxy) : cxy;
  wire [5:0]  mag_len = bitlen43(cxx | cxy_abs | cyy);
  wire [4:0]  mag_len_excess = mag_len[4:0] + 5'd17;

  // ------------------------------------------------------------------
  // CORNER DATAPATH
  wire [15:0] p1x = line3[67:52];
  wire [15:0] p1y = line3[51:36];
  wire [17:0] u1x = line3[35:18];
  wire [17:0] u1y = line3[17:0];
  wire [15:0] p2x = line0[67:52];
  wire [15:0] p2y = line0[51:36];
  wire [17:0] u2x = line0[35:18];
  wire [17:0] u2y = line0[17:0];

  wire [16:0] dpx = {p2x[15], p2x} - {p1x[15], p1x};
  wire [16:0] dpy = {p2y[15], p2y} - {p1y[15], p1y};

  reg  [37:0] den;
  reg  [37:0] num;
  reg  [21:0] qx;
  reg  [21:0] qy;
  reg         q_ok;
  reg  [22:1] gx;
  reg  [22:1] gy;
  reg  [1:0]  corner_index;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [22:0] gx_sum = {8'd0, cx_q, 4'd0} + {{7{p1x[15]}}, p1x} + {qx[21], qx};
  wire [22:0] gy_sum = {9'd0, cy_q, 4'd0} + {{7{p1y[15]}}, p1y} + {qy[21], qy};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        gx_ok = ~gx[22] & (gx[22:1] < {8'd0, width_q, 4'd0});
  wire        gy_ok = ~gy[22] & (gy[22:1] < {9'd0, height_q, 4'd0});

  // ------------------------------------------------------------------
  // SHARED UNITS
  reg         mul_go;
  reg         mul_sub;
  reg  [21:0] mul_a;
  reg  [39:0] mul_b;
  wire        mul_done;
  wire [57:0] mul_r;

  always @(*) begin
    mul_go = 1'b0;
    mul_sub = 1'b0;
    mul_a = 22'd0;
    mul_b = 40'd0;
    case (state)
      ST_F_NSXX: begin
        mul_a = {11'd0, sel_n};
        mul_b = {9'd0, sel_sxx};
      end
      ST_F_SXSX: begin
        mul_sub = 1'b1;
        mul_a = sel_sx;
        mul_b = {{18{sel_sx[21]}}, sel_sx};
      end
      ST_F_NSXY: begin
        mul_a = {11'd0, sel_n};
        mul_b = {{8{sel_sxy[31]}}, sel_sxy};
      end
      ST_F_SXSY: begin
        mul_sub = 1'b1;
        mul_a = sel_sx;
        mul_b = {{19{sel_sy[20]}}, sel_sy};
      end
      ST_F_NSYY: begin
        mul_a = {11'd0, sel_n};
        mul_b = {10'd0, sel_syy};
      end
      ST_F_SYSY: begin
        mul_sub = 1'b1;
        mul_a = {sel_sy[20], sel_sy};
        mul_b = {{19{sel_sy[20]}}, sel_sy};
      end
      ST_F_DD: begin
        mul_a = {{5{dd[16]}}, dd};
        mul_b = {{23{dd[16]}}, dd};
      end
      ST_F_BB: begin
        mul_sub = 1'b1;
        mul_a = 22'd0 - {{5{b2[16]}}, b2};
        mul_b = {{23{b2[16]}}, b2};
      end
      ST_K_DEN1: begin
        mul_a = {{4{u1x[17]}}, u1x};
        mul_b = {{22{u2y[17]}}, u2y};
      end
      ST_K_DEN2: begin
        mul_sub = 1'b1;
        mul_a = {{4{u1y[17]}}, u1y};
        mul_b = {{22{u2x[17]}}, u2x};
      end
      ST_K_NUM1: begin
        mul_a = {{5{dpx[16]}}, dpx};
        mul_b = {{22{u2y[17]}}, u2y};
      end
      ST_K_NUM2: begin
        mul_sub = 1'b1;
        mul_a = {{5{dpy[16]}}, dpy};
        mul_b = {{22{u2x[17]}}, u2x};
      end
      ST_K_QX: begin
        mul_a = {{4{u1x[17]}}, u1x};
        mul_b = {{2{num[37]}}, num};
      end
      ST_K_QY: begin
        mul_a = {{4{u1y[17]}}, u1y};
        mul_b = {{2{num[37]}}, num};
      end
      default: begin
        mul_a = 22'd0;
      end
    endcase
    case (state)
      ST_F_NSXX, ST_F_SXSX, ST_F_NSXY, ST_F_SXSY, ST_F_NSYY, ST_F_SYSY,
      ST_F_DD, ST_F_BB, ST_K_DEN1, ST_K_DEN2, ST_K_NUM1, ST_K_NUM2,
      ST_K_QX, ST_K_QY: begin
        mul_go = ~op_wait;
      end
      default: begin
        mul_go = 1'b0;
      end
    endcase
  end

  fit_geom_mul u_mul (
    .clk  (clk),
    .rst_n(rst_n),
    .go   (mul_go),
    .sub  (mul_sub),
    .a    (mul_a),
    .b    (mul_b),
    .done (mul_done),
    .r    (mul_r)
  );

  // Segment means run on the divider beside the multiplies of their own
  // segment. The corner quotients use it once the line fits are over.
  wire        div_busy;
  wire        div_done;
  wire [21:0] div_q;
  wire        div_in_range;
  wire        line_phase = (state >= ST_F_NSXX) & (state <= ST_F_PUSH);
  wire        div_start_px = (state == ST_F_NSXX) & ~op_wait & (div_state == 2'd0);
  wire        div_start_py = (div_state == 2'd1) & div_done;
  wire        div_start_qx = (state == ST_K_QX) & op_wait & mul_done;
  wire        div_start_qy = (state == ST_K_QXW) & ~div_busy;
  wire        div_go = div_start_px | div_start_py | div_start_qx | div_start_qy;
  wire [25:0] sum16 = (div_state == 2'd0) ? {sel_sx, 4'd0} : {sel_sy[20], sel_sy, 4'd0};
  wire [57:0] div_num = line_phase ? {{32{sum16[25]}}, sum16} : mul_r;
  wire [37:0] div_den = line_phase ? {27'd0, sel_n} : den;

  fit_geom_div u_div (
    .clk     (clk),
    .rst_n   (rst_n),
    .go      (div_go),
    .num     (div_num),
    .den     (div_den),
    .busy    (div_busy),
    .done    (div_done),
    .q       (div_q),
    .in_range(div_in_range)
  );

  wire        sqrt_go = (state == ST_F_SQRT) & ~op_wait;
  wire        sqrt_done;
  wire [16:0] sqrt_root;

  fit_geom_sqrt u_sqrt (
    .clk  (clk),
    .rst_n(rst_n),
    .go   (sqrt_go),
    .value(mul_r[33:0]),
    .done (sqrt_done),
    .root (sqrt_root)
  );

  // ------------------------------------------------------------------
  // CONTROL
  wire        sides_ok = (c2 != c0) & (t_c2 != 10'd1) & (t_c2 != last_index);

  // segment lengths and starts around the loop
  wire [9:0]  len0 = a_t;
  wire [9:0]  len1 = t_c2 - a_t;
  wire [9:0]  len2 = b_t - t_c2;
  wire [9:0]  len3 = n_q - b_t;
  wire        n_small = (len0 < 10'd4) | (len1 < 10'd4) | (len2 < 10'd4) | (len3 < 10'd4);
  wire        next_segment = (state == ST_F_PUSH) & (div_state == 2'd0) & (seg_index != 2'd3);
  wire        first_segment = (state == ST_END3) & ~n_small;
  reg  [9:0]  seg_base;
  reg  [9:0]  seg_len;

  always @(*) begin
    seg_base = c0;
    seg_len = len0;
    if (next_segment) begin
      case (seg_index)
        2'd0: begin
          seg_base = a_j;
          seg_len = len1;
        end
        2'd1: begin
          seg_base = c2;
          seg_len = len2;
        end
        default: begin
          seg_base = b_j;
          seg_len = len3;
        end
      endcase
    end
  end

  assign stream_go = ((state == ST_IDLE) & start & (n != 11'd0)) |
                     (state == ST_END1) |
                     ((state == ST_CHK2) & sides_ok) |
                     first_segment |
                     next_segment;
  assign stream_base = (state == ST_CHK2) ? c0 :
                       (first_segment | next_segment) ? seg_base : 10'd0;
  assign stream_last = (first_segment | next_segment) ? (seg_len - 10'd1) :
                       (state == ST_IDLE) ? (n[9:0] - 10'd1) : last_index;

  wire [9:0]  c2_minus_c0 = best_j - c0;
  wire [16:0] h = sqrt_root;
  wire [16:0] ux_pos = dd + h;
  wire [16:0] uy_neg = h - dd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      pass <= 2'd1;
      op_wait <= 1'b0;
      n_q <= 10'd0;
      cx_q <= 11'd0;
      cy_q <= 10'd0;
      width_q <= 10'd0;
      height_q <= 9'd0;
      c0 <= 10'd0;
      c2 <= 10'd0;
      dx_c0 <= 12'd0;
      dy_c0 <= 11'd0;
      x_c0 <= 11'd0;
      y_c0 <= 10'd0;
      ex <= 12'd0;
      ey <= 12'd0;
      t_c2 <= 10'd0;
      best_have <= 1'b0;
      best_val <= 25'd0;
      best_j <= 10'd0;
      best_dx <= 12'd0;
      best_dy <= 11'd0;
      a_have <= 1'b0;
      a_val <= 25'd0;
      a_j <= 10'd0;
      a_t <= 10'd0;
      b_have <= 1'b0;
      b_val <= 25'd0;
      b_j <= 10'd0;
      b_t <= 10'd0;
      acc <= 147'd0;
      seg_index <= 2'd0;
      cxx <= 43'd0;
      cxy <= 43'd0;
      cyy <= 43'd0;
      shift_count <= 5'd0;
      dd <= 17'd0;
      b2 <= 17'd0;
      ux <= 18'd0;
      uy <= 18'd0;
      px_w <= 16'd0;
      div_state <= 2'd0;
      line0 <= 68'd0;
      line1 <= 68'd0;
      line2 <= 68'd0;
      line3 <= 68'd0;
      den <= 38'd0;
      num <= 38'd0;
      qx <= 22'd0;
      qy <= 22'd0;
      q_ok <= 1'b0;
      gx <= 22'd0;
      gy <= 22'd0;
      corner_index <= 2'd0;
      done <= 1'b0;
      accept <= 1'b0;
      corners <= 128'd0;
    end else begin
      done <= 1'b0;

      // point updates from the stream
      if (state == ST_STREAM & v7) begin
        if (pass == 2'd1 | pass == 2'd2) begin
          if (better_best) begin
            best_have <= 1'b1;
            best_val <= metric7;
            best_j <= j7;
            best_dx <= dx7;
            best_dy <= dy7;
          end
        end else if (pass == 2'd3) begin
          if (t7 != 10'd0 & ~side_b & better_a) begin
            a_have <= 1'b1;
            a_val <= metric7;
            a_j <= j7;
            a_t <= t7;
          end
          if (side_b & (t7 != t_c2) & better_b) begin
            b_have <= 1'b1;
            b_val <= metric7;
            b_j <= j7;
            b_t <= t7;
          end
        end
      end
      if (state == ST_STREAM & v6 & (pass == 2'd0)) begin
        acc <= acc_sum;
      end
      if (first_segment | next_segment) begin
        acc <= 147'd0;
      end

      // segment means on the divider
      if (div_start_px) begin
        div_state <= 2'd1;
      end else if (div_state == 2'd1 & div_done) begin
        px_w <= div_q[15:0];
        div_state <= 2'd2;
      end else if (div_state == 2'd2 & div_done) begin
        div_state <= 2'd0;
      end

      case (state)
        ST_IDLE: begin
          if (start) begin
            n_q <= n[9:0];
            cx_q <= cx;
            cy_q <= cy;
            width_q <= width;
            height_q <= height;
            pass <= 2'd1;
            best_have <= 1'b0;
            div_state <= 2'd0;
            op_wait <= 1'b0;
            if (n == 11'd0) begin
              done <= 1'b1;
              accept <= 1'b0;
            end else begin
              state <= ST_STREAM;
            end
          end
        end

        ST_STREAM: begin
          if (stream_end) begin
            if (pass == 2'd1) begin
              state <= ST_END1;
            end else if (pass == 2'd2) begin
              state <= ST_END2;
            end else if (pass == 2'd3) begin
              state <= ST_END3;
            end else begin
              state <= ST_F_NSXX;
            end
          end
        end

        ST_END1: begin
          c0 <= best_j;
          dx_c0 <= best_dx;
          dy_c0 <= best_dy;
          x_c0 <= cx_q + best_dx[10:0];
          y_c0 <= cy_q + best_dy[9:0];
          pass <= 2'd2;
          best_have <= 1'b0;
          state <= ST_STREAM;
        end

        ST_END2: begin
          c2 <= best_j;
          ex <= best_dx - dx_c0;
          ey <= {best_dy[10], best_dy} - {dy_c0[10], dy_c0};
          if (best_j >= c0) begin
            t_c2 <= c2_minus_c0;
          end else begin
            t_c2 <= c2_minus_c0 + n_q;
          end
          state <= ST_CHK2;
        end

        ST_CHK2: begin
          if (~sides_ok) begin
            done <= 1'b1;
            accept <= 1'b0;
            state <= ST_IDLE;
          end else begin
            pass <= 2'd3;
            a_have <= 1'b0;
            b_have <= 1'b0;
            state <= ST_STREAM;
          end
        end

        ST_END3: begin
          seg_index <= 2'd0;
          pass <= 2'd0;
          if (n_small) begin
            done <= 1'b1;
            accept <= 1'b0;
            state <= ST_IDLE;
          end else begin
            state <= ST_STREAM;
          end
        end

        // line fit of segment seg_index
        ST_F_NSXX, ST_F_NSXY, ST_F_NSYY, ST_F_DD: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            state <= state + 6'd1;
          end
        end

        ST_F_SXSX: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            cxx <= mul_r[42:0];
            state <= ST_F_NSXY;
          end
        end

        ST_F_SXSY: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            cxy <= mul_r[42:0];
            state <= ST_F_NSYY;
          end
        end

        ST_F_SYSY: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            cyy <= mul_r[42:0];
            state <= ST_F_LEN;
          end
        end

        ST_F_LEN: begin
          if (mag_len > 6'd15) begin
            shift_count <= mag_len_excess;
          end else begin
            shift_count <= 5'd0;
          end
          state <= ST_F_SHIFT;
        end

        ST_F_SHIFT: begin
          if (shift_count != 5'd0) begin
            cxx <= {cxx[42], cxx[42:1]};
            cxy <= {cxy[42], cxy[42:1]};
            cyy <= {cyy[42], cyy[42:1]};
            shift_count <= shift_count - 5'd1;
          end else begin
            state <= ST_F_D;
          end
        end

        ST_F_D: begin
          dd <= cxx[16:0] - cyy[16:0];
          b2 <= {cxy[15:0], 1'b0};
          state <= ST_F_DD;
        end

        ST_F_BB: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            state <= ST_F_SQRT;
          end
        end

        ST_F_SQRT: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (sqrt_done) begin
            op_wait <= 1'b0;
            state <= ST_F_U;
          end
        end

        ST_F_U: begin
          if (~dd[16]) begin
            ux <= {1'b0, ux_pos};
            uy <= {b2[16], b2};
          end else begin
            ux <= {b2[16], b2};
            uy <= {1'b0, uy_neg};
          end
          if (dd == 17'd0 & h == 17'd0 & b2 == 17'd0) begin
            done <= 1'b1;
            accept <= 1'b0;
            state <= ST_IDLE;
          end else begin
            state <= ST_F_PUSH;
          end
        end

        ST_F_PUSH: begin
          if (div_state == 2'd0) begin
            line3 <= {px_w, div_q[15:0], ux, uy};
            line2 <= line3;
            line1 <= line2;
            line0 <= line1;
            seg_index <= seg_index + 2'd1;
            if (seg_index == 2'd3) begin
              corner_index <= 2'd0;
              state <= ST_K_DEN1;
            end else begin
              state <= ST_STREAM;
            end
          end
        end

        // intersection of line3 and line0
        ST_K_DEN1, ST_K_NUM1: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            state <= state + 6'd1;
          end
        end

        ST_K_DEN2: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            den <= mul_r[37:0];
            if (mul_r[37:0] == 38'd0) begin
              done <= 1'b1;
              accept <= 1'b0;
              state <= ST_IDLE;
            end else begin
              state <= ST_K_NUM1;
            end
          end
        end

        ST_K_NUM2: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            num <= mul_r[37:0];
            state <= ST_K_QX;
          end
        end

        ST_K_QX: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            state <= ST_K_QY;
          end
        end

        ST_K_QY: begin
          if (~op_wait) begin
            op_wait <= 1'b1;
          end else if (mul_done) begin
            op_wait <= 1'b0;
            state <= ST_K_QXW;
          end
        end

        ST_K_QXW: begin
          if (~div_busy) begin
            qx <= div_q;
            q_ok <= div_in_range;
            state <= ST_K_QYW;
          end
        end

        ST_K_QYW: begin
          if (~div_busy) begin
            qy <= div_q;
            q_ok <= q_ok & div_in_range;
            state <= ST_K_G;
          end
        end

        ST_K_G: begin
          gx <= gx_sum[22:1];
          gy <= gy_sum[22:1];
          if (~q_ok) begin
            done <= 1'b1;
            accept <= 1'b0;
            state <= ST_IDLE;
          end else begin
            state <= ST_K_CHK;
          end
        end

        ST_K_CHK: begin
          if (~gx_ok | ~gy_ok) begin
            done <= 1'b1;
            accept <= 1'b0;
            state <= ST_IDLE;
          end else begin
            corners <= {gy[16:1], gx[16:1], corners[127:32]};
            line3 <= line0;
            line2 <= line3;
            line1 <= line2;
            line0 <= line1;
            corner_index <= corner_index + 2'd1;
            if (corner_index == 2'd3) begin
              done <= 1'b1;
              accept <= 1'b1;
              state <= ST_IDLE;
            end else begin
              state <= ST_K_DEN1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
