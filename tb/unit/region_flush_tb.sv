// =============================================================================
// region_flush_tb.sv : the statistics' region sums around an abort
// =============================================================================
//
// A unit test of region_stats, written from the specification (sections 2 and
// 3.2): each region's sum and sum of squares over one region row of 16 pixel
// rows x 64 groups of four pixels, a snapshot of all eight at the row's end,
// and the abort as a one-cycle flush that drops the region row in progress.
// After a flush, the next region row's snapshot must hold that row's pixels
// alone, and the dropped row gives no snapshot.
//
// The flush is placed one cycle after a group of each region in turn, and in
// the same cycle as such a group, at several points of the row, so that a
// group is on its way into the accumulators when the flush arrives. Rows
// without a flush, back to back and with gaps, are checked as well.
//
// Prints one line per failed comparison and ends with REGION FLUSH PASS or
// REGION FLUSH FAIL. Levels from ECO 2 on give the unit a region mask, which
// is held at zero here (define REGION_MASK).

`timescale 1ns/1ps

module region_flush_tb;

  localparam real CLK_PERIOD = 6.666;
  localparam int  ROWS       = 16;
  localparam int  GROUPS     = 64;
  localparam int  MAX_ERRORS = 20;

  logic clk = 1'b0;
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  logic        rst_n;
  logic        flush;
  logic        in_valid;
  logic [7:0]  in_pixel [4];
  logic [3:0]  in_row;
  logic [5:0]  in_index;
  logic        in_rr_last;
  logic        snap_valid;
  logic [16:0] snap_sum [8];
  logic [24:0] snap_sumsq [8];

  region_stats dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_pixel   (in_pixel),
    .in_row     (in_row),
    .in_index   (in_index),
    .in_rr_last (in_rr_last),
`ifdef REGION_MASK
    .in_mask    (8'h00),
`endif
    .snap_valid (snap_valid),
    .snap_sum   (snap_sum),
    .snap_sumsq (snap_sumsq)
  );

  // ---------------------------------------------------------------------------
  // Reference: the sums of each region row that is sent whole
  // ---------------------------------------------------------------------------

  typedef struct {
    longint sum   [8];
    longint sumsq [8];
    int     id;
  } row_sums_t;

  row_sums_t expected [$];
  row_sums_t current;
  int        errors     = 0;
  int        snapshots  = 0;
  int        rows_sent  = 0;
  int        flushes    = 0;
  int        seed;

  function automatic void clear_current(int id);
    for (int k = 0; k < 8; k++) begin
      current.sum[k]   = 0;
      current.sumsq[k] = 0;
    end
    current.id = id;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("FAIL %s", text);
  endfunction

  // Snapshots are compared in the cycle in which snap_valid is high
  always @(posedge clk) begin
    if (rst_n && snap_valid) begin
      snapshots++;
      if (expected.size() == 0) begin
        error($sformatf("snapshot at %0t with no whole region row sent since the last one", $time));
      end else begin
        row_sums_t want;
        want = expected.pop_front();
        for (int k = 0; k < 8; k++) begin
          if (snap_sum[k] !== 17'(want.sum[k]) || snap_sumsq[k] !== 25'(want.sumsq[k])) begin
            error($sformatf("row %0d region %0d: sum %0d sumsq %0d, expected %0d and %0d",
                            want.id, k, snap_sum[k], snap_sumsq[k], want.sum[k], want.sumsq[k]));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid   = 1'b0;
      in_rr_last = 1'b0;
      flush      = 1'b0;
    end
  endtask

  // One group, counted into the row being sent when count is set
  task automatic send_group(int row, int index, bit count, bit with_flush);
    @(negedge clk);
    in_valid   = 1'b1;
    in_row     = 4'(row);
    in_index   = 6'(index);
    in_rr_last = (row == ROWS - 1) && (index == GROUPS - 1);
    flush      = with_flush;
    for (int j = 0; j < 4; j++) begin
      in_pixel[j] = 8'($urandom_range(0, 255));
      if (count) begin
        current.sum[index / 8]   += longint'(in_pixel[j]);
        current.sumsq[index / 8] += longint'(in_pixel[j]) * longint'(in_pixel[j]);
      end
    end
  endtask

  // A whole region row, with gaps between groups when gap_pct is above zero
  task automatic send_row(int gap_pct);
    clear_current(rows_sent);
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < GROUPS; i++) begin
        if (gap_pct > 0 && $urandom_range(0, 99) < gap_pct) idle($urandom_range(1, 3));
        send_group(r, i, 1'b1, 1'b0);
      end
    end
    expected.push_back(current);
    rows_sent++;
  endtask

  // A region row cut off by a flush once the group (row, index) has been sent:
  // in the next cycle, or in the same cycle as that group
  task automatic send_aborted_row(int stop_row, int stop_index, bit same_cycle);
    for (int r = 0; r <= stop_row; r++) begin
      for (int i = 0; i < GROUPS; i++) begin
        if (r == stop_row && i == stop_index) begin
          send_group(r, i, 1'b0, same_cycle);
          if (!same_cycle) begin
            @(negedge clk);
            in_valid   = 1'b0;
            in_rr_last = 1'b0;
            flush      = 1'b1;
          end
          flushes++;
          idle(1);
          return;
        end
        send_group(r, i, 1'b0, 1'b0);
      end
    end
  endtask

  initial begin
    rst_n      = 1'b0;
    flush      = 1'b0;
    in_valid   = 1'b0;
    in_rr_last = 1'b0;
    in_row     = '0;
    in_index   = '0;
    for (int j = 0; j < 4; j++) in_pixel[j] = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Rows back to back, then with gaps
    send_row(0);
    send_row(0);
    send_row(20);
    idle(10);

    // A flush behind a group of each region, at the start, middle and end of
    // the region, in three pixel rows; each followed by a whole row at once
    // or after a pause
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 3; p++) begin
        for (int same = 0; same < 2; same++) begin
          int stop_row;
          int stop_index;
          stop_row   = (p == 0) ? 0 : (p == 1) ? 7 : ROWS - 1;
          stop_index = 8 * k + ((p == 0) ? 0 : (p == 1) ? 3 : 7);
          // The last group of the region row ends it: a flush there is not a
          // cut-off row
          if (stop_row == ROWS - 1 && stop_index == GROUPS - 1) stop_index = GROUPS - 2;
          // A flush within three cycles of a row's last group would drop
          // that row's snapshot too, so the row ahead is given time to end
          idle(4);
          send_aborted_row(stop_row, stop_index, same[0]);
          idle(same * 3);
          send_row((k + p) % 2 == 0 ? 0 : 20);
        end
      end
    end
    idle(10);

    if (expected.size() != 0) error($sformatf("%0d whole region rows gave no snapshot", expected.size()));
    $display("region rows %0d, flushes %0d, snapshots %0d", rows_sent, flushes, snapshots);
    if (errors == 0 && snapshots == rows_sent && flushes == 48) $display("REGION FLUSH PASS");
    else $display("REGION FLUSH FAIL");
    $finish;
  end

endmodule
