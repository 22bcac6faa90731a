// =============================================================================
// port_defects_tb.sv : ISP resets and wrapping maps at the ports
// =============================================================================

`timescale 1ns/1ps

module port_defects_tb;
  import gtd_model_pkg::*;
  import gtd_stim_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int  PULSES       = 12;
  localparam int  ABORT_LIMIT  = 3000;
  localparam int  STALL_LIMIT  = 8000;
  localparam int  READY_PCT    = 90;
  localparam int  FAIL_LINES   = 30;
  localparam int  WRAP_CODE    = 5;
  localparam real RUN_LIMIT_NS = 1.2e7;
  localparam real EDGE_MARGIN  = 0.05;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real     clk_ns    = 7.518;
  real     isp_ns    = 6.666;
  logic    clk       = 1'b0;
  logic    isp_clk   = 1'b0;
  realtime clk_edge  = 0.0;
  realtime isp_edge  = 0.0;
  longint  cycle     = 0;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("isp_ns=%f", isp_ns));
    #1.234;
    forever #(isp_ns / 2.0) isp_clk = ~isp_clk;
  end

  always @(posedge clk) begin
    clk_edge = $realtime;
    cycle++;
  end

  always @(posedge isp_clk) isp_edge = $realtime;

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
    int        index;
  } expect_t;

  string        test_name   = "short_isp_reset";
  int           seed        = 1;
  int           failures    = 0;
  bit           finished    = 1'b0;
  int           next_id     = 0;
  gtd_random    rng;
  gtd_random    ready_rng;
  gtd_policy    policy;
  gtd_builder   builder;
  gtd_sequencer sequencer;

  expect_t        expected   [$];
  gtd_tol_item_t  tol_queue  [$];
  gtd_live_item_t live_queue [$];
  int             taken      [1024];
  int             kinds      [4];
  int             error_code  = -1;
  int             aborts_owed = 0;
  int             aborts_seen = 0;
  int             marks_done  = 0;
  longint         last_move   = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAIL_LINES) $display("FAIL %s", message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failures > FAIL_LINES) $display("FAIL %0d further failures not shown", failures - FAIL_LINES);
    $display("test %s: %0d failures by %0.0f ns; results %0d pixel, %0d region, %0d error, %0d abort",
             test_name, failures, $realtime, kinds[0], kinds[1], kinds[2], kinds[3]);
    if (failures == 0) $display("PORT TEST PASS");
    else               $display("PORT TEST FAIL");
    $finish;
  endfunction

  function automatic string describe(gtd_beat_t beat);
    case (beat.user)
      RES_PIXEL:  return $sformatf("pixel beat %h", beat.data);
      RES_REGION: return $sformatf("region record %h%s", beat.data, beat.last ? " last" : "");
      RES_ERROR:  return $sformatf("error record code %0d (%h)%s", beat.data[3:0], beat.data,
                                   beat.last ? " last" : " not last");
      default:    return $sformatf("abort record %h%s", beat.data, beat.last ? " last" : " not last");
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Tolerance source, reset with the core
  // ---------------------------------------------------------------------------

  int      tol_mark  = 0;
  int      hold_mark = 0;      // the item with this mark waits while tol_hold is set
  bit      tol_hold  = 1'b0;
  realtime mark_time = 0.0;    // when the last marked item was taken

  always @(posedge clk or negedge rst_n) begin
    gtd_tol_item_t item;
    if (!rst_n) begin
      tol_tvalid <= 1'b0;
      tol_mark   = 0;
    end else begin
      if (tol_tvalid && tol_tready) begin
        last_move = cycle;
        if (tol_mark != 0) begin
          marks_done = tol_mark;
          mark_time  = $realtime;
        end
      end
      if (!tol_tvalid || tol_tready) begin
        tol_tvalid <= 1'b0;
        tol_mark   = 0;
        if (tol_queue.size() > 0 && !(tol_hold && tol_queue[0].mark == hold_mark)) begin
          item = tol_queue.pop_front();
          tol_tdata  <= item.data;
          tol_tuser  <= item.user;
          tol_tlast  <= item.last;
          tol_tvalid <= 1'b1;
          tol_mark   = item.mark;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Live source, reset with the ISP
  // ---------------------------------------------------------------------------

  bit      live_hold  = 1'b0;  // no new beat is offered while set
  realtime sos_time   = 0.0;   // when the last start of stripe was taken
  int      live_taken = 0;

  always @(posedge isp_clk or negedge isp_rst_n) begin
    gtd_live_item_t item;
    if (!isp_rst_n) begin
      live_tvalid <= 1'b0;
    end else begin
      if (live_tvalid && live_tready) begin
        last_move = cycle;
        live_taken++;
        if (live_tuser) sos_time = $realtime;
      end
      if (!live_tvalid || live_tready) begin
        live_tvalid <= 1'b0;
        if (live_queue.size() > 0 && !live_hold) begin
          item = live_queue.pop_front();
          live_tdata  <= item.data;
          live_tuser  <= item.user;
          live_tlast  <= item.last;
          live_tvalid <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results consumer and scoreboard
  // ---------------------------------------------------------------------------

  function automatic void take(gtd_beat_t got);
    expect_t want;
    last_move = cycle;
    kinds[got.user]++;
    if (got.user == RES_ERROR) error_code = int'(got.data[3:0]);

    // An owed abort record ends the aborted stripe's results
    if (got.user == RES_ABORT && aborts_owed > 0) begin
      aborts_owed--;
      aborts_seen++;
      if (got !== gtd_model::abort_record())
        fail($sformatf("expected an all-zero one-beat abort record, saw %s", describe(got)));
      expected.delete();
      return;
    end

    if (expected.size() == 0) begin
      fail($sformatf("expected no result beat, saw %s at %0t", describe(got), $time));
      return;
    end
    want = expected.pop_front();
    if (got !== want.beat)
      fail($sformatf("stripe %0d beat %0d: expected %s, saw %s", want.stripe, want.index,
                     describe(want.beat), describe(got)));
    taken[want.stripe]++;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tready <= 1'b0;
    end else begin
      if (res_tvalid && res_tready) take({res_tuser, res_tlast, res_tdata});
      res_tready <= ready_rng.chance(READY_PCT);
    end
  end

  // A stalled beat holds until it is taken
  logic [66:0] held_beat;
  bit          held = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held && !(res_tvalid && {res_tuser, res_tlast, res_tdata} === held_beat))
      fail($sformatf("result beat %h changed or dropped at %0t while res_tready was low",
                     held_beat, $time));
    held      = rst_n && res_tvalid && !res_tready;
    held_beat = {res_tuser, res_tlast, res_tdata};
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, RUN_LIMIT_NS));
    finish_run();
  end

  function automatic bit stalled(string where);
    if (cycle - last_move <= STALL_LIMIT) return 1'b0;
    fail($sformatf("%s: nothing moved for %0d clk cycles with %0d result beats owed; live_tready %b, tol_tready %b, res_tvalid %b",
                   where, STALL_LIMIT, expected.size(), live_tready, tol_tready, res_tvalid));
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Stripes and streams
  // ---------------------------------------------------------------------------

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_isp(int cycles);
    repeat (cycles) @(posedge isp_clk);
  endtask

  // Both resets released apart, between clock edges
  task automatic reset_both();
    rst_n     = 1'b0;
    isp_rst_n = 1'b0;
    tol_queue.delete();
    live_queue.delete();
    expected.delete();
    aborts_owed = 0;
    wait_clk(6);
    #1.7;
    isp_rst_n = 1'b1;
    wait_clk(3);
    #2.3;
    rst_n = 1'b1;
    wait_clk(8);
    last_move = cycle;
  endtask

  function automatic gtd_job map_job(real angle, real tx, real ty, int region_rows);
    gtd_config cfg;
    cfg = gtd_builder::make_map(angle, 1.0, 1.0, tx, ty, region_rows);
    return builder.make_job(cfg, PATTERN_TEXTURE, HEADERS_MATCHED);
  endfunction

  // A map given in raw units, with exactly live_rows live rows
  function automatic gtd_job raw_job(int tx, int ty, int a11, int a12, int a21, int a22,
                                     int live_rows, int region_rows);
    gtd_config cfg;
    gtd_job    job;
    cfg             = new();
    cfg.tx          = tx;
    cfg.ty          = ty;
    cfg.a11         = a11;
    cfg.a12         = a12;
    cfg.a21         = a21;
    cfg.a22         = a22;
    cfg.live_rows   = live_rows;
    cfg.region_rows = region_rows;
    cfg.restart     = 1'b0;
    job = builder.make_job(cfg, PATTERN_TEXTURE, HEADERS_MATCHED);
    if (job.rows_to_send != live_rows) begin
      builder.fill_live(job.stripe, live_rows, PATTERN_NOISE);
      job.rows_to_send = live_rows;
    end
    return job;
  endfunction

  // The same stripe again, its configuration marked restart
  function automatic gtd_job restart_of(gtd_job job);
    gtd_job copy;
    copy                           = new();
    copy.stripe                    = new();
    copy.stripe.config_beat        = job.stripe.config_beat;
    copy.stripe.config_beat[3][32] = 1'b1;
    copy.stripe.header_beat        = job.stripe.header_beat;
    copy.stripe.tolerance_beat     = job.stripe.tolerance_beat;
    copy.stripe.live               = job.stripe.live;
    copy.stripe.live_rows_sent     = job.stripe.live_rows_sent;
    copy.region_rows               = job.region_rows;
    copy.valid                     = job.valid;
    copy.rows_to_send              = job.rows_to_send;
    return copy;
  endfunction

  function automatic void expect_beat(gtd_beat_t beat, int stripe, int index);
    expect_t entry;
    entry.beat   = beat;
    entry.stripe = stripe;
    entry.index  = index;
    expected.push_back(entry);
  endfunction

  function automatic void expect_model(gtd_job job);
    gtd_model model;
    model = new();
    model.predict(job.stripe);
    foreach (model.results[i]) expect_beat(model.results[i], job.id, i);
  endfunction

  function automatic void assign_id(gtd_job job);
    job.id = next_id++;
    taken[job.id] = 0;
  endfunction

  function automatic void send_tolerance(gtd_job job);
    gtd_job        jobs [$];
    gtd_tol_item_t stream [$];
    jobs.push_back(job);
    sequencer.tolerance_stream(jobs, stream);
    foreach (stream[i]) tol_queue.push_back(stream[i]);
  endfunction

  function automatic void send_live(gtd_job job);
    sequencer.live_stream(job, live_queue);
  endfunction

  function automatic bit busy();
    return expected.size() > 0 || tol_queue.size() > 0 || tol_tvalid
        || live_queue.size() > 0 || live_tvalid;
  endfunction

  // Returns 0 on a hang; stray beats get time to show afterwards
  task automatic wait_done(string where, output bit done);
    last_move = cycle;
    done      = 1'b1;
    while (busy()) begin
      @(posedge clk);
      if (stalled(where)) begin
        done = 1'b0;
        return;
      end
    end
    wait_clk(300);
  endtask

  // ---------------------------------------------------------------------------
  // ISP reset pulses
  // ---------------------------------------------------------------------------

  int clk_edges_in = 0;
  int isp_edges_in = 0;

  always @(posedge clk)     if (!isp_rst_n) clk_edges_in++;
  always @(posedge isp_clk) if (!isp_rst_n) isp_edges_in++;

  // Waits for a start time with no rising clk edge, and optionally no rising
  // isp_clk edge, within width ns; edges are taken as periodic from the last.
  task automatic find_gap(real width, bit avoid_isp, output bit found);
    realtime start;
    found = 1'b0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      @(posedge clk or posedge isp_clk);
      #0.01;
      start = $realtime + EDGE_MARGIN;
      found = (clk_edge + clk_ns > start + width + EDGE_MARGIN)
           && (!avoid_isp || isp_edge + isp_ns > start + width + EDGE_MARGIN);
    end
    if (found) #(EDGE_MARGIN);
  endtask

  // Pulses 0 to 2 span one isp_clk period from just after its edge; the rest
  // are 1, 2.5 and 5 ns at a random phase, clear of clk edges, and clear of
  // both clocks' edges
  task automatic pulse_isp(int pulse, output string place);
    real     width;
    real     delay;
    int      mode;
    bit      found;
    int      unsent_live;
    int      unsent_tol;
    realtime start;
    found = 1'b1;
    mode  = 0;
    if (pulse < 3) begin
      width = isp_ns;
      delay = (pulse == 0) ? 0.05 : (pulse == 1) ? 0.3 : rng.uniform(0.05, 0.3);
      @(posedge isp_clk);
      #(delay);
      place = $sformatf("one isp_clk period from %0.3f ns after its edge", delay);
    end else begin
      width = (pulse < 6) ? 1.0 : (pulse < 9) ? 2.5 : 5.0;
      mode  = (pulse - 3) % 3;
      if (mode == 0) begin
        @(posedge clk);
        #(rng.uniform(0.0, clk_ns));
        place = $sformatf("%0.1f ns at a random phase", width);
      end else begin
        find_gap(width, mode == 2, found);
        place = $sformatf("%0.1f ns clear of clk%s edges", width, (mode == 2) ? " and isp_clk" : "");
        if (!found) fail($sformatf("pulse %0d: no %s window found", pulse, place));
      end
    end

    clk_edges_in = 0;
    isp_edges_in = 0;
    start        = $realtime;
    unsent_live  = live_queue.size();
    unsent_tol   = tol_queue.size();
    isp_rst_n    = 1'b0;
    aborts_owed++;
    live_queue.delete();
    #(width);
    isp_rst_n = 1'b1;
    place = $sformatf("%s at %0.3f ns (%0d clk, %0d isp_clk rising edges inside; %0d live, %0d tolerance beats unsent)",
                      place, start, clk_edges_in, isp_edges_in, unsent_live, unsent_tol);
    if (found && pulse >= 3 && mode != 0 && (clk_edges_in != 0 || (mode == 2 && isp_edges_in != 0)))
      fail($sformatf("pulse %0d: placement %s missed its window", pulse, place));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // The tolerance source is not reset, so the rest of the aborted stripe's
  // tolerance beats still go out ahead of the restart and the block drops them.
  task automatic test_short_isp_reset();
    gtd_job aborted;
    gtd_job restarted;
    int     target;
    int     owed_aborts;
    int     pulse_failures;
    int     restart_failures;
    int     with_abort;
    int     restarts_matched;
    longint start;
    bit     done;
    string  place;
    string  outcome;

    with_abort       = 0;
    restarts_matched = 0;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      pulse_failures = failures;
      aborted = map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 2);
      assign_id(aborted);
      expect_model(aborted);
      send_tolerance(aborted);
      send_live(aborted);

      // Results of the aborted stripe on their way
      target    = rng.range(20, 1800);
      last_move = cycle;
      done      = 1'b1;
      while (taken[aborted.id] < target && done) begin
        @(posedge clk);
        done = !stalled($sformatf("pulse %0d, stripe before the pulse", pulse));
      end
      if (!done) begin
        reset_both();
        continue;
      end

      owed_aborts = aborts_seen + 1;
      pulse_isp(pulse, place);
      start = cycle;
      while (aborts_seen < owed_aborts && cycle - start < ABORT_LIMIT) @(posedge clk);
      if (aborts_seen < owed_aborts) begin
        fail($sformatf("pulse %0d, %s: expected one abort record within %0d clk cycles, saw none (%0d of %0d stripe beats taken)",
                       pulse, place, ABORT_LIMIT, taken[aborted.id],
                       (GROUP_BEATS + REGIONS) * aborted.region_rows));
        aborts_owed = 0;
        expected.delete();
        outcome = "no abort record";
      end else begin
        with_abort++;
        outcome = $sformatf("abort record after %0d clk cycles, %0d stripe beats taken",
                            cycle - start, taken[aborted.id]);
      end

      // Restart configuration, then the ISP
      restart_failures = failures;
      restarted        = restart_of(aborted);
      assign_id(restarted);
      expect_model(restarted);
      send_tolerance(restarted);
      last_move = cycle;
      done      = 1'b1;
      while (marks_done != restarted.id + 1 && done) begin
        @(posedge clk);
        done = !stalled($sformatf("pulse %0d, restart configuration", pulse));
      end
      if (done) begin
        wait_clk(40);
        send_live(restarted);
        wait_done($sformatf("pulse %0d, restart stripe", pulse), done);
      end
      if (done && failures == restart_failures) restarts_matched++;
      $display("pulse %0d: %s: %s; restart stripe %s", pulse, place, outcome,
               (done && failures == restart_failures) ? "matched the model" : "failed");
      if (failures != pulse_failures) reset_both();
    end
    $display("abort records for %0d of %0d pulses, restart stripes matched for %0d",
             with_abort, PULSES, restarts_matched);
  endtask

  // A rejected wrapping stripe, then an ordinary one
  task automatic test_wrap(gtd_job wrapping, gtd_job ordinary);
    gtd_config cfg;
    bit        done;

    cfg = wrapping.stripe.get_config();
    if (cfg.check_code() != WRAP_CODE)
      fail($sformatf("model check_code() gives %0d for the wrapping map, expected %0d",
                     cfg.check_code(), WRAP_CODE));
    assign_id(wrapping);
    assign_id(ordinary);
    expect_beat(gtd_model::error_record(WRAP_CODE), wrapping.id, 0);
    expect_model(ordinary);
    send_tolerance(wrapping);
    send_tolerance(ordinary);
    send_live(wrapping);
    send_live(ordinary);
    wait_done("wrapping stripe and ordinary stripe", done);

    if (kinds[RES_ERROR] != 1 || error_code != WRAP_CODE)
      fail($sformatf("expected one error record with code %0d, saw %0d (last code %0d)",
                     WRAP_CODE, kinds[RES_ERROR], error_code));
    if (done && kinds[RES_PIXEL] != GROUP_BEATS * ordinary.region_rows)
      fail($sformatf("expected %0d pixel beats, all of the ordinary stripe, saw %0d",
                     GROUP_BEATS * ordinary.region_rows, kinds[RES_PIXEL]));
  endtask

  // ---------------------------------------------------------------------------
  // Start of the restart stripe
  // ---------------------------------------------------------------------------

  // Interface specification, section 7.3: a start of stripe taken on live_
  // after the last beat of the restart configuration has been taken on tol_
  // starts the restart stripe, for any delay between the two. The start of
  // stripe is taken d clk cycles after that beat, d = 0 to 40, with the
  // restart configuration sent once the abort record has been taken, or as
  // soon as isp_rst_n is asserted, its first beat taken at the first rising
  // clk edge after the fall.
  localparam int DELAYS = 20;
  localparam int RESTART_DELAY [DELAYS] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 18, 20,
                                            22, 24, 26, 28, 32, 40};

  // Releases the live source so that its next beat, the start of stripe, is
  // taken at the first rising isp_clk edge after target
  task automatic offer_live_at(realtime target);
    if (target - isp_ns > $realtime) #(target - isp_ns - $realtime);
    live_hold = 1'b0;
  endtask

  task automatic restart_case(bit at_reset, int delay, output bit matched);
    gtd_job  aborted;
    gtd_job  restarted;
    int      failures_before;
    int      owed_aborts;
    int      total;
    longint  start;
    realtime edge0;
    realtime planned;
    real     measured;
    bit      done;
    string   place;

    failures_before = failures;
    aborted = map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0),
                      1 + (delay % 2));
    assign_id(aborted);
    expect_model(aborted);
    send_tolerance(aborted);
    send_live(aborted);
    restarted = restart_of(aborted);
    assign_id(restarted);
    hold_mark = restarted.id + 1;
    total     = (GROUP_BEATS + REGIONS) * aborted.region_rows;

    // A running stripe: results on their way, and for a restart sent at the
    // reset, every tolerance beat of the aborted stripe already taken
    last_move = cycle;
    done      = 1'b1;
    while (done && (taken[aborted.id] < (at_reset ? total - 40 : 20) || (at_reset && (tol_queue.size() > 0 || tol_tvalid)))) begin
      @(posedge clk);
      done = !stalled($sformatf("d = %0d, stripe before the ISP reset", delay));
    end
    if (!done) begin
      matched = 1'b0;
      reset_both();
      return;
    end

    owed_aborts = aborts_seen + 1;
    live_hold   = 1'b1;
    if (at_reset) begin
      // The first configuration beat is offered at edge 0 and taken at the
      // first edge after the fall of isp_rst_n; the fourth at edge 4.
      @(posedge clk);
      #0.1;
      send_tolerance(restarted);
      @(posedge clk);
      edge0 = $realtime;
      #(rng.uniform(0.1, 1.0));
      isp_rst_n = 1'b0;
      aborts_owed++;
      live_queue.delete();
      #5.0;
      isp_rst_n = 1'b1;
      planned = edge0 + 4.0 * clk_ns;
      send_live(restarted);
      offer_live_at(planned + delay * clk_ns + 0.01);
      start = cycle;
      while (aborts_seen < owed_aborts && cycle - start < ABORT_LIMIT) @(posedge clk);
    end else begin
      @(posedge clk);
      #(rng.uniform(0.3, clk_ns - 0.3));
      isp_rst_n = 1'b0;
      aborts_owed++;
      live_queue.delete();
      wait_clk(4);
      #(rng.uniform(0.3, 3.0));
      isp_rst_n = 1'b1;
      start = cycle;
      while (aborts_seen < owed_aborts && cycle - start < ABORT_LIMIT) @(posedge clk);
      // The fourth configuration beat waits at the source, and is offered
      // after a clk edge and taken at the next
      tol_hold = 1'b1;
      send_tolerance(restarted);
      while (!(tol_queue.size() > 0 && tol_queue[0].mark == hold_mark && !tol_tvalid)
             && cycle - start < ABORT_LIMIT + 200) @(posedge clk);
      @(posedge clk);
      planned = $realtime + 2.0 * clk_ns;
      #0.1;
      tol_hold = 1'b0;
      send_live(restarted);
      offer_live_at(planned + delay * clk_ns + 0.01);
    end
    if (aborts_seen < owed_aborts) begin
      fail($sformatf("d = %0d: expected one abort record within %0d clk cycles, saw none", delay, ABORT_LIMIT));
      aborts_owed = 0;
    end
    expect_model(restarted);

    wait_done($sformatf("d = %0d, restart stripe", delay), done);
    measured = (sos_time - mark_time) / clk_ns;
    place = $sformatf("%s, d = %0d: configuration's last beat taken at %0.3f ns (planned %0.3f), start of stripe at %0.3f ns, %0.2f clk cycles later",
                      at_reset ? "restart sent at the reset" : "restart sent after the abort record",
                      delay, mark_time, planned, sos_time, measured);
    if (marks_done != restarted.id + 1)
      fail($sformatf("%s: the configuration's last beat was not taken", place));
    else if (sos_time <= mark_time)
      fail($sformatf("%s: the start of stripe came before the configuration's last beat", place));
    else if (measured < real'(delay) - 0.5 || measured > real'(delay) + 1.5)
      fail($sformatf("%s: start of stripe placed off its delay", place));
    if (done && taken[restarted.id] != (GROUP_BEATS + REGIONS) * restarted.region_rows)
      fail($sformatf("%s: expected %0d beats of the restart stripe, saw %0d", place,
                     (GROUP_BEATS + REGIONS) * restarted.region_rows, taken[restarted.id]));
    matched = done && failures == failures_before;
    $display("%s: restart stripe %s", place, matched ? "matched the model" : "failed");
    tol_hold  = 1'b0;
    live_hold = 1'b0;
    if (!matched) reset_both();
  endtask

  task automatic test_restart_sos();
    int matched_count;
    bit matched;
    matched_count = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int i = 0; i < DELAYS; i++) begin
        restart_case(variant == 1, RESTART_DELAY[i], matched);
        if (matched) matched_count++;
      end
    $display("restart stripes matched for %0d of %0d cases", matched_count, 2 * DELAYS);
  endtask

  // ---------------------------------------------------------------------------
  // A restart configuration and a further ISP reset
  // ---------------------------------------------------------------------------

  // Interface specification, section 7.3: a configuration whose last beat
  // was taken on tol_ before isp_rst_n fell is cleared by the abort, whatever
  // its restart bit, and a configuration with restart = 1 whose last beat is
  // taken after the fall is the restart configuration. After a first ISP
  // reset and its abort record, stripe A's restart configuration, header
  // groups and tolerance beats are sent, its last configuration beat taken at
  // clk edge k. isp_rst_n falls again between edges k + d and k + d + 1,
  // before any of A's live data is sent. For d >= 0 the tolerance source
  // sends nothing more of A, and after the second abort record it sends
  // stripe B's restart configuration (another map), B's header groups and
  // tolerance beats and then stripe C with restart = 0; the ISP is restarted
  // with B's live stripe once B's last configuration beat has been taken, and
  // then C's. For d < 0, A's last configuration beat is taken at the -d-th
  // edge after the fall, before the abort takes effect at the third edge for
  // d = -1 and -2, at that edge for d = -3 and after it for d = -4: A is the
  // restart stripe, and B and C follow it as ordinary stripes.
  localparam int SECOND_FIRST  = -4;
  localparam int SECOND_LAST   = 40;
  localparam int CONFIG_LIMIT  = 20000;

  task automatic second_reset_case(int delay, output bit matched);
    gtd_job  prior;
    gtd_job  first;
    gtd_job  second;
    gtd_job  normal;
    int      failures_before;
    int      owed_aborts;
    int      fall_edge;
    longint  start;
    realtime planned;
    real     phase;
    bit      done;
    bit      fallen;
    string   place;

    failures_before = failures;
    place = $sformatf("d = %0d", delay);

    // A running stripe, ended by the first ISP reset
    prior = map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 1);
    assign_id(prior);
    expect_model(prior);
    send_tolerance(prior);
    send_live(prior);
    last_move = cycle;
    done      = 1'b1;
    while (done && taken[prior.id] < 20) begin
      @(posedge clk);
      done = !stalled($sformatf("%s, stripe before the first ISP reset", place));
    end
    if (!done) begin
      matched = 1'b0;
      reset_both();
      return;
    end
    owed_aborts = aborts_seen + 1;
    @(posedge clk);
    #(rng.uniform(0.3, clk_ns - 0.3));
    isp_rst_n = 1'b0;
    aborts_owed++;
    live_queue.delete();
    wait_clk(4);
    #(rng.uniform(0.3, 3.0));
    isp_rst_n = 1'b1;
    start = cycle;
    while (aborts_seen < owed_aborts && cycle - start < ABORT_LIMIT) @(posedge clk);
    if (aborts_seen < owed_aborts) begin
      fail($sformatf("%s: expected the first abort record within %0d clk cycles, saw none", place, ABORT_LIMIT));
      aborts_owed = 0;
    end

    // Stripe A: its fourth configuration beat waits at the source until the
    // rest of the stream before it has been taken
    first  = restart_of(map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 1));
    second = restart_of(map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 2));
    normal = map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 1);
    assign_id(first);
    assign_id(second);
    assign_id(normal);
    hold_mark = first.id + 1;
    tol_hold  = 1'b1;
    send_tolerance(first);
    start = cycle;
    while (!(tol_queue.size() > 0 && tol_queue[0].mark == hold_mark && !tol_tvalid)
           && cycle - start < ABORT_LIMIT) @(posedge clk);

    // Edges counted from 0: the hold is released after edge 2, so that the
    // fourth beat is offered at edge 3 and taken at edge 4 (edge k), and
    // isp_rst_n falls after edge 4 + d
    owed_aborts = aborts_seen + 1;
    fall_edge   = 4 + delay;
    phase       = rng.uniform(0.1, 1.0);
    fallen      = 1'b0;
    for (int j = 0; j <= 4 || !fallen; j++) begin
      @(posedge clk);
      if (j == 0) planned = $realtime + 4.0 * clk_ns;
      #0.05;
      if (j == 2) tol_hold = 1'b0;
      if (j == fall_edge) begin
        #(phase - 0.05);
        isp_rst_n = 1'b0;
        aborts_owed++;
        live_queue.delete();
        if (delay >= 0) tol_queue.delete();
        fallen = 1'b1;
        fork
          begin
            wait_clk(4);
            #(rng.uniform(0.3, 3.0));
            isp_rst_n = 1'b1;
          end
        join_none
      end
    end
    wait (isp_rst_n === 1'b1);
    start = cycle;
    while (aborts_seen < owed_aborts && cycle - start < ABORT_LIMIT) @(posedge clk);
    if (aborts_seen < owed_aborts) begin
      fail($sformatf("%s: expected the second abort record within %0d clk cycles, saw none", place, ABORT_LIMIT));
      aborts_owed = 0;
    end
    place = $sformatf("%s: A's last configuration beat taken at %0.3f ns (planned %0.3f), isp_rst_n fell at %0.3f ns",
                      place, mark_time, planned, planned + delay * clk_ns + phase);
    if (marks_done < first.id + 1 || mark_time < planned - 0.01 || mark_time > planned + 0.01)
      fail($sformatf("%s: A's last configuration beat was not taken at the planned edge", place));

    // B, then C; for d < 0 A runs first, and the ISP is restarted with it at
    // once, since its last configuration beat has been taken
    if (delay < 0) expect_model(first);
    expect_model(second);
    expect_model(normal);
    send_tolerance(second);
    send_tolerance(normal);
    if (delay < 0) send_live(first);
    start = cycle;
    while (marks_done < second.id + 1 && cycle - start < CONFIG_LIMIT) @(posedge clk);
    if (marks_done < second.id + 1) begin
      fail($sformatf("%s: B's last configuration beat was not taken within %0d clk cycles (tol_tready %b, res_tvalid %b)",
                     place, CONFIG_LIMIT, tol_tready, res_tvalid));
      matched = 1'b0;
      $display("%s: B's configuration was not taken", place);
      reset_both();
      return;
    end
    wait_clk(rng.range(0, 40));
    send_live(second);
    send_live(normal);
    wait_done($sformatf("%s, stripes after the second ISP reset", place), done);
    if (delay < 0 && done && taken[first.id] != (GROUP_BEATS + REGIONS) * first.region_rows)
      fail($sformatf("%s: expected %0d beats of A, saw %0d", place,
                     (GROUP_BEATS + REGIONS) * first.region_rows, taken[first.id]));
    if (delay >= 0 && taken[first.id] != 0)
      fail($sformatf("%s: expected no beat of A, saw %0d", place, taken[first.id]));
    if (done && taken[second.id] != (GROUP_BEATS + REGIONS) * second.region_rows)
      fail($sformatf("%s: expected %0d beats of B, saw %0d", place,
                     (GROUP_BEATS + REGIONS) * second.region_rows, taken[second.id]));
    if (done && taken[normal.id] != (GROUP_BEATS + REGIONS) * normal.region_rows)
      fail($sformatf("%s: expected %0d beats of C, saw %0d", place,
                     (GROUP_BEATS + REGIONS) * normal.region_rows, taken[normal.id]));
    matched = done && failures == failures_before;
    $display("%s: %s %s", place, (delay < 0) ? "A, B and C" : "B and C",
             matched ? "matched the model" : "failed");
    tol_hold = 1'b0;
    if (!matched) reset_both();
  endtask

  task automatic test_second_reset();
    int matched_count;
    bit matched;
    matched_count = 0;
    for (int d = SECOND_FIRST; d <= SECOND_LAST; d++) begin
      second_reset_case(d, matched);
      if (matched) matched_count++;
    end
    $display("stripes after a second ISP reset matched for %0d of %0d cases",
             matched_count, SECOND_LAST - SECOND_FIRST + 1);
  endtask

  // live_tready changes at isp_clk edges only
  bit      ready_watch = 1'b0;
  int      ready_moves = 0;
  realtime ready_fall  = 0.0;

  always @(live_tready) begin
    if (ready_watch && isp_rst_n === 1'b1) begin
      ready_moves++;
      if (!live_tready) ready_fall = $realtime;
      if ($realtime - isp_edge > 0.0005)
        fail($sformatf("live_tready went %b at %0.3f ns, %0.3f ns after the isp_clk edge at %0.3f ns and %0.3f ns before the next, with isp_rst_n high; expected a change at an isp_clk rising edge",
                       live_tready, $realtime, $realtime - isp_edge, isp_edge,
                       isp_edge + isp_ns - $realtime));
    end
  end

  // Interface specification, section 7.3: while isp_rst_n is high,
  // live_tready falls just after the second rising isp_clk edge after rst_n
  // falls, and is low at the first two rising edges after rst_n is released.
  // A pulse of rst_n of any width clears the live FIFO on both sides: the
  // write side's clear shows as live_tready low after the second edge, and a
  // start of stripe still held on the write side would show as a wrong stripe
  // after the pulse.
  task automatic core_reset_long(int p, real lead);
    realtime fall;
    realtime edge_before;
    int      waited;

    wait_isp(12);
    @(posedge isp_clk);
    #(isp_ns - lead);
    if (live_tvalid !== 1'b1 || live_tready !== 1'b1)
      fail($sformatf("placement %0d: expected a pending live beat with live_tready high, saw live_tvalid %b live_tready %b",
                     p, live_tvalid, live_tready));
    ready_fall  = 0.0;
    rst_n       = 1'b0;
    fall        = $realtime;
    edge_before = isp_edge;

    @(posedge isp_clk);
    #(EDGE_MARGIN);
    if (live_tready !== 1'b1)
      fail($sformatf("placement %0d: expected live_tready still high after the first isp_clk edge since rst_n fell, saw %b",
                     p, live_tready));
    @(posedge isp_clk);
    #(EDGE_MARGIN);
    if (live_tready !== 1'b0)
      fail($sformatf("placement %0d: expected live_tready low after the second isp_clk edge since rst_n fell, saw %b",
                     p, live_tready));
    $display("placement %0d: rst_n fell at %0.3f ns, %0.3f ns after the isp_clk edge at %0.3f ns and %0.3f ns before the next; %s",
             p, fall, fall - edge_before, edge_before, edge_before + isp_ns - fall,
             (ready_fall >= fall) ? $sformatf("live_tready fell at %0.3f ns, %0.3f ns after rst_n",
                                              ready_fall, ready_fall - fall)
                                  : "live_tready did not fall");

    wait_clk(6);
    #(rng.uniform(0.3, clk_ns - 0.3));
    rst_n = 1'b1;
    for (int e = 1; e <= 2; e++) begin
      @(posedge isp_clk);
      if (live_tready !== 1'b0)
        fail($sformatf("placement %0d: expected live_tready low at rising isp_clk edge %0d after rst_n was released, saw %b",
                       p, e, live_tready));
    end
    waited = 0;
    while (live_tready !== 1'b1 && waited < 40) begin
      @(posedge isp_clk);
      waited++;
    end
    if (live_tready !== 1'b1)
      fail($sformatf("placement %0d: expected live_tready high again within 40 isp_clk cycles of rst_n release", p));
  endtask

  // Mode 0: clear of both clocks' edges, the FIFO draining, so that
  // live_tready is high before the pulse; mode 1: the same with a start of
  // stripe held in the FIFO; mode 2: at a random phase, the FIFO draining.
  task automatic core_reset_short(int p, real width, int mode);
    gtd_job  job;
    realtime fall;
    int      edges;
    int      taken_before;
    realtime first_fall;
    int      stripe_failures;
    bit      found;
    bit      done;
    int      failures_before;

    failures_before = failures;
    live_queue.delete();
    wait_isp(4);
    taken_before = live_taken;
    sequencer.junk_live(400, mode == 1, live_queue);
    while (live_taken < taken_before + ((mode == 1) ? 10 : 24)) @(posedge isp_clk);
    found = 1'b1;
    if (mode < 2) find_gap(width, 1'b1, found);
    else #(rng.uniform(0.0, isp_ns));
    if (!found) fail($sformatf("pulse %0d: no window of %0.1f ns clear of both clocks' edges", p, width));
    if (mode != 1 && live_tready !== 1'b1)
      fail($sformatf("pulse %0d: expected live_tready high before the pulse, saw %b", p, live_tready));

    ready_fall   = 0.0;
    fall         = $realtime;
    rst_n        = 1'b0;
    tol_queue.delete();
    expected.delete();
    #(width);
    rst_n = 1'b1;
    edges = 0;
    while (edges < 2) begin
      @(posedge isp_clk);
      edges++;
    end
    #(EDGE_MARGIN);
    if (live_tready !== 1'b0)
      fail($sformatf("pulse %0d: rst_n pulse of %0.1f ns at %0.3f ns: expected live_tready low after the second isp_clk edge since its fall, saw %b",
                     p, width, fall, live_tready));
    first_fall = ready_fall;

    // The rest of the interrupted stripe is dropped; a whole stripe follows
    while (live_queue.size() > 0) @(posedge isp_clk);
    wait_clk(20);
    stripe_failures = failures;
    job = map_job(rng.uniform(-1.5, 1.5), rng.uniform(2.0, 6.0), rng.uniform(0.0, 3.0), 1);
    assign_id(job);
    expect_model(job);
    send_tolerance(job);
    send_live(job);
    wait_done($sformatf("pulse %0d, stripe after the core reset", p), done);
    $display("pulse %0d: rst_n pulse of %0.1f ns at %0.3f ns, %s; live_tready %s; stripe after it %s",
             p, width, fall, (mode == 0) ? "clear of both clocks' edges" :
                             (mode == 1) ? "clear of both clocks' edges, a start of stripe held" : "at a random phase",
             (first_fall >= fall) ? $sformatf("fell at %0.3f ns", first_fall) : "did not fall",
             (done && failures == stripe_failures) ? "matched the model" : "failed");
    if (!done || failures != failures_before) reset_both();
  endtask

  task automatic test_core_reset_ready();
    real lead  [4] = '{0.1, 1.0, 3.0, 0.5};
    real width [4] = '{0.3, 1.0, 2.5, 5.0};

    sequencer.junk_live(2000, 1'b0, live_queue);
    wait_isp(20);
    ready_watch = 1'b1;
    foreach (lead[p]) core_reset_long(p, lead[p]);
    for (int p = 0; p < 12; p++) core_reset_short(p, width[p % 4], p / 4);
    wait_isp(10);
    ready_watch = 1'b0;
    $display("live_tready changed %0d times while watched", ready_moves);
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

    #0.5;
    reset_both();
    $display("test %s seed %0d: clk %0.3f ns, isp_clk %0.3f ns", test_name, seed, clk_ns, isp_ns);
    case (test_name)
      "short_isp_reset": test_short_isp_reset();
      "wrap_x":          test_wrap(raw_job($rtoi($floor(3.07 * 65536.0 + 0.5)), 0, 300 * 65536, 0,
                                           0, 65536, 18, 1),
                                   map_job(0.8, 3.0, 1.0, 1));
      "wrap_y_row":      test_wrap(raw_job(0, 32'h7FFF0000, 65536, 0, 1000, 100, 40, 1),
                                   map_job(-1.2, 4.0, 2.0, 1));
      "wrap_y_rows":     test_wrap(raw_job(0, 32'h7FF00000, 65536, 0, 0, 65536, 40, 2),
                                   map_job(1.0, 2.0, 1.0, 2));
      "core_reset_ready": test_core_reset_ready();
      "restart_sos":      test_restart_sos();
      "second_reset":     test_second_reset();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
