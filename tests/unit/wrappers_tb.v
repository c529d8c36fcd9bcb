// Read latency and write checks for the SRAM wrappers, clock gate and reset synchronizer.
`timescale 1ns/1ps
module wrappers_tb;

  reg clk = 1'b0;
  always #4 clk = ~clk;

  integer errors = 0;

  // SINGLE-PORT WRAPPER
  reg         men = 1'b0;
  reg         wen = 1'b0;
  reg         ren = 1'b0;
  reg  [8:0]  addr = 9'd0;
  reg  [63:0] din = 64'd0;
  reg  [63:0] bm = 64'd0;
  wire [63:0] q;

  sram_1p_512x64 u_sp (
    .clk (clk), .men (men), .wen (wen), .ren (ren),
    .addr (addr), .din (din), .bm (bm), .q (q)
  );

  // TWO-PORT WRAPPERS
  reg         rd_en = 1'b0;
  reg  [8:0]  rd_addr = 9'd0;
  reg         wr_en = 1'b0;
  reg  [8:0]  wr_addr = 9'd0;
  reg  [31:0] wr_data = 32'd0;
  wire [15:0] rd_q16;
  wire [31:0] rd_q32;

  sram_2p_512x16 u_tp16 (
    .clk (clk), .rd_en (rd_en), .rd_addr (rd_addr), .rd_q (rd_q16),
    .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data[15:0])
  );

  sram_2p_512x32 u_tp32 (
    .clk (clk), .rd_en (rd_en), .rd_addr (rd_addr), .rd_q (rd_q32),
    .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data)
  );

  // CLOCK GATE AND RESET SYNCHRONIZER
  reg  enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gclk;
  reg  rst_in_n = 1'b0;
  reg  scan_mode = 1'b0;
  wire rst_out_n;
  integer gated_edges = 0;

  clock_gate u_cg (.clk (clk), .enable (enable), .test_enable (test_enable), .gclk (gclk));
  reset_sync u_rs (.clk (clk), .rst_in_n (rst_in_n), .scan_mode (scan_mode), .rst_out_n (rst_out_n));

  always @(posedge gclk) gated_edges = gated_edges + 1;

  task check64(input [63:0] got, input [63:0] want, input [8*24-1:0] what);
    if (got !== want) begin
      $display("FAIL %0s: got %h want %h", what, got, want);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Single-port: masked write then read with 2-cycle latency
    @(posedge clk); #1; men <= 1; wen <= 1; addr <= 9'd5; din <= 64'h0123456789ABCDEF; bm <= {64{1'b1}};
    @(posedge clk); #1; addr <= 9'd6; din <= 64'hFFFF_FFFF_FFFF_FFFF; bm <= 64'h0000_0000_FFFF_FFFF;
    @(posedge clk); #1; addr <= 9'd6; din <= 64'h1111_2222_0000_0000; bm <= 64'hFFFF_FFFF_0000_0000;
    @(posedge clk); #1; wen <= 0; ren <= 1; addr <= 9'd5;
    @(posedge clk); #1; addr <= 9'd6;
    @(posedge clk); #1; men <= 0; ren <= 0;
    #1 check64(q, 64'h0123456789ABCDEF, "1p read 5");
    @(posedge clk); #1 check64(q, 64'h1111_2222_FFFF_FFFF, "1p read 6");
    @(posedge clk); #1 check64(q, 64'h1111_2222_FFFF_FFFF, "1p hold");

    // Two-port: write on B, read on A
    @(posedge clk); #1; wr_en <= 1; wr_addr <= 9'd300; wr_data <= 32'hCAFE_BEEF;
    @(posedge clk); #1; wr_addr <= 9'd301; wr_data <= 32'h1234_5678;
    @(posedge clk); #1; wr_en <= 0; rd_en <= 1; rd_addr <= 9'd300;
    @(posedge clk); #1; rd_addr <= 9'd301;
    @(posedge clk); #1; rd_en <= 0;
    #1 check64({32'd0, rd_q32}, 64'hCAFE_BEEF, "2p32 read 300");
    check64({48'd0, rd_q16}, 64'hBEEF, "2p16 read 300");
    @(posedge clk); #1 check64({32'd0, rd_q32}, 64'h1234_5678, "2p32 read 301");
    check64({48'd0, rd_q16}, 64'h5678, "2p16 read 301");

    // Reset synchronizer: release after two edges, bypass in scan mode
    @(negedge clk); rst_in_n = 1;
    @(posedge clk); #1 if (rst_out_n !== 1'b0) begin $display("FAIL sync early"); errors = errors + 1; end
    @(posedge clk); #1 if (rst_out_n !== 1'b1) begin $display("FAIL sync late"); errors = errors + 1; end
    #2 rst_in_n = 0; #0.1 if (rst_out_n !== 1'b0) begin $display("FAIL async assert"); errors = errors + 1; end
    scan_mode = 1; #0.1 if (rst_out_n !== 1'b0) begin $display("FAIL scan low"); errors = errors + 1; end
    rst_in_n = 1; #0.1 if (rst_out_n !== 1'b1) begin $display("FAIL scan bypass"); errors = errors + 1; end
    scan_mode = 0;

    // Clock gate: four enabled cycles, then test enable alone
    @(posedge clk); #1; gated_edges = 0; enable <= 1;
    repeat (4) @(posedge clk);
    enable <= 0;
    repeat (4) @(posedge clk);
    if (gated_edges !== 4) begin $display("FAIL gate edges %0d", gated_edges); errors = errors + 1; end
    gated_edges = 0; test_enable <= 1;
    repeat (3) @(posedge clk);
    test_enable <= 0;
    repeat (3) @(posedge clk);
    if (gated_edges !== 3) begin $display("FAIL test enable edges %0d", gated_edges); errors = errors + 1; end

    if (errors == 0) $display("PASS wrappers_tb");
    else $display("FAIL wrappers_tb %0d errors", errors);
    $finish;
  end

endmodule
