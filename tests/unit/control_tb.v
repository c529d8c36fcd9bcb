// Unit checks of the quad output, frame control and register file.
`timescale 1ns/1ps
module control_tb;

  reg clk = 1'b0;
  reg clk_cfg = 1'b0;
  always #4 clk = ~clk;
  always #8 clk_cfg = ~clk_cfg;

  reg rst_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  integer errors = 0;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // QUAD OUTPUT
  reg          quad_valid = 1'b0;
  wire         quad_ready;
  reg  [127:0] quad_corners = 128'd0;
  wire         eof_valid;
  wire         eof_ready;
  wire [63:0]  eof_data;
  wire         m_quad_tvalid;
  reg          m_quad_tready = 1'b1;
  wire [63:0]  m_quad_tdata;
  wire         m_quad_tlast;
  wire         m_quad_tuser;

  quad_out u_quad_out (
    .clk (clk), .rst_n (rst_n),
    .quad_valid (quad_valid), .quad_ready (quad_ready), .quad_corners (quad_corners),
    .eof_valid (eof_valid), .eof_ready (eof_ready), .eof_data (eof_data),
    .m_quad_tvalid (m_quad_tvalid), .m_quad_tready (m_quad_tready), .m_quad_tdata (m_quad_tdata),
    .m_quad_tlast (m_quad_tlast), .m_quad_tuser (m_quad_tuser)
  );

  // FRAME CONTROL
  reg         sof = 1'b0;
  reg         framing_error = 1'b0;
  reg         dropped_beat = 1'b0;
  reg         fit_done = 1'b0;
  reg  [15:0] quads = 16'd0;
  reg  [15:0] rejected = 16'd0;
  reg  [15:0] small_skipped = 16'd0;
  reg  [15:0] big_skipped = 16'd0;
  reg  [15:0] label_drops = 16'd0;
  reg  [15:0] slot_drops = 16'd0;
  reg  [15:0] point_drops = 16'd0;
  wire        cfg_enable;
  wire [9:0]  cfg_width;
  wire [8:0]  cfg_height;
  wire [7:0]  cfg_min_contrast;
  wire [10:0] cfg_min_points;
  wire [1:0]  cfg_irq_enable;
  wire        clr_frame_done;
  wire        clr_frame_error;
  wire        enable;
  wire [9:0]  width;
  wire [8:0]  height;
  wire [7:0]  min_contrast;
  wire [10:0] min_points;
  wire        frame_start;
  wire        frame_done;
  wire        frame_active;
  wire        busy;
  wire [5:0]  last_flags;
  wire [31:0] frame_count;
  wire [31:0] frame_cycles;
  wire [31:0] dropped_beats;
  wire [1:0]  irq_status;
  wire [15:0] quads_total;

  frame_ctrl u_frame_ctrl (
    .clk (clk), .rst_n (rst_n),
    .sof (sof), .last_beat (1'b0), .framing_error (framing_error), .dropped_beat (dropped_beat),
    .fit_done (fit_done), .quads (quads), .rejected (rejected), .small_skipped (small_skipped),
    .big_skipped (big_skipped), .label_drops (label_drops), .slot_drops (slot_drops), .point_drops (point_drops),
    .cfg_enable (cfg_enable), .cfg_width (cfg_width), .cfg_height (cfg_height),
    .cfg_min_contrast (cfg_min_contrast), .cfg_min_points (cfg_min_points),
    .clr_frame_done (clr_frame_done), .clr_frame_error (clr_frame_error),
    .enable (enable), .width (width), .height (height), .min_contrast (min_contrast), .min_points (min_points),
    .frame_start (frame_start), .frame_done (frame_done), .frame_active (frame_active),
    .eof_valid (eof_valid), .eof_ready (eof_ready), .eof_data (eof_data),
    .busy (busy), .last_flags (last_flags), .frame_count (frame_count), .frame_cycles (frame_cycles),
    .dropped_beats (dropped_beats), .irq_status (irq_status), .quads_total (quads_total)
  );

  // REGISTER FILE
  reg  [11:0] awaddr = 12'd0;
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'hF;
  reg         wvalid = 1'b0;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  reg         bready = 1'b1;
  reg  [11:0] araddr = 12'd0;
  reg         arvalid = 1'b0;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  reg         rready = 1'b1;
  wire        irq;

  csr u_csr (
    .clk_cfg (clk_cfg), .rst_cfg_n (rst_cfg_n),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (wstrb), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (bready),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (rready),
    .busy (busy), .last_flags (last_flags), .frame_count (frame_count), .frame_cycles (frame_cycles),
    .dropped_beats (dropped_beats), .irq_status (irq_status), .quads_total (quads_total),
    .lab_count (12'd77), .clusters_used (11'd5), .points_used (12'd300), .label_drops (label_drops),
    .slot_drops (slot_drops), .point_drops (point_drops), .small_skipped (small_skipped),
    .big_skipped (big_skipped), .rejected (rejected),
    .cfg_enable (cfg_enable), .cfg_width (cfg_width), .cfg_height (cfg_height),
    .cfg_min_contrast (cfg_min_contrast), .cfg_min_points (cfg_min_points), .cfg_irq_enable (cfg_irq_enable),
    .clr_frame_done (clr_frame_done), .clr_frame_error (clr_frame_error), .irq (irq)
  );

  // STREAM MONITOR
  reg [65:0] beats [0:63];
  integer    beat_count = 0;
  integer    eof_accept_cycle = 0;
  always @(posedge clk) begin
    if (m_quad_tvalid && m_quad_tready) begin
      beats[beat_count] <= {m_quad_tuser, m_quad_tlast, m_quad_tdata};
      beat_count <= beat_count + 1;
    end
    if (eof_valid && eof_ready) eof_accept_cycle <= cycle;
  end

  task check(input [65:0] got, input [65:0] want, input [8*32-1:0] what);
    if (got !== want) begin
      $display("FAIL %0s: got %h want %h", what, got, want);
      errors = errors + 1;
    end
  endtask

  // AXI4-LITE TASKS
  // Ready is sampled mid-cycle, and the transfer happens at the next edge
  reg aw_done;
  reg w_done;
  reg r_done;

  task axil_write(input [11:0] address, input [31:0] data, input [3:0] strobe);
    begin
      @(posedge clk_cfg); #1;
      awaddr = address; awvalid = 1; wdata = data; wstrb = strobe; wvalid = 1;
      while (awvalid || wvalid) begin
        @(negedge clk_cfg);
        aw_done = awvalid & awready;
        w_done = wvalid & wready;
        @(posedge clk_cfg); #1;
        if (aw_done) awvalid = 0;
        if (w_done) wvalid = 0;
      end
      r_done = 0;
      while (!r_done) begin
        @(negedge clk_cfg);
        r_done = bvalid;
        @(posedge clk_cfg); #1;
      end
    end
  endtask

  task axil_read(input [11:0] address, output [31:0] data);
    begin
      @(posedge clk_cfg); #1;
      araddr = address; arvalid = 1;
      while (arvalid) begin
        @(negedge clk_cfg);
        r_done = arready;
        @(posedge clk_cfg); #1;
        if (r_done) arvalid = 0;
      end
      r_done = 0;
      while (!r_done) begin
        @(negedge clk_cfg);
        r_done = rvalid;
        data = rdata;
        @(posedge clk_cfg); #1;
      end
    end
  endtask

  task expect_reg(input [11:0] address, input [31:0] want);
    reg [31:0] data;
    begin
      axil_read(address, data);
      if (data !== want) begin
        $display("FAIL read %h: got %h want %h", address, data, want);
        errors = errors + 1;
      end
    end
  endtask

  task send_quad(input [127:0] corners);
    begin
      @(posedge clk); #1;
      quad_valid = 1; quad_corners = corners;
      @(posedge clk);
      while (!quad_ready) @(posedge clk);
      #1 quad_valid = 0;
    end
  endtask

  integer first_beat_cycle;
  reg [31:0] value;

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1; rst_cfg_n = 1;

    // Aborted end-of-frame beat after reset
    repeat (6) @(posedge clk);
    check(beat_count, 1, "one beat after reset");
    check(beats[0], {2'b11, 64'h0000_0000_0001_0000}, "aborted beat");

    // Register defaults, identity and clamping
    expect_reg(12'h000, 32'h51584C41);
    expect_reg(12'h008, 32'h0078_00A0);
    expect_reg(12'h00C, 32'd20);
    expect_reg(12'h010, 32'd24);
    expect_reg(12'h2C, 32'd77);
    expect_reg(12'h100, 32'd0);
    axil_write(12'h008, 32'h01FF_03FF, 4'hF);
    expect_reg(12'h008, 32'h01E0_0280);
    axil_write(12'h008, 32'h0001_0011, 4'hF);
    expect_reg(12'h008, 32'h0008_0020);
    axil_write(12'h008, 32'h0077_00AF, 4'h1);
    expect_reg(12'h008, 32'h0008_00A0);
    axil_write(12'h008, 32'h0077_00AF, 4'hF);
    expect_reg(12'h008, 32'h0074_00A0);
    axil_write(12'h004, 32'h1, 4'hF);
    axil_write(12'h018, 32'h3, 4'hF);
    axil_write(12'h010, 32'h0000_0123, 4'h2);
    expect_reg(12'h010, 32'h0000_0118);
    repeat (4) @(posedge clk);
    check(width, 160, "shadow width");
    check(height, 116, "shadow height");
    check(enable, 1, "shadow enable");

    // Frame with two quads, a framing error and a label drop
    @(posedge clk); #1 dropped_beat = 1;
    @(posedge clk); #1 dropped_beat = 0;
    first_beat_cycle = cycle;
    @(posedge clk); #1 sof = 1; fit_done = 1;
    @(posedge clk); #1 sof = 0;
    check(frame_start, 1, "frame_start");
    axil_write(12'h008, 32'h0100_0100, 4'hF);
    check(width, 160, "width held in frame");
    #1 fit_done = 0;
    repeat (20) @(posedge clk);
    #1 framing_error = 1; label_drops = 3; small_skipped = 2;
    @(posedge clk); #1 framing_error = 0;
    send_quad({64'h8888_7777_6666_5555, 64'h4444_3333_2222_1111});
    quads = 1;
    send_quad({64'hFFFF_EEEE_DDDD_CCCC, 64'hBBBB_AAAA_9999_8888});
    quads = 2;
    repeat (5) @(posedge clk);
    check(eof_valid, 0, "no eof before fit_done");
    #1 fit_done = 1;
    repeat (12) @(posedge clk);
    check(beat_count, 6, "beats of the frame");
    check(beats[1], {2'b00, 64'h4444_3333_2222_1111}, "quad 0 beat 0");
    check(beats[2], {2'b01, 64'h8888_7777_6666_5555}, "quad 0 beat 1");
    check(beats[3], {2'b00, 64'hBBBB_AAAA_9999_8888}, "quad 1 beat 0");
    check(beats[4], {2'b01, 64'hFFFF_EEEE_DDDD_CCCC}, "quad 1 beat 1");
    check(beats[5], {2'b11, 16'd0, 16'd4, 16'h0006, 16'd2}, "end-of-frame beat");
    check(frame_cycles, eof_accept_cycle - first_beat_cycle, "frame cycles");
    check(frame_count, 1, "frame count");
    check(busy, 0, "idle after frame");
    check(irq_status, 2'b11, "status set");
    check(width, 256, "new width after frame");
    repeat (2) @(posedge clk_cfg);
    check(irq, 1, "irq");
    expect_reg(12'h01C, 32'h0006_0000);
    expect_reg(12'h050, 32'd1);
    expect_reg(12'h028, 32'd2);

    // Write-one-to-clear one bit at a time
    axil_write(12'h014, 32'h1, 4'hF);
    expect_reg(12'h014, 32'h2);
    axil_write(12'h014, 32'h2, 4'hF);
    expect_reg(12'h014, 32'h0);
    repeat (2) @(posedge clk_cfg);
    check(irq, 0, "irq cleared");

    // Output back-pressure on a quad
    #1 m_quad_tready = 0;
    first_beat_cycle = cycle;
    @(posedge clk); #1 sof = 1; fit_done = 1;
    @(posedge clk); #1 sof = 0; label_drops = 0; small_skipped = 0; quads = 0;
    @(posedge clk); #1 fit_done = 0;
    send_quad({64'h0D0D_0C0C_0B0B_0A0A, 64'h0404_0303_0202_0101});
    repeat (8) @(posedge clk);
    check(beat_count, 6, "held by tready");
    #1 m_quad_tready = 1;
    quads = 1;
    #1 fit_done = 1;
    repeat (12) @(posedge clk);
    check(beat_count, 9, "beats after release");
    check(beats[6], {2'b00, 64'h0404_0303_0202_0101}, "held quad beat 0");
    check(beats[7], {2'b01, 64'h0D0D_0C0C_0B0B_0A0A}, "held quad beat 1");
    check(beats[8], {2'b11, 16'd1, 16'd1, 16'h0000, 16'd1}, "second end-of-frame beat");
    check(irq_status, 2'b01, "frame_done only");

    if (errors == 0) $display("PASS control_tb");
    else $display("FAIL control_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL control_tb watchdog");
    $finish;
  end

endmodule
