// Unit testbench of fit_geom against clusters and results written by the reference model.
`timescale 1ns/1ps
module fit_geom_tb;

  reg          clk;
  reg          rst_n;
  reg          start;
  reg  [10:0]  n;
  reg  [10:0]  cx;
  reg  [9:0]   cy;
  reg          sorted_in_sp1;
  reg  [9:0]   width;
  reg  [8:0]   height;
  wire         sp_men;
  wire [8:0]   sp_addr;
  wire [63:0]  sp_q;
  wire         done;
  wire         accept;
  wire [127:0] corners;

  // memory port, shared between the bench loader and the unit
  reg          load;
  reg  [8:0]   load_addr;
  reg  [63:0]  load_data;

  sram_1p_512x64 u_sp (
    .clk (clk),
    .men (load | sp_men),
    .wen (load),
    .ren (~load & sp_men),
    .addr(load ? load_addr : sp_addr),
    .din (load_data),
    .bm  ({64{1'b1}}),
    .q   (sp_q)
  );

  fit_geom dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .n            (n),
    .cx           (cx),
    .cy           (cy),
    .sorted_in_sp1(sorted_in_sp1),
    .width        (width),
    .height       (height),
    .sp_men       (sp_men),
    .sp_addr      (sp_addr),
    .sp_q         (sp_q),
    .done         (done),
    .accept       (accept),
    .corners      (corners)
  );

  always #4.1665 clk = ~clk;

  reg [31:0] vec [0:1999999];
  reg [1023:0] path;
  integer cases;
  integer c;
  integer p;
  integer k;
  integer words;
  integer cycles;
  integer errors;
  integer accepted;
  integer max_cycles;
  integer cycles_200;
  reg exp_accept;
  reg [127:0] exp_corners;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    n = 11'd0;
    cx = 11'd0;
    cy = 10'd0;
    sorted_in_sp1 = 1'b0;
    width = 10'd0;
    height = 9'd0;
    load = 1'b0;
    load_addr = 9'd0;
    load_data = 64'd0;
    errors = 0;
    accepted = 0;
    max_cycles = 0;
    cycles_200 = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/geom/vectors.hex";
    end
    vec[0] = 32'hFFFFFFFF;
    $readmemh(path, vec);
    cases = vec[0];
    if (cases == 32'hFFFFFFFF || cases == 0) begin
      $display("BENCH FAIL no test clusters read from %0s", path);
      $finish;
    end
    p = 1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (c = 0; c < cases; c = c + 1) begin
      n = vec[p][31:21];
      cx = vec[p][20:10];
      cy = vec[p][9:0];
      width = vec[p + 1][19:10];
      height = vec[p + 1][9:1];
      exp_accept = vec[p + 1][0];
      exp_corners = {vec[p + 5], vec[p + 4], vec[p + 3], vec[p + 2]};
      p = p + 6;
      words = (n + 1) / 2;

      // load the sorted records
      for (k = 0; k < words; k = k + 1) begin
        @(negedge clk);
        load = 1'b1;
        load_addr = k[8:0];
        load_data = {vec[p + 2 * k + 1], vec[p + 2 * k]};
      end
      @(negedge clk);
      load = 1'b0;
      p = p + 2 * words;
      sorted_in_sp1 = c[0];

      // run
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 20000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (!done) begin
        $display("BENCH FAIL case %0d n %0d: no done", c, n);
        errors = errors + 1;
      end else if (accept !== exp_accept || (exp_accept && corners !== exp_corners)) begin
        $display("case %0d n %0d: accept %b corners %h, expected %b %h", c, n, accept, corners, exp_accept, exp_corners);
        errors = errors + 1;
      end
      if (accept) begin
        accepted = accepted + 1;
      end
      if (cycles > max_cycles) begin
        max_cycles = cycles;
      end
      if (n == 200 && accept && cycles > cycles_200) begin
        cycles_200 = cycles;
      end
      @(negedge clk);
      if (done) begin
        $display("case %0d: done longer than one cycle", c);
        errors = errors + 1;
      end
    end

    $display("cases %0d accepted %0d errors %0d max_cycles %0d cycles_n200 %0d", cases, accepted, errors, max_cycles, cycles_200);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
