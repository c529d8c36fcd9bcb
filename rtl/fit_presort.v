// Angle keys for two points a cycle and sorted runs of RUN records.
module fit_presort #(
  parameter RUN = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [10:0] count,
  input  wire [10:0] cx,
  input  wire [9:0]  cy,
  output reg         rd_men,
  output reg  [8:0]  rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] rd_q,          // the next pointers are not copied
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         wr_men,
  output reg  [8:0]  wr_addr,
  output reg  [63:0] wr_din,
  output reg         done
);

  localparam [31:0] PAD = 32'hFFFF_FFFF;
  localparam [31:0] PAIRS_WORD = RUN / 2;
  localparam [31:0] LAST_WORD = RUN / 2 - 1;
  localparam [7:0]  PAIRS = PAIRS_WORD[7:0];
  localparam [7:0]  LAST_FILL = LAST_WORD[7:0];

  wire [9:0] words = count[10:1] + {9'd0, count[0]};

  // READ POINTS
  reg        reading;
  reg  [9:0] read_word;
  reg  [1:0] read_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= 10'd0;
      read_pending <= 2'd0;
      rd_men <= 1'b0;
      rd_addr <= 9'd0;
    end else begin
      read_pending <= {read_pending[0], rd_men};
      rd_men <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        read_word <= 10'd0;
      end else if (reading) begin
        rd_men <= 1'b1;
        rd_addr <= read_word[8:0];
        read_word <= read_word + 10'd1;
        if (read_word + 10'd1 == words)
          reading <= 1'b0;
      end
    end
  end

  // LANES
  reg         lane_valid;
  reg  [20:0] lane0_point;
  reg  [20:0] lane1_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane0_point <= 21'd0;
      lane1_point <= 21'd0;
    end else begin
      lane_valid <= read_pending[1];
      lane0_point <= rd_q[20:0];
      lane1_point <= rd_q[52:32];
    end
  end

  wire        key_valid;
  wire        key1_valid;
  wire [31:0] key0;
  wire [31:0] key1;

  fit_angle u_angle0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid),
    .in_x       (lane0_point[20:10]),
    .in_y       (lane0_point[9:0]),
    .cx         (cx),
    .cy         (cy),
    .out_valid  (key_valid),
    .out_record (key0)
  );

  fit_angle u_angle1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid),
    .in_x       (lane1_point[20:10]),
    .in_y       (lane1_point[9:0]),
    .cx         (cx),
    .cy         (cy),
    .out_valid  (key1_valid),
    .out_record (key1)
  );

  // COLLECT RUNS
  // The last run is filled up with all-ones records, which sort behind
  // every point and are never written back.
  reg  [RUN*32-1:0] collect;
  reg  [9:0]        pairs_in;
  reg  [7:0]        collect_fill;
  reg               collect_full;
  reg               flushing;

  wire       last_pair = pairs_in + 10'd1 == words;
  wire [31:0] odd_key = (last_pair && count[0]) ? PAD : key1;
  wire       shift_in = (key_valid & key1_valid) | flushing;
  wire       fill_done = collect_fill == LAST_FILL;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= {RUN*32{1'b0}};
      pairs_in <= 10'd0;
      collect_fill <= 8'd0;
      collect_full <= 1'b0;
      flushing <= 1'b0;
    end else begin
      collect_full <= 1'b0;
      if (start) begin
        pairs_in <= 10'd0;
        collect_fill <= 8'd0;
        flushing <= 1'b0;
      end else if (shift_in) begin
        if (flushing)
          collect <= {PAD, PAD, collect[RUN*32-1:64]};
        else
          collect <= {odd_key, key0, collect[RUN*32-1:64]};
        if (key_valid)
          pairs_in <= pairs_in + 10'd1;
        if (fill_done) begin
          collect_fill <= 8'd0;
          collect_full <= 1'b1;
          flushing <= 1'b0;
        end else begin
          collect_fill <= collect_fill + 8'd1;
          if (key_valid && last_pair)
            flushing <= 1'b1;
        end
      end
    end
  end

  // NETWORK
  wire               sorted_valid;
  wire [RUN*32-1:0]  sorted;

  fit_sortnet #(
    .RUN (RUN)
  ) u_net (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (collect_full),
    .in_data   (collect),
    .out_valid (sorted_valid),
    .out_data  (sorted)
  );

  // DRAIN
  reg  [RUN*32-1:0] drain;
  reg  [7:0]        drain_left;
  reg  [9:0]        write_word;
  reg               last_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= {RUN*32{1'b0}};
      drain_left <= 8'd0;
      write_word <= 10'd0;
      last_write <= 1'b0;
      wr_men <= 1'b0;
      wr_addr <= 9'd0;
      wr_din <= 64'd0;
      done <= 1'b0;
    end else begin
      wr_men <= 1'b0;
      last_write <= 1'b0;
      done <= last_write;
      if (start)
        write_word <= 10'd0;
      if (drain_left != 8'd0) begin
        wr_men <= write_word < words;
        wr_addr <= write_word[8:0];
        wr_din <= drain[63:0];
        write_word <= write_word + 10'd1;
        last_write <= write_word + 10'd1 == words;
      end
      if (sorted_valid) begin
        drain <= sorted;
        drain_left <= PAIRS;
      end else if (drain_left != 8'd0) begin
        drain <= {64'd0, drain[RUN*32-1:64]};
        drain_left <= drain_left - 8'd1;
      end
    end
  end

endmodule
