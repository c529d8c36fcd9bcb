// Two-stage 12 x 12 signed multiplier for the point streaming passes.
module fit_geom_smul (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] a,
  input  wire [11:0] b,
  output reg  [23:0] p
);

  wire signed [11:0] a_s = a;
  wire signed [6:0]  b_lo_s = {1'b0, b[5:0]};
  wire signed [5:0]  b_hi_s = b[11:6];

  // PARTIAL PRODUCTS
  wire signed [18:0] lo_full = a_s * b_lo_s;
  wire signed [17:0] hi_full = a_s * b_hi_s;

  reg signed [18:0] lo_q;
  reg signed [17:0] hi_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_q <= 19'sd0;
      hi_q <= 18'sd0;
    end else begin
      lo_q <= lo_full;
      hi_q <= hi_full;
    end
  end

  // FINAL SUM
  wire signed [23:0] hi_ext = {{6{hi_q[17]}}, hi_q};
  wire signed [23:0] lo_ext = {{5{lo_q[18]}}, lo_q};
  wire signed [23:0] sum = (hi_ext <<< 6) + lo_ext;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= 24'd0;
    end else begin
      p <= sum;
    end
  end

endmodule
