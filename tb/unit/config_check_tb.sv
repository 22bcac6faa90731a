// ============================================================================
// config_check_tb.sv : unit test of the configuration check
// ============================================================================
//
// Drives configuration packets into the tolerance parser alone and compares
// the code that its shadow register holds with the reference model's check
// (tb/gtd_model_pkg.sv), which follows the interface specification, section
// 4.3. The packets are the wrapping maps of the defect report, maps whose
// corners lie one raw unit inside and outside the signed 32-bit range at
// each corner of the golden stripe, and random maps over the whole range of
// each field. After each packet a flush empties the shadow register and the
// queue of owed stripes, whose contents this test does not judge.
//
// Prints CONFIG CHECK PASS as its last line when every code matches, else
// CONFIG CHECK FAIL with the first mismatches.

`timescale 1ns/1ps

module config_check_tb;

  import gtd_model_pkg::*;

  localparam real CLK_PERIOD   = 6.666;
  localparam int  RANDOM_MAPS  = 4000;
  localparam int  RANDOM_EDGE_MAPS = 4000;
  localparam int  WAIT_LIMIT   = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  logic        flush = 1'b0;
  logic [63:0] tol_tdata = '0;
  logic [1:0]  tol_tuser = '0;
  logic        tol_tlast = 1'b0;
  logic        tol_tvalid = 1'b0;
  logic        tol_tready;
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
  logic [1:0]  hdr_valid;
  logic [15:0] hdr_mean [2][8];
  logic [15:0] hdr_dev [2][8];
  logic [15:0] hdr_reserved [2][8];
  logic        hdr_ready;
  logic        hdr_warp_slot;
  logic        tf_valid;
  logic [63:0] tf_data;

  tol_parser dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
`ifdef PARSER_SCAN_EN
    .scan_en         (1'b0),
`endif
    .tol_tdata       (tol_tdata),
    .tol_tuser       (tol_tuser),
    .tol_tlast       (tol_tlast),
    .tol_tvalid      (tol_tvalid),
    .tol_tready      (tol_tready),
    .resync_enter    (1'b0),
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
    .cfg_take        (1'b0),
    .hdr_valid       (hdr_valid),
    .hdr_mean        (hdr_mean),
    .hdr_dev         (hdr_dev),
    .hdr_reserved    (hdr_reserved),
    .hdr_ready       (hdr_ready),
    .hdr_warp_slot   (hdr_warp_slot),
    .rr_start        (1'b0),
    .hdr_free        (1'b0),
    .hdr_free_slot   (1'b0),
    .tf_valid        (tf_valid),
    .tf_data         (tf_data),
    .tf_pop          (1'b0)
  );

  int checked    = 0;
  int mismatches = 0;
  int by_code [6];
  int longest_wait = 0;

  // One packet: four beats offered back to back, then the code once the
  // shadow register holds it, then a flush
  task automatic check_map(gtd_config cfg, string name);
    int expected;
    int waited;
    expected = cfg.check_code();
    for (int beat = 0; beat < 4; beat++) begin
      tol_tdata  = cfg.encode(beat);
      tol_tuser  = 2'd0;
      tol_tlast  = (beat == 3);
      tol_tvalid = 1'b1;
      @(posedge clk);
      while (!tol_tready) @(posedge clk);
      #0.1;
    end
    tol_tvalid = 1'b0;
    tol_tlast  = 1'b0;
    waited = 0;
    while (!cfg_valid && waited < WAIT_LIMIT) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (waited > longest_wait) longest_wait = waited;
    checked++;
    if (!cfg_valid) begin
      mismatches++;
      if (mismatches <= 10)
        $display("FAIL %s: no configuration in the shadow register after %0d cycles", name, WAIT_LIMIT);
    end else if (int'(cfg_error) != expected) begin
      mismatches++;
      if (mismatches <= 10)
        $display("FAIL %s: code %0d, expected %0d (tx %h ty %h a11 %h a12 %h a21 %h a22 %h N %0d)",
                 name, cfg_error, expected, cfg.tx, cfg.ty, cfg.a11, cfg.a12, cfg.a21, cfg.a22,
                 cfg.region_rows);
    end
    if (expected >= 0 && expected < 6) by_code[expected]++;
    flush = 1'b1;
    @(posedge clk);
    #0.1;
    flush = 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  function automatic gtd_config make(longint tx, longint ty, longint a11, longint a12,
                                     longint a21, longint a22, int live_rows, int region_rows);
    gtd_config cfg;
    cfg             = new();
    cfg.tx          = int'(tx);
    cfg.ty          = int'(ty);
    cfg.a11         = int'(a11);
    cfg.a12         = int'(a12);
    cfg.a21         = int'(a21);
    cfg.a22         = int'(a22);
    cfg.live_rows   = live_rows;
    cfg.region_rows = region_rows;
    cfg.restart     = 1'b0;
    return cfg;
  endfunction

  localparam longint ONE  = 65536;
  localparam longint TOP  = (64'sd1 <<< 31) - 1;
  localparam longint BOT  = -(64'sd1 <<< 31);

  // A random value over the whole field, or a small one, or near a limit
  function automatic longint pick(longint lo, longint hi);
    longint span;
    span = hi - lo + 1;
    case ($urandom_range(0, 3))
      0: begin
        longint unsigned draw;
        draw = {$urandom, $urandom};
        return lo + longint'(draw % longint'(span));
      end
      1:       return lo + longint'($urandom_range(0, 1000)) % span;
      2:       return hi - longint'($urandom_range(0, 1000)) % span;
      default: begin
        longint value;
        value = longint'($signed($urandom)) >>> $urandom_range(0, 31);
        if (value < lo) value = lo;
        if (value > hi) value = hi;
        return value;
      end
    endcase
  endfunction

  initial begin
    gtd_config cfg;
    longint    k;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;

    // Maps of the defect report, then an ordinary map
    check_map(make(longint'(3.07 * 65536.0), 0, 300 * ONE, 0, 0, ONE, 18, 1), "x wraps within a row (a11 300)");
    check_map(make(0, 32'sh7fff0000, ONE, 0, 1000, 100, 40, 1), "y wraps within a row");
    check_map(make(0, 32'sh7ff00000, ONE, 0, 0, ONE, 40, 2), "y wraps between golden rows");
    check_map(make(3 * ONE, 2 * ONE, ONE, 0, 0, ONE, 20, 1), "ordinary map");

    // Each corner exactly at the limit and one raw unit past it
    for (int region_rows = 1; region_rows <= 255; region_rows += 127) begin
      k = 16 * region_rows - 1;
      // x at (255, 0)
      check_map(make(TOP - 255 * 4096, 0, 4096, 0, 0, 0, 4, region_rows), "x at (255, 0) on the top");
      check_map(make(TOP - 255 * 4096 + 1, 0, 4096, 0, 0, 0, 4, region_rows), "x at (255, 0) past the top");
      check_map(make(BOT + 255 * 4096, 0, -4096, 0, 0, 0, 4, region_rows), "x at (255, 0) on the bottom");
      check_map(make(BOT + 255 * 4096 - 1, 0, -4096, 0, 0, 0, 4, region_rows), "x at (255, 0) past the bottom");
      // x at (0, K)
      check_map(make(TOP - k * 512, 0, 0, 512, 0, 0, 4, region_rows), "x at (0, K) on the top");
      check_map(make(TOP - k * 512 + 1, 0, 0, 512, 0, 0, 4, region_rows), "x at (0, K) past the top");
      check_map(make(BOT + k * 512, 0, 0, -512, 0, 0, 4, region_rows), "x at (0, K) on the bottom");
      check_map(make(BOT + k * 512 - 1, 0, 0, -512, 0, 0, 4, region_rows), "x at (0, K) past the bottom");
      // x at (255, K), with the other corners inside
      check_map(make(TOP - 255 * 4096 - k * 512, 0, 4096, 512, 0, 0, 4, region_rows), "x at (255, K) on the top");
      check_map(make(TOP - 255 * 4096 - k * 512 + 1, 0, 4096, 512, 0, 0, 4, region_rows), "x at (255, K) past the top");
      check_map(make(BOT + 255 * 4096 + k * 512, 0, -4096, -512, 0, 0, 4, region_rows), "x at (255, K) on the bottom");
      check_map(make(BOT + 255 * 4096 + k * 512 - 1, 0, -4096, -512, 0, 0, 4, region_rows), "x at (255, K) past the bottom");
      // y at each corner, with a22 >= 0 and a21 within code 1
      check_map(make(0, TOP - 255 * 3598, 0, 0, 3598, 0, 4, region_rows), "y at (255, 0) on the top");
      check_map(make(0, TOP - 255 * 3598 + 1, 0, 0, 3598, 0, 4, region_rows), "y at (255, 0) past the top");
      check_map(make(0, BOT + 255 * 3598, 0, 0, -3598, 0, 4, region_rows), "y at (255, 0) on the bottom");
      check_map(make(0, BOT + 255 * 3598 - 1, 0, 0, -3598, 0, 4, region_rows), "y at (255, 0) past the bottom");
      check_map(make(0, TOP - k * 700, 0, 0, 0, 700, 4, region_rows), "y at (0, K) on the top");
      check_map(make(0, TOP - k * 700 + 1, 0, 0, 0, 700, 4, region_rows), "y at (0, K) past the top");
      check_map(make(0, TOP - 255 * 3 - k * 700, 0, 0, 3, 700, 4, region_rows), "y at (255, K) on the top");
      check_map(make(0, TOP - 255 * 3 - k * 700 + 1, 0, 0, 3, 700, 4, region_rows), "y at (255, K) past the top");
    end

    // Steps of the largest magnitude, where the product passes 2^32 early
    check_map(make(0, 0, BOT, 0, 0, 0, 4, 1), "a11 = -2^31");
    check_map(make(0, 0, 0, BOT, 0, 0, 4, 255), "a12 = -2^31");
    check_map(make(0, 0, 0, TOP, 0, 0, 4, 255), "a12 = 2^31 - 1");
    check_map(make(TOP, 0, 0, 0, 0, TOP, 4, 255), "a22 = 2^31 - 1");
    check_map(make(BOT, BOT, 0, 0, 0, 0, 4, 255), "both offsets at the bottom, no steps");
    check_map(make(TOP, TOP, 0, 0, 0, 0, 4, 255), "both offsets on the top, no steps");

    // Random maps over each field's range, with the codes before 5 drawn too
    for (int n = 0; n < RANDOM_MAPS; n++) begin
      cfg = make(pick(BOT, TOP), pick(BOT, TOP), pick(BOT, TOP), pick(BOT, TOP),
                 ($urandom_range(0, 9) == 0) ? pick(BOT, TOP) : pick(-3598, 3598),
                 ($urandom_range(0, 9) == 0) ? pick(BOT, TOP) : pick(0, TOP),
                 ($urandom_range(0, 19) == 0) ? $urandom_range(0, 1) : $urandom_range(2, 4095),
                 ($urandom_range(0, 19) == 0) ? 0 : $urandom_range(1, 255));
      check_map(cfg, $sformatf("random map %0d", n));
    end

    // Random maps moved so that one axis ends within two raw units of a limit
    for (int n = 0; n < RANDOM_EDGE_MAPS; n++) begin
      longint step_u;
      longint step_v;
      longint low;
      longint high;
      longint offset;
      longint corner [4];
      int     region_rows;
      bit     y_axis;
      y_axis      = $urandom_range(0, 1);
      region_rows = $urandom_range(1, 255);
      step_u      = y_axis ? pick(-3598, 3598) : pick(-(64'sd1 <<< 24), 64'sd1 <<< 24);
      step_v      = y_axis ? pick(0, 64'sd1 <<< 20) : pick(-(64'sd1 <<< 20), 64'sd1 <<< 20);
      corner[0]   = 0;
      corner[1]   = 255 * step_u;
      corner[2]   = (16 * region_rows - 1) * step_v;
      corner[3]   = corner[1] + corner[2];
      low         = corner[0];
      high        = corner[0];
      foreach (corner[c]) begin
        if (corner[c] < low)  low  = corner[c];
        if (corner[c] > high) high = corner[c];
      end
      offset = ($urandom_range(0, 1) ? TOP - high : BOT - low) + longint'($urandom_range(0, 4)) - 2;
      if (offset < BOT || offset > TOP) offset = 0;
      if (y_axis)
        cfg = make(pick(-(64'sd1 <<< 20), 64'sd1 <<< 20), offset, ONE, 0, step_u, step_v, 20, region_rows);
      else
        cfg = make(offset, pick(-(64'sd1 <<< 20), 64'sd1 <<< 20), step_u, step_v, 0, ONE, 20, region_rows);
      check_map(cfg, $sformatf("edge map %0d", n));
    end

    $display("maps checked %0d: code 0 %0d, 1 %0d, 2 %0d, 3 %0d, 4 %0d, 5 %0d; longest wait %0d cycles",
             checked, by_code[0], by_code[1], by_code[2], by_code[3], by_code[4], by_code[5], longest_wait);
    if (mismatches != 0 || by_code[5] == 0 || by_code[0] == 0) begin
      $display("%0d mismatches", mismatches);
      $display("CONFIG CHECK FAIL");
    end else begin
      $display("CONFIG CHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 2000000);
    $display("FAIL watchdog");
    $display("CONFIG CHECK FAIL");
    $finish;
  end

endmodule
