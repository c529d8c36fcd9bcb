// Frame sequencing, shadow configuration, frame counters, end-of-frame beat and interrupt status.
module frame_ctrl (
  input  wire        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // pixel input events
  input  wire        sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        last_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        framing_error,
  input  wire        dropped_beat,

  // unit status and counters
  input  wire        fit_done,
  input  wire [15:0] quads,
  input  wire [15:0] rejected,
  input  wire [15:0] small_skipped,
  input  wire [15:0] big_skipped,
  input  wire [15:0] label_drops,
  input  wire [15:0] slot_drops,
  input  wire [15:0] point_drops,

  // configuration and clears from the register file
  input  wire        cfg_enable,
  input  wire [9:0]  cfg_width,
  input  wire [8:0]  cfg_height,
  input  wire [7:0]  cfg_min_contrast,
  input  wire [10:0] cfg_min_points,
  input  wire        clr_frame_done,
  input  wire        clr_frame_error,

  // shadowed configuration
  output reg         enable,
  output reg  [9:0]  width,
  output reg  [8:0]  height,
  output reg  [7:0]  min_contrast,
  output reg  [10:0] min_points,

  // frame sequencing
  output reg         frame_start,
  output reg         frame_done,
  output wire        frame_active,

  // end-of-frame beat
  output reg         eof_valid,
  input  wire        eof_ready,
  input  wire        eof_taken,          // the end-of-frame beat was accepted at the port
  output reg  [63:0] eof_data,

  // status read by the register file
  output reg         busy,
  output reg  [5:0]  last_flags,
  output reg  [31:0] frame_count,
  output reg  [31:0] frame_cycles,
  output reg  [31:0] dropped_beats,
  output reg  [1:0]  irq_status,
  output reg  [15:0] quads_total
);

  localparam [2:0] F_IDLE  = 3'd0;
  localparam [2:0] F_START = 3'd1;   // waits for the fit to drop the last frame's done
  localparam [2:0] F_RUN   = 3'd2;
  localparam [2:0] F_SUM   = 3'd3;
  localparam [2:0] F_EOF   = 3'd4;
  localparam [2:0] F_SENT  = 3'd5;   // the beat waits at the port

  reg  [2:0]  state;
  reg         framing_flag;
  reg  [31:0] cycle_run;           // cycles since the first beat of the frame
  reg  [15:0] fitted_sum;
  reg  [15:0] skipped_sum;
  reg         clr_done_prev;
  reg         clr_error_prev;

  wire        eof_accept = eof_valid & eof_ready;
  wire [5:0]  frame_flags;

  assign frame_flags[0] = 1'b0;
  assign frame_flags[1] = framing_flag;
  assign frame_flags[2] = (label_drops != 16'd0);
  assign frame_flags[3] = (slot_drops != 16'd0);
  assign frame_flags[4] = (point_drops != 16'd0);
  assign frame_flags[5] = (big_skipped != 16'd0);

  assign frame_active = busy;

  // FRAME STATE
  // A frame starts in the cycle after its first beat and ends when its
  // end-of-frame beat is accepted. The fit holds fit_done from the last
  // frame until it sees frame_start, so the new frame waits for it to fall.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= F_IDLE;
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      framing_flag <= 1'b0;
      eof_valid <= 1'b0;
      eof_data <= 64'd0;
      fitted_sum <= 16'd0;
      skipped_sum <= 16'd0;
    end else begin
      frame_start <= sof;
      frame_done <= eof_taken;
      fitted_sum <= quads + rejected;
      skipped_sum <= small_skipped + big_skipped;

      if (sof) begin
        framing_flag <= framing_error;
      end else if (framing_error) begin
        framing_flag <= 1'b1;
      end

      case (state)
        F_IDLE: begin
          if (sof) begin
            state <= F_START;
          end
        end
        F_START: begin
          if (!fit_done) begin
            state <= F_RUN;
          end
        end
        F_RUN: begin
          if (fit_done) begin
            state <= F_SUM;
          end
        end
        F_SUM: begin
          state <= F_EOF;
          eof_valid <= 1'b1;
          eof_data <= {frame_count[15:0], fitted_sum + skipped_sum, 10'd0, frame_flags, quads};
        end
        F_EOF: begin
          if (eof_accept) begin
            state <= F_SENT;
            eof_valid <= 1'b0;
          end
        end
        F_SENT: begin
          if (eof_taken) begin
            state <= F_IDLE;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // SHADOW CONFIGURATION
  // Copied while no frame is in progress. The copy stops in the cycle of
  // sof, so the values of the first beat's cycle hold for the whole frame.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      width <= 10'd160;
      height <= 9'd120;
      min_contrast <= 8'd20;
      min_points <= 11'd24;
    end else if (!busy && !sof) begin
      enable <= cfg_enable;
      width <= cfg_width;
      height <= cfg_height;
      min_contrast <= cfg_min_contrast;
      min_points <= cfg_min_points;
    end
  end

  // FRAME COUNTERS
  // Read by clk_cfg, so these take a synchronous reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle_run <= 32'd0;
      frame_cycles <= 32'd0;
      frame_count <= 32'd0;
      last_flags <= 6'd0;
      dropped_beats <= 32'd0;
      quads_total <= 16'd0;
    end else begin
      if (sof) begin
        busy <= 1'b1;
      end else if (eof_taken) begin
        busy <= 1'b0;
      end

      // sof follows the first beat by one cycle, so the count restarts at 2
      if (sof) begin
        cycle_run <= 32'd2;
      end else begin
        cycle_run <= cycle_run + 32'd1;
      end

      if (eof_taken) begin
        frame_cycles <= cycle_run;
        frame_count <= frame_count + 32'd1;
        last_flags <= eof_data[21:16];
      end

      if (dropped_beat) begin
        dropped_beats <= dropped_beats + 32'd1;
      end

      if (frame_start) begin
        quads_total <= 16'd0;
      end else begin
        quads_total <= quads;
      end
    end
  end

  // INTERRUPT STATUS
  // The clears arrive as clk_cfg levels and act on their rising edge. An
  // event in the same cycle wins.
  always @(posedge clk) begin
    if (!rst_n) begin
      clr_done_prev <= 1'b0;
      clr_error_prev <= 1'b0;
      irq_status <= 2'b00;
    end else begin
      clr_done_prev <= clr_frame_done;
      clr_error_prev <= clr_frame_error;
      if (eof_taken) begin
        irq_status[0] <= 1'b1;
      end else if (clr_frame_done && !clr_done_prev) begin
        irq_status[0] <= 1'b0;
      end
      if (eof_taken && (eof_data[21:17] != 5'd0)) begin
        irq_status[1] <= 1'b1;
      end else if (clr_frame_error && !clr_error_prev) begin
        irq_status[1] <= 1'b0;
      end
    end
  end

endmodule
