// Two-port 512x16 SRAM, port A reads and port B writes, read data captured at the macro pins.
module sram_2p_512x16 (
  input  wire        clk,
  input  wire        rd_en,
  input  wire [8:0]  rd_addr,
  output reg  [15:0] rd_q,
  input  wire        wr_en,
  input  wire [8:0]  wr_addr,
  input  wire [15:0] wr_data
);

  wire [15:0] rd_dout;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       ({16{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_dout),
    .A_BM        ({16{1'b0}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    // Port B never reads
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

  // Capture straight from the pins, no reset or enable, to keep the read path short
  always @(posedge clk) begin
    rd_q <= rd_dout;
  end

endmodule
