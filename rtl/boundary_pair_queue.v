// Sixteen-entry queue of boundary pairs between the labeler and the append pipeline.
module boundary_pair_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        push,
  input  wire [42:0] push_data,
  input  wire        pop,
  input  wire        hold,           // refuse pairs next cycle

  output reg         ready,
  output wire        empty,
  output wire [42:0] head_data
);

  reg  [42:0] entry [0:15];
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [4:0]  count;

  wire [4:0]  count_next = count + {4'd0, push} - {4'd0, pop};

  assign empty = (count == 5'd0);
  assign head_data = entry[read_pointer];

  // STORAGE
  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 16; i = i + 1) begin
        entry[i] <= 43'd0;
      end
    end else if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      ready <= ~hold & (count_next != 5'd16);
    end
  end

endmodule
