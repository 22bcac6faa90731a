// =============================================================================
// mirandela_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module mirandela_tb;
  import gtd_model_pkg::*;
  import gtd_stim_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam real ISP_PERIOD_NS     = 6.666;
  localparam int  STALL_LIMIT       = 20000;
  localparam int  RUN_LIMIT         = 200000;
  localparam int  ACCESS_LIMIT      = 5;
  parameter  int  ERROR_LIMIT       = 20;
  localparam real ALIGNED_RATE_MIN  = 96.0;
  localparam real ROTATED_RATE_MIN  = 87.5;
  localparam int  SUSTAINED_STRIPES = 4;
  localparam int  SUSTAINED_ROWS    = 16;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real  period_ns = 7.518;
  logic clk       = 1'b0;
  logic isp_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.234;
    forever #(ISP_PERIOD_NS / 2.0) isp_clk = ~isp_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        rst_n       = 1'b1;
  logic        isp_rst_n   = 1'b1;
  logic [31:0] live_tdata  = '0;
  logic        live_tuser  = 1'b0;
  logic        live_tlast  = 1'b0;
  logic        live_tvalid = 1'b0;
  logic        live_tready;
  logic [63:0] tol_tdata   = '0;
  logic [1:0]  tol_tuser   = '0;
  logic        tol_tlast   = 1'b0;
  logic        tol_tvalid  = 1'b0;
  logic        tol_tready;
  logic [63:0] res_tdata;
  logic [1:0]  res_tuser;
  logic        res_tlast;
  logic        res_tvalid;
  logic        res_tready  = 1'b0;
  logic [7:0]  scan_out;

  mirandela dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .isp_clk     (isp_clk),
    .isp_rst_n   (isp_rst_n),
    .live_tdata  (live_tdata),
    .live_tuser  (live_tuser),
    .live_tlast  (live_tlast),
    .live_tvalid (live_tvalid),
    .live_tready (live_tready),
    .tol_tdata   (tol_tdata),
    .tol_tuser   (tol_tuser),
    .tol_tlast   (tol_tlast),
    .tol_tvalid  (tol_tvalid),
    .tol_tready  (tol_tready),
    .res_tdata   (res_tdata),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  typedef struct {
    gtd_beat_t beat;
    int        stripe;
    int        row;
    int        index;
    bit        masked;
  } expect_t;

  string        test_name   = "aligned";
  int           seed        = 1;
  int           errors      = 0;
  bit           finished    = 1'b0;
  int           next_stripe = 0;
  gtd_random    rng;
  gtd_random    ready_rng;
  gtd_policy    policy;
  gtd_builder   builder;
  gtd_sequencer sequencer;

  expect_t        expected   [$];
  gtd_tol_item_t  tol_queue  [$];
  gtd_live_item_t live_queue [$];

  longint clk_cycle       = 0;
  longint pixel_beats     = 0;
  longint region_beats    = 0;
  longint error_beats     = 0;
  longint abort_beats     = 0;
  longint tol_beats       = 0;
  longint live_beats      = 0;
  longint first_pixel [int];
  longint last_pixel  [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void report_and_finish();
    if (finished) return;
    finished = 1'b1;
    $display("beats checked %0d: %0d pixel, %0d region, %0d error, %0d abort",
             pixel_beats + region_beats + error_beats + abort_beats,
             pixel_beats, region_beats, error_beats, abort_beats);
    $display("tolerance beats taken %0d, live beats taken %0d, %0d clk cycles",
             tol_beats, live_beats, clk_cycle);
    $display("FIGURE cycles %0d", clk_cycle);
    if (errors == 0 && expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (expected.size() != 0) $display("ERROR %0d expected result beats never arrived", expected.size());
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    errors = errors + ERROR_LIMIT;
  endfunction

  always @(posedge clk) if (errors >= ERROR_LIMIT) report_and_finish();

  // ---------------------------------------------------------------------------
  // Tolerance source
  // ---------------------------------------------------------------------------

  gtd_tol_item_t tol_next;
  bit            tol_loaded   = 1'b0;
  int            tol_wait     = 0;
  int            tol_mark     = 0;
  int            tol_mark_done = 0;

  // The source is reset with the core, so a flush leaves no beat behind.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tol_tvalid <= 1'b0;
      tol_mark   = 0;
    end else begin
      if (tol_tvalid && tol_tready) begin
        tol_beats++;
        if (tol_mark != 0) tol_mark_done = tol_mark;
      end
      if (!tol_tvalid || tol_tready) begin
        tol_tvalid <= 1'b0;
        if (!tol_loaded && tol_queue.size() > 0) begin
          tol_next   = tol_queue.pop_front();
          tol_loaded = 1'b1;
          tol_wait   = tol_next.gap;
        end
        if (tol_loaded) begin
          if (tol_wait > 0) begin
            tol_wait--;
          end else begin
            tol_tdata  <= tol_next.data;
            tol_tuser  <= tol_next.user;
            tol_tlast  <= tol_next.last;
            tol_tvalid <= 1'b1;
            tol_mark   = tol_next.mark;
            tol_loaded = 1'b0;
          end
        end
      end
    end
  end

  function automatic void flush_tolerance();
    tol_queue.delete();
    tol_loaded = 1'b0;
    tol_wait   = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Live source
  // ---------------------------------------------------------------------------

  gtd_live_item_t live_next;
  bit             live_loaded = 1'b0;
  int             live_wait   = 0;

  always @(posedge isp_clk or negedge isp_rst_n) begin
    if (!isp_rst_n) begin
      live_tvalid <= 1'b0;
    end else begin
      if (live_tvalid && live_tready) live_beats++;
      if (!live_tvalid || live_tready) begin
        live_tvalid <= 1'b0;
        if (!live_loaded && live_queue.size() > 0) begin
          live_next   = live_queue.pop_front();
          live_loaded = 1'b1;
          live_wait   = live_next.gap;
        end
        if (live_loaded) begin
          if (live_wait > 0) begin
            live_wait--;
          end else begin
            live_tdata  <= live_next.data;
            live_tuser  <= live_next.user;
            live_tlast  <= live_next.last;
            live_tvalid <= 1'b1;
            live_loaded = 1'b0;
          end
        end
      end
    end
  end

  function automatic void flush_live();
    live_queue.delete();
    live_loaded = 1'b0;
    live_wait   = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Results consumer and scoreboard
  // ---------------------------------------------------------------------------

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS} ready_mode_e;

  ready_mode_e ready_mode    = READY_ALWAYS;
  int          ready_pct     = 100;
  int          ready_run     = 0;
  bit          ready_state   = 1'b1;
  bit          abort_pending = 1'b0;
  int          taken_stripe  = -1;
  int          taken_row     = -1;
  int          taken_index   = -1;

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: return ready_rng.chance(ready_pct);
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run   = ready_state ? ready_rng.range(1, 60) : ready_rng.range(1, 40);
        end
        ready_run--;
        return ready_state;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic string describe(gtd_beat_t beat);
    case (beat.user)
      RES_PIXEL: return $sformatf("pixel %h", beat.data);
      RES_REGION: return $sformatf("region k%0d flat %0d oof %0d offset %0d gain %0d reserved %h%s",
                                   beat.data[62:60], beat.data[63], beat.data[59:50],
                                   $signed(beat.data[49:32]), beat.data[31:16], beat.data[15:0],
                                   beat.last ? " last" : "");
      RES_ERROR: return $sformatf("error %h%s", beat.data, beat.last ? " last" : "");
      default: return $sformatf("abort %h%s", beat.data, beat.last ? " last" : "");
    endcase
  endfunction

  function automatic void check_result(gtd_beat_t got);
    expect_t want;
    bit      same;
    if (abort_pending && got.user == RES_ABORT) begin
      abort_beats++;
      if (got != gtd_model::abort_record())
        fail($sformatf("abort record mismatch: %s", describe(got)));
      expected.delete();
      abort_pending = 1'b0;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result beat: %s (last %0d)", describe(got), got.last));
      return;
    end
    want = expected.pop_front();
    case (got.user)
      RES_PIXEL:  pixel_beats++;
      RES_REGION: region_beats++;
      RES_ERROR:  error_beats++;
      default:    abort_beats++;
    endcase
    if (want.masked) same = (got.user == want.beat.user) && (got.last == want.beat.last);
    else             same = (got == want.beat);
    if (!same)
      fail($sformatf("result mismatch in stripe %0d row %0d beat %0d: got %s (last %0d), expected %s (last %0d)",
                     want.stripe, want.row, want.index, describe(got), got.last,
                     describe(want.beat), want.beat.last));
    if (got.user == RES_PIXEL) begin
      if (!first_pixel.exists(want.stripe)) first_pixel[want.stripe] = clk_cycle;
      last_pixel[want.stripe] = clk_cycle;
    end
    taken_stripe = want.stripe;
    taken_row    = want.row;
    taken_index  = want.index;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tready <= 1'b0;
    end else begin
      if (res_tvalid && res_tready) check_result({res_tuser, res_tlast, res_tdata});
      res_tready <= next_ready();
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  bit armed           = 1'b0;
  int clk_since_reset = 0;
  int isp_since_reset = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) clk_since_reset <= 0;
    else if (clk_since_reset < 1000000) clk_since_reset <= clk_since_reset + 1;
  end

  always @(posedge isp_clk or negedge isp_rst_n or negedge rst_n) begin
    if (!isp_rst_n || !rst_n) isp_since_reset <= 0;
    else if (isp_since_reset < 1000000) isp_since_reset <= isp_since_reset + 1;
  end

  // In reset and in the two synchronizer cycles after it
  always @(posedge clk) begin
    if (armed && tol_tready && clk_since_reset < 2)
      fail($sformatf("tol_tready high %0d clk cycles after rst_n", clk_since_reset));
    if (armed && !rst_n && res_tvalid) fail("res_tvalid high during rst_n");
  end

  // rst_n alone leaves the ISP running, so live_tready may follow it through
  // an isp_clk synchronizer and stay high at the first two rising isp_clk
  // edges after rst_n falls.
  bit isp_up_at_core_fall = 1'b0;
  int isp_since_core_fall = 0;

  always @(negedge rst_n) begin
    isp_up_at_core_fall = isp_rst_n;
    isp_since_core_fall = 0;
  end

  always @(negedge isp_rst_n) isp_up_at_core_fall = 1'b0;

  always @(posedge isp_clk) begin
    if (!rst_n && isp_since_core_fall < 1000000) isp_since_core_fall <= isp_since_core_fall + 1;
  end

  always @(posedge isp_clk) begin
    if (armed && live_tready && isp_since_reset < 2
        && !(isp_rst_n && !rst_n && isp_up_at_core_fall && isp_since_core_fall < 2))
      fail($sformatf("live_tready high %0d isp_clk cycles after a reset", isp_since_reset));
  end

  always @(negedge rst_n) begin
    #0.05;
    if (armed && !rst_n && (res_tvalid || tol_tready))
      fail("res_tvalid or tol_tready not cleared at once by rst_n");
  end

  // AXI hold of the results stream
  property results_hold;
    @(posedge clk) disable iff (!rst_n || !armed)
      res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tuser)
                                    && $stable(res_tlast);
  endproperty
  assert property (results_hold)
    else fail("results beat changed or dropped while res_tready was low");

  property core_known;
    @(posedge clk) disable iff (!rst_n || clk_since_reset < 2)
      !$isunknown({tol_tready, res_tvalid}) && (!res_tvalid || !$isunknown({res_tdata, res_tuser, res_tlast}));
  endproperty
  assert property (core_known) else fail("unknown value on a core output");

  property isp_known;
    @(posedge isp_clk) disable iff (!isp_rst_n || !rst_n || isp_since_reset < 2)
      !$isunknown(live_tready);
  endproperty
  assert property (isp_known) else fail("unknown value on live_tready");

  // ---------------------------------------------------------------------------
  // Watchdogs
  // ---------------------------------------------------------------------------

  int tol_stall  = 0;
  int res_stall  = 0;
  int live_stall = 0;
  int idle_limit = STALL_LIMIT;

  always @(posedge clk) begin
    clk_cycle++;
    tol_stall = (rst_n && tol_tvalid && !tol_tready) ? tol_stall + 1 : 0;
    res_stall = (rst_n && expected.size() > 0 && !(res_tvalid && res_tready)) ? res_stall + 1 : 0;
    if (tol_stall == idle_limit) fatal($sformatf("time-out: tol_tready low for %0d cycles", idle_limit));
    if (res_stall == idle_limit) fatal($sformatf("time-out: no result beat for %0d cycles, %0d expected",
                                                 idle_limit, expected.size()));
    if (clk_cycle == RUN_LIMIT) fatal("time-out: run watchdog");
  end

  always @(posedge isp_clk) begin
    live_stall = (isp_rst_n && live_tvalid && !live_tready) ? live_stall + 1 : 0;
    if (live_stall == idle_limit) fatal($sformatf("time-out: live_tready low for %0d cycles", idle_limit));
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_isp(int cycles);
    repeat (cycles) @(posedge isp_clk);
  endtask

  // Reset times fall between clock edges on purpose. Port checks start once the
  // reset has met clock edges, because a register that powers up with its reset
  // net already low clears only at an edge.
  task automatic power_up();
    #0.5;
    rst_n     = 1'b0;
    isp_rst_n = 1'b0;
    wait_clk(4);
    armed = 1'b1;
    wait_clk(2);
    #1.7;
    isp_rst_n = 1'b1;
    wait_clk(3);
    #2.3;
    rst_n = 1'b1;
    wait_clk(4);
  endtask

  function automatic void expect_job(gtd_job job);
    gtd_model model;
    expect_t  entry;
    model = new();
    model.predict(job.stripe);
    foreach (model.results[i]) begin
      entry.beat   = model.results[i];
      entry.stripe = job.id;
      entry.row    = job.valid ? i / (GROUP_BEATS + REGIONS) : -1;
      entry.index  = job.valid ? i % (GROUP_BEATS + REGIONS) : 0;
      entry.masked = job.masked;
      expected.push_back(entry);
    end
  endfunction

  function automatic void number_jobs(gtd_job jobs [$]);
    foreach (jobs[j]) begin
      jobs[j].id = next_stripe;
      next_stripe++;
    end
  endfunction

  function automatic void send_tolerance(gtd_job jobs [$]);
    gtd_tol_item_t stream [$];
    sequencer.tolerance_stream(jobs, stream);
    foreach (stream[i]) tol_queue.push_back(stream[i]);
  endfunction

  function automatic void send_live(gtd_job jobs [$]);
    foreach (jobs[j]) sequencer.live_stream(jobs[j], live_queue);
  endfunction

  function automatic void load(gtd_job jobs [$]);
    number_jobs(jobs);
    foreach (jobs[j]) expect_job(jobs[j]);
    send_tolerance(jobs);
    send_live(jobs);
  endfunction

  function automatic bit streams_idle();
    return expected.size() == 0 && tol_queue.size() == 0 && !tol_loaded && !tol_tvalid
        && live_queue.size() == 0 && !live_loaded && !live_tvalid;
  endfunction

  task automatic wait_done();
    while (!streams_idle()) @(posedge clk);
    wait_clk(300);
  endtask

  task automatic wait_taken(int stripe, int row, int index);
    while (!(taken_stripe == stripe && taken_row == row && taken_index >= index))
      @(posedge clk);
  endtask

  task automatic wait_mark(int mark);
    while (tol_mark_done != mark) @(posedge clk);
  endtask

  // An ISP reset that starts with rst_n low, or before the third clk edge after
  // its release, belongs to the core reset and sends no abort record.
  function automatic void assert_isp_reset();
    isp_rst_n     = 1'b0;
    abort_pending = rst_n && clk_since_reset >= 3;
    flush_live();
  endfunction

  function automatic gtd_job job_for(real angle, real scale_x, real scale_y, real tx, real ty,
                                     int region_rows, gtd_pattern_e pattern,
                                     gtd_headers_e style = HEADERS_MATCHED,
                                     int live_rows = 0, int extra_rows = 0);
    gtd_config cfg;
    cfg           = gtd_builder::make_map(angle, scale_x, scale_y, tx, ty, region_rows);
    cfg.live_rows = live_rows;
    return builder.make_job(cfg, pattern, style, extra_rows);
  endfunction

  function automatic real rate_pct(int stripe, int region_rows);
    longint cycles;
    cycles = last_pixel[stripe] - first_pixel[stripe] + 1;
    return 100.0 * real'(GROUP_BEATS * region_rows) / real'(cycles);
  endfunction

  // Groups of four golden pixels in back-to-back stripes, one a cycle at full
  // rate, from the first output pixel of the first stripe to the last of the last
  function automatic real sustained_pct(gtd_job jobs [$]);
    longint cycles;
    int     groups;
    groups = 0;
    foreach (jobs[j]) groups += GROUP_BEATS * jobs[j].region_rows;
    cycles = last_pixel[jobs[jobs.size() - 1].id] - first_pixel[jobs[0].id] + 1;
    return 100.0 * real'(groups) / real'(cycles);
  endfunction

  // Four stripes of 16 region rows, each configuration with its first header
  // groups ahead of the last tolerance group of the stripe before
  function automatic void sustained_jobs(real angle, ref gtd_job jobs [$]);
    for (int j = 0; j < SUSTAINED_STRIPES; j++) begin
      jobs.push_back(job_for(angle, 1.0, 1.0, 6.0, 0.0, SUSTAINED_ROWS, PATTERN_TEXTURE));
      jobs[j].early_next = (j < SUSTAINED_STRIPES - 1);
    end
  endfunction

  function automatic void print_stripes(gtd_job jobs [$]);
    foreach (jobs[j])
      $display("stripe %0d: pixels from cycle %0d to %0d, %0.2f%% within the stripe",
               j, first_pixel[jobs[j].id], last_pixel[jobs[j].id],
               rate_pct(jobs[j].id, jobs[j].region_rows));
  endfunction

  // First accepted beat after a reset ends, counted in cycles of its clock
  task automatic check_tol_access();
    longint start_count;
    start_count = tol_beats;
    while (tol_beats == start_count && clk_since_reset < 50) @(posedge clk);
    $display("first tolerance beat taken %0d clk cycles after rst_n", clk_since_reset);
    if (clk_since_reset > ACCESS_LIMIT + 1)
      fail($sformatf("tolerance beat offered at reset release waited %0d clk cycles", clk_since_reset));
  endtask

  task automatic check_live_access();
    longint start_count;
    start_count = live_beats;
    while (live_beats == start_count && isp_since_reset < 50) @(posedge isp_clk);
    $display("first live beat taken %0d isp_clk cycles after reset", isp_since_reset);
    if (isp_since_reset > ACCESS_LIMIT + 1)
      fail($sformatf("live beat offered at reset release waited %0d isp_clk cycles", isp_since_reset));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_aligned();
    gtd_job jobs [$];
    real    rate;
    sustained_jobs(0.0, jobs);
    load(jobs);
    wait_done();
    print_stripes(jobs);
    rate = sustained_pct(jobs);
    $display("FIGURE aligned_rate_pct %0.2f", rate);
    $display("FIGURE aligned_stripe_rate_pct %0.2f", rate_pct(jobs[1].id, SUSTAINED_ROWS));
    if (rate < ALIGNED_RATE_MIN)
      fail($sformatf("aligned rate %0.2f%% is below %0.1f%%: the warp does not issue a group a cycle",
                     rate, ALIGNED_RATE_MIN));
  endtask

  // The power window is one stripe period with one hand-over in it.
  task automatic test_workload();
    gtd_job jobs [$];
    real    rate;
    sustained_jobs(1.5, jobs);
    load(jobs);
    wait_done();
    print_stripes(jobs);
    rate = sustained_pct(jobs);
    $display("FIGURE rotated_rate_pct %0.2f", rate);
    $display("FIGURE rotated_stripe_rate_pct %0.2f", rate_pct(jobs[1].id, SUSTAINED_ROWS));
    $display("FIGURE workload_from_ns %0d", longint'(real'(first_pixel[jobs[1].id]) * period_ns));
    $display("FIGURE workload_to_ns %0d", longint'(real'(first_pixel[jobs[2].id]) * period_ns));
    if (rate < ROTATED_RATE_MIN)
      fail($sformatf("rotated rate %0.2f%% is below %0.1f%%", rate, ROTATED_RATE_MIN));
  endtask

  function automatic gtd_job random_job();
    real          angle;
    real          tx;
    real          ty;
    int           rows;
    int           live_rows;
    gtd_config    cfg;
    gtd_pattern_e pattern;
    angle = rng.uniform(-2.9, 2.9);
    tx    = rng.chance(30) ? rng.uniform(-40.0, 40.0) : rng.uniform(-6.0, 10.0);
    ty    = rng.chance(30) ? rng.uniform(-30.0, 4.0) : rng.uniform(-4.0, 12.0);
    rows  = rng.range(1, 3);
    cfg   = gtd_builder::make_map(angle, rng.uniform(0.96, 1.04), rng.uniform(0.96, 1.04),
                                  tx, ty, rows);
    live_rows = gtd_builder::rows_needed(cfg);
    case (rng.range(0, 3))
      0:       live_rows = live_rows - rng.range(1, 12);
      1:       live_rows = live_rows + rng.range(1, 20);
      default: ;
    endcase
    cfg.live_rows = (live_rows < 2) ? 2 : live_rows;
    case (rng.range(0, 5))
      0:       pattern = PATTERN_NOISE;
      1:       pattern = PATTERN_LEVELS;
      default: pattern = PATTERN_TEXTURE;
    endcase
    return builder.make_job(cfg, pattern, rng.chance(20) ? HEADERS_EXTREME : HEADERS_MATCHED,
                            rng.chance(30) ? rng.range(1, 6) : 0);
  endfunction

  task automatic test_random();
    gtd_job jobs [$];
    policy.tol_gap_pct  = rng.range(0, 20);
    policy.tol_gap_max  = rng.range(1, 30);
    policy.live_gap_pct = rng.range(0, 30);
    policy.live_gap_max = rng.range(1, 16);
    policy.reserved_pct = seed % 2;
    policy.noisy_last   = (seed % 2 == 0);
    ready_mode          = rng.chance(50) ? READY_BURSTS : READY_RANDOM;
    ready_pct           = rng.range(40, 90);
    for (int batch = 0; batch < 3; batch++) begin
      jobs.delete();
      for (int j = 0; j < 3; j++) begin
        jobs.push_back(random_job());
        jobs[j].early_next = (batch == 1) ? 1'b0 : rng.chance(70);
      end
      load(jobs);
      wait_done();
      ready_mode = (ready_mode == READY_BURSTS) ? READY_RANDOM : READY_BURSTS;
    end
  endtask

  // rst_n alone mid-traffic, rst_n with isp_rst_n, then isp_rst_n at the end
  // of the core reset
  task automatic test_reset_core();
    gtd_job jobs [$];
    gtd_job after [$];

    jobs.push_back(job_for(1.0, 1.0, 1.0, 3.0, 2.0, 3, PATTERN_TEXTURE));
    jobs.push_back(job_for(-0.5, 1.0, 1.0, 2.0, 0.0, 2, PATTERN_TEXTURE));
    jobs[0].early_next = 1'b1;
    load(jobs);
    wait_taken(jobs[0].id, 1, 400 + rng.range(0, 200));
    #(rng.uniform(0.3, 7.0));
    rst_n = 1'b0;
    flush_tolerance();
    expected.delete();
    flush_live();
    sequencer.junk_live(200, 1'b0, live_queue);
    wait_clk(12);
    after.push_back(job_for(2.0, 1.0, 1.0, 4.0, 1.0, 2, PATTERN_TEXTURE));
    number_jobs(after);
    expect_job(after[0]);
    send_tolerance(after);
    send_live(after);
    #(rng.uniform(0.3, 7.0));
    rst_n = 1'b1;
    fork
      check_tol_access();
      check_live_access();
    join
    wait_done();

    jobs.delete();
    after.delete();
    jobs.push_back(job_for(-1.2, 1.0, 1.0, 5.0, 3.0, 3, PATTERN_TEXTURE));
    load(jobs);
    wait_taken(jobs[0].id, 1, rng.range(100, 900));
    #(rng.uniform(0.3, 7.0));
    rst_n = 1'b0;
    #(rng.uniform(0.3, 3.0));
    assert_isp_reset();
    flush_tolerance();
    expected.delete();
    wait_clk(10);
    after.push_back(job_for(0.7, 1.0, 1.0, 2.0, 2.0, 1, PATTERN_TEXTURE));
    number_jobs(after);
    expect_job(after[0]);
    send_tolerance(after);
    send_live(after);
    #(rng.uniform(0.3, 3.0));
    isp_rst_n = 1'b1;
    wait_clk(3);
    #(rng.uniform(0.3, 3.0));
    rst_n = 1'b1;
    fork
      check_tol_access();
      check_live_access();
    join
    wait_done();

    // ISP reset between the second and third clk edges after rst_n
    jobs.delete();
    rst_n = 1'b0;
    sequencer.junk_live(100, 1'b0, live_queue);
    wait_clk(6);
    #0.2;
    rst_n = 1'b1;
    wait_clk(2);
    #(period_ns / 4.0);
    if (clk_since_reset != 2)
      fatal($sformatf("ISP reset placed %0d clk edges after rst_n", clk_since_reset));
    assert_isp_reset();
    if (abort_pending) fatal("ISP reset inside the core reset taken as an abort");
    wait_isp(8);
    #(rng.uniform(0.3, 3.0));
    isp_rst_n = 1'b1;
    jobs.push_back(job_for(-0.9, 1.0, 1.0, 3.0, 1.0, 1, PATTERN_TEXTURE));
    load(jobs);
    check_live_access();
    wait_done();

    // The same ISP reset later on aborts
    jobs.delete();
    jobs.push_back(restart_job(0.6, 1));
    isp_reset_and_restart(jobs, 1'b0);
    wait_done();
  endtask

  // isp_rst_n alone, with the steps the controlling software takes
  task automatic isp_reset_and_restart(gtd_job restart_jobs [$], bit stale);
    gtd_job         stale_jobs [$];
    gtd_tol_item_t  stale_stream [$];
    int             wait_cycles;

    #(rng.uniform(0.3, 6.0));
    assert_isp_reset();
    flush_tolerance();
    sequencer.junk_live(150, 1'b0, live_queue);
    wait_isp(12);
    #(rng.uniform(0.3, 3.0));
    isp_rst_n = 1'b1;
    check_live_access();

    wait_cycles = 0;
    while (abort_pending && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (abort_pending) begin
      fatal("time-out: no abort record after isp_rst_n");
      return;
    end

    // Live beats and tolerance beats ahead of the restart are dropped
    sequencer.junk_live(128, 1'b1, live_queue);
    wait_cycles = 0;
    while ((live_queue.size() > 0 || live_loaded || live_tvalid) && wait_cycles < 5000) begin
      @(posedge isp_clk);
      wait_cycles++;
    end
    if (wait_cycles == 5000) begin
      fatal("time-out: live beats ahead of the restart configuration were not dropped");
      return;
    end
    wait_isp(40);
    if (stale) begin
      stale_jobs.push_back(job_for(0.0, 1.0, 1.0, 0.0, 0.0, 1, PATTERN_NOISE));
      stale_jobs[0].id = -1;
      sequencer.tolerance_stream(stale_jobs, stale_stream);
      for (int i = 0; i < 12 + 30; i++) tol_queue.push_back(stale_stream[i]);
    end
    number_jobs(restart_jobs);
    foreach (restart_jobs[j]) expect_job(restart_jobs[j]);
    send_tolerance(restart_jobs);
    wait_mark(restart_jobs[0].id + 1);
    wait_clk(40);
    send_live(restart_jobs);
  endtask

  function automatic gtd_job restart_job(real angle, int region_rows);
    gtd_config cfg;
    cfg         = gtd_builder::make_map(angle, 1.0, 1.0, 4.0, 2.0, region_rows);
    cfg.restart = 1'b1;
    return builder.make_job(cfg, PATTERN_TEXTURE, HEADERS_MATCHED);
  endfunction

  task automatic test_reset_isp();
    gtd_job jobs [$];
    gtd_job restart [$];

    jobs.push_back(job_for(1.0, 1.0, 1.0, 3.0, 2.0, 2, PATTERN_TEXTURE));
    jobs.push_back(job_for(-1.5, 1.0, 1.0, 6.0, 1.0, 7, PATTERN_TEXTURE));
    jobs[0].early_next = 1'b1;
    load(jobs);
    wait_taken(jobs[1].id, 4, rng.range(300, 900));
    restart.push_back(restart_job(1.5, 2));
    restart.push_back(job_for(0.5, 1.0, 1.0, 2.0, 2.0, 1, PATTERN_TEXTURE));
    restart[0].early_next = 1'b1;
    isp_reset_and_restart(restart, 1'b1);
    wait_done();

    // An ISP reset between stripes still aborts
    restart.delete();
    restart.push_back(restart_job(-0.8, 1));
    isp_reset_and_restart(restart, 1'b0);
    wait_done();
  endtask

  // Rejected configurations among good stripes
  task automatic test_errors();
    gtd_job    jobs [$];
    gtd_config cfg;

    jobs.push_back(job_for(0.4, 1.0, 1.0, 2.0, 1.0, 1, PATTERN_TEXTURE));
    jobs.push_back(job_for(3.5, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
    jobs.push_back(job_for(1.5, 1.0, 1.0, 4.0, 1.0, 2, PATTERN_TEXTURE));
    cfg = gtd_builder::make_map(0.0, 1.0, 1.0, 0.0, 0.0, 1);
    cfg.live_rows = 1;
    jobs.push_back(builder.make_job(cfg, PATTERN_NOISE, HEADERS_MATCHED));
    cfg = gtd_builder::make_map(0.0, 1.0, 1.0, 0.0, 0.0, 0);
    cfg.live_rows = 40;
    jobs.push_back(builder.make_job(cfg, PATTERN_NOISE, HEADERS_MATCHED));
    cfg = gtd_builder::make_map(0.5, 1.0, -1.0, 0.0, 40.0, 1);
    cfg.live_rows = 60;
    jobs.push_back(builder.make_job(cfg, PATTERN_NOISE, HEADERS_MATCHED));
    cfg = gtd_builder::make_map(-3.3, 1.0, -1.0, 0.0, 40.0, 0);
    cfg.live_rows = 1;
    jobs.push_back(builder.make_job(cfg, PATTERN_NOISE, HEADERS_MATCHED));
    jobs.push_back(job_for(-2.0, 1.0, 1.0, 5.0, 6.0, 1, PATTERN_TEXTURE));
    jobs.push_back(job_for(3.1, 1.0, 1.0, 0.0, 0.0, 1, PATTERN_TEXTURE));
    load(jobs);
    wait_done();
  endtask

  // Fields of view: offsets on every side, long and short live stripes
  task automatic test_geometry();
    gtd_job    jobs [$];
    gtd_job    cut;
    gtd_config cfg;
    int        rows;

    ready_mode = READY_RANDOM;
    ready_pct  = 80;
    jobs.push_back(job_for(1.5, 1.0, 1.0, 8.0, 0.0, 2, PATTERN_TEXTURE));
    cfg  = gtd_builder::make_map(0.8, 1.0, 1.0, 0.0, -24.0, 3);
    rows = gtd_builder::rows_needed(cfg);
    jobs.push_back(job_for(0.8, 1.0, 1.0, 0.0, -24.0, 3, PATTERN_TEXTURE, HEADERS_MATCHED,
                           rows + 30, 6));
    cfg  = gtd_builder::make_map(-1.5, 1.0, 1.0, -8.0, 2.0, 2);
    rows = gtd_builder::rows_needed(cfg);
    jobs.push_back(job_for(-1.5, 1.0, 1.0, -8.0, 2.0, 2, PATTERN_TEXTURE, HEADERS_MATCHED,
                           rows - 7));
    jobs.push_back(job_for(0.0, 0.97, 1.03, 250.0, 10.0, 1, PATTERN_TEXTURE));
    load(jobs);
    wait_done();

    // A live stripe cut short by the next start of stripe has unknown pixels
    jobs.delete();
    cut              = job_for(1.0, 1.0, 1.0, 2.0, 0.0, 2, PATTERN_TEXTURE);
    cut.rows_to_send = cut.rows_to_send - 9;
    cut.masked       = 1'b1;
    jobs.push_back(cut);
    jobs.push_back(job_for(-1.0, 1.0, 1.0, 4.0, 3.0, 1, PATTERN_TEXTURE));
    load(jobs);
    wait_done();
  endtask

  // Region rows of very different levels, flat regions and saturated gains
  task automatic test_levels();
    gtd_job jobs [$];
    ready_mode = READY_BURSTS;
    jobs.push_back(job_for(0.3, 1.0, 1.0, 1.0, 0.0, 4, PATTERN_LEVELS));
    jobs.push_back(job_for(0.0, 1.0, 1.0, 0.0, 0.0, 2, PATTERN_FLAT));
    jobs.push_back(job_for(-0.6, 1.02, 0.98, 3.0, 1.0, 2, PATTERN_TEXTURE, HEADERS_EXTREME));
    jobs.push_back(job_for(0.9, 0.98, 1.02, 3.0, 1.0, 1, PATTERN_NOISE, HEADERS_RANDOM));
    jobs.push_back(job_for(0.0, 1.0, 1.0, 0.0, 0.0, 2, PATTERN_LEVELS, HEADERS_EXTREME));
    jobs[0].early_next = 1'b1;
    jobs[2].early_next = 1'b1;
    load(jobs);
    wait_done();
  endtask

  // Streams that never pause, then DMA gaps before header groups
  task automatic test_gaps();
    gtd_job jobs [$];
    jobs.push_back(job_for(1.5, 1.0, 1.0, 6.0, 0.0, 2, PATTERN_TEXTURE));
    jobs.push_back(job_for(0.5, 1.0, 1.0, 2.0, 1.0, 1, PATTERN_TEXTURE));
    jobs.push_back(job_for(-1.5, 1.0, 1.0, 6.0, 4.0, 3, PATTERN_TEXTURE));
    jobs[0].early_next = 1'b1;
    jobs[1].early_next = 1'b1;
    load(jobs);
    wait_done();

    jobs.delete();
    policy.header_gap_a = 0;
    policy.header_gap_b = 200;
    jobs.push_back(job_for(1.5, 1.0, 1.0, 6.0, 0.0, 3, PATTERN_TEXTURE));
    jobs.push_back(job_for(-0.5, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
    jobs[0].header_gaps = 1'b1;
    jobs[1].header_gaps = 1'b1;
    load(jobs);
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng       = new(longint'(seed));
    ready_rng = new(longint'(seed) + 1000);
    policy    = new();
    builder   = new(rng);
    sequencer = new(rng, policy);
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "aligned":    test_aligned();
      "workload":   test_workload();
      "random":     test_random();
      "reset_core": test_reset_core();
      "reset_isp":  test_reset_isp();
      "errors":     test_errors();
      "geometry":   test_geometry();
      "levels":     test_levels();
      "gaps":       test_gaps();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
