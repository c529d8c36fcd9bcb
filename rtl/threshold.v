// Pixel class from the 3 x 3 tile neighborhood around the pixel's tile.
module threshold (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_start,
  input  wire [8:0]  ring_words,   // pixel words in each ring, width / 2
  input  wire [8:0]  height,
  input  wire [7:0]  min_contrast,

  // issue stage
  input  wire        step,
  input  wire [3:0]  phase,        // input x mod 16, equal to (x_r + 6) mod 16
  input  wire [9:0]  read_x,
  input  wire [9:0]  read_y,       // signed, from -8
  input  wire [1:0]  read_slot,    // tile memory slot of row read_y / 4

  // later stages
  input  wire        step1,
  input  wire        step2,

  // line buffer reads
  output wire        lb0_men,
  output wire [8:0]  lb0_addr,
  input  wire [63:0] lb0_q,
  output wire        lb1_men,
  output wire [8:0]  lb1_addr,
  input  wire [63:0] lb1_q,

  // tile memory read port
  output wire        tile_rd_en,
  output reg  [8:0]  tile_rd_addr,
  input  wire [15:0] tile_rd_q,

  // class of the pixel in the step
  output wire        cls_push,
  output wire [1:0]  cls_value,
  output wire        cls_eol_value,
  output wire        cls_last_value
);

  // READ POSITION DECODE
  // Positions are counted in raster order. The read position r runs 10
  // pixels ahead of the classified pixel, so pixel t is classified in the
  // step where r = t + 10. In read column c (x_r / 4) the three tile rows
  // around the pixel row are read at column phases 0, 1 and 2, reduced
  // vertically, and shifted into a window of three columns at phase 3. At
  // phase 0 of column c the window holds columns c-3 .. c-1 for column c-2,
  // wrapping into the previous row for c < 2. Its min and max are formed at
  // phase 0, the midpoint and the contrast test at phase 1, and the four
  // pixels of column c-2 are classified at phases 2, 3, 0 and 1.
  wire [1:0]   column_phase = read_x[1:0];
  wire [7:0]   column = read_x[9:2];
  wire         row_negative = read_y[9];
  wire [9:0]   frame_height = {1'b0, height};
  wire         row_in_frame = ~row_negative & (read_y < frame_height);
  wire         row_above = (read_y >= 10'd4);
  wire         row_below = (read_y < frame_height - 10'd4);
  wire         pixel_read_ok = ~row_negative & ((read_y != 10'd0) | (read_x >= 10'd9));
  wire         class_ok = ~row_negative & ((read_y != 10'd0) | (read_x >= 10'd10));
  wire         line_end = (read_x == 10'd9);
  wire         frame_end = line_end & (read_y == frame_height);

  reg          tile_row_ok;
  reg  [1:0]   tile_slot;

  always @(*) begin
    case (column_phase)
      2'd0: begin
        tile_row_ok = row_in_frame & row_above;
        tile_slot = (read_slot == 2'd0) ? 2'd2 : read_slot - 2'd1;
      end
      2'd1: begin
        tile_row_ok = row_in_frame;
        tile_slot = read_slot;
      end
      2'd2: begin
        tile_row_ok = row_in_frame & row_below;
        tile_slot = (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      default: begin
        tile_row_ok = 1'b0;
        tile_slot = read_slot;
      end
    endcase
    case (tile_slot)
      2'd0:    tile_rd_addr = {1'b0, column};
      2'd1:    tile_rd_addr = 9'd160 + {1'b0, column};
      default: tile_rd_addr = 9'd320 + {1'b0, column};
    endcase
  end

  // A finished tile is written in the third cycle after its last pixel is
  // taken, and the first read of its row comes W - 27 steps later, so the
  // read never meets the write for W >= 32. The old row in the same slot was
  // last read 29 steps before the write.
  assign tile_rd_en = step & tile_row_ok;

  // PIXEL WORD READS
  // Each word is read one step before its first pixel is classified, and q
  // must hold for the next seven steps, so the tile unit keeps u_lb0 free of
  // reads at phases 0 .. 6 and u_lb1 at phases 8 .. 14.
  reg  [8:0]   ring_even;
  reg  [8:0]   ring_odd;
  wire [8:0]   ring_last = ring_words - 9'd1;

  assign lb0_men = step & pixel_read_ok & (phase == 4'd15);
  assign lb1_men = step & pixel_read_ok & (phase == 4'd7);
  assign lb0_addr = ring_even;
  assign lb1_addr = ring_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_even <= 9'd0;
      ring_odd <= 9'd0;
    end else begin
      if (frame_start) begin
        ring_even <= 9'd0;
      end else if (lb0_men) begin
        ring_even <= (ring_even == ring_last) ? 9'd0 : ring_even + 9'd1;
      end
      if (frame_start) begin
        ring_odd <= 9'd0;
      end else if (lb1_men) begin
        ring_odd <= (ring_odd == ring_last) ? 9'd0 : ring_odd + 9'd1;
      end
    end
  end

  // STAGE PIPELINE
  reg  [3:0]   phase1;
  reg  [1:0]   column_phase1;
  reg          tile_read1;
  reg          mask_left1;
  reg          mask_right1;
  reg          class_ok1;
  reg          line_end1;
  reg          frame_end1;
  reg  [3:0]   phase2;
  reg  [1:0]   column_phase2;
  reg          tile_read2;
  reg          mask_left2;
  reg          mask_right2;
  reg          class_ok2;
  reg          line_end2;
  reg          frame_end2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 4'd0;
      column_phase1 <= 2'd0;
      tile_read1 <= 1'b0;
      mask_left1 <= 1'b0;
      mask_right1 <= 1'b0;
      class_ok1 <= 1'b0;
      line_end1 <= 1'b0;
      frame_end1 <= 1'b0;
      phase2 <= 4'd0;
      column_phase2 <= 2'd0;
      tile_read2 <= 1'b0;
      mask_left2 <= 1'b0;
      mask_right2 <= 1'b0;
      class_ok2 <= 1'b0;
      line_end2 <= 1'b0;
      frame_end2 <= 1'b0;
    end else begin
      if (step) begin
        phase1 <= phase;
        column_phase1 <= column_phase;
        tile_read1 <= tile_row_ok;
        mask_left1 <= (column == 8'd2);
        mask_right1 <= (column == 8'd1);
        class_ok1 <= class_ok;
        line_end1 <= line_end;
        frame_end1 <= frame_end;
      end
      if (step1) begin
        phase2 <= phase1;
        column_phase2 <= column_phase1;
        tile_read2 <= tile_read1;
        mask_left2 <= mask_left1;
        mask_right2 <= mask_right1;
        class_ok2 <= class_ok1;
        line_end2 <= line_end1;
        frame_end2 <= frame_end1;
      end
    end
  end

  // VERTICAL REDUCTION
  reg  [7:0]   column_min;
  reg  [7:0]   column_max;
  reg  [15:0]  window0;           // {max, min} of three columns, oldest first
  reg  [15:0]  window1;
  reg  [15:0]  window2;

  wire         column_first = (column_phase2 == 2'd0);
  wire         tile_take = step2 & tile_read2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_min <= 8'hFF;
      column_max <= 8'h00;
      window0 <= 16'h00FF;
      window1 <= 16'h00FF;
      window2 <= 16'h00FF;
    end else if (step2) begin
      if (tile_take) begin
        if (column_first || tile_rd_q[7:0] < column_min) begin
          column_min <= tile_rd_q[7:0];
        end
        if (column_first || tile_rd_q[15:8] > column_max) begin
          column_max <= tile_rd_q[15:8];
        end
      end else if (column_first) begin
        column_min <= 8'hFF;
        column_max <= 8'h00;
      end
      if (column_phase2 == 2'd3) begin
        window0 <= window1;
        window1 <= window2;
        window2 <= {column_max, column_min};
      end
    end
  end

  // NEIGHBORHOOD MIN AND MAX
  reg  [7:0]   near_min;
  reg  [7:0]   near_max;
  reg  [7:0]   midpoint;
  reg          low_contrast;

  wire [7:0]   left_min = mask_left2 ? 8'hFF : window0[7:0];
  wire [7:0]   left_max = mask_left2 ? 8'h00 : window0[15:8];
  wire [7:0]   right_min = mask_right2 ? 8'hFF : window2[7:0];
  wire [7:0]   right_max = mask_right2 ? 8'h00 : window2[15:8];
  wire [7:0]   pair_min = (left_min < window1[7:0]) ? left_min : window1[7:0];
  wire [7:0]   pair_max = (left_max > window1[15:8]) ? left_max : window1[15:8];
  wire [7:0]   all_min = (right_min < pair_min) ? right_min : pair_min;
  wire [7:0]   all_max = (right_max > pair_max) ? right_max : pair_max;
  wire [7:0]   range = near_max - near_min;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_min <= 8'd0;
      near_max <= 8'd0;
      midpoint <= 8'd0;
      low_contrast <= 1'b1;
    end else if (step2) begin
      if (column_phase2 == 2'd0) begin
        near_min <= all_min;
        near_max <= all_max;
      end
      if (column_phase2 == 2'd1) begin
        midpoint <= near_min + {1'b0, range[7:1]};
        low_contrast <= (range < min_contrast);
      end
    end
  end

  // PIXEL VALUE AND CLASS
  // The pixel is taken from q one step ahead of its class.
  reg  [7:0]   value;

  wire [3:0]   next_x = phase2 + 4'd1;
  wire [63:0]  pixel_word = next_x[3] ? lb1_q : lb0_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 8'd0;
    end else if (step2) begin
      value <= pixel_word[{next_x[2:0], 3'd0} +: 8];
    end
  end

  assign cls_push = step2 & class_ok2;
  assign cls_value = low_contrast ? 2'd0 : ((value > midpoint) ? 2'd2 : 2'd1);
  assign cls_eol_value = line_end2;
  assign cls_last_value = frame_end2;

endmodule
