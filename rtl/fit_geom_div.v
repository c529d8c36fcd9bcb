// Radix-2 signed floor divider with a 22-bit quotient and a range flag for -2^20 .. 2^20-1.
module fit_geom_div (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        go,
  input  wire [57:0] num,
  input  wire [37:0] den,
  output reg         busy,
  output reg         done,
  output reg  [21:0] q,
  output reg         in_range
);

  // MAGNITUDES
  wire        num_neg = num[57];
  wire        den_neg = den[37];
  wire [57:0] num_mag = num_neg ? (58'd0 - num) : num;
  wire [37:0] den_mag = den_neg ? (38'd0 - den) : den;

  reg  [58:0] rem;
  reg  [58:0] divisor;
  reg  [21:0] quot;
  reg         negative;
  reg  [4:0]  step;
  reg         finish;

  // RESTORING STEP
  // Step 0 compares against the divisor shifted by 21, so its quotient bit
  // flags a magnitude of 2^21 or more.
  wire [59:0] trial = {1'b0, rem} - {1'b0, divisor};
  wire        fits = ~trial[59];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= 59'd0;
      divisor <= 59'd0;
      quot <= 22'd0;
      negative <= 1'b0;
      step <= 5'd0;
      busy <= 1'b0;
      finish <= 1'b0;
    end else if (go) begin
      rem <= {1'b0, num_mag};
      divisor <= {den_mag, 21'd0};
      quot <= 22'd0;
      negative <= num_neg ^ den_neg;
      step <= 5'd0;
      busy <= 1'b1;
      finish <= 1'b0;
    end else if (busy & ~finish) begin
      if (fits) begin
        rem <= trial[58:0];
      end
      quot <= {quot[20:0], fits};
      divisor <= {1'b0, divisor[58:1]};
      step <= step + 5'd1;
      if (step == 5'd21) begin
        finish <= 1'b1;
      end
    end else if (finish) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end
  end

  // FLOOR AND RANGE
  wire        rem_nonzero = |rem;
  wire [22:0] mag_up = {1'b0, quot} + {22'd0, rem_nonzero};
  wire [21:0] neg_q = 22'd0 - mag_up[21:0];
  wire        pos_ok = (quot[21:20] == 2'b00);
  wire        neg_ok = (mag_up <= 23'h100000);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 22'd0;
      in_range <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (finish) begin
        if (negative) begin
          q <= neg_q;
          in_range <= neg_ok;
        end else begin
          q <= quot;
          in_range <= pos_ok;
        end
      end
    end
  end

endmodule
