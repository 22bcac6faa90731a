// =============================================================================
// gtd_model_pkg.sv : bit-exact reference model of the engine
// =============================================================================

package gtd_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and beat kinds
  // ---------------------------------------------------------------------------

  localparam int STRIPE_WIDTH   = 256;
  localparam int REGION_HEIGHT  = 16;
  localparam int REGION_WIDTH   = 32;
  localparam int REGIONS        = 8;
  localparam int REGION_PIXELS  = 512;
  localparam int ROW_PIXELS     = REGION_HEIGHT * STRIPE_WIDTH;
  localparam int GROUP_BEATS    = 1024;
  localparam int LIVE_ROW_BEATS = 64;

  localparam logic [1:0] TOL_CONFIG    = 2'd0;
  localparam logic [1:0] TOL_HEADER    = 2'd1;
  localparam logic [1:0] TOL_TOLERANCE = 2'd2;
  localparam logic [1:0] TOL_RESERVED  = 2'd3;

  localparam logic [1:0] RES_PIXEL  = 2'd0;
  localparam logic [1:0] RES_REGION = 2'd1;
  localparam logic [1:0] RES_ERROR  = 2'd2;
  localparam logic [1:0] RES_ABORT  = 2'd3;

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [63:0] data;
  } gtd_beat_t;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint bit_value;
    longint rest;
    root      = 0;
    rest      = value;
    bit_value = 64'sd1 <<< 62;
    while (bit_value > rest) bit_value = bit_value >>> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >>> 1) + bit_value;
      end else begin
        root = root >>> 1;
      end
      bit_value = bit_value >>> 2;
    end
    return root;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  class gtd_config;
    int tx;
    int ty;
    int a11;
    int a12;
    int a21;
    int a22;
    int live_rows;
    int region_rows;
    bit restart;

    function void decode(logic [63:0] beat0, logic [63:0] beat1,
                         logic [63:0] beat2, logic [63:0] beat3);
      tx          = beat0[31:0];
      ty          = beat0[63:32];
      a11         = beat1[31:0];
      a12         = beat1[63:32];
      a21         = beat2[31:0];
      a22         = beat2[63:32];
      live_rows   = int'(beat3[11:0]);
      region_rows = int'(beat3[23:16]);
      restart     = beat3[32];
    endfunction

    // The reserved argument fills every bit that the block must ignore.
    function logic [63:0] encode(int index, logic [63:0] reserved = '0);
      logic [63:0] beat;
      case (index)
        0:       beat = {ty, tx};
        1:       beat = {a12, a11};
        2:       beat = {a22, a21};
        default: begin
          beat        = reserved;
          beat[11:0]  = live_rows[11:0];
          beat[23:16] = region_rows[7:0];
          beat[32]    = restart;
        end
      endcase
      return beat;
    endfunction

    function int check_code();
      longint magnitude;
      magnitude = (a21 < 0) ? -longint'(a21) : longint'(a21);
      if (255 * magnitude > 14 * 65536) return 1;
      if (live_rows < 2)                return 2;
      if (region_rows == 0)             return 3;
      if (a22 < 0)                      return 4;
      if (wraps())                      return 5;
      return 0;
    endfunction

    // x or y leaves the signed 32-bit range at a corner of the golden stripe
    function bit wraps();
      longint u;
      longint v;
      longint x;
      longint y;
      for (int corner = 0; corner < 4; corner++) begin
        u = (corner % 2) ? 255 : 0;
        v = (corner / 2) ? 16 * longint'(region_rows) - 1 : 0;
        x = longint'(tx) + longint'(a11) * u + longint'(a12) * v;
        y = longint'(ty) + longint'(a21) * u + longint'(a22) * v;
        if (x < -(64'sd1 <<< 31) || x > (64'sd1 <<< 31) - 1) return 1;
        if (y < -(64'sd1 <<< 31) || y > (64'sd1 <<< 31) - 1) return 1;
      end
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stripe as it crosses the input ports
  // ---------------------------------------------------------------------------

  class gtd_stripe;
    logic [63:0] config_beat [4];
    logic [63:0] header_beat [];
    logic [63:0] tolerance_beat [];
    logic [7:0]  live [];
    int          live_rows_sent;

    function gtd_config get_config();
      gtd_config cfg;
      cfg = new();
      cfg.decode(config_beat[0], config_beat[1], config_beat[2], config_beat[3]);
      return cfg;
    endfunction

    function int live_pixel(int row, int column);
      return int'(live[row * STRIPE_WIDTH + column]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // One region row, warped and solved
  // ---------------------------------------------------------------------------

  class gtd_region_row;
    int     pixel [ROW_PIXELS];
    bit     oof   [ROW_PIXELS];
    longint sum       [REGIONS];
    longint square    [REGIONS];
    int     oof_count [REGIONS];
    int     gain      [REGIONS];
    int     offset    [REGIONS];
    bit     flat      [REGIONS];
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class gtd_model;
    gtd_beat_t results [$];

    // Interpolation of golden pixel (u, v)
    static function void warp(gtd_stripe stripe, gtd_config cfg, int u, int v,
                              output int pixel, output bit oof);
      longint      x;
      longint      y;
      logic [31:0] x_word;
      logic [31:0] y_word;
      int          xi;
      int          yi;
      int          fx;
      int          fy;
      int          cx0;
      int          cx1;
      int          cy0;
      int          cy1;
      longint      h0;
      longint      h1;
      longint      w;

      x      = longint'(cfg.tx) + longint'(cfg.a11) * u + longint'(cfg.a12) * v;
      y      = longint'(cfg.ty) + longint'(cfg.a21) * u + longint'(cfg.a22) * v;
      x_word = x[31:0];
      y_word = y[31:0];
      xi     = int'($signed(x_word[31:16]));
      yi     = int'($signed(y_word[31:16]));
      fx     = int'(x_word[15:8]);
      fy     = int'(y_word[15:8]);

      cx0 = int'(clamp(xi,     0, STRIPE_WIDTH - 1));
      cx1 = int'(clamp(xi + 1, 0, STRIPE_WIDTH - 1));
      cy0 = int'(clamp(yi,     0, cfg.live_rows - 1));
      cy1 = int'(clamp(yi + 1, 0, cfg.live_rows - 1));

      h0 = longint'(stripe.live_pixel(cy0, cx0)) * (256 - fx)
         + longint'(stripe.live_pixel(cy0, cx1)) * fx;
      h1 = longint'(stripe.live_pixel(cy1, cx0)) * (256 - fx)
         + longint'(stripe.live_pixel(cy1, cx1)) * fx;
      w  = h0 * (256 - fy) + h1 * fy;

      pixel = int'(w >>> 16);
      oof   = !(xi >= 0 && xi <= STRIPE_WIDTH - 2 && yi >= 0 && yi <= cfg.live_rows - 2);
    endfunction

    // Gain and offset of one region
    static function void gain_offset(longint sum, longint square, int mean, int dev,
                               output int gain, output int offset, output bit flat);
      longint d;
      longint r;
      longint quotient;
      d = 512 * square - sum * sum;
      r = isqrt(d);
      if (r >= 512) begin
        quotient = (64'sd8192 * dev) / r;
        gain     = (quotient > 65535) ? 65535 : int'(quotient);
        flat     = 1'b0;
      end else begin
        gain     = 4096;
        flat     = 1'b1;
      end
      offset = int'(floor_div(64'sd8192 * mean - longint'(gain) * sum, 131072));
    endfunction

    // Normalized pixel before the compare
    static function int normalize(int gain, int offset, int pixel);
      longint n;
      n = longint'(gain) * pixel + 256 * longint'(offset);
      return int'(clamp(floor_div(n, 4096), 0, 255));
    endfunction

    // One 16-bit pixel field of a pixel beat
    static function logic [15:0] compare(int gain, int offset, int pixel,
                                         int low, int high, bit oof);
      int          norm;
      bit          defect;
      int          residual;
      logic [15:0] field;
      norm     = normalize(gain, offset, pixel);
      defect   = !oof && (norm <= low || norm >= high);
      residual = norm - ((low + high) >> 1);
      field        = '0;
      field[8:0]   = residual[8:0];
      field[9]     = defect;
      field[10]    = oof;
      return field;
    endfunction

    // Warp and statistics of region row n, solved with its headers
    static function gtd_region_row region_row(gtd_stripe stripe, gtd_config cfg, int n);
      gtd_region_row row;
      int            pixel;
      bit            oof;
      int            index;
      int            k;
      logic [63:0]   header;
      row = new();
      for (k = 0; k < REGIONS; k++) begin
        row.sum[k]       = 0;
        row.square[k]    = 0;
        row.oof_count[k] = 0;
      end
      for (int r = 0; r < REGION_HEIGHT; r++) begin
        for (int u = 0; u < STRIPE_WIDTH; u++) begin
          warp(stripe, cfg, u, REGION_HEIGHT * n + r, pixel, oof);
          index            = r * STRIPE_WIDTH + u;
          k                = u / REGION_WIDTH;
          row.pixel[index] = pixel;
          row.oof[index]   = oof;
          row.sum[k]       += pixel;
          row.square[k]    += pixel * pixel;
          if (oof) row.oof_count[k]++;
        end
      end
      for (k = 0; k < REGIONS; k++) begin
        header = stripe.header_beat[n * REGIONS + k];
        gain_offset(row.sum[k], row.square[k], int'(header[15:0]), int'(header[31:16]),
              row.gain[k], row.offset[k], row.flat[k]);
      end
      return row;
    endfunction

    static function gtd_beat_t error_record(int code);
      gtd_beat_t beat;
      beat.user      = RES_ERROR;
      beat.last      = 1'b1;
      beat.data      = '0;
      beat.data[3:0] = code[3:0];
      return beat;
    endfunction

    static function gtd_beat_t abort_record();
      gtd_beat_t beat;
      beat.user = RES_ABORT;
      beat.last = 1'b1;
      beat.data = '0;
      return beat;
    endfunction

    static function gtd_beat_t region_record(gtd_region_row row, logic [63:0] header, int k);
      gtd_beat_t beat;
      logic [17:0] offset_bits;
      logic [9:0]  oof_bits;
      offset_bits      = row.offset[k][17:0];
      oof_bits         = row.oof_count[k][9:0];
      beat.user        = RES_REGION;
      beat.last        = (k == REGIONS - 1);
      beat.data[15:0]  = header[47:32];
      beat.data[31:16] = row.gain[k][15:0];
      beat.data[49:32] = offset_bits;
      beat.data[59:50] = oof_bits;
      beat.data[62:60] = k[2:0];
      beat.data[63]    = row.flat[k];
      return beat;
    endfunction

    // Results of region row n: pixel beats in tolerance order, then records
    function void predict_region_row(gtd_stripe stripe, gtd_config cfg, int n);
      gtd_region_row row;
      gtd_beat_t     beat;
      logic [63:0]   bounds;
      int            index;
      int            k;
      row = region_row(stripe, cfg, n);
      for (int i = 0; i < GROUP_BEATS; i++) begin
        bounds    = stripe.tolerance_beat[n * GROUP_BEATS + i];
        beat.user = RES_PIXEL;
        beat.last = 1'b0;
        beat.data = '0;
        for (int j = 0; j < 4; j++) begin
          index = (i / LIVE_ROW_BEATS) * STRIPE_WIDTH + 4 * (i % LIVE_ROW_BEATS) + j;
          k     = (4 * (i % LIVE_ROW_BEATS) + j) / REGION_WIDTH;
          beat.data[16 * j +: 16] = compare(row.gain[k], row.offset[k], row.pixel[index],
                                            int'(bounds[16 * j +: 8]),
                                            int'(bounds[16 * j + 8 +: 8]),
                                            row.oof[index]);
        end
        results.push_back(beat);
      end
      for (k = 0; k < REGIONS; k++)
        results.push_back(region_record(row, stripe.header_beat[n * REGIONS + k], k));
    endfunction

    // Whole results of one stripe, appended to results
    function void predict(gtd_stripe stripe);
      gtd_config cfg;
      int        code;
      cfg  = stripe.get_config();
      code = cfg.check_code();
      if (code != 0) begin
        results.push_back(error_record(code));
        return;
      end
      if (stripe.live_rows_sent < cfg.live_rows)
        $fatal(1, "model: a stripe shorter than live_rows has no exact results");
      for (int n = 0; n < cfg.region_rows; n++)
        predict_region_row(stripe, cfg, n);
    endfunction
  endclass

endpackage
