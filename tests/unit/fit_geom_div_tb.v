// Unit testbench of fit_geom_div against floor division on random operands.
`timescale 1ns/1ps
module fit_geom_div_tb;

  reg         clk;
  reg         rst_n;
  reg         go;
  reg  [57:0] num;
  reg  [37:0] den;
  wire        busy;
  wire        done;
  wire [21:0] q;
  wire        in_range;

  fit_geom_div dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .go      (go),
    .num     (num),
    .den     (den),
    .busy    (busy),
    .done    (done),
    .q       (q),
    .in_range(in_range)
  );

  always #4.1665 clk = ~clk;

  reg signed [63:0] a;
  reg signed [63:0] b;
  reg signed [63:0] fq;
  reg               exp_ok;
  reg        [5:0]  shift;
  integer           i;
  integer           errors;
  integer           outside;
  integer           seed;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    go = 1'b0;
    num = 58'd0;
    den = 38'd0;
    errors = 0;
    outside = 0;
    seed = 1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (i = 0; i < 20000; i = i + 1) begin
      // magnitudes spread over the whole range, quotients near the limits
      shift = $random(seed) % 37;
      b = {$random(seed), $random(seed)};
      b = b >>> (27 + shift);
      if (b == 0) begin
        b = 1;
      end
      case (i % 4)
        0: a = b * (64'sd1048576 + ($random(seed) % 3)) + ($random(seed) % 5);
        1: a = b * (-64'sd1048576 + ($random(seed) % 3)) + ($random(seed) % 5);
        2: a = b * ($random(seed) % 1200000) + ($random(seed) % 64'sd4096);
        default: a = {$random(seed), $random(seed)} >>> (6 + ($random(seed) & 31));
      endcase
      fq = a / b;
      if ((a % b != 0) && ((a < 0) != (b < 0))) begin
        fq = fq - 1;
      end
      exp_ok = (fq >= -64'sd1048576) && (fq < 64'sd1048576);
      @(negedge clk);
      num = a[57:0];
      den = b[37:0];
      go = 1'b1;
      @(negedge clk);
      go = 1'b0;
      while (!done) begin
        @(negedge clk);
      end
      if (!exp_ok) begin
        outside = outside + 1;
      end
      if (in_range !== exp_ok || (exp_ok && q !== fq[21:0])) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("num %0d den %0d: q %0d in_range %b, expected %0d %b", a, b, $signed(q), in_range, fq, exp_ok);
        end
      end
    end
    $display("divisions %0d outside %0d errors %0d", i, outside, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
