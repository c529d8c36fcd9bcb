// AXI4-Lite register file on clk_cfg with the interrupt output.
module csr (
  input  wire        clk_cfg,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_cfg_n,
  /* verilator lint_on SYNCASYNCNET */

  // AXI4-Lite slave
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axil_awvalid,
  output reg         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,

  // clk_core status levels
  input  wire        busy,
  input  wire [5:0]  last_flags,
  input  wire [31:0] frame_count,
  input  wire [31:0] frame_cycles,
  input  wire [31:0] dropped_beats,
  input  wire [1:0]  irq_status,
  input  wire [15:0] quads_total,
  input  wire [11:0] lab_count,
  input  wire [10:0] clusters_used,
  input  wire [11:0] points_used,
  input  wire [15:0] label_drops,
  input  wire [15:0] slot_drops,
  input  wire [15:0] point_drops,
  input  wire [15:0] small_skipped,
  input  wire [15:0] big_skipped,
  input  wire [15:0] rejected,

  // configuration and clears towards clk_core
  output reg         cfg_enable,
  output reg  [9:0]  cfg_width,
  output reg  [8:0]  cfg_height,
  output reg  [7:0]  cfg_min_contrast,
  output reg  [10:0] cfg_min_points,
  output reg  [1:0]  cfg_irq_enable,
  output reg         clr_frame_done,
  output reg         clr_frame_error,
  output reg         irq
);

  localparam [9:0] A_ID            = 10'h000;
  localparam [9:0] A_CTRL          = 10'h001;
  localparam [9:0] A_FRAME_SIZE    = 10'h002;
  localparam [9:0] A_THRESHOLD     = 10'h003;
  localparam [9:0] A_FIT           = 10'h004;
  localparam [9:0] A_IRQ_STATUS    = 10'h005;
  localparam [9:0] A_IRQ_ENABLE    = 10'h006;
  localparam [9:0] A_STATUS        = 10'h007;
  localparam [9:0] A_FRAME_COUNT   = 10'h008;
  localparam [9:0] A_FRAME_CYCLES  = 10'h009;
  localparam [9:0] A_QUADS         = 10'h00A;
  localparam [9:0] A_LABELS        = 10'h00B;
  localparam [9:0] A_CLUSTERS      = 10'h00C;
  localparam [9:0] A_POINTS        = 10'h00D;
  localparam [9:0] A_LABEL_DROPS   = 10'h00E;
  localparam [9:0] A_SLOT_DROPS    = 10'h00F;
  localparam [9:0] A_POINT_DROPS   = 10'h010;
  localparam [9:0] A_SMALL_SKIPPED = 10'h011;
  localparam [9:0] A_BIG_SKIPPED   = 10'h012;
  localparam [9:0] A_REJECTED      = 10'h013;
  localparam [9:0] A_DROPPED_BEATS = 10'h014;

  localparam [31:0] ID_VALUE = 32'h51584C41;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // WRITE CHANNEL
  reg         aw_held;
  reg  [9:0]  aw_word;
  reg         w_held;
  reg  [10:0] w_low;               // write data bits 10:0
  reg  [6:0]  w_high;              // write data bits 24:18
  reg  [3:0]  w_strb;

  wire        aw_accept = s_axil_awvalid & s_axil_awready;
  wire        w_accept = s_axil_wvalid & s_axil_wready;
  wire        do_write = aw_held & w_held;
  wire        b_taken = s_axil_bvalid & s_axil_bready;
  wire        aw_held_next = aw_accept | (aw_held & ~do_write);
  wire        w_held_next = w_accept | (w_held & ~do_write);
  wire        bvalid_next = do_write | (s_axil_bvalid & ~b_taken);

  // A write completes one cycle after both halves are held, and the next one
  // is accepted only after its response is taken, so writes are at least
  // three cycles apart and every clear level is followed by a low cycle.
  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      aw_held <= 1'b0;
      aw_word <= 10'd0;
      w_held <= 1'b0;
      w_low <= 11'd0;
      w_high <= 7'd0;
      w_strb <= 4'd0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (aw_accept) begin
        aw_word <= s_axil_awaddr[11:2];
      end
      if (w_accept) begin
        w_low <= s_axil_wdata[10:0];
        w_high <= s_axil_wdata[24:18];
        w_strb <= s_axil_wstrb;
      end
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  // WRITE DATA MERGE
  wire [5:0]  width_upper = {w_strb[1] ? w_low[9:8] : cfg_width[9:8], w_strb[0] ? w_low[7:4] : cfg_width[7:4]};
  wire [6:0]  height_upper = {w_strb[3] ? w_high[6] : cfg_height[8], w_strb[2] ? w_high[5:0] : cfg_height[7:2]};
  wire [10:0] min_points_merged = {w_strb[1] ? w_low[10:8] : cfg_min_points[10:8], w_strb[0] ? w_low[7:0] : cfg_min_points[7:0]};

  // FRAME SIZE CLAMP
  wire [9:0]  width_floor = {width_upper, 4'd0};
  wire [8:0]  height_floor = {height_upper, 2'd0};
  wire [9:0]  width_clamped = (width_floor > 10'd640) ? 10'd640 : ((width_floor < 10'd32) ? 10'd32 : width_floor);
  wire [8:0]  height_clamped = (height_floor > 9'd480) ? 9'd480 : ((height_floor < 9'd8) ? 9'd8 : height_floor);

  // CONFIGURATION AND CLEARS
  // Read by clk_core, so these take a synchronous reset.
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_enable <= 1'b0;
      cfg_width <= 10'd160;
      cfg_height <= 9'd120;
      cfg_min_contrast <= 8'd20;
      cfg_min_points <= 11'd24;
      clr_frame_done <= 1'b0;
      clr_frame_error <= 1'b0;
    end else begin
      clr_frame_done <= do_write & (aw_word == A_IRQ_STATUS) & w_strb[0] & w_low[0];
      clr_frame_error <= do_write & (aw_word == A_IRQ_STATUS) & w_strb[0] & w_low[1];
      if (do_write) begin
        case (aw_word)
          A_CTRL: begin
            if (w_strb[0]) begin
              cfg_enable <= w_low[0];
            end
          end
          A_FRAME_SIZE: begin
            cfg_width <= width_clamped;
            cfg_height <= height_clamped;
          end
          A_THRESHOLD: begin
            if (w_strb[0]) begin
              cfg_min_contrast <= w_low[7:0];
            end
          end
          A_FIT: begin
            cfg_min_points <= min_points_merged;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_irq_enable <= 2'b00;
    end else if (do_write && aw_word == A_IRQ_ENABLE && w_strb[0]) begin
      cfg_irq_enable <= w_low[1:0];
    end
  end

  // READ CHANNEL
  // Read data is taken in the cycle the address is accepted. A write
  // accepted in the same cycle lands at least one cycle later, so the read
  // returns the value from before it.
  wire        ar_accept = s_axil_arvalid & s_axil_arready;
  wire        rvalid_next = ar_accept | (s_axil_rvalid & ~s_axil_rready);
  reg  [31:0] read_value;

  always @(*) begin
    case (s_axil_araddr[11:2])
      A_ID:            read_value = ID_VALUE;
      A_CTRL:          read_value = {31'd0, cfg_enable};
      A_FRAME_SIZE:    read_value = {7'd0, cfg_height, 6'd0, cfg_width};
      A_THRESHOLD:     read_value = {24'd0, cfg_min_contrast};
      A_FIT:           read_value = {21'd0, cfg_min_points};
      A_IRQ_STATUS:    read_value = {30'd0, irq_status};
      A_IRQ_ENABLE:    read_value = {30'd0, cfg_irq_enable};
      A_STATUS:        read_value = {10'd0, last_flags, 15'd0, busy};
      A_FRAME_COUNT:   read_value = frame_count;
      A_FRAME_CYCLES:  read_value = frame_cycles;
      A_QUADS:         read_value = {16'd0, quads_total};
      A_LABELS:        read_value = {20'd0, lab_count};
      A_CLUSTERS:      read_value = {21'd0, clusters_used};
      A_POINTS:        read_value = {20'd0, points_used};
      A_LABEL_DROPS:   read_value = {16'd0, label_drops};
      A_SLOT_DROPS:    read_value = {16'd0, slot_drops};
      A_POINT_DROPS:   read_value = {16'd0, point_drops};
      A_SMALL_SKIPPED: read_value = {16'd0, small_skipped};
      A_BIG_SKIPPED:   read_value = {16'd0, big_skipped};
      A_REJECTED:      read_value = {16'd0, rejected};
      A_DROPPED_BEATS: read_value = dropped_beats;
      default:         read_value = 32'd0;
    endcase
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~rvalid_next;
      if (ar_accept) begin
        s_axil_rdata <= read_value;
      end
    end
  end

  // INTERRUPT
  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & cfg_irq_enable);
    end
  end

endmodule
