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

  reg  [37:0] rem;
  reg  [22:0] shift;          // low dividend bits, then quotient bits
  reg  [37:0] divisor;
  reg         negative;
  reg         load;           // operands taken raw, magnitudes next cycle
  reg  [4:0]  step;
  reg         finish;

  // MAGNITUDES
  wire [57:0] num_raw = {rem[34:0], shift};
  wire        num_neg = rem[34];
  wire        den_neg = divisor[37];
  wire [57:0] num_mag = num_neg ? (58'd0 - num_raw) : num_raw;
  wire [37:0] den_mag = den_neg ? (38'd0 - divisor) : divisor;

  // RESTORING STEP
  // The quotient is taken to 23 bits, so that its top bit flags a
  // magnitude of 2^22 or more.
  wire [38:0] rem_next = {rem, shift[22]};
  // The 39-bit compare is split in two halves with a carry select, since
  // a single ripple subtract does not fit the cycle at the slow corner.
  wire [19:0] low_diff = {1'b0, rem_next[18:0]} - {1'b0, divisor[18:0]};
  wire        low_borrow = low_diff[19];
  wire [20:0] high_diff0 = {1'b0, rem_next[38:19]} - {2'b00, divisor[37:19]};
  wire [20:0] high_diff1 = {1'b0, rem_next[38:19]} + {2'b11, ~divisor[37:19]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] high_diff = low_borrow ? high_diff1 : high_diff0;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        fits = ~high_diff[20];
  wire [37:0] trial = {high_diff[18:0], low_diff[18:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= 38'd0;
      shift <= 23'd0;
      divisor <= 38'd0;
      negative <= 1'b0;
      load <= 1'b0;
      step <= 5'd0;
      busy <= 1'b0;
      finish <= 1'b0;
    end else if (go) begin
      rem <= {3'b000, num[57:23]};
      shift <= num[22:0];
      divisor <= den;
      load <= 1'b1;
      step <= 5'd0;
      busy <= 1'b1;
      finish <= 1'b0;
    end else if (load) begin
      rem <= {3'b000, num_mag[57:23]};
      shift <= num_mag[22:0];
      divisor <= den_mag;
      negative <= num_neg ^ den_neg;
      load <= 1'b0;
    end else if (busy & ~finish) begin
      step <= step + 5'd1;
      if (fits) begin
        rem <= trial;
      end else begin
        rem <= rem_next[37:0];
      end
      shift <= {shift[21:0], fits};
      if (step == 5'd22) begin
        finish <= 1'b1;
      end
    end else if (finish) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end
  end

  // FLOOR AND RANGE
  wire        rem_nonzero = |rem;
  wire [22:0] mag_up = {1'b0, shift[21:0]} + {22'd0, rem_nonzero};
  wire [21:0] neg_q = 22'd0 - mag_up[21:0];
  wire        pos_ok = (shift[22:20] == 3'b000);
  wire        neg_ok = ~shift[22] & (mag_up <= 23'h100000);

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
          q <= shift[21:0];
          in_range <= pos_ok;
        end
      end
    end
  end

endmodule
