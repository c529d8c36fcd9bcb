// Four-state reset check: every control output of labasa_qx is known after the resets.
`timescale 1ns/1ps
module x_check_tb;

  localparam real PERIOD = 8.333;
  localparam integer CYCLES = 1200;      // past the 512-cycle cluster table clear

  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;

  reg         s_pix_tvalid;
  wire        s_pix_tready;
  reg  [31:0] s_pix_tdata;
  reg         s_pix_tlast;
  reg         s_pix_tuser;
  wire        m_quad_tvalid;
  reg         m_quad_tready;
  wire [63:0] m_quad_tdata;
  wire        m_quad_tlast;
  wire        m_quad_tuser;
  reg  [11:0] s_axil_awaddr;
  reg         s_axil_awvalid;
  wire        s_axil_awready;
  reg  [31:0] s_axil_wdata;
  reg  [3:0]  s_axil_wstrb;
  reg         s_axil_wvalid;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  reg         s_axil_bready;
  reg  [11:0] s_axil_araddr;
  reg         s_axil_arvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  reg         s_axil_rready;
  wire        irq;
  reg         scan_en;
  reg         scan_mode;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  labasa_qx dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .m_quad_tvalid(m_quad_tvalid),
    .m_quad_tready(m_quad_tready),
    .m_quad_tdata(m_quad_tdata),
    .m_quad_tlast(m_quad_tlast),
    .m_quad_tuser(m_quad_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk_cfg toggles on every other rising edge of clk_core, in the same time step
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(PERIOD / 2.0) clk_core = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  wire [9:0] control = {s_pix_tready, m_quad_tvalid, m_quad_tuser, m_quad_tlast, s_axil_awready,
                        s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
  reg checking;
  integer unknown;
  integer cycle;

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (checking && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("X at cycle %0d: s_pix_tready %b m_quad_tvalid %b m_quad_tuser %b m_quad_tlast %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                 cycle, s_pix_tready, m_quad_tvalid, m_quad_tuser, m_quad_tlast, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
    end
  end

  // STIMULUS
  // +float=NAME leaves that input unknown, to show that the check can fail
  reg [8*16-1:0] float_name;

  initial begin
    unknown = 0;
    cycle = 0;
    checking = 1'b0;
    if (!$value$plusargs("float=%s", float_name))
      float_name = "";
    if (float_name != "")
      $display("x check: input left unknown: %0s", float_name);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = 32'h0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
    m_quad_tready = 1'b1;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    if (float_name == "scan_mode")
      scan_mode = 1'bx;
    if (float_name == "s_pix_tvalid")
      s_pix_tvalid = 1'bx;
    if (float_name == "m_quad_tready")
      m_quad_tready = 1'bx;

    repeat (8) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    if (float_name == "rst_core_n")
      rst_core_n = 1'bx;
    if (float_name == "rst_cfg_n")
      rst_cfg_n = 1'bx;

    // the synchronizers release the logic two edges later
    repeat (4) @(posedge clk_cfg);
    checking = 1'b1;
    $display("x check: control outputs %b at the start of the check", control);

    // one register read while checking
    @(negedge clk_core);
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    @(posedge clk_cfg);
    while (s_axil_arready !== 1'b1)
      @(posedge clk_cfg);
    #1;
    s_axil_arvalid = 1'b0;

    repeat (CYCLES) @(posedge clk_core);
    if (unknown == 0)
      $display("PASS x check: %0d control outputs known for %0d cycles after reset", 10, CYCLES);
    else
      $display("FAIL x check: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
