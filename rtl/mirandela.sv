// ============================================================================
// mirandela.sv : golden-template alignment and difference engine top
// ============================================================================

module mirandela
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        isp_clk,
  input  logic        isp_rst_n,

  input  logic [31:0] live_tdata,
  input  logic        live_tuser,
  input  logic        live_tlast,
  input  logic        live_tvalid,
  output logic        live_tready,

  input  logic [63:0] tol_tdata,
  input  logic [1:0]  tol_tuser,
  input  logic        tol_tlast,
  input  logic        tol_tvalid,
  output logic        tol_tready,

  output logic [63:0] res_tdata,
  output logic [1:0]  res_tuser,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic either_rst_n;
  logic isp_side_rst_n;
  logic fifo_rd_rst_n;

  assign either_rst_n = rst_n & isp_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The write side of the live FIFO is cleared at once by isp_rst_n, since
  // the ISP is then in reset too, and by rst_n through a two-flop isp_clk
  // synchronizer, since the ISP may run on through a core reset: live_tready
  // falls just after the second rising isp_clk edge after rst_n falls (the
  // third when the fall lies in the first flop's setup window), and rises
  // again at the third edge after the later release. core_catch_n falls with
  // rst_n and rises only once the write side is in its clear, so that a
  // pulse of any width reaches the write side, and the read side is held in
  // its clear until then. core_taken holds while core_catch_n rises and the
  // write side's clear ends, which can meet at one edge.
  logic core_catch_n;
  logic core_taken;
  logic isp_clear_n;
  logic isp_clear_q;

  assign core_taken = core_catch_n | ~isp_clear_n | ~isp_clear_q;

  always_ff @(posedge isp_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_catch_n <= 1'b0;
    end else begin
      core_catch_n <= core_taken;
    end
  end

  sync_2ff #(.WIDTH(1)) u_isp_core_sync (
    .clk   (isp_clk),
    .rst_n (isp_rst_n),
    .d     (rst_n & core_taken),
    .q     (isp_clear_n)
  );

  always_ff @(posedge isp_clk or negedge isp_rst_n) begin
    if (!isp_rst_n) begin
      isp_clear_q <= 1'b0;
    end else begin
      isp_clear_q <= isp_clear_n;
    end
  end

  // test mode bypass keeps the reset pins in control for scan
  assign isp_side_rst_n = test_mode ? either_rst_n : isp_clear_n;

  reset_sync u_fifo_read_reset (
    .clk       (clk),
    .rst_in_n  (either_rst_n & (core_taken | test_mode)),
    .test_mode (test_mode),
    .rst_out_n (fifo_rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // ISP reset seen by the core
  // --------------------------------------------------------------------------

  // The abort follows the read side's clear of the live FIFO, which holds
  // any ISP reset until the second clk edge after its release, so that every
  // ISP reset that clears the FIFO aborts the stripe in progress.
  logic isp_alive;
  logic isp_alive_q;
  logic abort;

  sync_2ff #(.WIDTH(1)) u_isp_alive_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fifo_rd_rst_n),
    .q     (isp_alive)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      isp_alive_q <= 1'b0;
    end else begin
      isp_alive_q <= isp_alive;
    end
  end

  assign abort = isp_alive_q & ~isp_alive;

  // --------------------------------------------------------------------------
  // Live FIFO
  // --------------------------------------------------------------------------

  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_sos;
  logic        fifo_last;
  logic        fifo_pop;

  live_fifo u_live_fifo (
    .wr_clk      (isp_clk),
    .wr_rst_n    (isp_side_rst_n),
    .live_tdata  (live_tdata),
    .live_tuser  (live_tuser),
    .live_tlast  (live_tlast),
    .live_tvalid (live_tvalid),
    .live_tready (live_tready),
    .rd_clk      (clk),
    .rd_rst_n    (fifo_rd_rst_n),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_sos      (fifo_sos),
    .rd_last     (fifo_last),
    .rd_pop      (fifo_pop)
  );

  // --------------------------------------------------------------------------
  // Tolerance input
  // --------------------------------------------------------------------------

  logic        resync;
  logic        cfg_valid;
  logic [3:0]  cfg_error;
  logic [31:0] cfg_tx;
  logic [31:0] cfg_ty;
  logic [31:0] cfg_a11;
  logic [31:0] cfg_a12;
  logic [31:0] cfg_a21;
  logic [31:0] cfg_a22;
  logic [11:0] cfg_live_rows;
  logic [7:0]  cfg_region_rows;
  logic        cfg_take;
  logic [1:0]  hdr_valid;
  logic [15:0] hdr_mean [2][8];
  logic [15:0] hdr_dev [2][8];
  logic [15:0] hdr_reserved [2][8];
  logic        hdr_ready;
  logic        hdr_warp_slot;
  logic        rr_start;
  logic        hdr_free;
  logic        hdr_free_slot;
  logic        tf_valid;
  logic [63:0] tf_data;
  logic        tf_pop;

  tol_parser u_tol_parser (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush           (abort),
    .tol_tdata       (tol_tdata),
    .tol_tuser       (tol_tuser),
    .tol_tlast       (tol_tlast),
    .tol_tvalid      (tol_tvalid),
    .tol_tready      (tol_tready),
    .resync_enter    (abort),
    .resync          (resync),
    .cfg_valid       (cfg_valid),
    .cfg_error       (cfg_error),
    .cfg_tx          (cfg_tx),
    .cfg_ty          (cfg_ty),
    .cfg_a11         (cfg_a11),
    .cfg_a12         (cfg_a12),
    .cfg_a21         (cfg_a21),
    .cfg_a22         (cfg_a22),
    .cfg_live_rows   (cfg_live_rows),
    .cfg_region_rows (cfg_region_rows),
    .cfg_take        (cfg_take),
    .hdr_valid       (hdr_valid),
    .hdr_mean        (hdr_mean),
    .hdr_dev         (hdr_dev),
    .hdr_reserved    (hdr_reserved),
    .hdr_ready       (hdr_ready),
    .hdr_warp_slot   (hdr_warp_slot),
    .rr_start        (rr_start),
    .hdr_free        (hdr_free),
    .hdr_free_slot   (hdr_free_slot),
    .tf_valid        (tf_valid),
    .tf_data         (tf_data),
    .tf_pop          (tf_pop)
  );

  // --------------------------------------------------------------------------
  // Ring writer and ring banks
  // --------------------------------------------------------------------------

  logic        sos_waiting;
  logic        stripe_start;
  logic        stripe_drop;
  logic [11:0] live_rows;
  logic        warp_done;
  logic [11:0] release_row;
  logic [12:0] rows_written;
  logic [3:0]  bank_we;
  logic [7:0]  bank_waddr [4];
  logic [31:0] bank_wdata [4];
  logic [3:0]  bank_re;
  logic [7:0]  bank_raddr [4];
  logic [31:0] bank_rdata [4];

  ring_writer u_ring_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flush        (abort),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_sos     (fifo_sos),
    .fifo_pop     (fifo_pop),
    .sos_waiting  (sos_waiting),
    .stripe_start (stripe_start),
    .stripe_drop  (stripe_drop),
    .live_rows    (live_rows),
    .warp_done    (warp_done),
    .resync       (resync),
    .release_row  (release_row),
    .rows_written (rows_written),
    .bank_we      (bank_we),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata)
  );

  sram_2p_256x32 u_ring0 (
    .clk         (clk),
    .write_enable(bank_we[0]),
    .write_addr  (bank_waddr[0]),
    .write_data  (bank_wdata[0]),
    .read_enable (bank_re[0]),
    .read_addr   (bank_raddr[0]),
    .read_data   (bank_rdata[0])
  );

  sram_2p_256x32 u_ring1 (
    .clk         (clk),
    .write_enable(bank_we[1]),
    .write_addr  (bank_waddr[1]),
    .write_data  (bank_wdata[1]),
    .read_enable (bank_re[1]),
    .read_addr   (bank_raddr[1]),
    .read_data   (bank_rdata[1])
  );

  sram_2p_256x32 u_ring2 (
    .clk         (clk),
    .write_enable(bank_we[2]),
    .write_addr  (bank_waddr[2]),
    .write_data  (bank_wdata[2]),
    .read_enable (bank_re[2]),
    .read_addr   (bank_raddr[2]),
    .read_data   (bank_rdata[2])
  );

  sram_2p_256x32 u_ring3 (
    .clk         (clk),
    .write_enable(bank_we[3]),
    .write_addr  (bank_waddr[3]),
    .write_data  (bank_wdata[3]),
    .read_enable (bank_re[3]),
    .read_addr   (bank_raddr[3]),
    .read_data   (bank_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Coordinates and arbitration (C0, C1)
  // --------------------------------------------------------------------------

  logic        back_idle;
  logic        error_req;
  logic [3:0]  error_code;
  logic        half_free;
  logic        grp_valid;
  logic [31:0] lane_x [4];
  logic [31:0] lane_y [4];
  logic [3:0]  grp_row;
  logic [5:0]  grp_index;
  logic        grp_rr_last;
  logic        grp_stripe_last;
  logic        grp_advance;

  coord_gen u_coord_gen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flush           (abort),
    .cfg_valid       (cfg_valid),
    .cfg_error       (cfg_error),
    .cfg_tx          (cfg_tx),
    .cfg_ty          (cfg_ty),
    .cfg_a11         (cfg_a11),
    .cfg_a12         (cfg_a12),
    .cfg_a21         (cfg_a21),
    .cfg_a22         (cfg_a22),
    .cfg_live_rows   (cfg_live_rows),
    .cfg_region_rows (cfg_region_rows),
    .cfg_take        (cfg_take),
    .sos_waiting     (sos_waiting),
    .stripe_start    (stripe_start),
    .stripe_drop     (stripe_drop),
    .live_rows       (live_rows),
    .warp_done       (warp_done),
    .release_row     (release_row),
    .back_idle       (back_idle),
    .error_req       (error_req),
    .error_code      (error_code),
    .half_free       (half_free),
    .hdr_ready       (hdr_ready),
    .rr_start        (rr_start),
    .grp_valid       (grp_valid),
    .lane_x          (lane_x),
    .lane_y          (lane_y),
    .grp_row         (grp_row),
    .grp_index       (grp_index),
    .grp_rr_last     (grp_rr_last),
    .grp_stripe_last (grp_stripe_last),
    .grp_advance     (grp_advance)
  );

  logic        c1_valid;
  logic [3:0]  c1_served;
  logic        c1_group_done;
  logic [7:0]  c1_tap_x0 [4];
  logic [7:0]  c1_tap_x1 [4];
  logic        c1_tap_y0_odd [4];
  logic        c1_tap_y1_odd [4];
  logic [7:0]  c1_fx [4];
  logic [7:0]  c1_fy [4];
  logic [3:0]  c1_infield;
  logic [3:0]  c1_row;
  logic [5:0]  c1_index;
  logic        c1_rr_last;

  fetch_arbiter u_fetch_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (abort),
    .grp_valid     (grp_valid),
    .lane_x        (lane_x),
    .lane_y        (lane_y),
    .grp_row       (grp_row),
    .grp_index     (grp_index),
    .grp_rr_last   (grp_rr_last),
    .live_rows     (live_rows),
    .rows_written  (rows_written),
    .grp_advance   (grp_advance),
    .bank_re       (bank_re),
    .bank_raddr    (bank_raddr),
    .c1_valid      (c1_valid),
    .c1_served     (c1_served),
    .c1_group_done (c1_group_done),
    .c1_tap_x0     (c1_tap_x0),
    .c1_tap_x1     (c1_tap_x1),
    .c1_tap_y0_odd (c1_tap_y0_odd),
    .c1_tap_y1_odd (c1_tap_y1_odd),
    .c1_fx         (c1_fx),
    .c1_fy         (c1_fy),
    .c1_infield    (c1_infield),
    .c1_row        (c1_row),
    .c1_index      (c1_index),
    .c1_rr_last    (c1_rr_last)
  );

  // --------------------------------------------------------------------------
  // Crossbar and interpolation (C2 to C5)
  // --------------------------------------------------------------------------

  logic        c3_valid;
  logic [7:0]  c3_p00 [4];
  logic [7:0]  c3_p01 [4];
  logic [7:0]  c3_p10 [4];
  logic [7:0]  c3_p11 [4];
  logic [7:0]  c3_fx [4];
  logic [7:0]  c3_fy [4];
  logic [3:0]  c3_infield;
  logic [3:0]  c3_row;
  logic [5:0]  c3_index;
  logic        c3_rr_last;

  bank_crossbar u_bank_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (abort),
    .bank_rdata    (bank_rdata),
    .c1_valid      (c1_valid),
    .c1_served     (c1_served),
    .c1_group_done (c1_group_done),
    .c1_tap_x0     (c1_tap_x0),
    .c1_tap_x1     (c1_tap_x1),
    .c1_tap_y0_odd (c1_tap_y0_odd),
    .c1_tap_y1_odd (c1_tap_y1_odd),
    .c1_fx         (c1_fx),
    .c1_fy         (c1_fy),
    .c1_infield    (c1_infield),
    .c1_row        (c1_row),
    .c1_index      (c1_index),
    .c1_rr_last    (c1_rr_last),
    .c3_valid      (c3_valid),
    .c3_p00        (c3_p00),
    .c3_p01        (c3_p01),
    .c3_p10        (c3_p10),
    .c3_p11        (c3_p11),
    .c3_fx         (c3_fx),
    .c3_fy         (c3_fy),
    .c3_infield    (c3_infield),
    .c3_row        (c3_row),
    .c3_index      (c3_index),
    .c3_rr_last    (c3_rr_last)
  );

  logic [LANES-1:0] interp_valid;
  logic [7:0]       interp_pixel [4];
  logic [15:0]      interp_fraction [4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bilinear_interp u_interp (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (c3_valid),
      .p00       (c3_p00[lane]),
      .p01       (c3_p01[lane]),
      .p10       (c3_p10[lane]),
      .p11       (c3_p11[lane]),
      .fx        (c3_fx[lane]),
      .fy        (c3_fy[lane]),
      .out_valid (interp_valid[lane]),
      .pixel     (interp_pixel[lane]),
      .fraction  (interp_fraction[lane])
    );
  end

  // Group description follows the two interpolation stages
  logic [3:0] c4_infield;
  logic [3:0] c4_row;
  logic [5:0] c4_index;
  logic       c4_rr_last;
  logic [3:0] c5_infield;
  logic [3:0] c5_row;
  logic [5:0] c5_index;
  logic       c5_rr_last;
  logic       c5_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      c4_infield <= '0;
      c4_row     <= '0;
      c4_index   <= '0;
      c4_rr_last <= 1'b0;
      c5_infield <= '0;
      c5_row     <= '0;
      c5_index   <= '0;
      c5_rr_last <= 1'b0;
    end else begin
      c4_infield <= c3_infield;
      c4_row     <= c3_row;
      c4_index   <= c3_index;
      c4_rr_last <= c3_rr_last;
      c5_infield <= c4_infield;
      c5_row     <= c4_row;
      c5_index   <= c4_index;
      c5_rr_last <= c4_rr_last;
    end
  end

  // A flush leaves the interpolators' valid pipeline untouched, so mask it
  // for the two cycles that it still holds groups of the aborted stripe.
  logic [1:0] flush_shadow;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_shadow <= '0;
    end else begin
      flush_shadow <= {flush_shadow[0], abort};
    end
  end

  assign c5_valid = (&interp_valid) & ~(|flush_shadow) & ~abort;

  // --------------------------------------------------------------------------
  // Statistics, solver and ping-pong (C6)
  // --------------------------------------------------------------------------

  logic        snap_valid;
  logic [16:0] snap_sum [8];
  logic [24:0] snap_sumsq [8];
  logic        snap_half;
  logic        warp_half;

  region_stats u_region_stats (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .flush      (abort),
    .scan_en    (scan_en),
    .in_valid   (c5_valid),
    .in_pixel   (interp_pixel),
    .in_row     (c5_row),
    .in_index   (c5_index),
    .in_rr_last (c5_rr_last),
    .snap_valid (snap_valid),
    .snap_sum   (snap_sum),
    .snap_sumsq (snap_sumsq)
  );

  // Header slot of the region row in each half
  logic       rr_start_q;
  logic       rr_slot_q;
  logic [1:0] slot_of_half;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rr_start_q   <= 1'b0;
      rr_slot_q    <= 1'b0;
      slot_of_half <= '0;
    end else if (abort) begin
      rr_start_q   <= 1'b0;
      rr_slot_q    <= 1'b0;
      slot_of_half <= '0;
    end else begin
      rr_start_q <= rr_start;
      if (rr_start) begin
        rr_slot_q <= hdr_warp_slot;
      end
      if (rr_start_q) begin
        slot_of_half[warp_half] <= rr_slot_q;
      end
    end
  end

  logic        solve_slot;
  logic [15:0] solve_mean [8];
  logic [15:0] solve_dev [8];

  assign solve_slot = slot_of_half[snap_half];

  always_comb begin
    for (int region = 0; region < 8; region++) begin
      solve_mean[region] = hdr_mean[solve_slot][region];
      solve_dev[region]  = hdr_dev[solve_slot][region];
    end
  end

  logic [7:0]  gain_ready [2];
  logic [15:0] gain [2][8];
  logic [17:0] offset [2][8];
  logic        flat [2][8];
  logic        clear_half;
  logic        clear_half_index;

  gain_solver u_gain_solver (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .flush            (abort),
    .snap_valid       (snap_valid),
    .snap_sum         (snap_sum),
    .snap_sumsq       (snap_sumsq),
    .snap_half        (snap_half),
    .mean             (solve_mean),
    .dev              (solve_dev),
    .gain_ready       (gain_ready),
    .gain             (gain),
    .offset           (offset),
    .flat             (flat),
    .clear_half       (clear_half),
    .clear_half_index (clear_half_index)
  );

  logic        rd_credit;
  logic        rd_valid;
  logic        rd_record;
  logic        rd_half;
  logic [2:0]  rd_region;
  logic [7:0]  rd_pixel [4];
  logic [63:0] rd_tol;
  logic [3:0]  rd_oof;
  logic        rd_last;
  logic        back_idle_pp;

  pingpong_ctrl u_pingpong (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .flush            (abort),
    .half_free        (half_free),
    .rr_start         (rr_start),
    .rr_hdr_slot      (hdr_warp_slot),
    .warp_half        (warp_half),
    .wr_valid         (c5_valid),
    .wr_pixel         (interp_pixel),
    .wr_infield       (c5_infield),
    .wr_row           (c5_row),
    .wr_index         (c5_index),
    .wr_rr_last       (c5_rr_last),
    .snap_half        (snap_half),
    .gain_ready       (gain_ready),
    .clear_half       (clear_half),
    .clear_half_index (clear_half_index),
    .hdr_free         (hdr_free),
    .hdr_free_slot    (hdr_free_slot),
    .tf_valid         (tf_valid),
    .tf_data          (tf_data),
    .tf_pop           (tf_pop),
    .rd_credit        (rd_credit),
    .rd_valid         (rd_valid),
    .rd_record        (rd_record),
    .rd_half          (rd_half),
    .rd_region        (rd_region),
    .rd_pixel         (rd_pixel),
    .rd_tol           (rd_tol),
    .rd_oof           (rd_oof),
    .rd_last          (rd_last),
    .back_idle_pp     (back_idle_pp)
  );

  // --------------------------------------------------------------------------
  // Normalize, compare and results (P2 to P5)
  // --------------------------------------------------------------------------

  logic [15:0] beat_gain;
  logic [17:0] beat_offset;
  logic        beat_flat;

  assign beat_gain   = gain[rd_half][rd_region];
  assign beat_offset = offset[rd_half][rd_region];
  assign beat_flat   = flat[rd_half][rd_region];

  logic        nc_valid;
  logic        nc_record;
  logic [2:0]  nc_region;
  logic        nc_last;
  logic [63:0] nc_data;

  norm_compare u_norm_compare (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .flush      (abort),
    .in_valid   (rd_valid),
    .in_record  (rd_record),
    .in_region  (rd_region),
    .in_last    (rd_last),
    .in_pixel   (rd_pixel),
    .in_tol     (rd_tol),
    .in_oof     (rd_oof),
    .gain       (beat_gain),
    .offset     (beat_offset),
    .flat       (beat_flat),
    .out_valid  (nc_valid),
    .out_record (nc_record),
    .out_region (nc_region),
    .out_last   (nc_last),
    .out_data   (nc_data)
  );

  logic [15:0] echo_reserved [8];
  logic        packer_empty;

  always_comb begin
    for (int region = 0; region < 8; region++) begin
      echo_reserved[region] = hdr_reserved[hdr_free_slot][region];
    end
  end

  result_packer u_result_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (1'b0),
    .in_valid      (nc_valid),
    .in_record     (nc_record),
    .in_region     (nc_region),
    .in_last       (nc_last),
    .in_data       (nc_data),
    .rr_echo_load  (hdr_free),
    .echo_reserved (echo_reserved),
    .error_req     (error_req),
    .error_code    (error_code),
    .abort_req     (abort),
    .rd_credit     (rd_credit),
    .packer_empty  (packer_empty),
    .res_tdata     (res_tdata),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready)
  );

  assign back_idle = back_idle_pp & packer_empty;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  // The header slot of the region row in fetch stays valid for the whole warp,
  // so the statistics and a later mask never see a freed or refilled slot. A
  // row's first group may come with its rr_start, before rr_slot_q follows.
  logic fetch_slot;

  assign fetch_slot = rr_start ? hdr_warp_slot : rr_slot_q;

  a_header_held: assert property (@(posedge clk) disable iff (!core_rst_n)
    grp_valid |-> hdr_valid[fetch_slot])
    else $error("group fetched while its header slot is not valid");
  // verilator lint_on SYNCASYNCNET
`endif

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement; the ports stand here so that the
  // netlist and the layout keep one port list.
  assign scan_out = '0;

endmodule
