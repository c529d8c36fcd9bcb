// Unit testbench of pixel_in and front_end with the line buffer and tile memory macros.
`timescale 1ns/1ps
module front_end_tb;

  localparam MAX_PIXELS = 640 * 480;
  integer    frames = 9;
  integer    aborted = 0;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  integer      seed;
  integer      stall_percent;
  integer      gap_percent;

  always #4.1665 clk = ~clk;

  // DUT SIGNALS
  reg          s_pix_tvalid = 1'b0;      // driven at falling edges
  wire         s_pix_tready;
  reg  [31:0]  s_pix_tdata = 32'd0;
  reg          s_pix_tlast = 1'b0;
  reg          s_pix_tuser = 1'b0;
  reg          enable = 1'b0;
  reg  [9:0]   width = 10'd32;
  reg  [8:0]   height = 9'd8;
  reg  [7:0]   min_contrast = 8'd20;
  reg          frame_done = 1'b0;
  reg          frame_start = 1'b0;
  wire         px_valid;
  wire         px_ready;
  wire [7:0]   px_data;
  wire         px_first;
  wire         sof;
  wire         last_beat;
  wire         framing_error;
  wire         dropped_beat;
  wire         cls_valid;
  reg          cls_ready = 1'b0;
  wire [1:0]   cls;
  wire         cls_eol;
  wire         cls_last;

  wire         lb0_men;
  wire         lb0_wen;
  wire         lb0_ren;
  wire [8:0]   lb0_addr;
  wire [63:0]  lb0_din;
  wire [63:0]  lb0_bm;
  wire [63:0]  lb0_q;
  wire         lb1_men;
  wire         lb1_wen;
  wire         lb1_ren;
  wire [8:0]   lb1_addr;
  wire [63:0]  lb1_din;
  wire [63:0]  lb1_bm;
  wire [63:0]  lb1_q;
  wire         tile_rd_en;
  wire [8:0]   tile_rd_addr;
  wire [15:0]  tile_rd_q;
  wire         tile_wr_en;
  wire [8:0]   tile_wr_addr;
  wire [15:0]  tile_wr_data;

  pixel_in u_pixel_in (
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

  front_end u_front_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_data      (px_data),
    .px_first     (px_first),
    .width        (width),
    .height       (height),
    .min_contrast (min_contrast),
    .frame_start  (frame_start),
    .lb0_men      (lb0_men),
    .lb0_wen      (lb0_wen),
    .lb0_ren      (lb0_ren),
    .lb0_addr     (lb0_addr),
    .lb0_din      (lb0_din),
    .lb0_bm       (lb0_bm),
    .lb0_q        (lb0_q),
    .lb1_men      (lb1_men),
    .lb1_wen      (lb1_wen),
    .lb1_ren      (lb1_ren),
    .lb1_addr     (lb1_addr),
    .lb1_din      (lb1_din),
    .lb1_bm       (lb1_bm),
    .lb1_q        (lb1_q),
    .tile_rd_en   (tile_rd_en),
    .tile_rd_addr (tile_rd_addr),
    .tile_rd_q    (tile_rd_q),
    .tile_wr_en   (tile_wr_en),
    .tile_wr_addr (tile_wr_addr),
    .tile_wr_data (tile_wr_data),
    .cls_valid    (cls_valid),
    .cls_ready    (cls_ready),
    .cls          (cls),
    .cls_eol      (cls_eol),
    .cls_last     (cls_last)
  );

  sram_1p_512x64 u_lb0 (
    .clk  (clk),
    .men  (lb0_men),
    .wen  (lb0_wen),
    .ren  (lb0_ren),
    .addr (lb0_addr),
    .din  (lb0_din),
    .bm   (lb0_bm),
    .q    (lb0_q)
  );

  sram_1p_512x64 u_lb1 (
    .clk  (clk),
    .men  (lb1_men),
    .wen  (lb1_wen),
    .ren  (lb1_ren),
    .addr (lb1_addr),
    .din  (lb1_din),
    .bm   (lb1_bm),
    .q    (lb1_q)
  );

  sram_2p_512x16 u_tile (
    .clk     (clk),
    .rd_en   (tile_rd_en),
    .rd_addr (tile_rd_addr),
    .rd_q    (tile_rd_q),
    .wr_en   (tile_wr_en),
    .wr_addr (tile_wr_addr),
    .wr_data (tile_wr_data)
  );

  integer      cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE
  reg  [7:0]   image [0:MAX_PIXELS-1];
  reg  [1:0]   expected [0:MAX_PIXELS-1];
  reg  [7:0]   tile_min [0:160*120-1];
  reg  [7:0]   tile_max [0:160*120-1];
  integer      errors = 0;

  task make_image(input integer w, input integer h, input integer mode);
    integer x;
    integer y;
    integer base;
    integer spread;
    integer v;
    begin
      for (y = 0; y < h; y = y + 1) begin
        for (x = 0; x < w; x = x + 1) begin
          case (mode)
            0: v = $urandom % 256;
            1: begin
              base = ((x / 24) * 37 + (y / 20) * 91) % 256;
              spread = ((x / 24 + y / 20) % 3 == 0) ? 48 : 6;
              v = base + ($urandom % spread) - spread / 2;
            end
            2: v = ((x + y) % 16 < 8) ? 40 + ($urandom % 8) : 200 + ($urandom % 8);
            default: v = 120 + ($urandom % (1 + (x / 8 + y / 8) % 40));
          endcase
          if (v < 0) v = 0;
          if (v > 255) v = 255;
          image[y * w + x] = v[7:0];
        end
      end
    end
  endtask

  integer      skip_count;

  task make_reference(input integer w, input integer h, input integer contrast);
    integer tx;
    integer ty;
    integer i;
    integer j;
    integer x;
    integer y;
    integer mn;
    integer mx;
    integer v;
    begin
      skip_count = 0;
      for (ty = 0; ty < h / 4; ty = ty + 1) begin
        for (tx = 0; tx < w / 4; tx = tx + 1) begin
          mn = 255;
          mx = 0;
          for (j = 0; j < 4; j = j + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
              v = image[(4 * ty + j) * w + 4 * tx + i];
              if (v < mn) mn = v;
              if (v > mx) mx = v;
            end
          end
          tile_min[ty * 160 + tx] = mn[7:0];
          tile_max[ty * 160 + tx] = mx[7:0];
        end
      end
      for (y = 0; y < h; y = y + 1) begin
        for (x = 0; x < w; x = x + 1) begin
          mn = 255;
          mx = 0;
          for (j = -1; j <= 1; j = j + 1) begin
            for (i = -1; i <= 1; i = i + 1) begin
              tx = x / 4 + i;
              ty = y / 4 + j;
              if (tx >= 0 && tx < w / 4 && ty >= 0 && ty < h / 4) begin
                if (tile_min[ty * 160 + tx] < mn) mn = tile_min[ty * 160 + tx];
                if (tile_max[ty * 160 + tx] > mx) mx = tile_max[ty * 160 + tx];
              end
            end
          end
          v = image[y * w + x];
          if (mx - mn < contrast) skip_count = skip_count + 1;
          if (mx - mn < contrast) expected[y * w + x] = 2'd0;
          else if (v > mn + ((mx - mn) >> 1)) expected[y * w + x] = 2'd2;
          else expected[y * w + x] = 2'd1;
        end
      end
    end
  endtask

  // FRAME CONTROL
  // Stands in for the frame controller: frame_start follows sof, and
  // frame_done follows the last class.
  always @(posedge clk) begin
    frame_start <= sof;
  end

  // CLASS CHECK
  integer      class_index = 0;
  integer      frame_w = 32;
  integer      frame_h = 8;
  integer      last_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cls_ready <= ($urandom % 100) >= stall_percent;
    end
    if (rst_n && cls_valid && cls_ready) begin
      if (class_index >= frame_w * frame_h) begin
        $display("ERROR class beyond the frame at %0d", class_index);
        errors = errors + 1;
      end else begin
        if (cls !== expected[class_index]) begin
          if (errors < 20) begin
            $display("ERROR class at x %0d y %0d: got %0d expected %0d", class_index % frame_w, class_index / frame_w, cls, expected[class_index]);
          end
          errors = errors + 1;
        end
        if (cls_eol !== (class_index % frame_w == frame_w - 1)) begin
          if (errors < 20) $display("ERROR eol at %0d", class_index);
          errors = errors + 1;
        end
        if (cls_last !== (class_index == frame_w * frame_h - 1)) begin
          if (errors < 20) $display("ERROR last at %0d", class_index);
          errors = errors + 1;
        end
      end
      class_index = class_index + 1;
      if (cls_last) last_seen = last_seen + 1;
    end
  end

  // EVENT COUNTS
  integer      sof_count = 0;
  integer      last_beat_count = 0;
  integer      framing_count = 0;
  integer      dropped_count = 0;
  reg          frame_closed = 1'b0;

  always @(posedge clk) begin
    if (sof) sof_count = sof_count + 1;
    if (last_beat) last_beat_count = last_beat_count + 1;
    if (framing_error) framing_count = framing_count + 1;
    if (dropped_beat) dropped_count = dropped_count + 1;
    if (!rst_n && s_pix_tready) begin
      $display("ERROR s_pix_tready high in reset");
      errors = errors + 1;
    end
    if (frame_closed && s_pix_tready) begin
      $display("ERROR s_pix_tready high before frame_done");
      errors = errors + 1;
    end
    if (tile_rd_en && tile_wr_en && tile_rd_addr == tile_wr_addr) begin
      $display("ERROR tile memory read and write of address %0d in one cycle", tile_rd_addr);
      errors = errors + 1;
    end
    if (last_beat) frame_closed <= 1'b1;
    if (frame_done) frame_closed <= 1'b0;
  end

  // BEAT DRIVER
  // Called at a falling edge, where the registered ready is stable.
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

  integer      injected = 0;
  integer      beat_limit = MAX_PIXELS;

  task send_frame(input integer w, input integer h, input integer faults);
    integer b;
    integer x;
    integer y;
    integer base;
    reg          last;
    reg          user;
    integer      bad_beat;
    begin
      bad_beat = (faults != 0) ? 1 + ($urandom % (w * h / 4 - 1)) : -1;
      for (b = 0; b < w * h / 4 && b < beat_limit; b = b + 1) begin
        y = (4 * b) / w;
        x = (4 * b) % w;
        base = y * w + x;
        last = (x + 4 == w);
        user = (b == 0);
        if (b == bad_beat) begin
          if (faults == 1) last = ~last;
          else user = 1'b1;
          injected = injected + 1;
        end
        send_beat({image[base + 3], image[base + 2], image[base + 1], image[base]}, last, user);
      end
    end
  endtask

  task run_frame(input integer w, input integer h, input integer mode, input integer contrast, input integer faults);
    begin
      make_image(w, h, mode);
      make_reference(w, h, contrast);
      run_image(w, h, mode, contrast, faults);
    end
  endtask

  // Model case: image and classes from the reference model, also checked
  // against the testbench's own reference.
  reg  [15:0]  case_config [0:2];
  reg  [1:0]   model_class [0:MAX_PIXELS-1];
  reg  [8*256-1:0] case_name;

  task run_case;
    integer      w;
    integer      h;
    integer      i;
    integer      mismatches;
    begin
      $readmemh({case_name, ".cfg"}, case_config);
      w = case_config[0];
      h = case_config[1];
      $readmemh({case_name, ".img"}, image, 0, w * h - 1);
      $readmemh({case_name, ".cls"}, model_class, 0, w * h - 1);
      make_reference(w, h, case_config[2]);
      mismatches = 0;
      for (i = 0; i < w * h; i = i + 1) begin
        if (model_class[i] !== expected[i]) mismatches = mismatches + 1;
      end
      if (mismatches != 0) begin
        $display("ERROR testbench reference and model differ in %0d pixels", mismatches);
        errors = errors + 1;
      end
      for (i = 0; i < w * h; i = i + 1) begin
        expected[i] = model_class[i];
      end
      run_image(w, h, 9, case_config[2], 0);
    end
  endtask

  task run_image(input integer w, input integer h, input integer mode, input integer contrast, input integer faults);
    integer      start_cycle;
    begin
      @(posedge clk);
      width <= w[9:0];
      height <= h[8:0];
      min_contrast <= contrast[7:0];
      frame_w = w;
      frame_h = h;
      class_index = 0;
      start_cycle = cycle;
      @(negedge clk);
      send_frame(w, h, faults);
      while (class_index < w * h) @(posedge clk);
      repeat ($urandom % 20) @(posedge clk);
      frame_done <= 1'b1;
      @(posedge clk);
      frame_done <= 1'b0;
      $display("frame %0dx%0d mode %0d contrast %0d: %0d skip pixels, %0d cycles, errors %0d", w, h, mode, contrast, skip_count, cycle - start_cycle, errors);
    end
  endtask


  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 4000000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // SEQUENCE
  integer      expected_dropped;
  integer      b;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    b = $urandom(seed);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    enable <= 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);

    // beats before a frame and a frame while disabled are dropped
    expected_dropped = 0;
    for (b = 0; b < 5; b = b + 1) begin
      send_beat($urandom, b == 4, 1'b0);
      expected_dropped = expected_dropped + 1;
    end
    enable = 1'b0;
    make_image(32, 8, 0);
    send_frame(32, 8, 0);
    expected_dropped = expected_dropped + 64;
    enable = 1'b1;

    run_frame(32, 8, 0, 20, 0);

    // a clk_core reset in the middle of a frame
    make_image(160, 120, 0);
    make_reference(160, 120, 20);
    width = 10'd160;
    height = 9'd120;
    frame_w = 160;
    frame_h = 120;
    class_index = 0;
    beat_limit = 2000 + ($urandom % 100);
    send_frame(160, 120, 0);
    beat_limit = MAX_PIXELS;
    repeat ($urandom % 50) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    aborted = 1;
    $display("reset after %0d classes of a 160x120 frame", class_index);

    if ($value$plusargs("case=%s", case_name)) begin
      run_case;
      frames = 2;
    end else begin
    run_frame(160, 120, 1, 20, 1);
    run_frame(32, 8, 2, 0, 0);
    run_frame(48, 12, 3, 20, 2);
    run_frame(64, 16, 1, 255, 0);
    run_frame(32, 480, 1, 10, 0);
    run_frame(640, 8, 1, 20, 0);
    run_frame(640, 480, 1, 20, 1);
    run_frame(96, 36, 0, 128, 0);
    end

    repeat (10) @(posedge clk);
    if (sof_count != frames + aborted) begin
      $display("ERROR sof count %0d", sof_count);
      errors = errors + 1;
    end
    if (last_beat_count != frames) begin
      $display("ERROR last_beat count %0d", last_beat_count);
      errors = errors + 1;
    end
    if (last_seen != frames) begin
      $display("ERROR cls_last count %0d", last_seen);
      errors = errors + 1;
    end
    if (framing_count != injected) begin
      $display("ERROR framing_error count %0d, injected %0d", framing_count, injected);
      errors = errors + 1;
    end
    if (dropped_count != expected_dropped) begin
      $display("ERROR dropped_beat count %0d, expected %0d", dropped_count, expected_dropped);
      errors = errors + 1;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
