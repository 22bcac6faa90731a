// =============================================================================
// gtd_stim_pkg.sv : stripes, maps and stream sequences for the bench
// =============================================================================

package gtd_stim_pkg;
  import gtd_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // A private generator keeps every run repeatable from its seed alone.
  class gtd_random;
    longint unsigned state;

    function new(longint unsigned seed = 1);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * (real'(next()) / 4294967296.0);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stream items
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    logic [1:0]  user;
    logic        last;
    int          gap;
    int          mark;
  } gtd_tol_item_t;

  typedef struct {
    logic [31:0] data;
    logic        user;
    logic        last;
    int          gap;
  } gtd_live_item_t;

  // ---------------------------------------------------------------------------
  // Stream settings of a sequence
  // ---------------------------------------------------------------------------

  class gtd_policy;
    int tol_gap_pct      = 0;
    int tol_gap_max      = 0;
    int live_gap_pct     = 0;
    int live_gap_max     = 0;
    int reserved_pct     = 0;
    bit noisy_last       = 0;
    int header_gap_a     = 0;
    int header_gap_b     = 0;
  endclass

  // ---------------------------------------------------------------------------
  // Image patterns and header styles
  // ---------------------------------------------------------------------------

  typedef enum int {
    PATTERN_TEXTURE,
    PATTERN_LEVELS,
    PATTERN_NOISE,
    PATTERN_FLAT
  } gtd_pattern_e;

  typedef enum int {
    HEADERS_MATCHED,
    HEADERS_EXTREME,
    HEADERS_RANDOM
  } gtd_headers_e;

  // ---------------------------------------------------------------------------
  // One stripe with its sending options
  // ---------------------------------------------------------------------------

  class gtd_job;
    gtd_stripe stripe;
    int        id;
    int        region_rows;
    bit        valid;
    bit        early_next;
    bit        header_gaps;
    bit        masked;
    int        rows_to_send;
  endclass

  // ---------------------------------------------------------------------------
  // Stripe builder
  // ---------------------------------------------------------------------------

  class gtd_builder;
    gtd_random rng;
    bit        junk_reserved = 1;

    function new(gtd_random generator);
      rng = generator;
    endfunction

    // Map of golden to live coordinates, offsets in pixels
    static function gtd_config make_map(real angle_deg, real scale_x, real scale_y,
                                        real tx_px, real ty_px, int region_rows);
      gtd_config cfg;
      real       radians;
      radians         = angle_deg * 3.14159265358979 / 180.0;
      cfg             = new();
      cfg.a11         = $rtoi($floor( scale_x * $cos(radians) * 65536.0 + 0.5));
      cfg.a12         = $rtoi($floor(-scale_y * $sin(radians) * 65536.0 + 0.5));
      cfg.a21         = $rtoi($floor( scale_x * $sin(radians) * 65536.0 + 0.5));
      cfg.a22         = $rtoi($floor( scale_y * $cos(radians) * 65536.0 + 0.5));
      cfg.tx          = $rtoi($floor(tx_px * 65536.0 + 0.5));
      cfg.ty          = $rtoi($floor(ty_px * 65536.0 + 0.5));
      cfg.region_rows = region_rows;
      cfg.live_rows   = 0;
      cfg.restart     = 0;
      return cfg;
    endfunction

    // Live rows that keep the lowest golden row in the field
    static function int rows_needed(gtd_config cfg);
      longint y;
      longint top;
      int     v_last;
      v_last = REGION_HEIGHT * cfg.region_rows - 1;
      top    = -(64'sd1 << 40);
      for (int corner = 0; corner < 4; corner++) begin
        y = longint'(cfg.ty) + longint'(cfg.a21) * ((corner % 2) ? 255 : 0)
          + longint'(cfg.a22) * ((corner / 2) ? v_last : 0);
        if (y > top) top = y;
      end
      return (top < 0) ? 2 : int'(floor_div(top, 65536)) + 2;
    endfunction

    // Live image
    function void fill_live(gtd_stripe stripe, int rows, gtd_pattern_e pattern);
      int  base     [REGIONS];
      int  contrast [REGIONS];
      real phase_x;
      real phase_y;
      int  value;
      stripe.live           = new[rows * STRIPE_WIDTH];
      stripe.live_rows_sent = rows;
      phase_x = rng.uniform(0.05, 0.4);
      phase_y = rng.uniform(0.05, 0.4);
      for (int row = 0; row < rows; row++) begin
        if (row % REGION_HEIGHT == 0) begin
          for (int k = 0; k < REGIONS; k++) begin
            base[k]     = rng.range(30, 220);
            contrast[k] = rng.chance(15) ? 0 : rng.range(1, 60);
          end
        end
        for (int col = 0; col < STRIPE_WIDTH; col++) begin
          case (pattern)
            PATTERN_TEXTURE: begin
              value = base[col / REGION_WIDTH]
                    + $rtoi(contrast[col / REGION_WIDTH]
                            * $sin(phase_x * col + phase_y * row + 0.3 * (row / 7)))
                    + ((contrast[col / REGION_WIDTH] > 0) ? rng.range(-3, 3) : 0);
            end
            PATTERN_LEVELS: begin
              value = ((row / REGION_HEIGHT) % 2) ? 200 : 50;
              if (col / REGION_WIDTH != 3) value = value + rng.range(-2, 2) + (col + row) % 5;
            end
            PATTERN_FLAT: value = 90 + (row / 37);
            default:      value = rng.range(0, 255);
          endcase
          stripe.live[row * STRIPE_WIDTH + col] = 8'(clamp(value, 0, 255));
        end
      end
    endfunction

    // Headers of region row n, chosen from the live statistics
    function void fill_headers(gtd_stripe stripe, gtd_config cfg, int n, gtd_headers_e style);
      gtd_region_row row;
      longint        root;
      real           mean;
      real           deviation;
      int            mean_field;
      int            dev_field;
      logic [12:0]   unused;
      row = gtd_model::region_row(stripe, cfg, n);
      for (int k = 0; k < REGIONS; k++) begin
        root      = isqrt(512 * row.square[k] - row.sum[k] * row.sum[k]);
        mean      = real'(row.sum[k]) / 512.0;
        deviation = real'(root) / 512.0;
        mean      = mean * rng.uniform(0.93, 1.07) + rng.uniform(-3.0, 3.0);
        deviation = deviation * rng.uniform(0.85, 1.15);
        if (style == HEADERS_EXTREME || (style == HEADERS_MATCHED && rng.chance(8))) begin
          case ((style == HEADERS_EXTREME) ? (n * REGIONS + k) % 6 : rng.range(0, 5))
            0:       deviation = rng.uniform(40.0, 255.0);
            5:       deviation = real'(root) / 512.0 * 17.0 + 1.0;
            1:       deviation = 0.0;
            2:       mean = 0.0;
            3:       mean = 255.99;
            default: mean = mean + rng.uniform(-60.0, 60.0);
          endcase
        end
        mean_field = int'(clamp($rtoi(mean * 256.0), 0, 65535));
        dev_field  = int'(clamp($rtoi(deviation * 256.0), 0, 65535));
        if (style == HEADERS_RANDOM) begin
          mean_field = rng.range(0, 65535);
          dev_field  = rng.range(0, 65535);
        end
        unused = junk_reserved ? 13'(rng.next()) : '0;
        stripe.header_beat[n * REGIONS + k] = {unused, 3'(k), 16'(rng.next()),
                                               16'(dev_field), 16'(mean_field)};
      end
    endfunction

    // Bounds of region row n around the normalized pixels
    function void fill_tolerance(gtd_stripe stripe, gtd_config cfg, int n, int random_pct);
      gtd_region_row row;
      logic [63:0]   beat;
      int            index;
      int            k;
      int            norm;
      int            low;
      int            high;
      row = gtd_model::region_row(stripe, cfg, n);
      for (int i = 0; i < GROUP_BEATS; i++) begin
        for (int j = 0; j < 4; j++) begin
          index = (i / LIVE_ROW_BEATS) * STRIPE_WIDTH + 4 * (i % LIVE_ROW_BEATS) + j;
          k     = (4 * (i % LIVE_ROW_BEATS) + j) / REGION_WIDTH;
          norm  = gtd_model::normalize(row.gain[k], row.offset[k], row.pixel[index]);
          low   = int'(clamp(norm - rng.range(0, 7), 0, 255));
          high  = int'(clamp(norm + rng.range(0, 7), 0, 255));
          if (rng.chance(random_pct)) begin
            low  = rng.range(0, 255);
            high = rng.range(0, 255);
          end
          beat[16 * j +: 16] = {8'(high), 8'(low)};
        end
        stripe.tolerance_beat[n * GROUP_BEATS + i] = beat;
      end
    endfunction

    // Whole stripe, where live_rows 0 takes the rows the map needs
    function gtd_job make_job(gtd_config cfg, gtd_pattern_e pattern, gtd_headers_e style,
                              int extra_rows = 0, int random_pct = 4);
      gtd_job    job;
      gtd_stripe stripe;
      int        rows;
      logic [63:0] reserved;
      if (cfg.live_rows == 0) cfg.live_rows = rows_needed(cfg);
      stripe = new();
      reserved = junk_reserved ? {rng.next(), rng.next()} : '0;
      for (int i = 0; i < 4; i++) stripe.config_beat[i] = cfg.encode(i, reserved);
      rows = (cfg.check_code() == 0) ? cfg.live_rows + extra_rows : rng.range(1, 24);
      fill_live(stripe, rows, pattern);
      stripe.header_beat    = new[REGIONS * cfg.region_rows];
      stripe.tolerance_beat = new[GROUP_BEATS * cfg.region_rows];
      for (int n = 0; n < cfg.region_rows; n++) begin
        if (cfg.check_code() == 0) begin
          fill_headers(stripe, cfg, n, style);
          fill_tolerance(stripe, cfg, n, random_pct);
        end else begin
          for (int k = 0; k < REGIONS; k++)
            stripe.header_beat[n * REGIONS + k] = {rng.next(), rng.next()};
          for (int i = 0; i < GROUP_BEATS; i++)
            stripe.tolerance_beat[n * GROUP_BEATS + i] = {rng.next(), rng.next()};
        end
      end
      job             = new();
      job.stripe      = stripe;
      job.region_rows = cfg.region_rows;
      job.valid        = (cfg.check_code() == 0);
      job.rows_to_send = rows;
      return job;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stream sequences
  // ---------------------------------------------------------------------------

  class gtd_segment;
    gtd_tol_item_t items [$];
  endclass

  class gtd_sequencer;
    gtd_random rng;
    gtd_policy policy;
    int        header_groups;

    function new(gtd_random generator, gtd_policy settings);
      rng           = generator;
      policy        = settings;
      header_groups = 0;
    endfunction

    function gtd_tol_item_t tol_item(logic [63:0] data, logic [1:0] user, logic last);
      gtd_tol_item_t item;
      item.data = data;
      item.user = user;
      item.last = policy.noisy_last ? rng.chance(50) : last;
      item.gap  = rng.chance(policy.tol_gap_pct) ? rng.range(1, policy.tol_gap_max) : 0;
      item.mark = 0;
      return item;
    endfunction

    function void push_item(gtd_segment segment, gtd_tol_item_t item);
      if (rng.chance(policy.reserved_pct))
        segment.items.push_back(tol_item({rng.next(), rng.next()}, TOL_RESERVED, 1'b1));
      segment.items.push_back(item);
    endfunction

    // C, H0, H1, T0, H2, T1, ..., H(N-1), T(N-2), T(N-1)
    function void segments(gtd_job job, ref gtd_segment list [$]);
      gtd_segment    segment;
      gtd_tol_item_t item;
      int            n_rows;
      n_rows  = job.region_rows;
      segment = new();
      for (int i = 0; i < 4; i++) begin
        item      = tol_item(job.stripe.config_beat[i], TOL_CONFIG, i == 3);
        item.mark = (i == 3) ? job.id + 1 : 0;
        push_item(segment, item);
      end
      list.push_back(segment);
      for (int n = 0; n < n_rows; n++) begin
        list.push_back(header_segment(job, n));
        if (n > 0) list.push_back(tolerance_segment(job, n - 1));
      end
      if (n_rows > 0) list.push_back(tolerance_segment(job, n_rows - 1));
    endfunction

    function gtd_segment header_segment(gtd_job job, int n);
      gtd_segment    segment;
      gtd_tol_item_t item;
      segment = new();
      for (int k = 0; k < REGIONS; k++) begin
        item = tol_item(job.stripe.header_beat[n * REGIONS + k], TOL_HEADER, k == REGIONS - 1);
        if (k == 0 && job.header_gaps) begin
          item.gap = (header_groups % 2) ? policy.header_gap_b : policy.header_gap_a;
          header_groups++;
        end
        push_item(segment, item);
      end
      return segment;
    endfunction

    function gtd_segment tolerance_segment(gtd_job job, int n);
      gtd_segment segment;
      segment = new();
      for (int i = 0; i < GROUP_BEATS; i++)
        push_item(segment, tol_item(job.stripe.tolerance_beat[n * GROUP_BEATS + i],
                                    TOL_TOLERANCE, i == GROUP_BEATS - 1));
      return segment;
    endfunction

    function int head_length(gtd_job job);
      return 1 + ((job.region_rows < 2) ? job.region_rows : 2);
    endfunction

    // Tolerance stream of several stripes, with early configurations
    function void tolerance_stream(gtd_job jobs [$], ref gtd_tol_item_t stream [$]);
      gtd_segment list [$];
      gtd_segment next_list [$];
      int         start;
      int         next_start;
      bit         chained;
      start = 0;
      for (int j = 0; j < jobs.size(); j++) begin
        list.delete();
        if (j > 0 && chained) list = next_list;
        else segments(jobs[j], list);
        chained = jobs[j].early_next && j + 1 < jobs.size() && jobs[j].region_rows > 0
                  && jobs[j + 1].region_rows > 0;
        for (int s = start; s < list.size() - (chained ? 1 : 0); s++)
          foreach (list[s].items[i]) stream.push_back(list[s].items[i]);
        if (chained) begin
          next_list.delete();
          segments(jobs[j + 1], next_list);
          next_start = head_length(jobs[j + 1]);
          for (int s = 0; s < next_start; s++)
            foreach (next_list[s].items[i]) stream.push_back(next_list[s].items[i]);
          foreach (list[list.size() - 1].items[i]) stream.push_back(list[list.size() - 1].items[i]);
          start = next_start;
        end else begin
          start = 0;
        end
      end
    endfunction

    // Live stream of one stripe
    function void live_stream(gtd_job job, ref gtd_live_item_t stream [$]);
      gtd_live_item_t item;
      gtd_stripe      stripe;
      stripe = job.stripe;
      for (int row = 0; row < job.rows_to_send; row++) begin
        for (int beat = 0; beat < LIVE_ROW_BEATS; beat++) begin
          for (int j = 0; j < 4; j++)
            item.data[8 * j +: 8] = stripe.live[row * STRIPE_WIDTH + 4 * beat + j];
          item.user = (row == 0 && beat == 0);
          item.last = policy.noisy_last ? rng.chance(5) : (beat == LIVE_ROW_BEATS - 1);
          item.gap  = rng.chance(policy.live_gap_pct) ? rng.range(1, policy.live_gap_max) : 0;
          stream.push_back(item);
        end
      end
    endfunction

    // Live beats that are not a stripe, with an optional start of stripe
    function void junk_live(int beats, bit with_start, ref gtd_live_item_t stream [$]);
      gtd_live_item_t item;
      for (int i = 0; i < beats; i++) begin
        item.data = rng.next();
        item.user = with_start && (i == 0);
        item.last = (i % LIVE_ROW_BEATS) == LIVE_ROW_BEATS - 1;
        item.gap  = 0;
        stream.push_back(item);
      end
    endfunction
  endclass

endpackage
