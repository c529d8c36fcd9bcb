// Walks one cluster's point list, copies the points to the sort memory and sums them.
module fit_gather (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [10:0] head,
  input  wire [10:0] count,
  output reg         ps0_men,
  output reg         ps1_men,
  output reg  [8:0]  ps_addr,
  input  wire [63:0] ps0_q,
  input  wire [63:0] ps1_q,
  output reg         sp_men,
  output reg  [8:0]  sp_addr,
  output reg  [63:0] sp_din,
  output reg  [63:0] sp_bm,
  output reg         done,
  output reg  [21:0] sum_x,
  output reg  [21:0] sum_y
);

  // HOP CONTROL
  reg  [1:0]  phase;                // 0 idle, 1 address out, 2 data in flight, 3 data ready
  reg         read_macro;
  reg         read_half;
  reg  [10:0] points_left;
  reg  [10:0] write_index;

  wire [63:0] word = read_macro ? ps1_q : ps0_q;
  wire [31:0] point = read_half ? word[63:32] : word[31:0];
  wire [10:0] next = point[31:21];
  wire        last_point = points_left == 11'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      read_macro <= 1'b0;
      read_half <= 1'b0;
      points_left <= 11'd0;
      ps0_men <= 1'b0;
      ps1_men <= 1'b0;
      ps_addr <= 9'd0;
    end else begin
      ps0_men <= 1'b0;
      ps1_men <= 1'b0;
      case (phase)
        2'd0: begin
          if (start) begin
            phase <= 2'd1;
            points_left <= count;
            read_macro <= head[10];
            read_half <= head[0];
            ps_addr <= head[9:1];
            ps0_men <= ~head[10];
            ps1_men <= head[10];
          end
        end
        2'd1: begin
          phase <= 2'd2;
        end
        2'd2: begin
          phase <= 2'd3;
        end
        default: begin
          points_left <= points_left - 11'd1;
          if (last_point) begin
            phase <= 2'd0;
          end else begin
            phase <= 2'd1;
            read_macro <= next[10];
            read_half <= next[0];
            ps_addr <= next[9:1];
            ps0_men <= ~next[10];
            ps1_men <= next[10];
          end
        end
      endcase
    end
  end

  // The point is registered once before the adders to keep the capture register's load light.
  reg         held_valid;
  reg         held_last;
  reg  [20:0] held_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_point <= 21'd0;
    end else begin
      held_valid <= phase == 2'd3;
      held_last <= last_point;
      held_point <= point[20:0];
    end
  end

  // COPY AND SUM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_men <= 1'b0;
      sp_addr <= 9'd0;
      sp_din <= 64'd0;
      sp_bm <= 64'd0;
      write_index <= 11'd0;
      sum_x <= 22'd0;
      sum_y <= 22'd0;
      done <= 1'b0;
    end else begin
      sp_men <= 1'b0;
      sp_bm <= 64'd0;
      done <= 1'b0;
      if (start) begin
        write_index <= 11'd0;
        sum_x <= 22'd0;
        sum_y <= 22'd0;
      end
      if (held_valid) begin
        sp_men <= 1'b1;
        sp_addr <= write_index[9:1];
        sp_din <= {11'd0, held_point, 11'd0, held_point};
        sp_bm <= write_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        write_index <= write_index + 11'd1;
        sum_x <= sum_x + {11'd0, held_point[20:10]};
        sum_y <= sum_y + {12'd0, held_point[9:0]};
        done <= held_last;
      end
    end
  end

endmodule
