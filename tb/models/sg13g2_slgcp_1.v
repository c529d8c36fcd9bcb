// Behavioral model of the sg13g2_slgcp_1 clock gate for Verilator and Icarus runs.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  /* verilator lint_off LATCH */

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
