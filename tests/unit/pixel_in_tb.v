// Unit testbench of pixel_in: pixel order, back-pressure, framing events and reset in mid-frame.
`timescale 1ns/1ps
module pixel_in_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  integer      seed;
  integer      errors = 0;
  integer      cycle = 0;

  always #4.1665 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  reg          s_pix_tvalid = 1'b0;     // driven at falling edges
  wire         s_pix_tready;
  reg  [31:0]  s_pix_tdata = 32'd0;
  reg          s_pix_tlast = 1'b0;
  reg          s_pix_tuser = 1'b0;
  reg          enable = 1'b1;
  reg  [9:0]   width = 10'd32;
  reg  [8:0]   height = 9'd8;
  reg          frame_done = 1'b0;
  wire         px_valid;
  reg          px_ready = 1'b0;
  wire [7:0]   px_data;
  wire         px_first;
  wire         sof;
  wire         last_beat;
  wire         framing_error;
  wire         dropped_beat;

  pixel_in dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tlast   (s_pix_tlast),
    .s_pix_tuser   (s_pix_tuser),
    .enable        (enable),
    .width         (width),
    .height        (height),
    .frame_done    (frame_done),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_first      (px_first),
    .sof           (sof),
    .last_beat     (last_beat),
    .framing_error (framing_error),
    .dropped_beat  (dropped_beat)
  );

  // PIXEL CHECK
  // Pixel n of a frame carries the value n mod 251 plus a frame offset.
  integer      ready_percent;
  integer      pixel_index = 0;
  integer      frame_offset = 0;
  integer      expected_value;

  always @(posedge clk) begin
    px_ready <= ($urandom % 100) < ready_percent;
    if (rst_n && px_valid && px_ready) begin
      expected_value = (pixel_index + frame_offset) % 251;
      if (px_data !== expected_value[7:0] || px_first !== (pixel_index == 0)) begin
        if (errors < 20) $display("ERROR pixel %0d: got %0d first %b", pixel_index, px_data, px_first);
        errors = errors + 1;
      end
      pixel_index = pixel_index + 1;
    end
  end

  // EVENTS AND READY
  integer      sof_count = 0;
  integer      last_count = 0;
  integer      framing_count = 0;
  integer      dropped_count = 0;
  reg          closed = 1'b0;

  always @(posedge clk) begin
    if (sof) sof_count = sof_count + 1;
    if (last_beat) last_count = last_count + 1;
    if (framing_error) framing_count = framing_count + 1;
    if (dropped_beat) dropped_count = dropped_count + 1;
    if (!rst_n && (s_pix_tready || px_valid)) begin
      $display("ERROR ready or valid high in reset");
      errors = errors + 1;
    end
    if (closed && s_pix_tready) begin
      $display("ERROR s_pix_tready high between the last beat and frame_done");
      errors = errors + 1;
    end
    if (last_beat) closed <= 1'b1;
    if (frame_done || !rst_n) closed <= 1'b0;
  end

  // BEAT DRIVER
  integer      gap_percent;

  task send_beat(input [31:0] data, input last, input user);
    begin
      s_pix_tdata = data;
      s_pix_tlast = last;
      s_pix_tuser = user;
      s_pix_tvalid = 1'b1;
      while (!s_pix_tready) @(negedge clk);
      @(negedge clk);
      s_pix_tvalid = 1'b0;
      while (($urandom % 100) < gap_percent) @(negedge clk);
    end
  endtask

  function [7:0] value(input integer n);
    begin
      value = (n + frame_offset) % 251;
    end
  endfunction

  // Sends beats first .. first+count-1 of a w x h frame, with framing faults
  // on the beats listed by bad_last and bad_user (-1 for none).
  task send_beats(input integer w, input integer h, input integer first, input integer count, input integer bad_last, input integer bad_user);
    integer      b;
    integer      n;
    reg          last;
    reg          user;
    begin
      for (b = first; b < first + count; b = b + 1) begin
        n = 4 * b;
        last = ((n % w) + 4 == w);
        user = (b == 0);
        if (b == bad_last) last = ~last;
        if (b == bad_user) user = 1'b1;
        send_beat({value(n + 3), value(n + 2), value(n + 1), value(n)}, last, user);
      end
    end
  endtask

  task finish_frame(input integer pixels);
    begin
      while (pixel_index < pixels) @(negedge clk);
      repeat ($urandom % 12) @(negedge clk);
      frame_done = 1'b1;
      @(negedge clk);
      frame_done = 1'b0;
      pixel_index = 0;
      frame_offset = frame_offset + 17;
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 2000000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  integer      b;
  integer      expect_sof;
  integer      expect_framing;
  integer      expect_dropped;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    b = $urandom(seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // dropped beats and a disabled frame
    send_beat(32'h1, 1'b0, 1'b0);
    send_beat(32'h2, 1'b1, 1'b0);
    enable = 1'b0;
    send_beat(32'h3, 1'b0, 1'b1);
    enable = 1'b1;
    expect_dropped = 3;

    // clean frames
    width = 10'd32;
    height = 9'd8;
    send_beats(32, 8, 0, 64, -1, -1);
    finish_frame(256);
    width = 10'd640;
    height = 9'd12;
    send_beats(640, 12, 0, 1920, -1, -1);
    finish_frame(7680);

    // framing faults: tlast early, tlast missing, tuser repeated
    width = 10'd48;
    height = 9'd8;
    send_beats(48, 8, 0, 96, 5, 40);
    finish_frame(384);
    send_beats(48, 8, 0, 96, 11, -1);
    finish_frame(384);
    expect_framing = 3;

    // reset in mid-frame, then a whole frame
    width = 10'd32;
    height = 9'd8;
    send_beats(32, 8, 0, 20, -1, -1);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    pixel_index = 0;
    @(negedge clk);
    send_beats(32, 8, 0, 64, -1, -1);
    finish_frame(256);
    expect_sof = 6;

    repeat (10) @(negedge clk);
    if (sof_count != expect_sof) begin
      $display("ERROR sof count %0d, expected %0d", sof_count, expect_sof);
      errors = errors + 1;
    end
    if (last_count != expect_sof - 1) begin
      $display("ERROR last_beat count %0d, expected %0d", last_count, expect_sof - 1);
      errors = errors + 1;
    end
    if (framing_count != expect_framing) begin
      $display("ERROR framing_error count %0d, expected %0d", framing_count, expect_framing);
      errors = errors + 1;
    end
    if (dropped_count != expect_dropped) begin
      $display("ERROR dropped_beat count %0d, expected %0d", dropped_count, expect_dropped);
      errors = errors + 1;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
