// Self-checking top-level bench of labasa_qx against the reference model's cases.
`timescale 1ns/1ps

module labasa_qx_tb;

  // CLOCKS
  real period_ns;
  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;

  // PIXEL STREAM
  reg         s_pix_tvalid;
  wire        s_pix_tready;
  reg  [31:0] s_pix_tdata;
  reg         s_pix_tlast;
  reg         s_pix_tuser;

  // QUAD STREAM
  wire        m_quad_tvalid;
  wire        m_quad_tready;
  reg         quad_ready_base;
  wire [63:0] m_quad_tdata;
  wire        m_quad_tlast;
  wire        m_quad_tuser;

  // AXI4-LITE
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

  // SCAN
  reg        scan_en;
  reg        scan_mode;
  reg  [7:0] scan_in;
  wire [7:0] scan_out;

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

  // REGISTER MAP
  localparam [11:0] REG_ID            = 12'h000;
  localparam [11:0] REG_CTRL          = 12'h004;
  localparam [11:0] REG_FRAME_SIZE    = 12'h008;
  localparam [11:0] REG_THRESHOLD     = 12'h00C;
  localparam [11:0] REG_FIT           = 12'h010;
  localparam [11:0] REG_IRQ_STATUS    = 12'h014;
  localparam [11:0] REG_IRQ_ENABLE    = 12'h018;
  localparam [11:0] REG_STATUS        = 12'h01C;
  localparam [11:0] REG_FRAME_COUNT   = 12'h020;
  localparam [11:0] REG_FRAME_CYCLES  = 12'h024;
  localparam [11:0] REG_QUADS         = 12'h028;
  localparam [11:0] REG_DROPPED_BEATS = 12'h050;
  localparam [63:0] ABORT_BEAT        = 64'h0000_0000_0001_0000;

  // CASE DATA
  localparam integer MAX_BEATS  = 90000;
  localparam integer MAX_EXPECT = 4096;
  localparam integer NUM_COUNTS = 10;
  reg [31:0] config_mem [0:7];
  reg [31:0] beat_mem [0:MAX_BEATS-1];
  reg [65:0] expect_mem [0:MAX_EXPECT-1];
  localparam integer MAX_FRAMES = 16;
  localparam integer INPUT_SLACK = 8;
  reg [31:0] count_mem [0:NUM_COUNTS*MAX_FRAMES-1];
  reg [31:0] frames_mem [0:4*MAX_FRAMES-1];
  integer frame_base [0:MAX_FRAMES];
  reg [31:0] programmed [0:3];
  reg programmed_valid;
  integer frame_now;

  string test_name;
  string case_dir;
  integer errors;
  integer seed;
  integer in_gap_pct;
  integer out_stall_pct;
  integer frame_width;
  integer frame_height;
  integer frame_total;
  integer beat_next;
  integer expect_next;
  integer expect_total;
  integer eof_seen;
  integer beats_accepted;
  longint cycle;
  longint frame_first_cycle;
  longint last_frame_cycles;
  longint eof_cycle;
  longint aw_cycle;
  integer quad_beats;
  reg frame_open;
  reg expect_abort;
  reg check_enable;
  reg abort_send;
  reg hold_eof;
  reg [15:0] flag_patch [0:63];

  longint cfg_cycle;
  longint ar_cfg_cycle;
  longint aw_cfg_cycle;
  longint w_cfg_cycle;
  longint b_cfg_cycle;
  integer in_gaps;
  longint in_first_cycle;
  longint in_last_cycle;
  longint in_stall_cycles;
  integer hold_after;
  reg [65:0] quad_held;
  reg quad_pending;

  // WATCHDOG
  longint watchdog_limit;

  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
  end

  // clk_cfg is clk_core divided by two, both edges from the same time step
  always #(period_ns / 2.0) clk_core = ~clk_core;
  always #(period_ns) clk_cfg = ~clk_cfg;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // OUTPUT MONITOR
  always @(posedge clk_core) begin
    if (m_quad_tready === 1'b1 && m_quad_tvalid === 1'b1 && rst_core_n === 1'b1) begin
      if (expect_abort) begin
        if (m_quad_tuser !== 1'b1 || m_quad_tlast !== 1'b1 || m_quad_tdata !== ABORT_BEAT) begin
          $display("ERROR first beat after reset is %b %b %h, expected the aborted end-of-frame beat",
                   m_quad_tuser, m_quad_tlast, m_quad_tdata);
          errors = errors + 1;
        end
        expect_abort <= 1'b0;
      end else if (check_enable) begin
        if (expect_next >= expect_total) begin
          $display("ERROR unexpected beat %b %b %h", m_quad_tuser, m_quad_tlast, m_quad_tdata);
          errors = errors + 1;
        end else if ({m_quad_tuser, m_quad_tlast, m_quad_tdata} !== expect_mem[expect_next]) begin
          $display("ERROR beat %0d is %b %b %h, expected %b %b %h", expect_next,
                   m_quad_tuser, m_quad_tlast, m_quad_tdata,
                   expect_mem[expect_next][65], expect_mem[expect_next][64], expect_mem[expect_next][63:0]);
          errors = errors + 1;
        end
        expect_next <= expect_next + 1;
      end
      if (m_quad_tuser === 1'b1 && !expect_abort) begin
        eof_seen <= eof_seen + 1;
        eof_cycle <= cycle;
        if (frame_open) begin
          last_frame_cycles <= cycle - frame_first_cycle;
          frame_open <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1) begin
      beats_accepted <= beats_accepted + 1;
      in_last_cycle <= cycle;
      if (frame_open && cycle - in_last_cycle > 4) begin
        in_gaps = in_gaps + 1;
        if (in_gaps <= 5)
          $display("NOTE input gap of %0d cycles before beat %0d of the frame, cycle %0d", cycle - in_last_cycle,
                   beat_next - frame_base[frame_now], cycle);
      end
      if (s_pix_tuser === 1'b1 && !frame_open) begin
        frame_first_cycle <= cycle;
        in_first_cycle <= cycle;
        in_stall_cycles <= 0;
        in_gaps = 0;
        frame_open <= 1'b1;
      end
    end else if (s_pix_tvalid === 1'b1 && frame_open)
      in_stall_cycles <= in_stall_cycles + 1;
  end

  // PORT RULES
  // a quad beat holds until accepted, and no port accepts while its domain's reset is asserted
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      quad_pending <= 1'b0;
    else begin
      if (quad_pending && (m_quad_tvalid !== 1'b1 || {m_quad_tuser, m_quad_tlast, m_quad_tdata} !== quad_held)) begin
        $display("ERROR quad beat %b %b %h changed to %b %b %b %h before it was accepted", quad_held[65], quad_held[64],
                 quad_held[63:0], m_quad_tvalid, m_quad_tuser, m_quad_tlast, m_quad_tdata);
        errors = errors + 1;
      end
      quad_pending <= m_quad_tvalid === 1'b1 && m_quad_tready !== 1'b1;
      quad_held <= {m_quad_tuser, m_quad_tlast, m_quad_tdata};
      if ($isunknown({s_pix_tready, m_quad_tvalid})) begin
        $display("ERROR s_pix_tready or m_quad_tvalid unknown");
        errors = errors + 1;
      end
    end
  end

  // each domain leaves reset through its two-stage synchronizer, so no
  // transfer is taken in the first two edges after the reset is released
  always @(posedge rst_core_n) begin
    if ($realtime > 0.0) begin
      repeat (2) begin
        @(posedge clk_core);
        #(period_ns / 8.0);
        if (s_pix_tready !== 1'b0) begin
          $display("ERROR s_pix_tready high within two clk_core edges of the reset's release");
          errors = errors + 1;
        end
      end
    end
  end

  always @(posedge rst_cfg_n) begin
    if ($realtime > 0.0) begin
      repeat (2) begin
        @(posedge clk_cfg);
        #(period_ns / 8.0);
        if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
          $display("ERROR AXI4-Lite ready %b high within two clk_cfg edges of the reset's release at %0t", {s_axil_awready, s_axil_wready, s_axil_arready}, $realtime);
          errors = errors + 1;
        end
      end
    end
  end

  // sampled between edges, since the bench may assert a reset on an edge; not
  // at time zero, where a netlist's random start has not met the reset yet
  always @(negedge clk_core) begin
    if ($realtime > 0.0 && rst_core_n === 1'b0 && s_pix_tready !== 1'b0) begin
      $display("ERROR s_pix_tready is %b during the clk_core reset, cycle %0d", s_pix_tready, cycle);
      errors = errors + 1;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    if ($realtime > 0.0 && rst_cfg_n !== 1'b1 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
      $display("ERROR AXI4-Lite bvalid, rvalid %b during the clk_cfg reset", {s_axil_bvalid, s_axil_rvalid});
      errors = errors + 1;
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1)
      b_cfg_cycle <= cfg_cycle;
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
      ar_cfg_cycle <= cfg_cycle;
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      aw_cfg_cycle <= cfg_cycle;
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
      w_cfg_cycle <= cfg_cycle;
  end

  always @(posedge clk_core) begin
    if (m_quad_tready === 1'b1 && m_quad_tvalid === 1'b1 && m_quad_tuser === 1'b0)
      quad_beats <= quad_beats + 1;
  end

  always @(posedge clk_cfg) begin
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
      aw_cycle <= cycle;
  end

  // quad stream back-pressure; hold_eof parks an end-of-frame beat in the cycle it appears
  integer out_hold_left;
  assign m_quad_tready = quad_ready_base & ~(hold_eof & m_quad_tvalid & m_quad_tuser);
  always @(posedge clk_core) begin
    if (hold_after >= 0 && quad_beats + (m_quad_tvalid === 1'b1 && m_quad_tready === 1'b1 && m_quad_tuser === 1'b0) >= hold_after)
      quad_ready_base <= 1'b0;
    else if (hold_eof)
      quad_ready_base <= 1'b1;
    else if (out_stall_pct == 0)
      quad_ready_base <= 1'b1;
    else if (out_stall_pct > 100) begin
      if (out_hold_left > 0) begin
        out_hold_left <= out_hold_left - 1;
        quad_ready_base <= 1'b0;
      end else begin
        out_hold_left <= out_stall_pct;
        quad_ready_base <= 1'b1;
      end
    end else
      quad_ready_base <= (($urandom % 100) >= out_stall_pct);
  end

  // AXI4-LITE TASKS
  task automatic axil_write(input [11:0] addr, input [31:0] data, input [3:0] strb);
    integer guard;
    begin
      @(posedge clk_cfg);
      s_axil_awaddr <= addr;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= data;
      s_axil_wstrb <= strb;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b1;
      guard = 0;
      while (s_axil_awvalid || s_axil_wvalid) begin
        @(posedge clk_cfg);
        if (s_axil_awready)
          s_axil_awvalid <= 1'b0;
        if (s_axil_wready)
          s_axil_wvalid <= 1'b0;
        guard = guard + 1;
        if (guard > 100) begin
          $display("ERROR AXI4-Lite write to %h not accepted", addr);
          errors = errors + 1;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid <= 1'b0;
        end
        #0;
      end
      guard = 0;
      while (!(s_axil_bvalid === 1'b1) && guard < 100) begin
        @(posedge clk_cfg);
        guard = guard + 1;
      end
      if (guard >= 100) begin
        $display("ERROR AXI4-Lite write response to %h missing", addr);
        errors = errors + 1;
      end else if (s_axil_bresp !== 2'b00) begin
        $display("ERROR AXI4-Lite write response %b", s_axil_bresp);
        errors = errors + 1;
      end
      @(posedge clk_cfg);
      s_axil_bready <= 1'b0;
    end
  endtask

  task automatic axil_read(input [11:0] addr, output [31:0] data);
    integer guard;
    begin
      @(posedge clk_cfg);
      s_axil_araddr <= addr;
      s_axil_arvalid <= 1'b1;
      s_axil_rready <= 1'b1;
      guard = 0;
      do begin
        @(posedge clk_cfg);
        guard = guard + 1;
      end while (!(s_axil_arready === 1'b1) && guard < 100);
      s_axil_arvalid <= 1'b0;
      while (!(s_axil_rvalid === 1'b1) && guard < 200) begin
        @(posedge clk_cfg);
        guard = guard + 1;
      end
      if (guard >= 200) begin
        $display("ERROR AXI4-Lite read of %h not answered", addr);
        errors = errors + 1;
        data = 32'hxxxxxxxx;
      end else begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          $display("ERROR AXI4-Lite read response %b", s_axil_rresp);
          errors = errors + 1;
        end
      end
      @(posedge clk_cfg);
      s_axil_rready <= 1'b0;
    end
  endtask

  // a read that is already valid at the next clk_cfg edge
  task automatic axil_read_now(input [11:0] addr, output [31:0] data);
    integer guard;
    begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      guard = 0;
      do begin
        @(posedge clk_cfg);
        guard = guard + 1;
      end while (!(s_axil_arready === 1'b1) && guard < 100);
      s_axil_arvalid <= 1'b0;
      while (!(s_axil_rvalid === 1'b1) && guard < 200) begin
        @(posedge clk_cfg);
        guard = guard + 1;
      end
      if (guard >= 200) begin
        $display("ERROR AXI4-Lite read of %h not answered", addr);
        errors = errors + 1;
        data = 32'hxxxxxxxx;
      end else
        data = s_axil_rdata;
      @(posedge clk_cfg);
      s_axil_rready <= 1'b0;
    end
  endtask

  task automatic expect_reg(input [11:0] addr, input [31:0] value, input string what);
    reg [31:0] data;
    begin
      axil_read(addr, data);
      if (data !== value) begin
        $display("ERROR %s (register %h) reads %h, expected %h", what, addr, data, value);
        errors = errors + 1;
      end
    end
  endtask

  // PIXEL STREAM TASKS
  // inputs change on the falling edge, so no process started on clk_cfg races clk_core
  task automatic send_beat(input [31:0] data, input last, input user);
    begin
      @(negedge clk_core);
      while (in_gap_pct != 0 && ($urandom % 100) < in_gap_pct && !abort_send)
        @(negedge clk_core);
      s_pix_tdata = data;
      s_pix_tlast = last;
      s_pix_tuser = user;
      s_pix_tvalid = 1'b1;
      do
        @(posedge clk_core);
      while (s_pix_tready !== 1'b1 && !abort_send);
      @(negedge clk_core);
      s_pix_tvalid = 1'b0;
      s_pix_tlast = 1'b0;
      s_pix_tuser = 1'b0;
    end
  endtask

  task automatic send_frame;
    integer beats_per_row;
    integer row;
    integer col;
    begin
      beats_per_row = frame_width / 4;
      for (row = 0; row < frame_height && !abort_send; row = row + 1) begin
        for (col = 0; col < beats_per_row && !abort_send; col = col + 1) begin
          send_beat(beat_mem[beat_next], col == beats_per_row - 1, row == 0 && col == 0);
          beat_next = beat_next + 1;
        end
      end
    end
  endtask

  task automatic wait_eof(input integer count);
    integer guard;
    begin
      guard = 0;
      while (eof_seen < count && !abort_send) begin
        @(posedge clk_core);
      end
      repeat (2) @(posedge clk_core);
    end
  endtask

  task automatic check_counts(input integer frame);
    integer k;
    reg [31:0] data;
    begin
      for (k = 0; k < NUM_COUNTS; k = k + 1) begin
        axil_read(REG_QUADS + 4 * k, data);
        if (data !== count_mem[frame * NUM_COUNTS + k]) begin
          $display("ERROR frame %0d counter %h reads %0d, expected %0d", frame, REG_QUADS + 4 * k,
                   data, count_mem[frame * NUM_COUNTS + k]);
          errors = errors + 1;
        end
      end
    end
  endtask

  // RESET AND SET-UP
  task automatic apply_reset;
    begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      programmed_valid = 1'b0;
      s_pix_tvalid = 1'b0;
      s_pix_tdata = 32'h0;
      s_pix_tlast = 1'b0;
      s_pix_tuser = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      s_axil_awaddr = 12'h0;
      s_axil_araddr = 12'h0;
      s_axil_wdata = 32'h0;
      s_axil_wstrb = 4'h0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = 8'h0;
      expect_abort = 1'b1;
      repeat (8) @(posedge clk_cfg);
      #(period_ns / 4.0);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      repeat (4) @(posedge clk_cfg);
    end
  endtask

  task automatic load_case(input string name);
    string path;
    begin
      case_dir = {"tests/cases/", name};
      for (int k = 0; k < 8; k = k + 1)
        config_mem[k] = 32'hxxxxxxxx;
      path = {case_dir, "/config.hex"};
      $readmemh(path, config_mem);
      if ($isunknown(config_mem[0]) || $isunknown(config_mem[4])) begin
        $display("BENCH FAIL case %s missing or unreadable", name);
        $finish;
      end
      path = {case_dir, "/beats.hex"};
      $readmemh(path, beat_mem);
      path = {case_dir, "/counts.hex"};
      $readmemh(path, count_mem);
      path = {case_dir, "/frames.hex"};
      $readmemh(path, frames_mem);
      for (int k = 0; k < MAX_EXPECT; k = k + 1)
        expect_mem[k] = 66'h3_ffff_ffff_ffff_ffff;
      path = {case_dir, "/expect.hex"};
      $readmemh(path, expect_mem);
      expect_total = 0;
      while (expect_total < MAX_EXPECT && expect_mem[expect_total] !== 66'h3_ffff_ffff_ffff_ffff)
        expect_total = expect_total + 1;
      frame_width = config_mem[0];
      frame_height = config_mem[1];
      frame_total = config_mem[4];
      if (frame_total > MAX_FRAMES) begin
        $display("BENCH FAIL case %s has %0d frames, the bench holds %0d", name, frame_total, MAX_FRAMES);
        $finish;
      end
      frame_base[0] = 0;
      for (int k = 0; k < frame_total; k = k + 1)
        frame_base[k + 1] = frame_base[k] + frames_mem[4 * k] / 4 * frames_mem[4 * k + 1];
      beat_next = 0;
      expect_next = 0;
      frame_now = 0;
    end
  endtask

  // program a frame's size, threshold and fit limit where they differ from what the block holds
  task automatic setup_frame(input integer frame);
    begin
      frame_now = frame;
      beat_next = frame_base[frame];
      frame_width = frames_mem[4 * frame];
      frame_height = frames_mem[4 * frame + 1];
      if (!programmed_valid || programmed[0] != frames_mem[4 * frame] || programmed[1] != frames_mem[4 * frame + 1])
        axil_write(REG_FRAME_SIZE, {7'd0, frames_mem[4 * frame + 1][8:0], 6'd0, frames_mem[4 * frame][9:0]}, 4'hF);
      if (!programmed_valid || programmed[2] != frames_mem[4 * frame + 2])
        axil_write(REG_THRESHOLD, frames_mem[4 * frame + 2], 4'hF);
      if (!programmed_valid || programmed[3] != frames_mem[4 * frame + 3])
        axil_write(REG_FIT, frames_mem[4 * frame + 3], 4'hF);
      for (int k = 0; k < 4; k = k + 1)
        programmed[k] = frames_mem[4 * frame + k];
      programmed_valid = 1'b1;
    end
  endtask

  task automatic configure;
    begin
      axil_write(REG_FRAME_SIZE, {7'd0, config_mem[1][8:0], 6'd0, config_mem[0][9:0]}, 4'hF);
      axil_write(REG_THRESHOLD, config_mem[2], 4'hF);
      axil_write(REG_FIT, config_mem[3], 4'hF);
      for (int k = 0; k < 4; k = k + 1)
        programmed[k] = config_mem[k];
      programmed_valid = 1'b1;
      axil_write(REG_IRQ_ENABLE, 32'h3, 4'hF);
      axil_write(REG_CTRL, 32'h1, 4'hF);
    end
  endtask

  // run every frame of the loaded case and check beats and counters
  task automatic run_case;
    integer frame;
    begin
      check_enable = 1'b1;
      for (frame = 0; frame < frame_total; frame = frame + 1) begin
        setup_frame(frame);
        if (scramble_in_frame) begin
          // configuration written during the frame applies only from the next frame
          fork
            send_frame;
            begin
              repeat (100) @(posedge clk_core);
              axil_write(REG_THRESHOLD, 32'hFF, 4'hF);
              axil_write(REG_FIT, 32'h1, 4'hF);
              axil_write(REG_FRAME_SIZE, 32'h01E0_0280, 4'hF);
              programmed_valid = 1'b0;
            end
          join
        end else
          send_frame;
        wait_eof(eof_seen + 1);
        check_counts(frame);
      end
      repeat (20) @(posedge clk_core);
      if (expect_next != expect_total) begin
        $display("ERROR %0d of %0d expected beats seen", expect_next, expect_total);
        errors = errors + 1;
      end
    end
  endtask

  // restart the loaded case from its first frame, as after a clk_core reset
  task automatic rewind_case;
    begin
      beat_next = 0;
      expect_next = 0;
      eof_seen = 0;
    end
  endtask

  // one frame of the loaded case, beats and counters checked
  task automatic run_frame(input integer frame);
    integer target;
    begin
      target = eof_seen + 1;
      setup_frame(frame);
      send_frame;
      wait_eof(target);
      check_counts(frame);
    end
  endtask

  // clk_core reset alone, shortest pulse, starting on a chosen clk_core phase
  task automatic pulse_core_reset(input integer phase);
    begin
      @(posedge clk_cfg);
      repeat (phase) @(posedge clk_core);
      #(period_ns / 4.0);
      rst_core_n = 1'b0;
      abort_send = 1'b1;
      s_pix_tvalid = 1'b0;
      repeat (4) @(posedge clk_core);
      expect_abort = 1'b1;
      check_enable = 1'b1;
      #(period_ns / 4.0);
      rst_core_n = 1'b1;
      abort_send = 1'b0;
      rewind_case;
    end
  endtask

  task automatic pulse_cfg_reset(input integer phase);
    begin
      @(posedge clk_cfg);
      repeat (phase) @(posedge clk_core);
      #(period_ns / 4.0);
      rst_cfg_n = 1'b0;
      programmed_valid = 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      repeat (4) @(posedge clk_cfg);
      #(period_ns / 4.0);
      rst_cfg_n = 1'b1;
    end
  endtask

  // clk_core reset in mid-frame, then the case again from its first frame
  task automatic core_reset_in_frame(input integer delay, input integer phase);
    integer frame;
    reg [31:0] data;
    begin
      setup_frame(0);
      fork
        begin
          send_frame;
        end
        begin
          repeat (delay) @(posedge clk_core);
          pulse_core_reset(phase);
        end
      join
      // the first cycle after the reset: a frame start is already waiting
      for (frame = 0; frame < frame_total; frame = frame + 1)
        run_frame(frame);
      expect_reg(REG_FRAME_COUNT, frame_total, "FRAME_COUNT after a clk_core reset");
      if (irq !== 1'b1) begin
        $display("ERROR irq low after frames with the interrupt enabled");
        errors = errors + 1;
      end
      axil_write(REG_IRQ_STATUS, 32'h3, 4'hF);
      expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
    end
  endtask

  // clk_cfg reset in mid-frame: the frame finishes with its shadowed set-up
  task automatic cfg_reset_in_frame(input integer delay, input integer phase);
    reg [31:0] data;
    integer target;
    begin
      setup_frame(0);
      target = eof_seen + 1;
      fork
        begin
          send_frame;
        end
        begin
          repeat (delay) @(posedge clk_core);
          pulse_cfg_reset(phase);
          // an access in the first clk_cfg cycle after the reset ends
          axil_read_now(REG_ID, data);
          if (data !== 32'h51584C41) begin
            $display("ERROR ID reads %h right after a clk_cfg reset", data);
            errors = errors + 1;
          end
          expect_reg(REG_CTRL, 32'h0, "CTRL after a clk_cfg reset");
          expect_reg(REG_FRAME_SIZE, 32'h0078_00A0, "FRAME_SIZE after a clk_cfg reset");
          expect_reg(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a clk_cfg reset");
          if (irq !== 1'b0) begin
            $display("ERROR irq high after a clk_cfg reset");
            errors = errors + 1;
          end
        end
      join
      wait_eof(target);
      check_counts(frame_now);
      configure;
    end
  endtask

  // a write-one-to-clear that meets the frame_done event in both clk_core phases
  task automatic clear_meets_event(input integer offset);
    reg [31:0] data;
    longint gap;
    begin
      hold_eof = 1'b1;
      check_enable = 1'b0;
      setup_frame(0);
      send_frame;
      while (!(m_quad_tvalid === 1'b1 && m_quad_tuser === 1'b1))
        @(posedge clk_core);
      fork
        begin
          repeat (20) @(posedge clk_core);
          hold_eof = 1'b0;
        end
        begin
          repeat (20 + offset) @(posedge clk_core);
          axil_write(REG_IRQ_STATUS, 32'h1, 4'hF);
        end
      join
      repeat (8) @(posedge clk_core);
      axil_read(REG_IRQ_STATUS, data);
      gap = eof_cycle - aw_cycle;
      if (gap >= 4 && data[0] !== 1'b1) begin
        $display("ERROR frame_done lost: event %0d cycles after the clear was accepted", gap);
        errors = errors + 1;
      end
      if (gap <= -6 && data[0] !== 1'b0) begin
        $display("ERROR frame_done not cleared: event %0d cycles before the clear", -gap);
        errors = errors + 1;
      end
      if (data[0] === 1'b1 && irq !== 1'b1) begin
        $display("ERROR irq low with frame_done set and enabled");
        errors = errors + 1;
      end
      axil_write(REG_IRQ_STATUS, 32'h3, 4'hF);
      check_enable = 1'b1;
    end
  endtask

  // clk_core reset while a quad is half sent, at each beat of a quad
  task automatic reset_at_quad_beat(input integer beat);
    integer base;
    begin
      rewind_case;
      check_enable = 1'b0;
      base = quad_beats;
      setup_frame(0);
      fork
        begin
          send_frame;
        end
        begin
          while (quad_beats - base < beat)
            @(posedge clk_core);
          $display("NOTE clk_core reset after %0d quad beats", quad_beats - base);
          pulse_core_reset(beat % 2);
        end
      join
      check_enable = 1'b1;
      run_frame(0);
    end
  endtask

  // both resets asserted together at a random point of a frame, each for its shortest pulse
  task automatic both_resets_in_frame(input integer delay);
    reg [31:0] data;
    begin
      setup_frame(0);
      fork
        begin
          send_frame;
        end
        begin
          repeat (delay) @(posedge clk_core);
          #(period_ns / 4.0);
          rst_core_n = 1'b0;
          rst_cfg_n = 1'b0;
          programmed_valid = 1'b0;
          abort_send = 1'b1;
          s_pix_tvalid = 1'b0;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_arvalid = 1'b0;
          repeat (4) @(posedge clk_core);
          expect_abort = 1'b1;
          #(period_ns / 4.0);
          rst_core_n = 1'b1;
          abort_send = 1'b0;
          @(posedge clk_cfg);
          @(posedge clk_cfg);
          #(period_ns / 4.0);
          rst_cfg_n = 1'b1;
        end
      join
      // the first clk_cfg cycle after the reset: read the frame count
      axil_read_now(REG_FRAME_COUNT, data);
      if (data !== 32'd0) begin
        $display("ERROR FRAME_COUNT reads %0d right after both resets", data);
        errors = errors + 1;
      end
      expect_reg(REG_CTRL, 32'h0, "CTRL after both resets");
      expect_reg(REG_DROPPED_BEATS, 32'h0, "DROPPED_BEATS after both resets");
      rewind_case;
      configure;
      run_case;
      expect_reg(REG_FRAME_COUNT, frame_total, "FRAME_COUNT after both resets");
    end
  endtask

  // clk_core reset while a quad beat is held by m_quad_tready low: beat 0 or 1 of a quad, or the end-of-frame beat
  task automatic reset_with_beat_held(input integer beat, input integer phase);
    integer base;
    integer target;
    begin
      rewind_case;
      check_enable = 1'b0;
      setup_frame(0);
      base = quad_beats;
      target = eof_seen + 1;
      // the end-of-frame beat is held once every quad of the frame has gone
      if (beat < 2)
        hold_after = base + beat;
      else
        hold_after = base + 2 * count_mem[0];
      fork
        begin
          send_frame;
        end
        begin
          if (beat < 2)
            while (!(m_quad_tvalid === 1'b1 && m_quad_tready === 1'b0 && quad_beats == base + beat))
              @(posedge clk_core);
          else
            while (!(m_quad_tvalid === 1'b1 && m_quad_tuser === 1'b1 && m_quad_tready === 1'b0))
              @(posedge clk_core);
          $display("NOTE clk_core reset with beat %0d held, %0d quad beats after the frame start, cycle %0d", beat, quad_beats - base, cycle);
          repeat (20) @(posedge clk_core);
          if (m_quad_tlast !== (beat == 0 ? 1'b0 : 1'b1) || m_quad_tuser !== (beat == 2)) begin
            $display("ERROR held beat %0d has tlast %b tuser %b", beat, m_quad_tlast, m_quad_tuser);
            errors = errors + 1;
          end
          pulse_core_reset(phase);
          hold_after = -1;
        end
      join
      check_enable = 1'b1;
      run_frame(0);
    end
  endtask

  // register behaviour seen from the AXI4-Lite port
  task automatic register_checks;
    reg [31:0] data;
    begin
      expect_reg(REG_CTRL, 32'h0, "CTRL reset value");
      expect_reg(REG_FRAME_SIZE, 32'h0078_00A0, "FRAME_SIZE reset value");
      expect_reg(REG_THRESHOLD, 32'd20, "THRESHOLD reset value");
      expect_reg(REG_FIT, 32'd24, "FIT reset value");
      expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
      expect_reg(REG_STATUS, 32'h0, "STATUS reset value");
      expect_reg(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT reset value");
      expect_reg(12'h0FC, 32'h0, "unmapped register");
      axil_write(REG_ID, 32'h0, 4'hF);
      expect_reg(REG_ID, 32'h51584C41, "ID after a write");
      axil_write(REG_FRAME_SIZE, 32'h01FF_03FF, 4'hF);
      expect_reg(REG_FRAME_SIZE, 32'h01E0_0280, "FRAME_SIZE clamped high");
      axil_write(REG_FRAME_SIZE, 32'h0001_0011, 4'hF);
      expect_reg(REG_FRAME_SIZE, 32'h0008_0020, "FRAME_SIZE clamped low");
      axil_write(REG_FRAME_SIZE, 32'h0032_00D7, 4'hF);
      expect_reg(REG_FRAME_SIZE, 32'h0030_00D0, "FRAME_SIZE rounded down");
      axil_write(REG_THRESHOLD, 32'hFFFF_FF33, 4'h1);
      expect_reg(REG_THRESHOLD, 32'h33, "THRESHOLD byte write");
      axil_write(REG_THRESHOLD, 32'hFFFF_FF44, 4'h2);
      expect_reg(REG_THRESHOLD, 32'h33, "THRESHOLD write to an unused byte");
      // byte writes keep the bytes not strobed, height bit 8 included
      axil_write(REG_FRAME_SIZE, 32'h01E0_0280, 4'hF);
      axil_write(REG_FRAME_SIZE, 32'hFFA0_FFFF, 4'h4);
      expect_reg(REG_FRAME_SIZE, 32'h01A0_0280, "FRAME_SIZE after a write of byte 2");
      axil_write(REG_FRAME_SIZE, 32'h0000_FFFF, 4'h8);
      expect_reg(REG_FRAME_SIZE, 32'h00A0_0280, "FRAME_SIZE after a write of byte 3");
      // write data ahead of its address, and the address ahead of its data
      axil_write_split(REG_FIT, 32'd31, 3);
      expect_reg(REG_FIT, 32'd31, "FIT after a write with the data first");
      axil_write_split(REG_FIT, 32'd24, -3);
      expect_reg(REG_FIT, 32'd24, "FIT after a write with the address first");
      axil_write(REG_FRAME_SIZE, 32'h0078_00A0, 4'hF);
      // read and write of one register in one cycle, then the read one cycle later
      axil_meet(REG_FIT, 32'd24, 32'd77, 0);
      expect_reg(REG_FIT, 32'd77, "FIT after the write");
      axil_meet(REG_FIT, 32'd77, 32'd55, 1);
      expect_reg(REG_FIT, 32'd55, "FIT after the second write");
      axil_meet(REG_THRESHOLD, 32'h33, 32'h5A, 0);
      axil_meet(REG_IRQ_ENABLE, 32'h0, 32'h2, 0);
      if (irq !== 1'b0) begin
        $display("ERROR irq high with IRQ_STATUS clear");
        errors = errors + 1;
      end
    end
  endtask

  // a write whose data leads its address by lead clk_cfg cycles, or trails it when lead is negative
  task automatic axil_write_split(input [11:0] addr, input [31:0] data, input integer lead);
    integer guard;
    reg done;
    begin
      @(posedge clk_cfg);
      s_axil_awaddr <= addr;
      s_axil_wdata <= data;
      s_axil_wstrb <= 4'hF;
      s_axil_bready <= 1'b1;
      if (lead > 0)
        s_axil_wvalid <= 1'b1;
      else
        s_axil_awvalid <= 1'b1;
      guard = 0;
      done = 1'b0;
      while (!done && guard < 100) begin
        @(posedge clk_cfg);
        guard = guard + 1;
        if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
          s_axil_awvalid <= 1'b0;
        if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
          s_axil_wvalid <= 1'b0;
        if (s_axil_bvalid === 1'b1)
          done = 1'b1;
        if (guard == (lead > 0 ? lead : -lead)) begin
          if (lead > 0)
            s_axil_awvalid <= 1'b1;
          else
            s_axil_wvalid <= 1'b1;
        end
      end
      if (!done) begin
        $display("ERROR AXI4-Lite write response to %h missing with the data %0d cycles ahead", addr, lead);
        errors = errors + 1;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
      end
      @(posedge clk_cfg);
      s_axil_bready <= 1'b0;
    end
  endtask

  // a write and a read of one register, the read issued lag clk_cfg cycles after the write
  task automatic axil_meet(input [11:0] addr, input [31:0] old_value, input [31:0] new_value, input integer lag);
    reg [31:0] data;
    longint write_done;
    begin
      @(posedge clk_cfg);
      s_axil_awaddr <= addr;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= new_value;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b1;
      s_axil_araddr <= addr;
      s_axil_rready <= 1'b1;
      if (lag == 0)
        s_axil_arvalid <= 1'b1;
      fork
        begin
          do begin
            @(posedge clk_cfg);
            if (s_axil_awready === 1'b1)
              s_axil_awvalid <= 1'b0;
            if (s_axil_wready === 1'b1)
              s_axil_wvalid <= 1'b0;
            #0;
          end while (s_axil_awvalid || s_axil_wvalid);
        end
        begin
          if (lag > 0) begin
            repeat (lag) @(posedge clk_cfg);
            s_axil_arvalid <= 1'b1;
          end
          do @(posedge clk_cfg); while (s_axil_arready !== 1'b1);
          s_axil_arvalid <= 1'b0;
          while (s_axil_rvalid !== 1'b1) @(posedge clk_cfg);
          data = s_axil_rdata;
        end
      join
      repeat (4) @(posedge clk_cfg);
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
      write_done = aw_cfg_cycle > w_cfg_cycle ? aw_cfg_cycle : w_cfg_cycle;
      $display("NOTE register %h: write complete in clk_cfg cycle %0d, read accepted in %0d, read %h",
               addr, write_done, ar_cfg_cycle, data);
      if (ar_cfg_cycle <= write_done && data !== old_value) begin
        $display("ERROR read of %h with a write in the same cycle returned %h, expected the old %h", addr, data, old_value);
        errors = errors + 1;
      end
      if (ar_cfg_cycle > b_cfg_cycle && data !== new_value) begin
        $display("ERROR read of %h after a write returned %h, expected %h", addr, data, new_value);
        errors = errors + 1;
      end
    end
  endtask

  // framing errors and dropped beats
  task automatic malformed_frames;
    integer frame;
    integer target;
    integer k;
    reg [31:0] data;
    begin
      // beats outside a frame are dropped
      for (k = 0; k < 5; k = k + 1)
        send_beat(32'h12345678, 1'b0, 1'b0);
      axil_write(REG_CTRL, 32'h0, 4'hF);
      send_beat(32'h0, 1'b0, 1'b1);
      repeat (50) @(posedge clk_core);
      expect_reg(REG_DROPPED_BEATS, 32'd6, "DROPPED_BEATS");
      expect_reg(REG_STATUS, 32'h0, "STATUS with the block disabled");
      axil_write(REG_CTRL, 32'h1, 4'hF);
      for (frame = 0; frame < frame_total; frame = frame + 1) begin
        target = eof_seen + 1;
        setup_frame(frame);
        send_bad_frame(frame % 3);
        wait_eof(target);
        check_counts(frame);
        axil_read(REG_IRQ_STATUS, data);
        if (data[1] !== 1'b1) begin
          $display("ERROR frame_error not set after a malformed frame");
          errors = errors + 1;
        end
        axil_read(REG_STATUS, data);
        if (data[17] !== 1'b1 || data[0] !== 1'b0) begin
          $display("ERROR STATUS reads %h after a malformed frame, expected framing_error in bit 17 and busy clear", data);
          errors = errors + 1;
        end
        axil_write(REG_IRQ_STATUS, 32'h3, 4'hF);
      end
    end
  endtask

  // kind 0: tlast in mid-row; 1: tlast missing; 2: tuser in mid-frame
  task automatic send_bad_frame(input integer kind);
    integer beats_per_row;
    integer row;
    integer col;
    reg last;
    reg user;
    begin
      beats_per_row = frame_width / 4;
      for (row = 0; row < frame_height; row = row + 1) begin
        for (col = 0; col < beats_per_row; col = col + 1) begin
          last = col == beats_per_row - 1;
          user = row == 0 && col == 0;
          if (kind == 0 && row == 1 && col == 0)
            last = 1'b1;
          if (kind == 1 && row == 1 && col == beats_per_row - 1)
            last = 1'b0;
          if (kind == 2 && row == 2 && col == 1)
            user = 1'b1;
          send_beat(beat_mem[beat_next], last, user);
          beat_next = beat_next + 1;
        end
      end
    end
  endtask

  // expected end-of-frame beats of a malformed case carry framing_error
  task automatic patch_framing_flags;
    integer k;
    begin
      for (k = 0; k < expect_total; k = k + 1)
        if (expect_mem[k][65])
          expect_mem[k][17] = 1'b1;
    end
  endtask

  // MAIN
  reg [31:0] frame_cycles_read;
  reg scramble_in_frame;

  initial begin
    errors = 0;
    cycle = 0;
    eof_seen = 0;
    beats_accepted = 0;
    frame_open = 1'b0;
    check_enable = 1'b0;
    in_gap_pct = 0;
    out_stall_pct = 0;
    watchdog_limit = 64'd2000000;
    quad_ready_base = 1'b1;
    abort_send = 1'b0;
    hold_eof = 1'b0;
    programmed_valid = 1'b0;
    scramble_in_frame = 1'b0;
    frame_now = 0;
    hold_after = -1;
    quad_pending = 1'b0;
    cfg_cycle = 0;
    ar_cfg_cycle = 0;
    aw_cfg_cycle = 0;
    w_cfg_cycle = 0;
    b_cfg_cycle = 0;
    in_gaps = 0;
    in_stall_cycles = 0;
    quad_beats = 0;
    out_hold_left = 0;
    eof_cycle = 0;
    aw_cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    apply_reset;
    expect_reg(REG_ID, 32'h51584C41, "ID");

    case (test_name)
      "workload": begin
        load_case("workload");
        configure;
        run_case;
        $display("FIGURE frame_cycles %0d", last_frame_cycles);
        $display("FIGURE input_cycles %0d", in_last_cycle - in_first_cycle + 4);
        axil_read(REG_FRAME_CYCLES, frame_cycles_read);
        $display("NOTE FRAME_CYCLES reads %0d, the bench counts %0d", frame_cycles_read, last_frame_cycles);
        if (frame_cycles_read + 2 < last_frame_cycles || frame_cycles_read > last_frame_cycles + 2) begin
          $display("ERROR FRAME_CYCLES reads %0d, the bench counts %0d", frame_cycles_read, last_frame_cycles);
          errors = errors + 1;
        end
        expect_reg(REG_STATUS, 32'h0, "STATUS after a clean frame");
        if (last_frame_cycles > 60000) begin
          $display("ERROR frame_cycles %0d over 60000", last_frame_cycles);
          errors = errors + 1;
        end
      end
      "big640": begin
        watchdog_limit = 64'd3000000;
        load_case("big640");
        configure;
        run_case;
        $display("FIGURE big640_cycles %0d", last_frame_cycles);
        // One pixel a cycle: the beats span W * H cycles. The labeler issues one
        // pair a cycle, so a pixel with more than one pair holds the input for a
        // cycle a pair at most, and nothing else may stall it.
        $display("FIGURE big640_input_cycles %0d", in_last_cycle - in_first_cycle + 4);
        $display("NOTE big640 input: %0d cycles over W * H with %0d points, %0d cycles with s_pix_tvalid high and s_pix_tready low",
                 in_last_cycle - in_first_cycle + 4 - frame_width * frame_height, count_mem[3], in_stall_cycles);
        if (in_last_cycle - in_first_cycle + 4 > frame_width * frame_height + count_mem[3] + INPUT_SLACK) begin
          $display("ERROR big640 input took %0d cycles for %0d pixels and %0d points", in_last_cycle - in_first_cycle + 4,
                   frame_width * frame_height, count_mem[3]);
          errors = errors + 1;
        end
      end
      "random": begin
        in_gap_pct = 30;
        out_stall_pct = 40;
        scramble_in_frame = 1'b1;
        load_case("random");
        configure;
        run_case;
      end
      "backpressure": begin
        out_stall_pct = 3000;
        watchdog_limit = 64'd1500000;
        load_case("workload");
        configure;
        run_case;
      end
      "malformed": begin
        load_case("random");
        patch_framing_flags;
        configure;
        check_enable = 1'b1;
        malformed_frames;
      end
      "resets": begin
        load_case("random");
        configure;
        check_enable = 1'b1;
        core_reset_in_frame(37, 0);
        core_reset_in_frame(101, 1);
        // the core reset restarts frame numbering for the expected beats
        pulse_core_reset(0);
        cfg_reset_in_frame(53, 0);
        pulse_core_reset(1);
        cfg_reset_in_frame(90, 1);
        for (int offset = -12; offset <= 12; offset = offset + 3)
          clear_meets_event(offset);
        both_resets_in_frame(20 + $urandom % 200);
        both_resets_in_frame(21);
        // both resets together from a random point
        repeat ($urandom % 300) @(posedge clk_core);
        apply_reset;
        configure;
        rewind_case;
        run_case;
      end
      "quadreset": begin
        load_case("workload");
        configure;
        check_enable = 1'b1;
        reset_at_quad_beat(1);
        reset_at_quad_beat(2);
        reset_at_quad_beat(3);
        reset_at_quad_beat(16);
        reset_with_beat_held(0, 0);
        reset_with_beat_held(1, 1);
        reset_with_beat_held(2, 0);
        reset_with_beat_held(0, 1);
        reset_with_beat_held(1, 0);
      end
      "axil": begin
        register_checks;
        apply_reset;
        load_case("random");
        configure;
        run_case;
      end
      default: begin
        load_case(test_name);
        configure;
        run_case;
      end
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
