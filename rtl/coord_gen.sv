// ============================================================================
// coord_gen.sv : stripe sequencer and lane coordinate accumulators
// ============================================================================

module coord_gen
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_error,
  input  logic [31:0] cfg_tx,
  input  logic [31:0] cfg_ty,
  input  logic [31:0] cfg_a11,
  input  logic [31:0] cfg_a12,
  input  logic [31:0] cfg_a21,
  input  logic [31:0] cfg_a22,
  input  logic [11:0] cfg_live_rows,
  input  logic [7:0]  cfg_region_rows,
  output logic        cfg_take,

  input  logic        sos_waiting,
  output logic        stripe_start,
  output logic        stripe_drop,
  output logic [11:0] live_rows,
  output logic        warp_done,
  output logic [11:0] release_row,

  input  logic        back_idle,
  output logic        error_req,
  output logic [3:0]  error_code,

  input  logic        half_free,
  input  logic        hdr_ready,
  output logic        rr_start,

  output logic        grp_valid,
  output logic [31:0] lane_x [LANES],
  output logic [31:0] lane_y [LANES],
  output logic [3:0]  grp_row,
  output logic [5:0]  grp_index,
  output logic        grp_rr_last,
  output logic        grp_stripe_last,
  input  logic        grp_advance
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_GAP,
    SEQ_SETUP,
    SEQ_RR_WAIT,
    SEQ_RUN
  } seq_state_e;

  seq_state_e  state_q;
  logic [1:0]  setup_step_q;
  logic [7:0]  rr_left_q;
  logic        cfg_offered;
  logic        go_start;
  logic        go_drop;
  logic        go_region;
  logic        setup_done;
  logic        row_end;
  logic        region_end;
  logic        stripe_end;

  // SEQ_GAP holds off the next offer for one clock after a rejection, until
  // the taken shadow and the released start of stripe are visible here.
  assign cfg_offered = (state_q == SEQ_IDLE) & cfg_valid & sos_waiting;
  assign go_start    = cfg_offered & (cfg_error == 4'd0);
  assign go_drop     = cfg_offered & (cfg_error != 4'd0) & back_idle;
  assign go_region   = (state_q == SEQ_RR_WAIT) & half_free & hdr_ready;
  assign setup_done  = (state_q == SEQ_SETUP) & (setup_step_q == 2'd3);

  assign row_end         = (grp_index == 6'd63);
  assign region_end      = grp_advance & grp_rr_last;
  assign grp_stripe_last = grp_rr_last & (rr_left_q == 8'd0);
  assign stripe_end      = grp_advance & grp_stripe_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
    end else if (flush) begin
      state_q <= SEQ_IDLE;
    end else begin
      unique case (state_q)
        SEQ_IDLE: begin
          if (go_start) begin
            state_q <= SEQ_SETUP;
          end else if (go_drop) begin
            state_q <= SEQ_GAP;
          end
        end
        SEQ_GAP: begin
          state_q <= SEQ_IDLE;
        end
        SEQ_SETUP: begin
          if (setup_done) begin
            state_q <= SEQ_RR_WAIT;
          end
        end
        SEQ_RR_WAIT: begin
          if (go_region) begin
            state_q <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (stripe_end) begin
            state_q <= SEQ_IDLE;
          end else if (region_end) begin
            state_q <= SEQ_RR_WAIT;
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // setup steps 1 to 3 add a11 to the lanes at and above the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step_q <= 2'd0;
    end else if (flush) begin
      setup_step_q <= 2'd0;
    end else if (go_start) begin
      setup_step_q <= 2'd1;
    end else if (state_q == SEQ_SETUP) begin
      setup_step_q <= setup_step_q + 2'd1;
    end
  end

  // grp_valid is its own flop because it enters the arbitration loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else if (flush) begin
      grp_valid <= 1'b0;
    end else if (go_region) begin
      grp_valid <= 1'b1;
    end else if (region_end) begin
      grp_valid <= 1'b0;
    end
  end

  // handshake pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_take     <= 1'b0;
      stripe_start <= 1'b0;
      stripe_drop  <= 1'b0;
      error_req    <= 1'b0;
      rr_start     <= 1'b0;
      warp_done    <= 1'b0;
    end else if (flush) begin
      cfg_take     <= 1'b0;
      stripe_start <= 1'b0;
      stripe_drop  <= 1'b0;
      error_req    <= 1'b0;
      rr_start     <= 1'b0;
      warp_done    <= 1'b0;
    end else begin
      cfg_take     <= go_start | go_drop;
      stripe_start <= go_start;
      stripe_drop  <= go_drop;
      error_req    <= go_drop;
      rr_start     <= go_region;
      warp_done    <= stripe_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_code <= 4'd0;
    end else if (go_drop) begin
      error_code <= cfg_error;
    end
  end

  // ==========================================================================
  // Stripe constants
  // ==========================================================================

  logic [31:0] a11_q;
  logic [31:0] a21_q;
  logic [31:0] row_step_x_q;
  logic [31:0] row_step_y_q;
  logic [31:0] y_span_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a11_q     <= '0;
      a21_q     <= '0;
      live_rows <= '0;
    end else if (go_start) begin
      a11_q     <= cfg_a11;
      a21_q     <= cfg_a21;
      live_rows <= cfg_live_rows;
    end
  end

  // The row step moves lane l from u = 252 + l of row v to u = l of row
  // v + 1, and y_span is 255 a21. Both are finished in the first setup step
  // from the latched coefficients, which keeps the wide sums off the
  // configuration inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_step_x_q <= '0;
      row_step_y_q <= '0;
      y_span_q     <= '0;
    end else if (go_start) begin
      row_step_x_q <= cfg_a12;
      row_step_y_q <= cfg_a22;
      y_span_q     <= cfg_a21;
    end else if ((state_q == SEQ_SETUP) & (setup_step_q == 2'd1)) begin
      row_step_x_q <= row_step_x_q - (a11_q << 8) + (a11_q << 2);
      row_step_y_q <= row_step_y_q - (a21_q << 8) + (a21_q << 2);
      y_span_q     <= (y_span_q << 8) - y_span_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_left_q <= 8'd0;
    end else if (go_start) begin
      rr_left_q <= cfg_region_rows - 8'd1;
    end else if (region_end) begin
      rr_left_q <= rr_left_q - 8'd1;
    end
  end

  // ==========================================================================
  // Group position
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_index   <= 6'd0;
      grp_row     <= 4'd0;
      grp_rr_last <= 1'b0;
    end else if (flush | go_start) begin
      grp_index   <= 6'd0;
      grp_row     <= 4'd0;
      grp_rr_last <= 1'b0;
    end else if (grp_advance) begin
      grp_index   <= grp_index + 6'd1;
      grp_row     <= grp_row + {3'd0, row_end};
      grp_rr_last <= (grp_row == 4'd15) & (grp_index == 6'd62);
    end
  end

  // ==========================================================================
  // Lane accumulators (C0)
  // ==========================================================================

  // The sums are formed from the C0 registers beside the arbitration, and
  // grp_advance only selects them.
  logic [31:0] step_x;
  logic [31:0] step_y;
  logic [LANES-1:0] lane_load;

  always_comb begin
    if (state_q == SEQ_SETUP) begin
      step_x = a11_q;
      step_y = a21_q;
    end else if (row_end) begin
      step_x = row_step_x_q;
      step_y = row_step_y_q;
    end else begin
      step_x = a11_q << 2;
      step_y = a21_q << 2;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_load[l] = grp_advance | ((state_q == SEQ_SETUP) & (l >= int'(setup_step_q)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_x[l] <= '0;
        lane_y[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (go_start) begin
          lane_x[l] <= cfg_tx;
          lane_y[l] <= cfg_ty;
        end else if (lane_load[l]) begin
          lane_x[l] <= lane_x[l] + step_x;
          lane_y[l] <= lane_y[l] + step_y;
        end
      end
    end
  end

  // ==========================================================================
  // Release row
  // ==========================================================================

  // A golden row spans y(0, v) to y(255, v). The release value of a row is
  // taken when its first group is in C0, two clocks late, which only holds
  // the ring writer back.
  logic               row_loaded_q;
  logic               low_valid_q;
  logic signed [15:0] low_row_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]        y_far;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [15:0] y_near_int;
  logic signed [15:0] y_far_int;
  logic [11:0]        last_row;
  logic [11:0]        low_clamped;

  assign y_far      = lane_y[0] + y_span_q;
  assign y_near_int = lane_y[0][31:16];
  assign y_far_int  = y_far[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_loaded_q <= 1'b0;
      low_valid_q  <= 1'b0;
    end else if (flush) begin
      row_loaded_q <= 1'b0;
      low_valid_q  <= 1'b0;
    end else begin
      row_loaded_q <= setup_done | (grp_advance & row_end & ~grp_stripe_last);
      low_valid_q  <= row_loaded_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_row_q <= '0;
    end else if (row_loaded_q) begin
      low_row_q <= (y_far_int < y_near_int) ? y_far_int : y_near_int;
    end
  end

  assign last_row = live_rows - 12'd1;

  always_comb begin
    if (low_row_q < 16'sd0) begin
      low_clamped = 12'd0;
    end else if (low_row_q > $signed({4'd0, last_row})) begin
      low_clamped = last_row;
    end else begin
      low_clamped = low_row_q[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_row <= 12'd0;
    end else if (flush | stripe_end) begin
      release_row <= 12'd0;
    end else if (low_valid_q & (low_clamped > release_row)) begin
      release_row <= low_clamped;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) grp_advance |-> grp_valid)
    else $error("grp_advance without a group");
  assert property (@(posedge clk) disable iff (!rst_n) (state_q == SEQ_IDLE) |-> (release_row == 12'd0))
    else $error("release_row not zero between stripes");
  assert property (@(posedge clk) disable iff (!rst_n) grp_valid |-> (live_rows >= 12'd2))
    else $error("stripe started with fewer than two live rows");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
