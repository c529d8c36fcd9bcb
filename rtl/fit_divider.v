// Sequential restoring divider for a quotient known to fit in 11 bits.
module fit_divider (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [21:0] dividend,
  input  wire [10:0] divisor,
  output reg         done,
  output reg  [10:0] quotient
);

  reg  [10:0] rem;
  reg  [10:0] low_bits;
  reg  [10:0] held_divisor;
  reg  [3:0]  steps_left;

  wire [11:0] shifted = {rem, low_bits[10]};
  wire        fits = shifted >= {1'b0, held_divisor};
  wire [10:0] trial = shifted[10:0] - held_divisor;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem <= 11'd0;
      low_bits <= 11'd0;
      held_divisor <= 11'd0;
      steps_left <= 4'd0;
      quotient <= 11'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        rem <= dividend[21:11];
        low_bits <= dividend[10:0];
        held_divisor <= divisor;
        steps_left <= 4'd11;
      end else if (steps_left != 4'd0) begin
        rem <= fits ? trial : shifted[10:0];
        low_bits <= {low_bits[9:0], 1'b0};
        quotient <= {quotient[9:0], fits};
        steps_left <= steps_left - 4'd1;
        if (steps_left == 4'd1)
          done <= 1'b1;
      end
    end
  end

endmodule
