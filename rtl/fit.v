// Fit unit: cluster loop, gather, centroid, angle sort and the geometry engine.
module fit #(
  parameter PRESORT_RUN = 8
) (
  input  wire         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire         rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  wire         clu_valid,
  output reg          clu_ready,
  input  wire [10:0]  clu_head,
  input  wire [11:0]  clu_count,
  input  wire         clu_done,
  input  wire [10:0]  min_points,
  input  wire [9:0]   width,
  input  wire [8:0]   height,
  input  wire         frame_start,

  output wire         ps0_men,
  output wire         ps0_wen,
  output wire         ps0_ren,
  output wire [8:0]   ps0_addr,
  output wire [63:0]  ps0_din,
  output wire [63:0]  ps0_bm,
  input  wire [63:0]  ps0_q,
  output wire         ps1_men,
  output wire         ps1_wen,
  output wire         ps1_ren,
  output wire [8:0]   ps1_addr,
  output wire [63:0]  ps1_din,
  output wire [63:0]  ps1_bm,
  input  wire [63:0]  ps1_q,

  output wire         sp0_men,
  output wire         sp0_wen,
  output wire         sp0_ren,
  output wire [8:0]   sp0_addr,
  output wire [63:0]  sp0_din,
  output wire [63:0]  sp0_bm,
  input  wire [63:0]  sp0_q,
  output wire         sp1_men,
  output wire         sp1_wen,
  output wire         sp1_ren,
  output wire [8:0]   sp1_addr,
  output wire [63:0]  sp1_din,
  output wire [63:0]  sp1_bm,
  input  wire [63:0]  sp1_q,

  output reg          quad_valid,
  input  wire         quad_ready,
  output reg  [127:0] quad_corners,

  output reg          fit_done,
  output reg  [15:0]  quads,
  output reg  [15:0]  small_skipped,
  output reg  [15:0]  big_skipped,
  output reg  [15:0]  rejected
);

  localparam [2:0] ST_IDLE     = 3'd0;
  localparam [2:0] ST_CHECK    = 3'd1;
  localparam [2:0] ST_GATHER   = 3'd2;
  localparam [2:0] ST_CENTROID = 3'd3;
  localparam [2:0] ST_PRESORT  = 3'd4;
  localparam [2:0] ST_MERGE    = 3'd5;
  localparam [2:0] ST_GEOM     = 3'd6;
  localparam [2:0] ST_QUAD     = 3'd7;

  // CLUSTER LOOP
  reg  [2:0]  state;
  reg  [10:0] head;
  reg  [11:0] count;
  reg  [10:0] cx;
  reg  [9:0]  cy;
  reg         sorted_in_sp1;
  reg         gather_start;
  reg         centroid_start;
  reg         presort_start;
  reg         merge_start;
  reg         geom_start;
  reg         small_event;
  reg         big_event;
  reg         reject_event;
  reg         quad_event;

  wire        gather_done;
  wire [21:0] sum_x;
  wire [21:0] sum_y;
  wire        cx_done;
  wire        cy_done;
  wire [10:0] cx_quotient;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [10:0] cy_quotient;          // bit 10 is zero, Y sums stay below n * 1024
  /* verilator lint_on UNUSEDSIGNAL */
  wire        presort_done;
  wire        merge_done;
  wire        merge_in_sp1;
  wire        geom_done;
  wire        geom_accept;
  wire [127:0] geom_corners;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      clu_ready <= 1'b0;
      head <= 11'd0;
      count <= 12'd0;
      cx <= 11'd0;
      cy <= 10'd0;
      sorted_in_sp1 <= 1'b0;
      gather_start <= 1'b0;
      centroid_start <= 1'b0;
      presort_start <= 1'b0;
      merge_start <= 1'b0;
      geom_start <= 1'b0;
      small_event <= 1'b0;
      big_event <= 1'b0;
      reject_event <= 1'b0;
      quad_event <= 1'b0;
      quad_valid <= 1'b0;
      quad_corners <= 128'd0;
    end else begin
      gather_start <= 1'b0;
      centroid_start <= 1'b0;
      presort_start <= 1'b0;
      merge_start <= 1'b0;
      geom_start <= 1'b0;
      small_event <= 1'b0;
      big_event <= 1'b0;
      reject_event <= 1'b0;
      quad_event <= 1'b0;
      case (state)
        ST_IDLE: begin
          clu_ready <= 1'b1;
          if (clu_valid && clu_ready) begin
            clu_ready <= 1'b0;
            head <= clu_head;
            count <= clu_count;
            state <= ST_CHECK;
          end
        end
        // An empty list never arrives, and is skipped as small to keep the divider away from zero.
        ST_CHECK: begin
          if (count == 12'd0 || count < {1'b0, min_points}) begin
            small_event <= 1'b1;
            state <= ST_IDLE;
          end else if (count > 12'd1024) begin
            big_event <= 1'b1;
            state <= ST_IDLE;
          end else begin
            gather_start <= 1'b1;
            state <= ST_GATHER;
          end
        end
        ST_GATHER: begin
          if (gather_done) begin
            centroid_start <= 1'b1;
            state <= ST_CENTROID;
          end
        end
        ST_CENTROID: begin
          if (cx_done && cy_done) begin
            cx <= cx_quotient;
            cy <= cy_quotient[9:0];
            presort_start <= 1'b1;
            state <= ST_PRESORT;
          end
        end
        ST_PRESORT: begin
          if (presort_done) begin
            merge_start <= 1'b1;
            state <= ST_MERGE;
          end
        end
        ST_MERGE: begin
          if (merge_done) begin
            sorted_in_sp1 <= merge_in_sp1;
            geom_start <= 1'b1;
            state <= ST_GEOM;
          end
        end
        ST_GEOM: begin
          if (geom_done) begin
            if (geom_accept) begin
              quad_valid <= 1'b1;
              quad_corners <= geom_corners;
              state <= ST_QUAD;
            end else begin
              reject_event <= 1'b1;
              state <= ST_IDLE;
            end
          end
        end
        default: begin
          if (quad_ready) begin
            quad_valid <= 1'b0;
            quad_event <= 1'b1;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // COUNTERS
  // These are read from clk_cfg, so they take a synchronous reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
      quads <= 16'd0;
      small_skipped <= 16'd0;
      big_skipped <= 16'd0;
      rejected <= 16'd0;
    end else if (frame_start) begin
      fit_done <= 1'b0;
      quads <= 16'd0;
      small_skipped <= 16'd0;
      big_skipped <= 16'd0;
      rejected <= 16'd0;
    end else begin
      if (clu_done && state == ST_IDLE && !clu_valid)
        fit_done <= 1'b1;
      if (quad_event && quads != 16'hFFFF)
        quads <= quads + 16'd1;
      if (small_event && small_skipped != 16'hFFFF)
        small_skipped <= small_skipped + 16'd1;
      if (big_event && big_skipped != 16'hFFFF)
        big_skipped <= big_skipped + 16'd1;
      if (reject_event && rejected != 16'hFFFF)
        rejected <= rejected + 16'd1;
    end
  end

  // GATHER
  wire        gather_ps0_men;
  wire        gather_ps1_men;
  wire [8:0]  gather_ps_addr;
  wire        gather_sp_men;
  wire [8:0]  gather_sp_addr;
  wire [63:0] gather_sp_din;
  wire [63:0] gather_sp_bm;

  fit_gather u_gather (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (gather_start),
    .head    (head),
    .count   (count[10:0]),
    .ps0_men (gather_ps0_men),
    .ps1_men (gather_ps1_men),
    .ps_addr (gather_ps_addr),
    .ps0_q   (ps0_q),
    .ps1_q   (ps1_q),
    .sp_men  (gather_sp_men),
    .sp_addr (gather_sp_addr),
    .sp_din  (gather_sp_din),
    .sp_bm   (gather_sp_bm),
    .done    (gather_done),
    .sum_x   (sum_x),
    .sum_y   (sum_y)
  );

  assign ps0_men = gather_ps0_men;
  assign ps0_ren = gather_ps0_men;
  assign ps0_wen = 1'b0;
  assign ps0_addr = gather_ps_addr;
  assign ps0_din = 64'd0;
  assign ps0_bm = 64'd0;
  assign ps1_men = gather_ps1_men;
  assign ps1_ren = gather_ps1_men;
  assign ps1_wen = 1'b0;
  assign ps1_addr = gather_ps_addr;
  assign ps1_din = 64'd0;
  assign ps1_bm = 64'd0;

  // CENTROID
  fit_divider u_divide_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (centroid_start),
    .dividend (sum_x),
    .divisor  (count[10:0]),
    .done     (cx_done),
    .quotient (cx_quotient)
  );

  fit_divider u_divide_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (centroid_start),
    .dividend (sum_y),
    .divisor  (count[10:0]),
    .done     (cy_done),
    .quotient (cy_quotient)
  );

  // PRESORT
  wire        presort_rd_men;
  wire [8:0]  presort_rd_addr;
  wire        presort_wr_men;
  wire [8:0]  presort_wr_addr;
  wire [63:0] presort_wr_din;

  fit_presort #(
    .RUN (PRESORT_RUN)
  ) u_presort (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (presort_start),
    .count   (count[10:0]),
    .cx      (cx),
    .cy      (cy),
    .rd_men  (presort_rd_men),
    .rd_addr (presort_rd_addr),
    .rd_q    (sp0_q),
    .wr_men  (presort_wr_men),
    .wr_addr (presort_wr_addr),
    .wr_din  (presort_wr_din),
    .done    (presort_done)
  );

  // MERGE
  wire        merge_sp0_men;
  wire        merge_sp0_wen;
  wire [8:0]  merge_sp0_addr;
  wire [63:0] merge_sp0_din;
  wire [63:0] merge_sp0_bm;
  wire        merge_sp1_men;
  wire        merge_sp1_wen;
  wire [8:0]  merge_sp1_addr;
  wire [63:0] merge_sp1_din;
  wire [63:0] merge_sp1_bm;

  fit_merge #(
    .RUN (PRESORT_RUN)
  ) u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (merge_start),
    .count         (count[10:0]),
    .sp0_men       (merge_sp0_men),
    .sp0_wen       (merge_sp0_wen),
    .sp0_addr      (merge_sp0_addr),
    .sp0_din       (merge_sp0_din),
    .sp0_bm        (merge_sp0_bm),
    .sp0_q         (sp0_q),
    .sp1_men       (merge_sp1_men),
    .sp1_wen       (merge_sp1_wen),
    .sp1_addr      (merge_sp1_addr),
    .sp1_din       (merge_sp1_din),
    .sp1_bm        (merge_sp1_bm),
    .sp1_q         (sp1_q),
    .done          (merge_done),
    .sorted_in_sp1 (merge_in_sp1)
  );

  // GEOMETRY
  wire        geom_men;
  wire [8:0]  geom_addr;
  reg         geom_owns;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      geom_owns <= 1'b0;
    else
      geom_owns <= state == ST_GEOM || (state == ST_MERGE && merge_done);
  end

  fit_geom u_geom (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (geom_start),
    .n             (count[10:0]),
    .cx            (cx),
    .cy            (cy),
    .sorted_in_sp1 (sorted_in_sp1),
    .width         (width),
    .height        (height),
    .sp_men        (geom_men),
    .sp_addr       (geom_addr),
    .sp_q          (sorted_in_sp1 ? sp1_q : sp0_q),
    .done          (geom_done),
    .accept        (geom_accept),
    .corners       (geom_corners)
  );

  // SORT MEMORY PORTS
  // Every source drives zeros while idle, so the ports are a plain OR.
  wire        geom_sp0 = geom_owns & ~sorted_in_sp1 & geom_men;
  wire        geom_sp1 = geom_owns & sorted_in_sp1 & geom_men;

  wire        merge_sp0_ren = merge_sp0_men & ~merge_sp0_wen;
  wire        merge_sp1_ren = merge_sp1_men & ~merge_sp1_wen;

  assign sp0_men = gather_sp_men | presort_rd_men | merge_sp0_men | geom_sp0;
  assign sp0_wen = gather_sp_men | merge_sp0_wen;
  assign sp0_ren = presort_rd_men | merge_sp0_ren | geom_sp0;
  assign sp0_addr = ({9{gather_sp_men}} & gather_sp_addr)
                  | ({9{presort_rd_men}} & presort_rd_addr)
                  | ({9{merge_sp0_men}} & merge_sp0_addr)
                  | ({9{geom_sp0}} & geom_addr);
  assign sp0_din = ({64{gather_sp_men}} & gather_sp_din) | ({64{merge_sp0_wen}} & merge_sp0_din);
  assign sp0_bm = gather_sp_bm | merge_sp0_bm;

  assign sp1_men = presort_wr_men | merge_sp1_men | geom_sp1;
  assign sp1_wen = presort_wr_men | merge_sp1_wen;
  assign sp1_ren = merge_sp1_ren | geom_sp1;
  assign sp1_addr = ({9{presort_wr_men}} & presort_wr_addr)
                  | ({9{merge_sp1_men}} & merge_sp1_addr)
                  | ({9{geom_sp1}} & geom_addr);
  assign sp1_din = ({64{presort_wr_men}} & presort_wr_din) | ({64{merge_sp1_wen}} & merge_sp1_din);
  assign sp1_bm = {64{presort_wr_men}} | merge_sp1_bm;

endmodule
