// ============================================================================
// fetch_arbiter.sv : ring window check, grant and read addresses
// ============================================================================

module fetch_arbiter
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        grp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] lane_x [LANES],
  input  logic [31:0] lane_y [LANES],
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  grp_row,
  input  logic [5:0]  grp_index,
  input  logic        grp_rr_last,
  input  logic [11:0] live_rows,
  input  logic [12:0] rows_written,
  output logic        grp_advance,

  output logic [3:0]  bank_re,
  output logic [7:0]  bank_raddr [4],

  output logic        c1_valid,
  output logic [3:0]  c1_served,
  output logic        c1_group_done,
  output logic [7:0]  c1_tap_x0 [LANES],
  output logic [7:0]  c1_tap_x1 [LANES],
  output logic        c1_tap_y0_odd [LANES],
  output logic        c1_tap_y1_odd [LANES],
  output logic [7:0]  c1_fx [LANES],
  output logic [7:0]  c1_fy [LANES],
  output logic [3:0]  c1_infield,
  output logic [3:0]  c1_row,
  output logic [5:0]  c1_index,
  output logic        c1_rr_last
);

  // ==========================================================================
  // Clamped taps per lane
  // ==========================================================================

  // Only compares against registered bounds and muxes lie between the C0
  // registers and the grant. The incremented values are formed beside the
  // compares, never behind them.
  logic [11:0] last_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_q <= 12'd0;
    end else begin
      last_row_q <= live_rows - 12'd1;
    end
  end

  logic [7:0]  col0      [LANES];
  logic [7:0]  col1      [LANES];
  logic [5:0]  word0     [LANES];
  logic [6:0]  word0_inc [LANES];
  logic [11:0] row0      [LANES];
  logic [11:0] row0_inc  [LANES];
  logic [LANES-1:0] one_word;
  logic [LANES-1:0] one_row;
  logic [LANES-1:0] two_rows;
  logic [LANES-1:0] rows_ready;
  logic [LANES-1:0] row1_odd;
  logic [LANES-1:0] infield;

  logic [15:0] x_int     [LANES];
  logic [15:0] y_int     [LANES];
  logic [LANES-1:0] x_neg;
  logic [LANES-1:0] x_over;
  logic [LANES-1:0] x_top;
  logic [LANES-1:0] y_neg;
  logic [LANES-1:0] y_over;
  logic [LANES-1:0] y_top;
  logic [12:0] y_next    [LANES];

  // yi + 1 < rows_written is tested as yi < rows_written - 1, so that the
  // decrement comes from the writer's register and not from C0.
  logic        rows_ready_low;
  logic        rows_ready_top;
  logic        rows_any;
  logic [12:0] rows_written_less;

  assign rows_ready_low    = (rows_written > 13'd1);
  assign rows_ready_top    = ({1'b0, last_row_q} < rows_written);
  assign rows_any          = (rows_written != 13'd0);
  assign rows_written_less = rows_written - 13'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      x_int[l]  = lane_x[l][31:16];
      y_int[l]  = lane_y[l][31:16];

      // x_over marks xi > 255 and x_top marks xi >= 255
      x_neg[l]  = x_int[l][15];
      x_over[l] = ~x_int[l][15] & (x_int[l][14:8] != 7'd0);
      x_top[l]  = x_over[l] | (~x_int[l][15] & (x_int[l][7:0] == 8'hff));

      col0[l]      = x_neg[l] ? 8'd0 : (x_over[l] ? 8'hff : x_int[l][7:0]);
      col1[l]      = x_neg[l] ? 8'd0 : (x_top[l] ? 8'hff : x_int[l][7:0] + 8'd1);
      word0[l]     = col0[l][7:2];
      word0_inc[l] = x_neg[l] ? 7'd1 : (x_over[l] ? 7'd64 : {1'b0, x_int[l][7:2]} + 7'd1);
      one_word[l]  = x_neg[l] | x_top[l] | (x_int[l][1:0] != 2'b11);

      // y_over marks yi > live_rows - 1 and y_top marks yi >= live_rows - 1
      y_neg[l]  = y_int[l][15];
      y_over[l] = ~y_int[l][15] & ((y_int[l][14:12] != 3'd0) | (y_int[l][11:0] > last_row_q));
      y_top[l]  = ~y_int[l][15] & ((y_int[l][14:12] != 3'd0) | (y_int[l][11:0] >= last_row_q));
      y_next[l] = {1'b0, y_int[l][11:0]} + 13'd1;

      // row0_inc is min(cy0 + 1, live_rows - 1), the upper row of the window
      row0[l]     = y_neg[l] ? 12'd0 : (y_over[l] ? last_row_q : y_int[l][11:0]);
      row0_inc[l] = y_neg[l] ? 12'd1 : (y_top[l] ? last_row_q : y_next[l][11:0]);
      one_row[l]  = y_neg[l] | y_top[l];
      two_rows[l] = ~y_top[l];
      row1_odd[l] = one_row[l] ? row0[l][0] : ~row0[l][0];

      if (y_neg[l]) begin
        rows_ready[l] = rows_ready_low;
      end else if (y_top[l]) begin
        rows_ready[l] = rows_ready_top;
      end else begin
        rows_ready[l] = rows_any & ({1'b0, y_int[l][11:0]} < rows_written_less);
      end

      infield[l] = ~x_neg[l] & ~x_top[l] & ~y_neg[l] & ~y_top[l];
    end
  end

  // ==========================================================================
  // Window and grant
  // ==========================================================================

  logic [LANES-1:0] served_q;
  logic [LANES-1:0] lead;
  logic [11:0]      win_row;
  logic [11:0]      win_row_inc;
  logic [5:0]       win_word;
  logic [6:0]       win_word_inc;
  logic             win_two_rows;
  logic             win_ready;
  logic             grant;
  logic [LANES-1:0] fits;
  logic [LANES-1:0] served_now;

  // lowest unserved lane leads
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lead[l] = ~served_q[l];
      for (int k = 0; k < l; k++) begin
        lead[l] = lead[l] & served_q[k];
      end
    end
  end

  always_comb begin
    win_row      = '0;
    win_row_inc  = '0;
    win_word     = '0;
    win_word_inc = '0;
    win_two_rows = 1'b0;
    win_ready    = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      win_row      = win_row      | ({12{lead[l]}} & row0[l]);
      win_row_inc  = win_row_inc  | ({12{lead[l]}} & row0_inc[l]);
      win_word     = win_word     | ({6{lead[l]}}  & word0[l]);
      win_word_inc = win_word_inc | ({7{lead[l]}}  & word0_inc[l]);
      win_two_rows = win_two_rows | (lead[l] & two_rows[l]);
      win_ready    = win_ready    | (lead[l] & rows_ready[l]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fits[l] = ((row0[l] == win_row) | ((row0[l] == win_row_inc) & one_row[l]))
              & ((word0[l] == win_word) | (({1'b0, word0[l]} == win_word_inc) & one_word[l]));
    end
  end

  assign grant       = grp_valid & win_ready;
  assign served_now  = fits & ~served_q & {LANES{grant}};
  assign grp_advance = grant & (&(served_q | fits));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= '0;
    end else if (flush | grp_advance) begin
      served_q <= '0;
    end else begin
      served_q <= served_q | served_now;
    end
  end

  // ==========================================================================
  // Ring read ports
  // ==========================================================================

  // Bank {p, q} holds the window row of parity p and the window word of
  // parity q.
  logic [11:0] bank_row  [4];
  logic [6:0]  bank_word [4];
  logic [3:0]  bank_upper_row;
  logic [3:0]  bank_upper_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_upper_row[b]  = win_row[0] ^ b[1];
      bank_upper_word[b] = win_word[0] ^ b[0];
      bank_row[b]        = bank_upper_row[b] ? win_row_inc : win_row;
      bank_word[b]       = bank_upper_word[b] ? win_word_inc : {1'b0, win_word};
      bank_raddr[b]      = {bank_row[b][3:1], bank_word[b][5:1]};
      bank_re[b]         = grant
                         & (~bank_upper_row[b] | win_two_rows)
                         & (~bank_upper_word[b] | ~win_word_inc[6]);
    end
  end

  // ==========================================================================
  // C1 registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid      <= 1'b0;
      c1_served     <= '0;
      c1_group_done <= 1'b0;
    end else if (flush) begin
      c1_valid      <= 1'b0;
      c1_served     <= '0;
      c1_group_done <= 1'b0;
    end else begin
      c1_valid      <= grant;
      c1_served     <= served_now;
      c1_group_done <= grp_advance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        c1_tap_x0[l]     <= '0;
        c1_tap_x1[l]     <= '0;
        c1_tap_y0_odd[l] <= 1'b0;
        c1_tap_y1_odd[l] <= 1'b0;
        c1_fx[l]         <= '0;
        c1_fy[l]         <= '0;
      end
      c1_infield <= '0;
      c1_row     <= '0;
      c1_index   <= '0;
      c1_rr_last <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        c1_tap_x0[l]     <= col0[l];
        c1_tap_x1[l]     <= col1[l];
        c1_tap_y0_odd[l] <= row0[l][0];
        c1_tap_y1_odd[l] <= row1_odd[l];
        c1_fx[l]         <= lane_x[l][15:8];
        c1_fy[l]         <= lane_y[l][15:8];
      end
      c1_infield <= infield;
      c1_row     <= grp_row;
      c1_index   <= grp_index;
      c1_rr_last <= grp_rr_last;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) grp_valid |-> (last_row_q == live_rows - 12'd1))
    else $error("live_rows changed under a presented group");
  assert property (@(posedge clk) disable iff (!rst_n) grant |-> (served_now != '0))
    else $error("grant served no lane");
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     bank_re[b] |-> (({1'b0, bank_row[b]} < rows_written) && (bank_row[b] < live_rows)
                                     && (bank_word[b] < 7'd64)))
      else $error("bank %0d read outside the written rows", b);
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
