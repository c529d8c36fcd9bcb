// Non-restoring signed floor divider with a 22-bit quotient and a range flag for -2^20 .. 2^20-1.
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

  reg  [38:0] rem;            // signed partial remainder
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

  // NON-RESTORING STEP
  // The sign of the partial remainder chooses between adding and
  // subtracting the divisor, so no compare result fans out after the adder.
  // The quotient is taken to 23 bits, so that its top bit flags a
  // magnitude of 2^22 or more.
  wire [39:0] rem_shift = {rem, shift[22]};
  wire        rem_neg = rem[38];
  wire [39:0] divisor_term = {2'b00, divisor} ^ {40{~rem_neg}};
  wire [39:0] rem_new = rem_shift + divisor_term + {39'd0, ~rem_neg};
  wire        fits = ~rem_new[39];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= 39'd0;
      shift <= 23'd0;
      divisor <= 38'd0;
      negative <= 1'b0;
      load <= 1'b0;
      step <= 5'd0;
      busy <= 1'b0;
      finish <= 1'b0;
    end else if (go) begin
      rem <= {4'b0000, num[57:23]};
      shift <= num[22:0];
      divisor <= den;
      load <= 1'b1;
      step <= 5'd0;
      busy <= 1'b1;
      finish <= 1'b0;
    end else if (load) begin
      rem <= {4'b0000, num_mag[57:23]};
      shift <= num_mag[22:0];
      divisor <= den_mag;
      negative <= num_neg ^ den_neg;
      load <= 1'b0;
    end else if (busy & ~finish) begin
      step <= step + 5'd1;
      rem <= rem_new[38:0];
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
  // A negative remainder stays nonzero after the fix-up unless it equals
  // -divisor. That is tested without a carry chain, because A + B is zero
  // modulo 2^39 exactly when A ^ B equals (A | B) shifted left by one. The
  // magnitude is then rounded up by that bit, with its negation and the
  // range test formed beside the test rather than after an incrementer.
  wire [38:0] fix_term = {1'b0, divisor};
  wire [38:0] fix_carry = {rem[37:0] | fix_term[37:0], 1'b0};
  wire        fix_zero = ((rem ^ fix_term) == fix_carry);
  wire        rem_nonzero = rem_neg ? ~fix_zero : (|rem);
  wire [21:0] mag = shift[21:0];
  wire [21:0] mag_negated = 22'd0 - mag;
  wire [21:0] neg_q = rem_nonzero ? ~mag : mag_negated;
  wire        mag_small = (mag[21:20] == 2'b00);
  wire        mag_limit = (mag[21:20] == 2'b01) & (mag[19:0] == 20'd0);
  wire        pos_ok = (shift[22:20] == 3'b000);
  wire        neg_ok = ~shift[22] & (mag_small | (mag_limit & ~rem_nonzero));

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
