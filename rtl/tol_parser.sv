// ============================================================================
// tol_parser.sv : tolerance stream parser, shadow and header file
// ============================================================================

module tol_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [63:0] tol_tdata,
  input  logic [1:0]  tol_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tol_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tol_tvalid,
  output logic        tol_tready,
  input  logic        resync_enter,
  output logic        resync,
  output logic        cfg_valid,
  output logic [3:0]  cfg_error,
  output logic [31:0] cfg_tx,
  output logic [31:0] cfg_ty,
  output logic [31:0] cfg_a11,
  output logic [31:0] cfg_a12,
  output logic [31:0] cfg_a21,
  output logic [31:0] cfg_a22,
  output logic [11:0] cfg_live_rows,
  output logic [7:0]  cfg_region_rows,
  input  logic        cfg_take,
  output logic [1:0]  hdr_valid,
  output logic [15:0] hdr_mean [2][8],
  output logic [15:0] hdr_dev [2][8],
  output logic [15:0] hdr_reserved [2][8],
  output logic        hdr_ready,
  output logic        hdr_warp_slot,
  input  logic        rr_start,
  input  logic        hdr_free,
  input  logic        hdr_free_slot,
  output logic        tf_valid,
  output logic [63:0] tf_data,
  input  logic        tf_pop
);

  typedef enum logic [1:0] {
    KIND_CONFIG    = 2'd0,
    KIND_HEADER    = 2'd1,
    KIND_TOLERANCE = 2'd2,
    KIND_RESERVED  = 2'd3
  } beat_kind_t;

  // Code 1 fails when 255 |a21| > 14 x 65,536, that is |a21| >= 3,599
  localparam logic signed [31:0] A21_LIMIT = 32'sd3598;

  // Resync and flush start the file, queue and FIFO over
  logic restart_all;

  assign restart_all = flush || resync_enter;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Two entries keep the stream at full rate behind a registered tready,
  // which is low exactly while the second entry is occupied. Both entries and
  // the configuration beat count survive a flush, because the tolerance
  // source is not reset with the ISP and its packets stay framed.
  logic        accept;
  logic        consume;
  logic        head_valid;
  logic [63:0] head_data;
  beat_kind_t  head_kind;
  logic        skid_valid;
  logic [63:0] skid_data;
  beat_kind_t  skid_kind;
  logic        skid_fill;

  assign accept    = tol_tvalid && tol_tready;
  assign skid_fill = accept && head_valid && !consume;

  // An abort reaches the parser at the third rising clk edge after isp_rst_n
  // falls, so a beat that is two edges old in the abort's cycle was taken
  // before the fall, and one taken at the two edges before the abort's, or
  // at that edge, was taken after it. When the fall lies in the setup window
  // of the ISP reset's synchronizer the abort comes at the fourth edge, and
  // a beat taken at the first edge after the fall counts as taken before it.
  // Each entry counts its age up to two edges and keeps the mark of a beat
  // taken before the fall of an ISP reset that an abort has ended. The ages
  // are thermometer codes: bit 0 is set from the first edge after the beat
  // was taken, bit 1 from the second.
  logic [1:0] head_age;
  logic [1:0] skid_age;
  logic       head_old;
  logic       skid_old;
  logic       head_before;
  logic       skid_before;

  assign head_before = head_old || (restart_all && head_age[1]);
  assign skid_before = skid_old || (restart_all && skid_age[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age <= '0;
      head_old <= 1'b0;
      skid_age <= '0;
      skid_old <= 1'b0;
    end else begin
      if (consume && skid_valid) begin
        head_age <= {skid_age[0], 1'b1};
        head_old <= skid_before;
      end else if (accept && (consume || !head_valid)) begin
        head_age <= '0;
        head_old <= 1'b0;
      end else begin
        head_age <= {head_age[0], 1'b1};
        head_old <= head_before;
      end
      if (skid_fill) begin
        skid_age <= '0;
        skid_old <= 1'b0;
      end else begin
        skid_age <= {skid_age[0], 1'b1};
        skid_old <= skid_before;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      tol_tready <= 1'b0;
    end else if (consume) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      tol_tready <= 1'b1;
    end else begin
      head_valid <= head_valid || accept;
      skid_valid <= skid_valid || skid_fill;
      tol_tready <= !(skid_valid || skid_fill);
    end
  end

  always_ff @(posedge clk) begin
    if (consume && skid_valid) begin
      head_data <= skid_data;
      head_kind <= skid_kind;
    end else if (accept && (consume || !head_valid)) begin
      head_data <= tol_tdata;
      head_kind <= beat_kind_t'(tol_tuser);
    end
    if (skid_fill) begin
      skid_data <= tol_tdata;
      skid_kind <= beat_kind_t'(tol_tuser);
    end
  end

  // --------------------------------------------------------------------------
  // Beat dispatch
  // --------------------------------------------------------------------------

  logic       is_config;
  logic       is_header;
  logic       is_tolerance;
  logic       config_room;
  logic       header_room;
  logic       header_drop;
  logic       owed_valid;
  logic       owed_drop;
  logic       owed_next_valid;
  logic       fifo_full;
  logic       tolerance_keep;
  logic       header_take;
  logic       tolerance_take;
  logic       tolerance_push;
  logic [1:0] config_beat;
  logic [2:0] header_beat;
  logic       header_slot;
  logic       wrap_done;
  logic       wrap_found;

  assign is_config    = head_kind == KIND_CONFIG;
  assign is_header    = head_kind == KIND_HEADER;
  assign is_tolerance = head_kind == KIND_TOLERANCE;

  // A configuration waits while the shadow or the owed queue is occupied.
  // The last beat of one that an abort has cleared is dropped at once.
  assign config_room    = !cfg_valid && !owed_next_valid;
  assign header_room    = !hdr_valid[header_slot];
  assign tolerance_keep = !resync && owed_valid && !owed_drop;

  always_comb begin
    unique case (head_kind)
      KIND_CONFIG:    consume = head_valid && ((head_old && config_beat == 2'd3)
                                               || (config_room && (config_beat != 2'd3 || wrap_done)));
      KIND_HEADER:    consume = head_valid && (resync || header_drop || header_room);
      KIND_TOLERANCE: consume = head_valid && (!tolerance_keep || !fifo_full);
      default:        consume = head_valid;
    endcase
  end

  assign header_take    = consume && is_header && !resync && !header_drop;
  assign tolerance_take = consume && is_tolerance && !resync && owed_valid;
  assign tolerance_push = tolerance_take && !owed_drop;

  // --------------------------------------------------------------------------
  // Configuration shadow register
  // --------------------------------------------------------------------------

  logic       config_last;
  logic       config_restart;
  logic       config_accept;
  logic [2:0] config_error;
  logic [2:0] shadow_error;
  logic [7:0] config_rows;

  assign config_last    = consume && is_config && config_beat == 2'd3;
  assign config_restart = head_data[32];
  assign config_accept  = config_last && !head_old && (!resync || config_restart);
  assign config_rows    = head_data[23:16];

  // Lowest failing code first, the codes end at 5
  always_comb begin
    if ($signed(cfg_a21) > A21_LIMIT || $signed(cfg_a21) < -A21_LIMIT) begin
      config_error = 3'd1;
    end else if (head_data[11:0] < 12'd2) begin
      config_error = 3'd2;
    end else if (config_rows == '0) begin
      config_error = 3'd3;
    end else if (cfg_a22[31]) begin
      config_error = 3'd4;
    end else if (wrap_found) begin
      config_error = 3'd5;
    end else begin
      config_error = 3'd0;
    end
  end

  assign cfg_error = {1'b0, shadow_error};

  // --------------------------------------------------------------------------
  // Wrap check (code 5)
  // --------------------------------------------------------------------------

  // A map fails code 5 when x or y leaves the signed 32-bit range anywhere in
  // the golden stripe, u = 0 to 255 and v = 0 to K = 16N - 1. The map is
  // affine, so the four corners decide. For each axis, with offset b, column
  // step c and row step r, the check forms b + 255 c, then r K from the most
  // significant bit of K down, then r K + b and r K + b + 255 c, and marks
  // the axis when any of them leaves the range. It takes 15 cycles an axis,
  // x first, while the configuration's last beat waits at the head; the
  // other beats do not wait for it. A partial product past 2^32 in
  // magnitude only grows, and leaves the range at corner (0, K), so the
  // check stops the product there and 35 bits hold every sum it forms.
  localparam int WRAP_BITS = 35;

  logic                        wrap_wait;
  logic                        wrap_axis;
  logic [3:0]                  wrap_step;
  logic                        wrap_over;
  logic                        wrap_x;
  logic signed [WRAP_BITS-1:0] wrap_acc;
  logic signed [WRAP_BITS-1:0] wrap_sum;
  logic signed [WRAP_BITS-1:0] wrap_a;
  logic signed [WRAP_BITS-1:0] wrap_b;
  logic signed [WRAP_BITS-1:0] wrap_base;
  logic signed [WRAP_BITS-1:0] wrap_row;
  logic signed [39:0]          wrap_col;
  logic [31:0]                 wrap_c;
  logic [15:0]                 wrap_k;
  logic                        wrap_k_bit;
  logic                        wrap_col_big;
  logic                        wrap_leaves;

  assign wrap_wait = head_valid && is_config && config_beat == 2'd3 && config_room;
  assign wrap_k    = {4'd0, config_rows - 8'd1, 4'hf};
  assign wrap_c    = wrap_axis ? cfg_a21 : cfg_a11;
  assign wrap_base = WRAP_BITS'($signed(wrap_axis ? cfg_ty : cfg_tx));
  assign wrap_row  = WRAP_BITS'($signed(wrap_axis ? cfg_a22 : cfg_a12));

  // 255 c, and whether it lies beyond 2^32 in magnitude
  assign wrap_col     = $signed({wrap_c, 8'd0}) - 40'($signed(wrap_c));
  assign wrap_col_big = wrap_col[39:32] != {8{wrap_col[32]}};
  assign wrap_k_bit   = wrap_k[4'd12 - wrap_step];

  always_comb begin
    if (wrap_step == 4'd0) begin
      wrap_a = wrap_base;
      wrap_b = WRAP_BITS'(wrap_col);
    end else if (wrap_step == 4'd13) begin
      wrap_a = wrap_acc;
      wrap_b = wrap_base;
    end else if (wrap_step == 4'd14) begin
      wrap_a = wrap_acc;
      wrap_b = WRAP_BITS'(wrap_col);
    end else begin
      wrap_a = wrap_acc <<< 1;
      wrap_b = wrap_k_bit ? wrap_row : '0;
    end
  end

  assign wrap_sum = wrap_a + wrap_b;

  // A corner sum must lie within 32 signed bits; a partial product that
  // passes 2^32 in magnitude ends the axis as a wrap as well
  always_comb begin
    if (wrap_step == 4'd0) begin
      wrap_leaves = wrap_col_big || wrap_sum[WRAP_BITS-1:31] != {(WRAP_BITS - 31){wrap_sum[31]}};
    end else if (wrap_step >= 4'd13) begin
      wrap_leaves = wrap_sum[WRAP_BITS-1:31] != {(WRAP_BITS - 31){wrap_sum[31]}};
    end else begin
      wrap_leaves = wrap_sum[WRAP_BITS-1:32] != {(WRAP_BITS - 32){wrap_sum[32]}};
    end
  end

  assign wrap_found = wrap_x || wrap_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_axis <= 1'b0;
      wrap_step <= '0;
      wrap_over <= 1'b0;
      wrap_x    <= 1'b0;
      wrap_done <= 1'b0;
    end else if (!wrap_wait || wrap_done) begin
      wrap_axis <= 1'b0;
      wrap_step <= '0;
      wrap_over <= 1'b0;
      wrap_x    <= 1'b0;
      wrap_done <= 1'b0;
    end else begin
      wrap_over <= wrap_over || wrap_leaves;
      if (wrap_step == 4'd14) begin
        wrap_step <= '0;
        wrap_axis <= 1'b1;
        if (wrap_axis) begin
          wrap_done <= 1'b1;
        end else begin
          wrap_x    <= wrap_over || wrap_leaves;
          wrap_over <= 1'b0;
        end
      end else begin
        wrap_step <= wrap_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wrap_wait && !wrap_over) begin
      wrap_acc <= (wrap_step == 4'd0) ? '0 : wrap_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_beat <= '0;
    end else if (consume && is_config) begin
      config_beat <= config_beat + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid   <= 1'b0;
      header_drop <= 1'b0;
    end else if (restart_all) begin
      cfg_valid   <= 1'b0;
      header_drop <= 1'b0;
    end else if (config_accept) begin
      cfg_valid   <= 1'b1;
      header_drop <= config_error != '0;
    end else if (cfg_take) begin
      cfg_valid   <= 1'b0;
    end
  end

  // A configuration with restart = 1 ends the dropping whatever its check
  // gives, so the dropping ends as soon as its last beat stands at the head,
  // while the wrap check runs on. A start of stripe taken on the stream after
  // that beat reaches the ring writer a few cycles after the dropping has
  // ended. A configuration whose last beat was taken on tol_ before
  // isp_rst_n fell is cleared by the abort, as the shadow is, whatever its
  // restart bit and whether its check has ended: the abort starts the
  // dropping, and the beat is dropped. An abort that comes while the last
  // beat of a restart configuration taken after the fall waits at the head
  // starts no dropping, and that configuration is accepted once its check
  // has ended. A last beat consumed in the abort's cycle was taken before
  // the fall, since the check takes 30 cycles, and is cleared with the
  // shadow.
  logic restart_head;
  logic restart_wait;

  assign restart_head = head_valid && is_config && config_beat == 2'd3 && config_restart && !head_before;
  assign restart_wait = restart_head && !consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
    end else if (restart_all) begin
      resync <= resync_enter && !restart_wait;
    end else if (restart_head) begin
      resync <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_config) begin
      unique case (config_beat)
        2'd0: begin
          cfg_tx <= head_data[31:0];
          cfg_ty <= head_data[63:32];
        end
        2'd1: begin
          cfg_a11 <= head_data[31:0];
          cfg_a12 <= head_data[63:32];
        end
        2'd2: begin
          cfg_a21 <= head_data[31:0];
          cfg_a22 <= head_data[63:32];
        end
        default: begin
          cfg_live_rows   <= head_data[11:0];
          cfg_region_rows <= config_rows;
          shadow_error    <= config_error;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Owed queue
  // --------------------------------------------------------------------------

  // Tolerance beats still owed to accepted stripes, oldest first. A stripe
  // with N = 0 owes none and is not entered.
  logic        owed_push;
  logic        owed_pop;
  logic [17:0] owed_left;
  logic [7:0]  owed_next_rows;
  logic        owed_next_drop;

  assign owed_push = config_accept && config_rows != '0;
  assign owed_pop  = tolerance_take && owed_left == 18'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_valid      <= 1'b0;
      owed_next_valid <= 1'b0;
      owed_left       <= '0;
    end else if (restart_all) begin
      owed_valid      <= 1'b0;
      owed_next_valid <= 1'b0;
      owed_left       <= '0;
    end else if (owed_push) begin
      if (owed_valid) begin
        owed_next_valid <= 1'b1;
      end else begin
        owed_valid <= 1'b1;
        owed_left  <= {config_rows, 10'd0};
      end
    end else if (owed_pop) begin
      owed_valid      <= owed_next_valid;
      owed_next_valid <= 1'b0;
      owed_left       <= {owed_next_rows, 10'd0};
    end else if (tolerance_take) begin
      owed_left <= owed_left - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (owed_push) begin
      if (owed_valid) begin
        owed_next_rows <= config_rows;
        owed_next_drop <= config_error != '0;
      end else begin
        owed_drop <= config_error != '0;
      end
    end else if (owed_pop) begin
      owed_drop <= owed_next_drop;
    end
  end

  // --------------------------------------------------------------------------
  // Header file
  // --------------------------------------------------------------------------

  logic warp_slot;

  assign hdr_ready     = hdr_valid[warp_slot];
  assign hdr_warp_slot = warp_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid   <= '0;
      header_beat <= '0;
      header_slot <= 1'b0;
      warp_slot   <= 1'b0;
    end else if (restart_all) begin
      hdr_valid   <= '0;
      header_beat <= '0;
      header_slot <= 1'b0;
      warp_slot   <= 1'b0;
    end else begin
      if (header_take) begin
        header_beat <= header_beat + 3'd1;
        if (header_beat == 3'd7) begin
          hdr_valid[header_slot] <= 1'b1;
          header_slot            <= !header_slot;
        end
      end
      if (hdr_free) begin
        hdr_valid[hdr_free_slot] <= 1'b0;
      end
      if (rr_start) begin
        warp_slot <= !warp_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      hdr_mean[header_slot][header_beat]     <= head_data[15:0];
      hdr_dev[header_slot][header_beat]      <= head_data[31:16];
      hdr_reserved[header_slot][header_beat] <= head_data[47:32];
    end
  end

  // --------------------------------------------------------------------------
  // Tolerance FIFO
  // --------------------------------------------------------------------------

  logic [63:0] fifo_data [8];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;

  assign fifo_full = fifo_count[3];
  assign tf_valid  = fifo_count != '0;
  assign tf_data   = fifo_data[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else if (restart_all) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (tolerance_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (tf_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(tolerance_push) - 4'(tf_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tolerance_push) begin
      fifo_data[fifo_write] <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are disabled by the reset synchronously, which the linter reports
  // verilator lint_off SYNCASYNCNET

  a_owed_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !owed_push || !owed_next_valid)
    else $error("third stripe entered the owed queue");

  a_fifo_pop_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !tf_pop || tf_valid)
    else $error("tolerance FIFO popped while empty");

  a_free_valid_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !hdr_free || hdr_valid[hdr_free_slot])
    else $error("header slot freed while empty");

  a_take_ready_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !rr_start || hdr_ready)
    else $error("warp took a header slot that is not complete");

  a_take_shadow: assert property (@(posedge clk) disable iff (!rst_n)
    !cfg_take || cfg_valid)
    else $error("empty shadow register taken");

  // verilator lint_on SYNCASYNCNET

endmodule
