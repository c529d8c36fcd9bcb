// AprilTag quad extractor top level with the memories, clock gates and reset synchronizers.
module labasa_qx #(
  parameter PRESORT_RUN = 4
) (
  input  wire        clk_core,
  input  wire        clk_cfg,
  input  wire        rst_core_n,
  input  wire        rst_cfg_n,

  // pixel stream
  input  wire        s_pix_tvalid,
  output wire        s_pix_tready,
  input  wire [31:0] s_pix_tdata,
  input  wire        s_pix_tlast,
  input  wire        s_pix_tuser,

  // quad stream
  output wire        m_quad_tvalid,
  input  wire        m_quad_tready,
  output wire [63:0] m_quad_tdata,
  output wire        m_quad_tlast,
  output wire        m_quad_tuser,

  // register port
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire        irq,

  // scan
  input  wire        scan_en,
  input  wire        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // RESETS AND CLOCKS
  wire        rst_core_sync_n;
  wire        rst_cfg_sync_n;
  wire        clk_fe;
  wire        clk_fit;

  // configuration and frame control
  wire        cfg_enable;
  wire [9:0]  cfg_width;
  wire [8:0]  cfg_height;
  wire [7:0]  cfg_min_contrast;
  wire [10:0] cfg_min_points;
  wire        clr_frame_done;
  wire        clr_frame_error;
  wire        enable;
  wire [9:0]  width;
  wire [8:0]  height;
  wire [7:0]  min_contrast;
  wire [10:0] min_points;
  wire        frame_start;
  wire        frame_done;
  wire        frame_active;
  wire        eof_valid;
  wire        eof_ready;
  wire        eof_taken;
  wire [63:0] eof_data;
  wire        busy;
  wire [5:0]  last_flags;
  wire [31:0] frame_count;
  wire [31:0] frame_cycles;
  wire [31:0] dropped_beats;
  wire [1:0]  irq_status;
  wire [15:0] quads_total;

  // pixel input events and stream
  wire        sof;
  wire        last_beat;
  wire        framing_error;
  wire        dropped_beat;
  wire        px_valid;
  wire        px_ready;
  wire [7:0]  px_data;
  wire        px_first;

  // class stream
  wire        cls_valid;
  wire        cls_ready;
  wire [1:0]  cls;
  wire        cls_eol;
  wire        cls_last;

  // labeling
  wire        mrg_valid;
  wire        mrg_ready;
  wire [10:0] mrg_a;
  wire [10:0] mrg_b;
  wire        alloc_valid;
  wire [10:0] alloc_label;
  wire        pair_valid;
  wire        pair_ready;
  wire [10:0] pair_kb;
  wire [10:0] pair_kw;
  wire [10:0] pair_x;
  wire [9:0]  pair_y;
  wire        lab_done;
  wire [11:0] lab_count;
  wire [15:0] label_drops;
  wire        root_req_valid;
  wire        root_req_ready;
  wire [10:0] root_req_label;
  wire        root_rsp_valid;
  wire [10:0] root_rsp_root;
  wire        roots_ready;

  // boundary
  wire        bnd_owns_lb;
  wire        fit_phase;
  wire        clu_valid;
  wire        clu_ready;
  wire [10:0] clu_head;
  wire [11:0] clu_count;
  wire        clu_done;
  wire [10:0] clusters_used;
  wire [11:0] points_used;
  wire [15:0] slot_drops;
  wire [15:0] point_drops;

  // fit
  wire        quad_valid;
  wire        quad_ready;
  wire [127:0] quad_corners;
  wire        fit_done;
  wire [15:0] quads;
  wire [15:0] small_skipped;
  wire [15:0] big_skipped;
  wire [15:0] rejected;

  // MEMORY PORTS
  wire        lb0_men;
  wire        lb0_wen;
  wire        lb0_ren;
  wire [8:0]  lb0_addr;
  wire [63:0] lb0_din;
  wire [63:0] lb0_bm;
  wire [63:0] lb0_q;
  wire        lb1_men;
  wire        lb1_wen;
  wire        lb1_ren;
  wire [8:0]  lb1_addr;
  wire [63:0] lb1_din;
  wire [63:0] lb1_bm;
  wire [63:0] lb1_q;
  wire        ct0_men;
  wire        ct0_wen;
  wire        ct0_ren;
  wire [8:0]  ct0_addr;
  wire [63:0] ct0_din;
  wire [63:0] ct0_bm;
  wire [63:0] ct0_q;
  wire        ct1_men;
  wire        ct1_wen;
  wire        ct1_ren;
  wire [8:0]  ct1_addr;
  wire [63:0] ct1_din;
  wire [63:0] ct1_bm;
  wire [63:0] ct1_q;
  wire        ps0_men;
  wire        ps0_wen;
  wire        ps0_ren;
  wire [8:0]  ps0_addr;
  wire [63:0] ps0_din;
  wire [63:0] ps0_bm;
  wire [63:0] ps0_q;
  wire        ps1_men;
  wire        ps1_wen;
  wire        ps1_ren;
  wire [8:0]  ps1_addr;
  wire [63:0] ps1_din;
  wire [63:0] ps1_bm;
  wire [63:0] ps1_q;
  wire        sp0_men;
  wire        sp0_wen;
  wire        sp0_ren;
  wire [8:0]  sp0_addr;
  wire [63:0] sp0_din;
  wire [63:0] sp0_bm;
  wire [63:0] sp0_q;
  wire        sp1_men;
  wire        sp1_wen;
  wire        sp1_ren;
  wire [8:0]  sp1_addr;
  wire [63:0] sp1_din;
  wire [63:0] sp1_bm;
  wire [63:0] sp1_q;
  wire        fe_lb0_men;
  wire        fe_lb0_wen;
  wire        fe_lb0_ren;
  wire [8:0]  fe_lb0_addr;
  wire [63:0] fe_lb0_din;
  wire [63:0] fe_lb0_bm;
  wire        fe_lb1_men;
  wire        fe_lb1_wen;
  wire        fe_lb1_ren;
  wire [8:0]  fe_lb1_addr;
  wire [63:0] fe_lb1_din;
  wire [63:0] fe_lb1_bm;
  wire        bnd_lb0_men;
  wire        bnd_lb0_wen;
  wire        bnd_lb0_ren;
  wire [8:0]  bnd_lb0_addr;
  wire [63:0] bnd_lb0_din;
  wire [63:0] bnd_lb0_bm;
  wire        bnd_lb1_men;
  wire        bnd_lb1_wen;
  wire        bnd_lb1_ren;
  wire [8:0]  bnd_lb1_addr;
  wire [63:0] bnd_lb1_din;
  wire [63:0] bnd_lb1_bm;
  wire        bnd_ps0_men;
  wire        bnd_ps0_wen;
  wire        bnd_ps0_ren;
  wire [8:0]  bnd_ps0_addr;
  wire [63:0] bnd_ps0_din;
  wire [63:0] bnd_ps0_bm;
  wire        bnd_ps1_men;
  wire        bnd_ps1_wen;
  wire        bnd_ps1_ren;
  wire [8:0]  bnd_ps1_addr;
  wire [63:0] bnd_ps1_din;
  wire [63:0] bnd_ps1_bm;
  wire        fit_ps0_men;
  wire        fit_ps0_wen;
  wire        fit_ps0_ren;
  wire [8:0]  fit_ps0_addr;
  wire        fit_ps1_men;
  wire        fit_ps1_wen;
  wire        fit_ps1_ren;
  wire [8:0]  fit_ps1_addr;
  wire        tile_rd_en;
  wire [8:0]  tile_rd_addr;
  wire [15:0] tile_rd_q;
  wire        tile_wr_en;
  wire [8:0]  tile_wr_addr;
  wire [15:0] tile_wr_data;
  wire        par0_rd_en;
  wire [8:0]  par0_rd_addr;
  wire [15:0] par0_rd_q;
  wire        par0_wr_en;
  wire [8:0]  par0_wr_addr;
  wire [15:0] par0_wr_data;
  wire        par1_rd_en;
  wire [8:0]  par1_rd_addr;
  wire [15:0] par1_rd_q;
  wire        par1_wr_en;
  wire [8:0]  par1_wr_addr;
  wire [15:0] par1_wr_data;
  wire        par2_rd_en;
  wire [8:0]  par2_rd_addr;
  wire [15:0] par2_rd_q;
  wire        par2_wr_en;
  wire [8:0]  par2_wr_addr;
  wire [15:0] par2_wr_data;
  wire        par3_rd_en;
  wire [8:0]  par3_rd_addr;
  wire [15:0] par3_rd_q;
  wire        par3_wr_en;
  wire [8:0]  par3_wr_addr;
  wire [15:0] par3_wr_data;
  wire        labrow_rd_en;
  wire [8:0]  labrow_rd_addr;
  wire [31:0] labrow_rd_q;
  wire        labrow_wr_en;
  wire [8:0]  labrow_wr_addr;
  wire [31:0] labrow_wr_data;

  // RESET SYNCHRONIZERS
  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // CLOCK GATES
  // Both gates open while the core reset is asserted, so that the
  // synchronous clears in the gated units see clock edges.
  wire        fe_clock_enable = frame_active | ~rst_core_sync_n;
  wire        fit_clock_enable = fit_phase | ~rst_core_sync_n;

  clock_gate u_cg_fe (
    .clk         (clk_core),
    .enable      (fe_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_fe)
  );

  clock_gate u_cg_fit (
    .clk         (clk_core),
    .enable      (fit_clock_enable),
    .test_enable (scan_en),
    .gclk        (clk_fit)
  );

  // LINE BUFFER OWNERSHIP

  assign lb0_men = bnd_owns_lb ? bnd_lb0_men : fe_lb0_men;
  assign lb0_wen = bnd_owns_lb ? bnd_lb0_wen : fe_lb0_wen;
  assign lb0_ren = bnd_owns_lb ? bnd_lb0_ren : fe_lb0_ren;
  assign lb0_addr = bnd_owns_lb ? bnd_lb0_addr : fe_lb0_addr;
  assign lb0_din = bnd_owns_lb ? bnd_lb0_din : fe_lb0_din;
  assign lb0_bm = bnd_owns_lb ? bnd_lb0_bm : fe_lb0_bm;

  assign lb1_men = bnd_owns_lb ? bnd_lb1_men : fe_lb1_men;
  assign lb1_wen = bnd_owns_lb ? bnd_lb1_wen : fe_lb1_wen;
  assign lb1_ren = bnd_owns_lb ? bnd_lb1_ren : fe_lb1_ren;
  assign lb1_addr = bnd_owns_lb ? bnd_lb1_addr : fe_lb1_addr;
  assign lb1_din = bnd_owns_lb ? bnd_lb1_din : fe_lb1_din;
  assign lb1_bm = bnd_owns_lb ? bnd_lb1_bm : fe_lb1_bm;

  // POINT STORE OWNERSHIP
  // The fit never writes, so write data and mask come from the boundary unit alone.
  assign ps0_men = fit_phase ? fit_ps0_men : bnd_ps0_men;
  assign ps0_wen = fit_phase ? fit_ps0_wen : bnd_ps0_wen;
  assign ps0_ren = fit_phase ? fit_ps0_ren : bnd_ps0_ren;
  assign ps0_addr = fit_phase ? fit_ps0_addr : bnd_ps0_addr;
  assign ps0_din = bnd_ps0_din;
  assign ps0_bm = bnd_ps0_bm;

  assign ps1_men = fit_phase ? fit_ps1_men : bnd_ps1_men;
  assign ps1_wen = fit_phase ? fit_ps1_wen : bnd_ps1_wen;
  assign ps1_ren = fit_phase ? fit_ps1_ren : bnd_ps1_ren;
  assign ps1_addr = fit_phase ? fit_ps1_addr : bnd_ps1_addr;
  assign ps1_din = bnd_ps1_din;
  assign ps1_bm = bnd_ps1_bm;

  // SINGLE-PORT MEMORIES
  sram_1p_512x64 u_lb0 (
    .clk  (clk_core),
    .men  (lb0_men),
    .wen  (lb0_wen),
    .ren  (lb0_ren),
    .addr (lb0_addr),
    .din  (lb0_din),
    .bm   (lb0_bm),
    .q    (lb0_q)
  );

  sram_1p_512x64 u_lb1 (
    .clk  (clk_core),
    .men  (lb1_men),
    .wen  (lb1_wen),
    .ren  (lb1_ren),
    .addr (lb1_addr),
    .din  (lb1_din),
    .bm   (lb1_bm),
    .q    (lb1_q)
  );

  sram_1p_512x64 u_ct0 (
    .clk  (clk_core),
    .men  (ct0_men),
    .wen  (ct0_wen),
    .ren  (ct0_ren),
    .addr (ct0_addr),
    .din  (ct0_din),
    .bm   (ct0_bm),
    .q    (ct0_q)
  );

  sram_1p_512x64 u_ct1 (
    .clk  (clk_core),
    .men  (ct1_men),
    .wen  (ct1_wen),
    .ren  (ct1_ren),
    .addr (ct1_addr),
    .din  (ct1_din),
    .bm   (ct1_bm),
    .q    (ct1_q)
  );

  sram_1p_512x64 u_ps0 (
    .clk  (clk_core),
    .men  (ps0_men),
    .wen  (ps0_wen),
    .ren  (ps0_ren),
    .addr (ps0_addr),
    .din  (ps0_din),
    .bm   (ps0_bm),
    .q    (ps0_q)
  );

  sram_1p_512x64 u_ps1 (
    .clk  (clk_core),
    .men  (ps1_men),
    .wen  (ps1_wen),
    .ren  (ps1_ren),
    .addr (ps1_addr),
    .din  (ps1_din),
    .bm   (ps1_bm),
    .q    (ps1_q)
  );

  sram_1p_512x64 u_sp0 (
    .clk  (clk_core),
    .men  (sp0_men),
    .wen  (sp0_wen),
    .ren  (sp0_ren),
    .addr (sp0_addr),
    .din  (sp0_din),
    .bm   (sp0_bm),
    .q    (sp0_q)
  );

  sram_1p_512x64 u_sp1 (
    .clk  (clk_core),
    .men  (sp1_men),
    .wen  (sp1_wen),
    .ren  (sp1_ren),
    .addr (sp1_addr),
    .din  (sp1_din),
    .bm   (sp1_bm),
    .q    (sp1_q)
  );

  // TWO-PORT MEMORIES
  sram_2p_512x16 u_tile (
    .clk     (clk_core),
    .rd_en   (tile_rd_en),
    .rd_addr (tile_rd_addr),
    .rd_q    (tile_rd_q),
    .wr_en   (tile_wr_en),
    .wr_addr (tile_wr_addr),
    .wr_data (tile_wr_data)
  );

  sram_2p_512x32 u_labrow (
    .clk     (clk_core),
    .rd_en   (labrow_rd_en),
    .rd_addr (labrow_rd_addr),
    .rd_q    (labrow_rd_q),
    .wr_en   (labrow_wr_en),
    .wr_addr (labrow_wr_addr),
    .wr_data (labrow_wr_data)
  );

  sram_2p_512x16 u_par0 (
    .clk     (clk_core),
    .rd_en   (par0_rd_en),
    .rd_addr (par0_rd_addr),
    .rd_q    (par0_rd_q),
    .wr_en   (par0_wr_en),
    .wr_addr (par0_wr_addr),
    .wr_data (par0_wr_data)
  );

  sram_2p_512x16 u_par1 (
    .clk     (clk_core),
    .rd_en   (par1_rd_en),
    .rd_addr (par1_rd_addr),
    .rd_q    (par1_rd_q),
    .wr_en   (par1_wr_en),
    .wr_addr (par1_wr_addr),
    .wr_data (par1_wr_data)
  );

  sram_2p_512x16 u_par2 (
    .clk     (clk_core),
    .rd_en   (par2_rd_en),
    .rd_addr (par2_rd_addr),
    .rd_q    (par2_rd_q),
    .wr_en   (par2_wr_en),
    .wr_addr (par2_wr_addr),
    .wr_data (par2_wr_data)
  );

  sram_2p_512x16 u_par3 (
    .clk     (clk_core),
    .rd_en   (par3_rd_en),
    .rd_addr (par3_rd_addr),
    .rd_q    (par3_rd_q),
    .wr_en   (par3_wr_en),
    .wr_addr (par3_wr_addr),
    .wr_data (par3_wr_data)
  );

  // PIXEL INPUT
  pixel_in u_pixel_in (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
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

  // FRONT END
  front_end u_front_end (
    .clk          (clk_fe),
    .rst_n        (rst_core_sync_n),
    .px_valid     (px_valid),
    .px_ready     (px_ready),
    .px_data      (px_data),
    .px_first     (px_first),
    .width        (width),
    .height       (height),
    .min_contrast (min_contrast),
    .frame_start  (frame_start),
    .lb0_men      (fe_lb0_men),
    .lb0_wen      (fe_lb0_wen),
    .lb0_ren      (fe_lb0_ren),
    .lb0_addr     (fe_lb0_addr),
    .lb0_din      (fe_lb0_din),
    .lb0_bm       (fe_lb0_bm),
    .lb0_q        (lb0_q),
    .lb1_men      (fe_lb1_men),
    .lb1_wen      (fe_lb1_wen),
    .lb1_ren      (fe_lb1_ren),
    .lb1_addr     (fe_lb1_addr),
    .lb1_din      (fe_lb1_din),
    .lb1_bm       (fe_lb1_bm),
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

  // LABELING
  labeler u_labeler (
    .clk            (clk_fe),
    .rst_n          (rst_core_sync_n),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls            (cls),
    .cls_eol        (cls_eol),
    .cls_last       (cls_last),
    .width          (width),
    .frame_start    (frame_start),
    .labrow_rd_en   (labrow_rd_en),
    .labrow_rd_addr (labrow_rd_addr),
    .labrow_rd_q    (labrow_rd_q),
    .labrow_wr_en   (labrow_wr_en),
    .labrow_wr_addr (labrow_wr_addr),
    .labrow_wr_data (labrow_wr_data),
    .mrg_valid      (mrg_valid),
    .mrg_ready      (mrg_ready),
    .mrg_a          (mrg_a),
    .mrg_b          (mrg_b),
    .alloc_valid    (alloc_valid),
    .alloc_label    (alloc_label),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_kb        (pair_kb),
    .pair_kw        (pair_kw),
    .pair_x         (pair_x),
    .pair_y         (pair_y),
    .lab_done       (lab_done),
    .lab_count      (lab_count),
    .label_drops    (label_drops)
  );

  find_engine u_find_engine (
    .clk            (clk_fe),
    .rst_n          (rst_core_sync_n),
    .mrg_valid      (mrg_valid),
    .mrg_ready      (mrg_ready),
    .mrg_a          (mrg_a),
    .mrg_b          (mrg_b),
    .alloc_valid    (alloc_valid),
    .alloc_label    (alloc_label),
    .lab_done       (lab_done),
    .lab_count      (lab_count),
    .frame_start    (frame_start),
    .par0_rd_en     (par0_rd_en),
    .par0_rd_addr   (par0_rd_addr),
    .par0_rd_q      (par0_rd_q),
    .par0_wr_en     (par0_wr_en),
    .par0_wr_addr   (par0_wr_addr),
    .par0_wr_data   (par0_wr_data),
    .par1_rd_en     (par1_rd_en),
    .par1_rd_addr   (par1_rd_addr),
    .par1_rd_q      (par1_rd_q),
    .par1_wr_en     (par1_wr_en),
    .par1_wr_addr   (par1_wr_addr),
    .par1_wr_data   (par1_wr_data),
    .par2_rd_en     (par2_rd_en),
    .par2_rd_addr   (par2_rd_addr),
    .par2_rd_q      (par2_rd_q),
    .par2_wr_en     (par2_wr_en),
    .par2_wr_addr   (par2_wr_addr),
    .par2_wr_data   (par2_wr_data),
    .par3_rd_en     (par3_rd_en),
    .par3_rd_addr   (par3_rd_addr),
    .par3_rd_q      (par3_rd_q),
    .par3_wr_en     (par3_wr_en),
    .par3_wr_addr   (par3_wr_addr),
    .par3_wr_data   (par3_wr_data),
    .root_req_valid (root_req_valid),
    .root_req_ready (root_req_ready),
    .root_req_label (root_req_label),
    .root_rsp_valid (root_rsp_valid),
    .root_rsp_root  (root_rsp_root),
    .roots_ready    (roots_ready)
  );

  // BOUNDARY
  boundary u_boundary (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_kb        (pair_kb),
    .pair_kw        (pair_kw),
    .pair_x         (pair_x),
    .pair_y         (pair_y),
    .roots_ready    (roots_ready),
    .root_req_valid (root_req_valid),
    .root_req_ready (root_req_ready),
    .root_req_label (root_req_label),
    .root_rsp_valid (root_rsp_valid),
    .root_rsp_root  (root_rsp_root),
    .frame_start    (frame_start),
    .ct0_men        (ct0_men),
    .ct0_wen        (ct0_wen),
    .ct0_ren        (ct0_ren),
    .ct0_addr       (ct0_addr),
    .ct0_din        (ct0_din),
    .ct0_bm         (ct0_bm),
    .ct0_q          (ct0_q),
    .ct1_men        (ct1_men),
    .ct1_wen        (ct1_wen),
    .ct1_ren        (ct1_ren),
    .ct1_addr       (ct1_addr),
    .ct1_din        (ct1_din),
    .ct1_bm         (ct1_bm),
    .ct1_q          (ct1_q),
    .ps0_men        (bnd_ps0_men),
    .ps0_wen        (bnd_ps0_wen),
    .ps0_ren        (bnd_ps0_ren),
    .ps0_addr       (bnd_ps0_addr),
    .ps0_din        (bnd_ps0_din),
    .ps0_bm         (bnd_ps0_bm),
    .ps0_q          (ps0_q),
    .ps1_men        (bnd_ps1_men),
    .ps1_wen        (bnd_ps1_wen),
    .ps1_ren        (bnd_ps1_ren),
    .ps1_addr       (bnd_ps1_addr),
    .ps1_din        (bnd_ps1_din),
    .ps1_bm         (bnd_ps1_bm),
    .ps1_q          (ps1_q),
    .lb0_men        (bnd_lb0_men),
    .lb0_wen        (bnd_lb0_wen),
    .lb0_ren        (bnd_lb0_ren),
    .lb0_addr       (bnd_lb0_addr),
    .lb0_din        (bnd_lb0_din),
    .lb0_bm         (bnd_lb0_bm),
    .lb0_q          (lb0_q),
    .lb1_men        (bnd_lb1_men),
    .lb1_wen        (bnd_lb1_wen),
    .lb1_ren        (bnd_lb1_ren),
    .lb1_addr       (bnd_lb1_addr),
    .lb1_din        (bnd_lb1_din),
    .lb1_bm         (bnd_lb1_bm),
    .lb1_q          (lb1_q),
    .bnd_owns_lb    (bnd_owns_lb),
    .fit_phase      (fit_phase),
    .clu_valid      (clu_valid),
    .clu_ready      (clu_ready),
    .clu_head       (clu_head),
    .clu_count      (clu_count),
    .clu_done       (clu_done),
    .clusters_used  (clusters_used),
    .points_used    (points_used),
    .slot_drops     (slot_drops),
    .point_drops    (point_drops)
  );

  // FIT
  fit #(
    .PRESORT_RUN (PRESORT_RUN)
  ) u_fit (
    .clk           (clk_fit),
    .rst_n         (rst_core_sync_n),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .clu_head      (clu_head),
    .clu_count     (clu_count),
    .clu_done      (clu_done),
    .min_points    (min_points),
    .width         (width),
    .height        (height),
    .frame_start   (frame_start),
    .ps0_men       (fit_ps0_men),
    .ps0_wen       (fit_ps0_wen),
    .ps0_ren       (fit_ps0_ren),
    .ps0_addr      (fit_ps0_addr),
    /* verilator lint_off PINCONNECTEMPTY */
    .ps0_din       (),
    .ps0_bm        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ps0_q         (ps0_q),
    .ps1_men       (fit_ps1_men),
    .ps1_wen       (fit_ps1_wen),
    .ps1_ren       (fit_ps1_ren),
    .ps1_addr      (fit_ps1_addr),
    /* verilator lint_off PINCONNECTEMPTY */
    .ps1_din       (),
    .ps1_bm        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ps1_q         (ps1_q),
    .sp0_men       (sp0_men),
    .sp0_wen       (sp0_wen),
    .sp0_ren       (sp0_ren),
    .sp0_addr      (sp0_addr),
    .sp0_din       (sp0_din),
    .sp0_bm        (sp0_bm),
    .sp0_q         (sp0_q),
    .sp1_men       (sp1_men),
    .sp1_wen       (sp1_wen),
    .sp1_ren       (sp1_ren),
    .sp1_addr      (sp1_addr),
    .sp1_din       (sp1_din),
    .sp1_bm        (sp1_bm),
    .sp1_q         (sp1_q),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_corners  (quad_corners),
    .fit_done      (fit_done),
    .quads         (quads),
    .small_skipped (small_skipped),
    .big_skipped   (big_skipped),
    .rejected      (rejected)
  );

  // QUAD OUTPUT
  quad_out u_quad_out (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_corners  (quad_corners),
    .eof_valid     (eof_valid),
    .eof_ready     (eof_ready),
    .eof_data      (eof_data),
    .m_quad_tvalid (m_quad_tvalid),
    .m_quad_tready (m_quad_tready),
    .m_quad_tdata  (m_quad_tdata),
    .m_quad_tlast  (m_quad_tlast),
    .m_quad_tuser  (m_quad_tuser),
    .eof_taken     (eof_taken)
  );

  // FRAME CONTROL
  frame_ctrl u_frame_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .sof              (sof),
    .last_beat        (last_beat),
    .framing_error    (framing_error),
    .dropped_beat     (dropped_beat),
    .fit_done         (fit_done),
    .quads            (quads),
    .rejected         (rejected),
    .small_skipped    (small_skipped),
    .big_skipped      (big_skipped),
    .label_drops      (label_drops),
    .slot_drops       (slot_drops),
    .point_drops      (point_drops),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_min_contrast (cfg_min_contrast),
    .cfg_min_points   (cfg_min_points),
    .clr_frame_done   (clr_frame_done),
    .clr_frame_error  (clr_frame_error),
    .enable           (enable),
    .width            (width),
    .height           (height),
    .min_contrast     (min_contrast),
    .min_points       (min_points),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .frame_active     (frame_active),
    .eof_valid        (eof_valid),
    .eof_ready        (eof_ready),
    .eof_taken        (eof_taken),
    .eof_data         (eof_data),
    .busy             (busy),
    .last_flags       (last_flags),
    .frame_count      (frame_count),
    .frame_cycles     (frame_cycles),
    .dropped_beats    (dropped_beats),
    .irq_status       (irq_status),
    .quads_total      (quads_total)
  );

  // REGISTERS
  csr u_csr (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_sync_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .busy             (busy),
    .last_flags       (last_flags),
    .frame_count      (frame_count),
    .frame_cycles     (frame_cycles),
    .dropped_beats    (dropped_beats),
    .irq_status       (irq_status),
    .quads_total      (quads_total),
    .lab_count        (lab_count),
    .clusters_used    (clusters_used),
    .points_used      (points_used),
    .label_drops      (label_drops),
    .slot_drops       (slot_drops),
    .point_drops      (point_drops),
    .small_skipped    (small_skipped),
    .big_skipped      (big_skipped),
    .rejected         (rejected),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_min_contrast (cfg_min_contrast),
    .cfg_min_points   (cfg_min_points),
    /* verilator lint_off PINCONNECTEMPTY */
    // The interrupt mask is used inside the register file only
    /* verilator lint_off PINCONNECTEMPTY */
    .cfg_irq_enable   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clr_frame_done   (clr_frame_done),
    .clr_frame_error  (clr_frame_error),
    .irq              (irq)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'b0;

endmodule
