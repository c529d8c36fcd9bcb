// Tile minimum and maximum, accumulated over four rows in line buffer words.
module tile_minmax (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_start,
  input  wire [8:0]  ring_words,   // pixel words in each ring, width / 2

  // issue stage
  input  wire        step,
  input  wire [3:0]  phase,
  input  wire        in_active,
  input  wire [1:0]  row_phase,    // input y mod 4
  input  wire [5:0]  group,        // input x / 16
  input  wire [8:0]  tile_addr,    // tile memory address of the input tile
  input  wire [7:0]  pixel,

  // later stages
  input  wire        step1,
  input  wire        step2,

  // line buffer requests
  output reg         lb0_men,
  output reg         lb0_wen,
  output reg  [8:0]  lb0_addr,
  output reg  [63:0] lb0_din,
  output reg  [63:0] lb0_bm,
  input  wire [63:0] lb0_q,
  output reg         lb1_men,
  output reg         lb1_wen,
  output reg  [8:0]  lb1_addr,
  output reg  [63:0] lb1_din,
  output reg  [63:0] lb1_bm,
  input  wire [63:0] lb1_q,

  // tile memory write port
  output reg         tile_wr_en,
  output reg  [8:0]  tile_wr_addr,
  output reg  [15:0] tile_wr_data
);

  localparam [8:0] ACC_BASE = 9'd320;

  // STAGE 1
  reg  [7:0]   pixel1;
  reg  [3:0]   phase1;
  reg          in_active1;
  reg  [1:0]   row_phase1;
  reg  [5:0]   group1;
  reg  [8:0]   tile_addr1;

  // STAGE 2
  reg  [3:0]   phase2;
  reg          in_active2;
  reg  [1:0]   row_phase2;
  reg  [5:0]   group2;
  reg  [8:0]   tile_addr2;

  reg  [7:0]   segment_min;       // min and max of the row's pixels in the current tile
  reg  [7:0]   segment_max;
  reg  [127:0] pixel_words;       // pixels of the current group, byte = x mod 16
  reg          pending_even;
  reg          pending_odd;
  reg  [8:0]   ring_even;
  reg  [8:0]   ring_odd;

  reg  [15:0]  field;             // accumulated {tmax, tmin} read back
  reg  [15:0]  result_even;       // merged tile 0 or 2, waiting for its write
  reg  [15:0]  result_odd;        // merged tile 1 or 3
  reg  [5:0]   result_even_group;
  reg  [5:0]   result_odd_group;
  reg          pending_result_even;
  reg          pending_result_odd;

  wire [8:0]   ring_last = ring_words - 9'd1;
  wire         acc_read = in_active & (row_phase != 2'd0);

  // STAGE PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel1 <= 8'd0;
      phase1 <= 4'd0;
      in_active1 <= 1'b0;
      row_phase1 <= 2'd0;
      group1 <= 6'd0;
      tile_addr1 <= 9'd0;
      phase2 <= 4'd0;
      in_active2 <= 1'b0;
      row_phase2 <= 2'd0;
      group2 <= 6'd0;
      tile_addr2 <= 9'd0;
    end else begin
      if (step) begin
        pixel1 <= pixel;
        phase1 <= phase;
        in_active1 <= in_active;
        row_phase1 <= row_phase;
        group1 <= group;
        tile_addr1 <= tile_addr;
      end
      if (step1) begin
        phase2 <= phase1;
        in_active2 <= in_active1;
        row_phase2 <= row_phase1;
        group2 <= group1;
        tile_addr2 <= tile_addr1;
      end
    end
  end

  // ROW SEGMENT AND PIXEL WORDS
  wire         segment_start = (phase1[1:0] == 2'd0);
  wire         take1 = step1 & in_active1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_min <= 8'd0;
      segment_max <= 8'd0;
    end else if (take1) begin
      if (segment_start || pixel1 < segment_min) begin
        segment_min <= pixel1;
      end
      if (segment_start || pixel1 > segment_max) begin
        segment_max <= pixel1;
      end
    end
  end

  // one register byte a pixel column, written by a fixed select
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : gen_pixel_byte
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pixel_words[byte_index*8 +: 8] <= 8'd0;
        end else if (take1 && phase1 == byte_index) begin
          pixel_words[byte_index*8 +: 8] <= pixel1;
        end
      end
    end
  endgenerate

  // ACCUMULATOR MERGE
  // The field is taken from q one step before the tile's last pixel, so the
  // compare after q is left out of the path from the macro.
  wire [63:0]  acc_word = phase2[3] ? lb0_q : lb1_q;
  wire [15:0]  acc_field = acc_word[{group2[0], phase2[2], 4'd0} +: 16];
  wire         merge_first = (row_phase2 == 2'd0);
  wire [7:0]   merged_min = (merge_first || segment_min < field[7:0]) ? segment_min : field[7:0];
  wire [7:0]   merged_max = (merge_first || segment_max > field[15:8]) ? segment_max : field[15:8];
  wire         tile_end = step2 & in_active2 & (phase2[1:0] == 2'd3);
  wire         field_take = step2 & in_active2 & (phase2[1:0] == 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= 16'd0;
      result_even <= 16'd0;
      result_odd <= 16'd0;
      result_even_group <= 6'd0;
      result_odd_group <= 6'd0;
      tile_wr_en <= 1'b0;
      tile_wr_addr <= 9'd0;
      tile_wr_data <= 16'd0;
    end else begin
      if (field_take) begin
        field <= acc_field;
      end
      tile_wr_en <= tile_end & (row_phase2 == 2'd3);
      if (tile_end) begin
        if (phase2[2]) begin
          result_odd <= {merged_max, merged_min};
          result_odd_group <= group2;
        end else begin
          result_even <= {merged_max, merged_min};
          result_even_group <= group2;
        end
        tile_wr_addr <= tile_addr2;
        tile_wr_data <= {merged_max, merged_min};
      end
    end
  end

  // WRITE PENDING FLAGS
  // A flag is set by its stage and cleared by the issue of its write; the
  // slots are placed so that the two never meet in one cycle.
  wire         slot_lb0_tile2 = step & (phase == 4'd0) & pending_result_even;
  wire         slot_lb0_tile3 = step & (phase == 4'd2) & pending_result_odd;
  wire         slot_lb0_pixel = step & (phase == 4'd9) & pending_even;
  wire         slot_lb0_read2 = step & (phase == 4'd10) & acc_read;
  wire         slot_lb0_read3 = step & (phase == 4'd14) & acc_read;
  wire         slot_lb1_pixel = step & (phase == 4'd1) & pending_odd;
  wire         slot_lb1_read0 = step & (phase == 4'd2) & acc_read;
  wire         slot_lb1_read1 = step & (phase == 4'd6) & acc_read;
  wire         slot_lb1_tile0 = step & (phase == 4'd8) & pending_result_even;
  wire         slot_lb1_tile1 = step & (phase == 4'd10) & pending_result_odd;
  wire         acc_write = tile_end & (row_phase2 != 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_even <= 1'b0;
      pending_odd <= 1'b0;
      pending_result_even <= 1'b0;
      pending_result_odd <= 1'b0;
      ring_even <= 9'd0;
      ring_odd <= 9'd0;
    end else begin
      if (slot_lb0_pixel) begin
        pending_even <= 1'b0;
      end else if (take1 && phase1 == 4'd7) begin
        pending_even <= 1'b1;
      end
      if (slot_lb1_pixel) begin
        pending_odd <= 1'b0;
      end else if (take1 && phase1 == 4'd15) begin
        pending_odd <= 1'b1;
      end
      if (acc_write && !phase2[2]) begin
        pending_result_even <= 1'b1;
      end else if (slot_lb0_tile2 || slot_lb1_tile0) begin
        pending_result_even <= 1'b0;
      end
      if (acc_write && phase2[2]) begin
        pending_result_odd <= 1'b1;
      end else if (slot_lb0_tile3 || slot_lb1_tile1) begin
        pending_result_odd <= 1'b0;
      end
      if (frame_start) begin
        ring_even <= 9'd0;
      end else if (slot_lb0_pixel) begin
        ring_even <= (ring_even == ring_last) ? 9'd0 : ring_even + 9'd1;
      end
      if (frame_start) begin
        ring_odd <= 9'd0;
      end else if (slot_lb1_pixel) begin
        ring_odd <= (ring_odd == ring_last) ? 9'd0 : ring_odd + 9'd1;
      end
    end
  end

  // LINE BUFFER REQUESTS
  // Every access is issued in a fixed slot of the step phase (input x mod 16),
  // so each single-port macro sees one access a step at most. This unit owns
  // these slots:
  //
  //   phase  u_lb0                        u_lb1
  //   0      write tile 2 of last group
  //   1                                   write odd pixel word
  //   2      write tile 3 of last group   read tile 0
  //   6                                   read tile 1
  //   8                                   write tile 0
  //   9      write even pixel word
  //   10     read tile 2                  write tile 1
  //   14     read tile 3
  //
  // The threshold reads pixel words at phase 15 (u_lb0) and 7 (u_lb1).
  //
  // Pixel words form a ring of width/2 words in each macro from address 0,
  // even words (pixels x mod 16 = 0..7) in u_lb0 and odd words in u_lb1.
  // The accumulating tile row sits in 20 words of each macro from address 320.
  // Group g (input x / 16, tiles 4g .. 4g+3) uses word 320 + g/2, bits
  // 32*(g mod 2) + 31 .. 32*(g mod 2): tiles 0 and 1 of the group in u_lb1,
  // tiles 2 and 3 in u_lb0, each as {tmax, tmin} with the odd tile in the
  // upper 16 bits.
  wire [8:0]   acc_addr = ACC_BASE + {4'd0, group[5:1]};
  wire [8:0]   even_addr = ACC_BASE + {4'd0, result_even_group[5:1]};
  wire [8:0]   odd_addr = ACC_BASE + {4'd0, result_odd_group[5:1]};
  wire [63:0]  even_mask = {48'd0, 16'hFFFF} << {result_even_group[0], 5'd0};
  wire [63:0]  odd_mask = {32'd0, 16'hFFFF, 16'd0} << {result_odd_group[0], 5'd0};

  wire [15:0]  lb0_result = slot_lb0_tile3 ? result_odd : result_even;
  wire [15:0]  lb1_result = slot_lb1_tile1 ? result_odd : result_even;
  wire [63:0]  lb0_mask = slot_lb0_tile3 ? odd_mask : even_mask;
  wire [63:0]  lb1_mask = slot_lb1_tile1 ? odd_mask : even_mask;

  always @(*) begin
    lb0_men = slot_lb0_tile2 | slot_lb0_tile3 | slot_lb0_pixel | slot_lb0_read2 | slot_lb0_read3;
    lb0_wen = slot_lb0_tile2 | slot_lb0_tile3 | slot_lb0_pixel;
    if (slot_lb0_pixel) begin
      lb0_addr = ring_even;
      lb0_din = pixel_words[63:0];
      lb0_bm = {64{1'b1}};
    end else begin
      lb0_addr = slot_lb0_tile2 ? even_addr : (slot_lb0_tile3 ? odd_addr : acc_addr);
      lb0_din = {4{lb0_result}};
      lb0_bm = lb0_mask;
    end
  end

  always @(*) begin
    lb1_men = slot_lb1_tile0 | slot_lb1_tile1 | slot_lb1_pixel | slot_lb1_read0 | slot_lb1_read1;
    lb1_wen = slot_lb1_tile0 | slot_lb1_tile1 | slot_lb1_pixel;
    if (slot_lb1_pixel) begin
      lb1_addr = ring_odd;
      lb1_din = pixel_words[127:64];
      lb1_bm = {64{1'b1}};
    end else begin
      lb1_addr = slot_lb1_tile0 ? even_addr : (slot_lb1_tile1 ? odd_addr : acc_addr);
      lb1_din = {4{lb1_result}};
      lb1_bm = lb1_mask;
    end
  end

endmodule
