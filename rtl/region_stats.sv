// ============================================================================
// region_stats.sv : per-region pixel sums and sums of squares
// ============================================================================

module region_stats
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_pixel [4],
  input  logic [3:0]  in_row,
  input  logic [5:0]  in_index,
  input  logic        in_rr_last,
  output logic        snap_valid,
  output logic [16:0] snap_sum [8],
  output logic [24:0] snap_sumsq [8]
);

  // --------------------------------------------------------------------------
  // Group sums and squares
  // --------------------------------------------------------------------------

  logic        group_valid;
  logic        group_last;
  logic [2:0]  group_region;
  logic [9:0]  group_sum;
  logic [16:0] group_sumsq_low;
  logic [16:0] group_sumsq_high;
  logic [15:0] square [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else if (flush) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= in_valid;
      group_last  <= in_valid && in_rr_last;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      square[j] = in_pixel[j] * in_pixel[j];
    end
  end

  always_ff @(posedge clk) begin
    group_region     <= in_index[5:3];
    group_sum        <= 10'(in_pixel[0]) + 10'(in_pixel[1]) + 10'(in_pixel[2]) + 10'(in_pixel[3]);
    group_sumsq_low  <= 17'(square[0]) + 17'(square[1]);
    group_sumsq_high <= 17'(square[2]) + 17'(square[3]);
  end

  // --------------------------------------------------------------------------
  // Region row end
  // --------------------------------------------------------------------------

  // The accumulators are copied one cycle after the last group has been added
  // and restart from zero in the same cycle, so a group of the next row that
  // follows at once still lands in its own row.
  logic row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end    <= 1'b0;
      snap_valid <= 1'b0;
    end else if (flush) begin
      row_end    <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      row_end    <= group_valid && group_last;
      snap_valid <= row_end;
    end
  end

  // --------------------------------------------------------------------------
  // Gated accumulators, one clock gate per region
  // --------------------------------------------------------------------------

  // A group touches one region only, so a single adder serves all eight and
  // each region's clock gate decides which accumulator takes the sum. At the
  // row end every gate opens and the regions that were not hit load zero.
  logic [7:0]  region_enable;
  logic [7:0]  region_clk;
  logic [16:0] acc_sum [8];
  logic [24:0] acc_sumsq [8];
  logic        acc_restart;
  logic [16:0] sum_base;
  logic [24:0] sumsq_base;
  logic [16:0] sum_next;
  logic [24:0] sumsq_next;

  // The gates also open while the reset is held, so the accumulators take
  // their reset on a clock edge too. A level reset that arrives with the
  // clock stopped behind a gate is otherwise missed by event-driven models.
  logic gate_open_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open_in_reset <= 1'b1;
    end else begin
      gate_open_in_reset <= 1'b0;
    end
  end

  assign acc_restart = row_end || flush || gate_open_in_reset;
  assign sum_base    = acc_restart ? '0 : acc_sum[group_region];
  assign sumsq_base  = acc_restart ? '0 : acc_sumsq[group_region];
  assign sum_next    = sum_base + 17'(group_sum);
  assign sumsq_next  = sumsq_base + 25'(group_sumsq_low) + 25'(group_sumsq_high);

  for (genvar k = 0; k < 8; k++) begin : g_region
    logic        hit;
    logic [16:0] sum_q;
    logic [24:0] sumsq_q;

    assign hit              = group_valid && group_region == 3'(k) && !flush;
    assign region_enable[k] = hit || acc_restart;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (region_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (region_clk[k])
    );

    always_ff @(posedge region_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        sum_q   <= '0;
        sumsq_q <= '0;
      end else if (hit) begin
        sum_q   <= sum_next;
        sumsq_q <= sumsq_next;
      end else begin
        sum_q   <= '0;
        sumsq_q <= '0;
      end
    end

    assign acc_sum[k]   = sum_q;
    assign acc_sumsq[k] = sumsq_q;
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (row_end) begin
      snap_sum   <= acc_sum;
      snap_sumsq <= acc_sumsq;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are disabled by the reset synchronously, which the linter reports
  // verilator lint_off SYNCASYNCNET

  // Groups arrive in raster order, so a region row ends on region 7
  a_row_end_region: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && in_rr_last) || (in_index == 6'd63 && in_row == 4'd15))
    else $error("region row ended away from its last group");

  // verilator lint_on SYNCASYNCNET

endmodule
