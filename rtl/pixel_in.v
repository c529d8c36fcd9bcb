// Pixel stream slave that checks framing and serializes beats into single pixels.
module pixel_in (
  input  wire        clk,
  input  wire        rst_n,

  // AXI4-Stream slave
  input  wire        s_pix_tvalid,
  output reg         s_pix_tready,
  input  wire [31:0] s_pix_tdata,
  input  wire        s_pix_tlast,
  input  wire        s_pix_tuser,

  // shadowed configuration
  input  wire        enable,
  input  wire [9:0]  width,
  input  wire [8:0]  height,
  input  wire        frame_done,

  // pixel stream
  output reg         px_valid,
  input  wire        px_ready,
  output reg  [7:0]  px_data,
  output reg         px_first,

  // events
  output reg         sof,
  output reg         last_beat,
  output reg         framing_error,
  output reg         dropped_beat
);

  localparam IDLE   = 2'd0;
  localparam ACTIVE = 2'd1;
  localparam DONE   = 2'd2;

  reg  [1:0]  state;
  reg  [7:0]  beat_column;
  reg  [8:0]  beat_row;

  reg  [31:0] entry0_data;        // head of the beat buffer
  reg         entry0_first;
  reg  [31:0] entry1_data;
  reg         entry1_first;
  reg  [1:0]  count;
  reg  [1:0]  lane;

  // BEAT ACCEPTANCE
  wire        accept = s_pix_tvalid & s_pix_tready;
  wire        idle = (state == IDLE);
  wire        starts = idle & s_pix_tuser & enable;
  wire        in_frame = (state == ACTIVE) | starts;
  wire [7:0]  column_now = idle ? 8'd0 : beat_column;
  wire [8:0]  row_now = idle ? 9'd0 : beat_row;
  wire        row_end = ({column_now, 2'b00} == width - 10'd4);
  wire        frame_end = row_end & (row_now == height - 9'd1);
  wire        bad_last = (s_pix_tlast != row_end);
  wire        bad_user = s_pix_tuser & ~idle;
  wire        push = accept & in_frame;

  // SERIALIZER
  wire        load = (count != 2'd0) & (~px_valid | px_ready);
  wire        pop = load & (lane == 2'd3);
  wire [1:0]  count_next = count + {1'b0, push} - {1'b0, pop};

  reg  [1:0]  state_next;
  reg  [7:0]  head_pixel;

  always @(*) begin
    state_next = state;
    case (state)
      IDLE:    if (accept & starts) state_next = frame_end ? DONE : ACTIVE;
      ACTIVE:  if (accept & frame_end) state_next = DONE;
      DONE:    if (frame_done) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always @(*) begin
    case (lane)
      2'd0:    head_pixel = entry0_data[7:0];
      2'd1:    head_pixel = entry0_data[15:8];
      2'd2:    head_pixel = entry0_data[23:16];
      default: head_pixel = entry0_data[31:24];
    endcase
  end

  // FRAME STATE AND COUNTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_column <= 8'd0;
      beat_row <= 9'd0;
      s_pix_tready <= 1'b0;
    end else begin
      state <= state_next;
      if (push) begin
        if (row_end) begin
          beat_column <= 8'd0;
          beat_row <= row_now + 9'd1;
        end else begin
          beat_column <= column_now + 8'd1;
          beat_row <= row_now;
        end
      end
      s_pix_tready <= (state_next != DONE) & (count_next != 2'd2);
    end
  end

  // EVENT PULSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof <= 1'b0;
      last_beat <= 1'b0;
      framing_error <= 1'b0;
      dropped_beat <= 1'b0;
    end else begin
      sof <= accept & starts;
      last_beat <= push & frame_end;
      framing_error <= push & (bad_last | bad_user);
      dropped_beat <= accept & ~in_frame;
    end
  end

  // BEAT BUFFER
  // Two entries, so a beat that arrives while the registered ready falls still has room.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_data <= 32'd0;
      entry0_first <= 1'b0;
      entry1_data <= 32'd0;
      entry1_first <= 1'b0;
      count <= 2'd0;
      lane <= 2'd0;
    end else begin
      count <= count_next;
      if (load) begin
        lane <= lane + 2'd1;
      end
      if (pop) begin
        entry0_data <= entry1_data;
        entry0_first <= entry1_first;
      end
      if (push) begin
        if (count_next == 2'd1 && (count == 2'd0 || pop)) begin
          entry0_data <= s_pix_tdata;
          entry0_first <= starts;
        end else begin
          entry1_data <= s_pix_tdata;
          entry1_first <= starts;
        end
      end
    end
  end

  // PIXEL OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= 8'd0;
      px_first <= 1'b0;
    end else begin
      if (load) begin
        px_valid <= 1'b1;
        px_data <= head_pixel;
        px_first <= entry0_first & (lane == 2'd0);
      end else if (px_ready) begin
        px_valid <= 1'b0;
      end
    end
  end

endmodule
