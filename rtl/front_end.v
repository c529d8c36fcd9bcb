// Front end that steps the tile unit and the threshold together, one pixel position a step.
module front_end (
  input  wire        clk,
  input  wire        rst_n,

  // pixel stream
  input  wire        px_valid,
  output wire        px_ready,
  input  wire [7:0]  px_data,
  input  wire        px_first,

  // shadowed configuration
  input  wire [9:0]  width,
  input  wire [8:0]  height,
  input  wire [7:0]  min_contrast,
  input  wire        frame_start,

  // line buffer macros
  output wire        lb0_men,
  output wire        lb0_wen,
  output wire        lb0_ren,
  output wire [8:0]  lb0_addr,
  output wire [63:0] lb0_din,
  output wire [63:0] lb0_bm,
  input  wire [63:0] lb0_q,
  output wire        lb1_men,
  output wire        lb1_wen,
  output wire        lb1_ren,
  output wire [8:0]  lb1_addr,
  output wire [63:0] lb1_din,
  output wire [63:0] lb1_bm,
  input  wire [63:0] lb1_q,

  // tile memory
  output wire        tile_rd_en,
  output wire [8:0]  tile_rd_addr,
  input  wire [15:0] tile_rd_q,
  output wire        tile_wr_en,
  output wire [8:0]  tile_wr_addr,
  output wire [15:0] tile_wr_data,

  // class stream
  output wire        cls_valid,
  input  wire        cls_ready,
  output wire [1:0]  cls,
  output wire        cls_eol,
  output wire        cls_last
);

  // STEP CONTROL
  // A step is decided in the issue stage, where the pixel is taken and every
  // memory access of the step is issued. The step then passes two stages in
  // consecutive cycles, so read data meets its step in stage 2, and from there
  // on each unit holds its state until the next step. The threshold trails the
  // input by 8W - 16 steps, and the class of pixel t leaves in stage 2 of step
  // t + 8W - 16. Steps continue without input until the last pixel is classed.
  // Pixels wait until frame_start, and any pixel ahead of the one marked
  // px_first is dropped, so the order of sof and frame_start does not matter.
  reg          running;
  reg          wait_first;        // pixels before the frame's first are dropped
  reg          step1;
  reg          step2;
  reg  [2:0]   queue_count;
  reg  [2:0]   queue_count_next;
  reg          room;              // the queue has room for one more step
  reg          in_active;         // input rows remain

  reg  [9:0]   in_x;
  reg  [8:0]   in_y;
  reg  [1:0]   in_slot;           // tile memory slot of row in_y / 4
  reg  [9:0]   read_x;
  reg  [9:0]   read_y;            // signed, starts 8 rows above the frame
  reg  [1:0]   read_slot;

  wire         pixel_ok = px_valid & (px_first | ~wait_first);
  wire         step = running & room & (~in_active | pixel_ok);
  wire [2:0]   in_flight_next = queue_count_next + {2'd0, step} + {2'd0, step1};
  wire         last_step = (read_x == 10'd9) & (read_y == {1'b0, height});

  assign px_ready = running & room & in_active;

  wire [9:0]   in_x_next = (in_x == width - 10'd1) ? 10'd0 : in_x + 10'd1;
  wire         in_row_end = (in_x == width - 10'd1);
  wire [9:0]   read_x_next = (read_x == width - 10'd1) ? 10'd0 : read_x + 10'd1;
  wire         read_row_end = (read_x == width - 10'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      wait_first <= 1'b0;
      step1 <= 1'b0;
      step2 <= 1'b0;
      room <= 1'b0;
      in_active <= 1'b0;
      in_x <= 10'd0;
      in_y <= 9'd0;
      in_slot <= 2'd0;
      read_x <= 10'd26;
      read_y <= 10'h3F8;
      read_slot <= 2'd1;
    end else begin
      step1 <= step;
      step2 <= step1;
      room <= (in_flight_next < 3'd4);
      if (frame_start) begin
        running <= 1'b1;
        in_active <= 1'b1;
        wait_first <= 1'b1;
        in_x <= 10'd0;
        in_y <= 9'd0;
        in_slot <= 2'd0;
        read_x <= 10'd26;
        read_y <= 10'h3F8;
        read_slot <= 2'd1;
      end else if (step) begin
        if (last_step) begin
          running <= 1'b0;
        end
        if (in_active) begin
          wait_first <= 1'b0;
        end
        in_x <= in_x_next;
        if (in_row_end) begin
          in_y <= in_y + 9'd1;
          if (in_y == height - 9'd1) begin
            in_active <= 1'b0;
          end
          if (in_y[1:0] == 2'd3) begin
            in_slot <= (in_slot == 2'd2) ? 2'd0 : in_slot + 2'd1;
          end
        end
        read_x <= read_x_next;
        if (read_row_end) begin
          read_y <= read_y + 10'd1;
          if (read_y[1:0] == 2'd3) begin
            read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
          end
        end
      end
    end
  end

  // TILE UNIT
  wire [8:0]   in_tile = {1'b0, in_x[9:2]};
  wire [8:0]   tile_addr = (in_slot == 2'd0) ? in_tile : ((in_slot == 2'd1) ? in_tile + 9'd160 : in_tile + 9'd320);

  wire         tile_lb0_men;
  wire         tile_lb0_wen;
  wire [8:0]   tile_lb0_addr;
  wire [63:0]  tile_lb0_din;
  wire [63:0]  tile_lb0_bm;
  wire         tile_lb1_men;
  wire         tile_lb1_wen;
  wire [8:0]   tile_lb1_addr;
  wire [63:0]  tile_lb1_din;
  wire [63:0]  tile_lb1_bm;

  tile_minmax u_tile_minmax (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .ring_words   (width[9:1]),
    .step         (step),
    .phase        (in_x[3:0]),
    .in_active    (in_active),
    .row_phase    (in_y[1:0]),
    .group        (in_x[9:4]),
    .tile_addr    (tile_addr),
    .pixel        (px_data),
    .step1        (step1),
    .step2        (step2),
    .lb0_men      (tile_lb0_men),
    .lb0_wen      (tile_lb0_wen),
    .lb0_addr     (tile_lb0_addr),
    .lb0_din      (tile_lb0_din),
    .lb0_bm       (tile_lb0_bm),
    .lb0_q        (lb0_q),
    .lb1_men      (tile_lb1_men),
    .lb1_wen      (tile_lb1_wen),
    .lb1_addr     (tile_lb1_addr),
    .lb1_din      (tile_lb1_din),
    .lb1_bm       (tile_lb1_bm),
    .lb1_q        (lb1_q),
    .tile_wr_en   (tile_wr_en),
    .tile_wr_addr (tile_wr_addr),
    .tile_wr_data (tile_wr_data)
  );

  // THRESHOLD
  wire         threshold_lb0_men;
  wire [8:0]   threshold_lb0_addr;
  wire         threshold_lb1_men;
  wire [8:0]   threshold_lb1_addr;
  wire         cls_push;
  wire [1:0]   cls_value;
  wire         cls_eol_value;
  wire         cls_last_value;

  threshold u_threshold (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .ring_words     (width[9:1]),
    .height         (height),
    .min_contrast   (min_contrast),
    .step           (step),
    .phase          (in_x[3:0]),
    .read_x         (read_x),
    .read_y         (read_y),
    .read_slot      (read_slot),
    .step1          (step1),
    .step2          (step2),
    .lb0_men        (threshold_lb0_men),
    .lb0_addr       (threshold_lb0_addr),
    .lb0_q          (lb0_q),
    .lb1_men        (threshold_lb1_men),
    .lb1_addr       (threshold_lb1_addr),
    .lb1_q          (lb1_q),
    .tile_rd_en     (tile_rd_en),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rd_q      (tile_rd_q),
    .cls_push       (cls_push),
    .cls_value      (cls_value),
    .cls_eol_value  (cls_eol_value),
    .cls_last_value (cls_last_value)
  );

  // LINE BUFFER PORTS
  // The slot schedule gives each macro one access a step, so the requests
  // of the two units are simply merged.
  assign lb0_men = tile_lb0_men | threshold_lb0_men;
  assign lb0_wen = tile_lb0_wen;
  assign lb0_ren = ~tile_lb0_wen;
  assign lb0_addr = threshold_lb0_men ? threshold_lb0_addr : tile_lb0_addr;
  assign lb0_din = tile_lb0_din;
  assign lb0_bm = tile_lb0_bm;
  assign lb1_men = tile_lb1_men | threshold_lb1_men;
  assign lb1_wen = tile_lb1_wen;
  assign lb1_ren = ~tile_lb1_wen;
  assign lb1_addr = threshold_lb1_men ? threshold_lb1_addr : tile_lb1_addr;
  assign lb1_din = tile_lb1_din;
  assign lb1_bm = tile_lb1_bm;

  // CLASS QUEUE
  // Four entries cover the steps in flight, since a step is only taken when
  // the queue has room for it and for the two steps before it.
  reg  [3:0]   queue0;
  reg  [3:0]   queue1;
  reg  [3:0]   queue2;
  reg  [3:0]   queue3;
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;

  wire         pop = cls_valid & cls_ready;
  reg  [3:0]   head;

  always @(*) begin
    case (read_pointer)
      2'd0:    head = queue0;
      2'd1:    head = queue1;
      2'd2:    head = queue2;
      default: head = queue3;
    endcase
  end

  always @(*) begin
    queue_count_next = queue_count + {2'd0, cls_push} - {2'd0, pop};
  end

  assign cls_valid = (queue_count != 3'd0);
  assign cls = head[1:0];
  assign cls_eol = head[2];
  assign cls_last = head[3];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0 <= 4'd0;
      queue1 <= 4'd0;
      queue2 <= 4'd0;
      queue3 <= 4'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (cls_push) begin
        case (write_pointer)
          2'd0:    queue0 <= {cls_last_value, cls_eol_value, cls_value};
          2'd1:    queue1 <= {cls_last_value, cls_eol_value, cls_value};
          2'd2:    queue2 <= {cls_last_value, cls_eol_value, cls_value};
          default: queue3 <= {cls_last_value, cls_eol_value, cls_value};
        endcase
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

endmodule
