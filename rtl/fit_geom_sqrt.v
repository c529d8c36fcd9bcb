// Digit-by-digit integer square root of a 34-bit value, one result bit a cycle.
module fit_geom_sqrt (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        go,
  input  wire [33:0] value,
  output reg         done,
  output reg  [16:0] root
);

  reg  [33:0] radicand;
  reg  [16:0] rem;
  reg  [4:0]  step;
  reg         busy;

  wire [18:0] rem_shift = {rem, radicand[33:32]};
  wire [18:0] trial_sub = {root, 2'b01};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [19:0] trial = {1'b0, rem_shift} - {1'b0, trial_sub};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        fits = ~trial[19];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= 34'd0;
      rem <= 17'd0;
      root <= 17'd0;
      step <= 5'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (go) begin
      radicand <= value;
      rem <= 17'd0;
      root <= 17'd0;
      step <= 5'd0;
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy) begin
      radicand <= {radicand[31:0], 2'b00};
      if (fits) begin
        rem <= trial[16:0];
      end else begin
        rem <= rem_shift[16:0];
      end
      root <= {root[15:0], fits};
      step <= step + 5'd1;
      if (step == 5'd16) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

endmodule
