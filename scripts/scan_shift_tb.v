// Scan shift of every chain of the netlist in parallel, checked bit by bit at its length.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PATTERN = 512;      // bits checked on the longest chain
  localparam integer MAX_CYCLES = 16384;
  localparam HALF_PERIOD = 20;           // 25 MHz scan clock

  reg scan_clock;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg stimulus [0:CHAINS*MAX_CYCLES-1];
  reg response [0:CHAINS*MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  reg [31:0] state;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer errors;
  integer first_error;
  integer delay;
  integer found;
  integer value;
  integer mismatch;
  integer failures;

  // DESIGN IN SHIFT MODE
  labasa_qx dut (
    .clk_core       (scan_clock),
    .clk_cfg        (scan_clock),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_pix_tvalid   (1'b0),
    .s_pix_tdata    (32'b0),
    .s_pix_tlast    (1'b0),
    .s_pix_tuser    (1'b0),
    .s_pix_tready   (),
    .m_quad_tready  (1'b0),
    .m_quad_tvalid  (),
    .m_quad_tdata   (),
    .m_quad_tlast   (),
    .m_quad_tuser   (),
    .s_axil_awaddr  (12'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'b0),
    .s_axil_wstrb   (4'b0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            ()
  );

  initial begin
    // CHAIN LENGTHS
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    value = 0;
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("length6=%d", value)) length[6] = value;
    if ($value$plusargs("length7=%d", value)) length[7] = value;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1 || length[chain] + PATTERN > MAX_CYCLES) begin
        $display("FAIL scan shift: chain %0d has no usable length (%0d)", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN;

    // PATTERNS
    // Every chain gets its own sequence, so that swapped or joined chains fail too.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[chain * MAX_CYCLES + cycle] = state[0];
      end
    end

    // SHIFT
    // scan_out is sampled at the end of each cycle, just ahead of the rising edge.
    scan_clock = 1'b0;
    scan_in = {CHAINS{1'b0}};
    #HALF_PERIOD;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        response[chain * MAX_CYCLES + cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain * MAX_CYCLES + cycle];
      end
      #HALF_PERIOD scan_clock = 1'b1;
      #HALF_PERIOD scan_clock = 1'b0;
    end

    // CHECK
    // A bit driven in cycle c must leave in cycle c + length.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      first_error = -1;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (response[chain * MAX_CYCLES + cycle] !== stimulus[chain * MAX_CYCLES + cycle - length[chain]]) begin
          errors = errors + 1;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("pass: chain %0d shifts %0d bits through %0d flops", chain, cycles - length[chain], length[chain]);
      end else begin
        failures = failures + 1;
        found = -1;
        for (delay = 1; delay + PATTERN / 2 <= cycles && found < 0; delay = delay + 1) begin
          mismatch = 0;
          for (cycle = delay; cycle < cycles && mismatch == 0; cycle = cycle + 1) begin
            if (response[chain * MAX_CYCLES + cycle] !== stimulus[chain * MAX_CYCLES + cycle - delay]) begin
              mismatch = 1;
            end
          end
          if (mismatch == 0) begin
            found = delay;
          end
        end
        $display("FAIL: chain %0d expected %0d flops, %0d of %0d bits wrong from cycle %0d, pattern seen after %0d cycles (-1: never)",
                 chain, length[chain], errors, cycles - length[chain], first_error, found);
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
