// One input stream of a merge pass: run fetcher, read credits and prefetch queue.
module fit_merge_stream (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init,
  input  wire [11:0] init_base,
  input  wire [10:0] run_len,
  input  wire [10:0] count,
  output wire        request,
  output wire [8:0]  read_word,
  output wire [1:0]  read_records,
  input  wire        grant,
  input  wire [1:0]  push_records,
  input  wire [31:0] push_low,
  input  wire [31:0] push_high,
  input  wire        pop,
  output wire [31:0] head,
  output wire        head_valid
);

  localparam DEPTH = 6;

  // FETCHER
  reg  [1:0]  fetch_state;          // 0 finished, 1 fetching, 2 next run, 3 load run
  reg  [11:0] base;
  reg  [11:0] next;
  reg  [11:0] run_end;
  reg  [3:0]  in_flight;
  reg  [3:0]  fill;

  wire [11:0] step = next + 12'd2;
  wire [11:0] remaining = run_end - next;
  wire [11:0] run_limit = base + {1'b0, run_len};
  wire [4:0]  total = {1'b0, fill} + {1'b0, in_flight};

  assign request = fetch_state == 2'd1 && total <= DEPTH - 2;
  assign read_word = next[9:1];
  assign read_records = remaining == 12'd1 ? 2'd1 : 2'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= 2'd0;
      base <= 12'd0;
      next <= 12'd0;
      run_end <= 12'd0;
    end else if (init) begin
      fetch_state <= 2'd3;
      base <= init_base;
    end else begin
      case (fetch_state)
        2'd1: begin
          if (grant) begin
            next <= step;
            if (step >= run_end)
              fetch_state <= 2'd2;
          end
        end
        2'd2: begin
          base <= base + {run_len, 1'b0};
          fetch_state <= 2'd3;
        end
        2'd3: begin
          next <= base;
          run_end <= run_limit < {1'b0, count} ? run_limit : {1'b0, count};
          fetch_state <= base < {1'b0, count} ? 2'd1 : 2'd0;
        end
        default: begin
          fetch_state <= 2'd0;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 4'd0;
    else
      in_flight <= in_flight + (grant ? {2'd0, read_records} : 4'd0) - {2'd0, push_records};
  end

  // PREFETCH QUEUE
  // Entry 0 is always the head, so the merge compare starts at a register.
  // Both outcomes of the pop are prepared from the fill alone, and the pop
  // only steers the last multiplexer, because it arrives late from the compare.
  reg  [DEPTH*32-1:0] entries;
  reg  [DEPTH*32-1:0] entries_held;
  reg  [DEPTH*32-1:0] entries_popped;
  wire [3:0]          fill_less = fill - 4'd1;
  wire [3:0]          fill_more = fill + 4'd1;
  wire [DEPTH*32-1:0] entries_next = pop ? entries_popped : entries_held;
  integer slot;

  always @(*) begin
    entries_held = entries;
    entries_popped = {32'd0, entries[DEPTH*32-1:32]};
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      if (slot == {28'd0, fill} && push_records != 2'd0)
        entries_held[slot*32 +: 32] = push_low;
      else if (slot == {28'd0, fill_more} && push_records == 2'd2)
        entries_held[slot*32 +: 32] = push_high;
      if (slot == {28'd0, fill_less} && push_records != 2'd0)
        entries_popped[slot*32 +: 32] = push_low;
      else if (slot == {28'd0, fill} && push_records == 2'd2)
        entries_popped[slot*32 +: 32] = push_high;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entries <= {DEPTH*32{1'b0}};
    else
      entries <= entries_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 4'd0;
    else
      fill <= fill + {2'd0, push_records} - {3'd0, pop};
  end

  assign head = entries[31:0];
  assign head_valid = fill != 4'd0;

endmodule
