// Quad stream master that sends each quad as two beats and closes frames with end-of-frame beats.
module quad_out (
  input  wire         clk,
  input  wire         rst_n,

  // quads from the fit
  input  wire         quad_valid,
  output reg          quad_ready,
  input  wire [127:0] quad_corners,

  // end-of-frame beats from frame control
  input  wire         eof_valid,
  output reg          eof_ready,
  input  wire [63:0]  eof_data,

  // AXI4-Stream master
  output reg          m_quad_tvalid,
  input  wire         m_quad_tready,
  output reg  [63:0]  m_quad_tdata,
  output reg          m_quad_tlast,
  output reg          m_quad_tuser,
  output reg          eof_taken          // the frame's end-of-frame beat left the port
);

  localparam [63:0] ABORT_BEAT = 64'h0000_0000_0001_0000;

  reg         abort_pending;       // aborted end-of-frame beat still to send
  reg         second_valid;
  reg  [63:0] second_data;         // corners 2 and 3 of the quad on the port
  reg         eof_on_port;         // the port holds a frame's end-of-frame beat

  wire        quad_accept = quad_valid & quad_ready;
  wire        eof_accept = eof_valid & eof_ready;
  wire        beat_taken = m_quad_tvalid & m_quad_tready;
  wire        port_free_next = ~m_quad_tvalid | (beat_taken & ~second_valid);

  // OUTPUT REGISTER AND SECOND BEAT
  // Quads and end-of-frame beats never overlap: frame control raises
  // eof_valid only after the fit has handed over its last quad, so one
  // shared ready is enough.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
      m_quad_tvalid <= 1'b0;
      m_quad_tdata <= 64'd0;
      m_quad_tlast <= 1'b0;
      m_quad_tuser <= 1'b0;
      second_valid <= 1'b0;
      second_data <= 64'd0;
    end else if (abort_pending) begin
      abort_pending <= 1'b0;
      m_quad_tvalid <= 1'b1;
      m_quad_tdata <= ABORT_BEAT;
      m_quad_tlast <= 1'b1;
      m_quad_tuser <= 1'b1;
    end else if (quad_accept) begin
      m_quad_tvalid <= 1'b1;
      m_quad_tdata <= quad_corners[63:0];
      m_quad_tlast <= 1'b0;
      m_quad_tuser <= 1'b0;
      second_valid <= 1'b1;
      second_data <= quad_corners[127:64];
    end else if (eof_accept) begin
      m_quad_tvalid <= 1'b1;
      m_quad_tdata <= eof_data;
      m_quad_tlast <= 1'b1;
      m_quad_tuser <= 1'b1;
    end else if (beat_taken) begin
      if (second_valid) begin
        m_quad_tdata <= second_data;
        m_quad_tlast <= 1'b1;
        second_valid <= 1'b0;
      end else begin
        m_quad_tvalid <= 1'b0;
      end
    end
  end

  // END OF FRAME TAKEN
  // The aborted beat after a reset is not a frame's end, so it is not flagged.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_on_port <= 1'b0;
      eof_taken <= 1'b0;
    end else begin
      eof_taken <= eof_on_port & beat_taken;
      if (eof_accept) begin
        eof_on_port <= 1'b1;
      end else if (beat_taken) begin
        eof_on_port <= 1'b0;
      end
    end
  end

  // READY
  // Ready is registered and raised only when the port is empty in the next
  // cycle, so an accepted item never waits behind another one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      eof_ready <= 1'b0;
    end else begin
      quad_ready <= ~abort_pending & ~quad_accept & ~eof_accept & port_free_next;
      eof_ready <= ~abort_pending & ~quad_accept & ~eof_accept & port_free_next;
    end
  end

endmodule
