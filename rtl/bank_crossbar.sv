// ============================================================================
// bank_crossbar.sv : ring read capture and per-lane tap selection
// ============================================================================

module bank_crossbar
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [31:0] bank_rdata [4],

  input  logic        c1_valid,
  input  logic [3:0]  c1_served,
  input  logic        c1_group_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  c1_tap_x0 [LANES],
  input  logic [7:0]  c1_tap_x1 [LANES],
  // verilator lint_on UNUSEDSIGNAL
  input  logic        c1_tap_y0_odd [LANES],
  input  logic        c1_tap_y1_odd [LANES],
  input  logic [7:0]  c1_fx [LANES],
  input  logic [7:0]  c1_fy [LANES],
  input  logic [3:0]  c1_infield,
  input  logic [3:0]  c1_row,
  input  logic [5:0]  c1_index,
  input  logic        c1_rr_last,

  output logic        c3_valid,
  output logic [7:0]  c3_p00 [LANES],
  output logic [7:0]  c3_p01 [LANES],
  output logic [7:0]  c3_p10 [LANES],
  output logic [7:0]  c3_p11 [LANES],
  output logic [7:0]  c3_fx [LANES],
  output logic [7:0]  c3_fy [LANES],
  output logic [3:0]  c3_infield,
  output logic [3:0]  c3_row,
  output logic [5:0]  c3_index,
  output logic        c3_rr_last
);

  // ==========================================================================
  // C2 capture
  // ==========================================================================

  // The read data goes straight into flops. Of each tap column only the
  // bank parity and the byte are carried on.
  logic [31:0] rdata_q [4];
  logic        c2_valid;
  logic [3:0]  c2_served;
  logic        c2_group_done;
  logic [2:0]  c2_col0 [LANES];
  logic [2:0]  c2_col1 [LANES];
  logic        c2_row0_odd [LANES];
  logic        c2_row1_odd [LANES];
  logic [7:0]  c2_fx [LANES];
  logic [7:0]  c2_fy [LANES];
  logic [3:0]  c2_infield;
  logic [3:0]  c2_row;
  logic [5:0]  c2_index;
  logic        c2_rr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        rdata_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        rdata_q[b] <= bank_rdata[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid      <= 1'b0;
      c2_served     <= '0;
      c2_group_done <= 1'b0;
    end else if (flush) begin
      c2_valid      <= 1'b0;
      c2_served     <= '0;
      c2_group_done <= 1'b0;
    end else begin
      c2_valid      <= c1_valid;
      c2_served     <= c1_served;
      c2_group_done <= c1_group_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        c2_col0[l]     <= '0;
        c2_col1[l]     <= '0;
        c2_row0_odd[l] <= 1'b0;
        c2_row1_odd[l] <= 1'b0;
        c2_fx[l]       <= '0;
        c2_fy[l]       <= '0;
      end
      c2_infield <= '0;
      c2_row     <= '0;
      c2_index   <= '0;
      c2_rr_last <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        c2_col0[l]     <= c1_tap_x0[l][2:0];
        c2_col1[l]     <= c1_tap_x1[l][2:0];
        c2_row0_odd[l] <= c1_tap_y0_odd[l];
        c2_row1_odd[l] <= c1_tap_y1_odd[l];
        c2_fx[l]       <= c1_fx[l];
        c2_fy[l]       <= c1_fy[l];
      end
      c2_infield <= c1_infield;
      c2_row     <= c1_row;
      c2_index   <= c1_index;
      c2_rr_last <= c1_rr_last;
    end
  end

  // ==========================================================================
  // C3 tap selection
  // ==========================================================================

  // bank {row parity, word parity}, byte = column mod 4
  function automatic logic [7:0] pick_tap(input logic [31:0] words [4],
                                          input logic        row_odd,
                                          input logic [2:0]  col);
    logic [31:0] word;
    word     = words[{row_odd, col[2]}];
    pick_tap = word[8 * col[1:0] +: 8];
  endfunction

  logic [LANES-1:0] lane_load;

  assign lane_load = c2_served & {LANES{c2_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        c3_p00[l] <= '0;
        c3_p01[l] <= '0;
        c3_p10[l] <= '0;
        c3_p11[l] <= '0;
        c3_fx[l]  <= '0;
        c3_fy[l]  <= '0;
      end
      c3_infield <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_load[l]) begin
          c3_p00[l]     <= pick_tap(rdata_q, c2_row0_odd[l], c2_col0[l]);
          c3_p01[l]     <= pick_tap(rdata_q, c2_row0_odd[l], c2_col1[l]);
          c3_p10[l]     <= pick_tap(rdata_q, c2_row1_odd[l], c2_col0[l]);
          c3_p11[l]     <= pick_tap(rdata_q, c2_row1_odd[l], c2_col1[l]);
          c3_fx[l]      <= c2_fx[l];
          c3_fy[l]      <= c2_fy[l];
          c3_infield[l] <= c2_infield[l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else if (flush) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid & c2_group_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_row     <= '0;
      c3_index   <= '0;
      c3_rr_last <= 1'b0;
    end else if (c2_valid & c2_group_done) begin
      c3_row     <= c2_row;
      c3_index   <= c2_index;
      c3_rr_last <= c2_rr_last;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) c2_group_done |-> c2_valid)
    else $error("group done without a read");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
