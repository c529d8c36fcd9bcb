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
  reg signed [21:0] a_q;
  reg        [39:0] b_q;
  reg               sub_q;
  reg        [2:0]  chunk_count;
  reg               issuing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= 22'sd0;
      b_q <= 40'd0;
      sub_q <= 1'b0;
      chunk_count <= 3'd0;
      issuing <= 1'b0;
    end else if (go) begin
      a_q <= a;
      b_q <= b;
      sub_q <= sub;
      chunk_count <= 3'd0;
      issuing <= 1'b1;
    end else if (issuing) begin
      b_q <= {8'd0, b_q[39:8]};
      chunk_count <= chunk_count + 3'd1;
      if (chunk_count == 3'd4) begin
        issuing <= 1'b0;
      end
    end
  end

  // PARTIAL PRODUCT
  // The top chunk carries the sign of b, the lower four are unsigned.
  wire               top_chunk = (chunk_count == 3'd4);
  wire signed [8:0]  chunk_s = {top_chunk & b_q[7], b_q[7:0]};
  wire signed [30:0] pp_full = a_q * chunk_s;

  reg signed [30:0] pp;
  reg               pp_valid;
  reg               pp_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp <= 31'sd0;
      pp_valid <= 1'b0;
      pp_last <= 1'b0;
    end else begin
      pp <= pp_full;
      pp_valid <= issuing;
      pp_last <= issuing & top_chunk;
    end
  end

  // SHIFT AND ADD
  reg signed [23:0] hi;
  reg        [31:0] lo;
  reg        [57:0] product;
  reg               product_valid;

  wire signed [31:0] hi_ext = {{8{hi[23]}}, hi};
  wire signed [31:0] pp_ext = {pp[30], pp};
  wire signed [31:0] sum = hi_ext + pp_ext;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hi <= 24'sd0;
      lo <= 32'd0;
      product <= 58'd0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= pp_valid & pp_last;
      if (pp_valid) begin
        if (pp_last) begin
          product <= {sum[25:0], lo};
          hi <= 24'sd0;
        end else begin
          hi <= sum[31:8];
          lo <= {sum[7:0], lo[31:8]};
        end
      end
    end
  end

  // ACCUMULATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= 58'd0;
      done <= 1'b0;
    end else begin
      done <= product_valid;
      if (product_valid) begin
        if (sub_q) begin
          r <= r - product;
        end else begin
          r <= product;
        end
      end
    end
  end

endmodule
