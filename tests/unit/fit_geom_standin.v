// Bench stand-in for the geometry engine: reads the sorted records back and reports a fixed verdict.
module fit_geom (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [10:0]  n,
  input  wire [10:0]  cx,
  input  wire [9:0]   cy,
  input  wire         sorted_in_sp1,
  input  wire [9:0]   width,
  input  wire [8:0]   height,
  output reg          sp_men,
  output reg  [8:0]   sp_addr,
  input  wire [63:0]  sp_q,
  output reg          done,
  output reg          accept,
  output reg  [127:0] corners
);

  reg  [31:0] got [0:1023];
  reg  [10:0] words;
  reg  [10:0] issued;
  reg  [10:0] received;
  reg  [2:0]  pending;
  reg  [9:0]  capture_word;
  reg  [9:0]  word_pipe [0:2];
  reg         busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_men <= 1'b0;
      sp_addr <= 9'd0;
      done <= 1'b0;
      accept <= 1'b0;
      corners <= 128'd0;
      busy <= 1'b0;
      pending <= 3'd0;
      issued <= 11'd0;
      received <= 11'd0;
    end else begin
      done <= 1'b0;
      sp_men <= 1'b0;
      pending <= {pending[1:0], sp_men};
      word_pipe[0] <= {1'b0, sp_addr};
      word_pipe[1] <= word_pipe[0];
      word_pipe[2] <= word_pipe[1];
      if (start) begin
        busy <= 1'b1;
        words <= (n + 11'd1) >> 1;
        issued <= 11'd0;
        received <= 11'd0;
      end else if (busy) begin
        // occasional gaps, so the port is not read back to back
        if (issued < words && ($random & 3) != 0) begin
          sp_men <= 1'b1;
          sp_addr <= issued[8:0];
          issued <= issued + 11'd1;
        end
        if (pending[1]) begin
          got[{word_pipe[1][8:0], 1'b0}] <= sp_q[31:0];
          got[{word_pipe[1][8:0], 1'b1}] <= sp_q[63:32];
          received <= received + 11'd1;
          if (received + 11'd1 == words) begin
            busy <= 1'b0;
            done <= 1'b1;
            accept <= n[1:0] != 2'd3;
            corners <= {5'd0, n, 5'd0, cx, 6'd0, cy, 6'd0, width, 7'd0, height, 48'h5a5a_0f0f_c3c3};
          end
        end
      end
    end
  end

endmodule
