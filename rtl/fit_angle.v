// Pseudo-angle of one point around the centroid, one point a cycle.
module fit_angle (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [10:0] in_x,
  input  wire [9:0]  in_y,
  input  wire [10:0] cx,
  input  wire [9:0]  cy,
  output reg         out_valid,
  output reg  [31:0] out_record
);

  // OFFSETS
  reg         abs_valid;
  reg  [10:0] abs_x;
  reg  [9:0]  abs_y;
  reg  [10:0] abs_dx;
  reg  [9:0]  abs_dy;
  reg         abs_dx_neg;
  reg         abs_dy_neg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_x <= 11'd0;
      abs_y <= 10'd0;
      abs_dx <= 11'd0;
      abs_dy <= 10'd0;
      abs_dx_neg <= 1'b0;
      abs_dy_neg <= 1'b0;
    end else begin
      abs_valid <= in_valid;
      abs_x <= in_x;
      abs_y <= in_y;
      abs_dx_neg <= in_x < cx;
      abs_dy_neg <= in_y < cy;
      if (in_x < cx)
        abs_dx <= cx - in_x;
      else
        abs_dx <= in_x - cx;
      if (in_y < cy)
        abs_dy <= cy - in_y;
      else
        abs_dy <= in_y - cy;
    end
  end

  // OCTANT
  wire        x_major = abs_dx >= {1'b0, abs_dy};
  wire        equal = abs_dx == {1'b0, abs_dy};
  wire [10:0] minor = x_major ? {1'b0, abs_dy} : abs_dx;
  wire [10:0] major = x_major ? abs_dx : {1'b0, abs_dy};
  wire [1:0]  quadrant = {abs_dy_neg, abs_dx_neg ^ abs_dy_neg};
  reg         mirror;

  always @(*) begin
    case (quadrant)
      2'd0:    mirror = ~x_major;
      2'd1:    mirror = x_major & ~equal;
      2'd2:    mirror = ~x_major;
      default: mirror = x_major;
    endcase
  end

  // Stage 0 holds the octant, stages 1 to 4 each resolve two quotient bits.
  reg         stage_valid    [0:4];
  reg  [25:0] stage_point    [0:4];
  reg  [10:0] stage_rem      [0:4];
  reg  [10:0] stage_divisor  [0:4];
  reg  [7:0]  stage_quotient [0:4];

  // point word: quadrant, mirror, force zero, force full, then X and Y
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_point[0] <= 26'd0;
      stage_rem[0] <= 11'd0;
      stage_divisor[0] <= 11'd0;
      stage_quotient[0] <= 8'd0;
    end else begin
      stage_valid[0] <= abs_valid;
      stage_point[0] <= {quadrant, mirror, major == 11'd0, equal, abs_x, abs_y};
      stage_rem[0] <= minor;
      stage_divisor[0] <= major;
      stage_quotient[0] <= 8'd0;
    end
  end

  // DIVIDER
  genvar step;
  generate
    for (step = 1; step <= 4; step = step + 1) begin : gen_step
      wire [10:0] divisor = stage_divisor[step-1];
      wire [11:0] first_shift = {stage_rem[step-1], 1'b0};
      wire        first_fits = first_shift >= {1'b0, divisor};
      wire [10:0] first_rem = first_fits ? first_shift[10:0] - divisor : first_shift[10:0];
      wire [11:0] second_shift = {first_rem, 1'b0};
      wire        second_fits = second_shift >= {1'b0, divisor};
      wire [10:0] second_rem = second_fits ? second_shift[10:0] - divisor : second_shift[10:0];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[step] <= 1'b0;
          stage_point[step] <= 26'd0;
          stage_rem[step] <= 11'd0;
          stage_divisor[step] <= 11'd0;
          stage_quotient[step] <= 8'd0;
        end else begin
          stage_valid[step] <= stage_valid[step-1];
          stage_point[step] <= stage_point[step-1];
          stage_divisor[step] <= divisor;
          stage_rem[step] <= second_rem;
          stage_quotient[step] <= {stage_quotient[step-1][5:0], first_fits, second_fits};
        end
      end
    end
  endgenerate

  // RECORD
  wire [25:0] last_point = stage_point[4];
  wire [7:0]  ratio = last_point[22] ? 8'd0 : (last_point[21] ? 8'd255 : stage_quotient[4]);
  wire [8:0]  fraction = last_point[23] ? ~{1'b0, ratio} : {1'b0, ratio};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_record <= 32'd0;
    end else begin
      out_valid <= stage_valid[4];
      out_record <= {last_point[25:24], fraction, last_point[20:0]};
    end
  end

endmodule
