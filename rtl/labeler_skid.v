// Two-entry stream buffer with a registered ready, used on the labeler's stream ports.
module labeler_skid #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire push = in_valid & in_ready;
  wire pop  = out_valid & out_ready;

  reg             out_valid_next;
  reg             spare_valid_next;

  // NEXT OCCUPANCY
  always @(*) begin
    out_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      if (spare_valid) begin
        out_valid_next = 1'b1;
        spare_valid_next = push;
      end else begin
        out_valid_next = push;
      end
    end else if (push) begin
      if (out_valid) begin
        spare_valid_next = 1'b1;
      end else begin
        out_valid_next = 1'b1;
      end
    end
  end

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= ~(out_valid_next & spare_valid_next);
    end
  end

  // DATA
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= {WIDTH{1'b0}};
      spare_data <= {WIDTH{1'b0}};
    end else begin
      if (pop) begin
        if (spare_valid) begin
          out_data <= spare_data;
        end else begin
          out_data <= in_data;
        end
      end else if (!out_valid) begin
        out_data <= in_data;
      end

      if (push) begin
        if (pop ? spare_valid : out_valid) begin
          spare_data <= in_data;
        end
      end
    end
  end

endmodule
