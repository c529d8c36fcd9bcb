// Shared 22 x 40 signed multiplier, eight bits of b a cycle, with a subtracting accumulator.
module fit_geom_mul (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        go,
  input  wire        sub,      // r becomes r - a*b instead of a*b
  input  wire [21:0] a,
  input  wire [39:0] b,
  output reg         done,
  output reg  [57:0] r
);

  // OPERANDS
  // A subtraction negates a and adds the old r chunk by chunk, so that no
  // separate 58-bit subtractor is needed.
  reg  [21:0] a_q;
  reg  [39:0] b_q;
  reg         sub_q;
  reg  [2:0]  chunk_count;
  reg         top_chunk;      // the chunk that carries the sign of b
  reg         issuing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= 22'd0;
      b_q <= 40'd0;
      sub_q <= 1'b0;
      chunk_count <= 3'd0;
      top_chunk <= 1'b0;
      issuing <= 1'b0;
    end else if (go) begin
      a_q <= sub ? (22'd0 - a) : a;
      b_q <= b;
      sub_q <= sub;
      chunk_count <= 3'd0;
      top_chunk <= 1'b0;
      issuing <= 1'b1;
    end else if (issuing) begin
      b_q <= {8'd0, b_q[39:8]};
      chunk_count <= chunk_count + 3'd1;
      top_chunk <= (chunk_count == 3'd3);
      if (top_chunk) begin
        issuing <= 1'b0;
      end
    end
  end

  // PARTIAL PRODUCT
  // The top chunk carries the sign of b, the lower four are unsigned.
  wire signed [21:0] a_s = a_q;
  wire signed [8:0]  chunk_s = {top_chunk & b_q[7], b_q[7:0]};
  wire signed [30:0] pp_full = a_s * chunk_s;

  reg  [25:0] r_chunk;

  always @(*) begin
    case (chunk_count)
      3'd0: r_chunk = {18'd0, r[7:0]};
      3'd1: r_chunk = {18'd0, r[15:8]};
      3'd2: r_chunk = {18'd0, r[23:16]};
      3'd3: r_chunk = {18'd0, r[31:24]};
      default: r_chunk = r[57:32];
    endcase
  end

  reg  [30:0] pp;
  reg  [25:0] addend;
  reg         pp_valid;
  reg         pp_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp <= 31'd0;
      addend <= 26'd0;
      pp_valid <= 1'b0;
      pp_last <= 1'b0;
    end else begin
      pp <= pp_full;
      addend <= sub_q ? r_chunk : 26'd0;
      pp_valid <= issuing;
      pp_last <= issuing & top_chunk;
    end
  end

  // SHIFT AND ADD
  reg  [23:0] hi;
  reg  [31:0] lo;

  wire [31:0] sum = {{8{hi[23]}}, hi} + {pp[30], pp} + {{6{addend[25]}}, addend};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hi <= 24'd0;
      lo <= 32'd0;
      r <= 58'd0;
      done <= 1'b0;
    end else begin
      done <= pp_valid & pp_last;
      if (pp_valid) begin
        if (pp_last) begin
          r <= {sum[25:0], lo};
          hi <= 24'd0;
        end else begin
          hi <= sum[31:8];
          lo <= {sum[7:0], lo[31:8]};
        end
      end
    end
  end

endmodule
