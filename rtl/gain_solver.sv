// ============================================================================
// gain_solver.sv : per-region gain and offset solver
// ============================================================================

module gain_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        snap_valid,
  input  logic [16:0] snap_sum [8],
  input  logic [24:0] snap_sumsq [8],
  input  logic        snap_half,
  input  logic [15:0] mean [8],
  input  logic [15:0] dev [8],
  output logic [7:0]  gain_ready [2],
  output logic [15:0] gain [2][8],
  output logic [17:0] offset [2][8],
  output logic        flat [2][8],
  input  logic        clear_half,
  input  logic        clear_half_index
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // Region k moves through the shared units one slot of nine cycles apart:
  // square and root in slot k, division in slot k + 1, gain and offset in
  // slot k + 2. Both iterative units take eight cycles, so the ninth cycle
  // hands the result on while the unit reloads.
  localparam logic [3:0] LAST_PHASE = 4'd8;
  localparam logic [3:0] LAST_SLOT  = 4'd9;

  logic       busy;
  logic [3:0] slot;
  logic [3:0] phase;
  logic       solve_half;

  logic [2:0] square_region;
  logic [2:0] divide_region;
  logic [2:0] finish_region;

  logic       operand_square;
  logic       root_load;
  logic       divide_load;
  logic       finish_load;
  logic       offset_write;

  assign square_region = slot[2:0];
  assign divide_region = slot[2:0] - 3'd1;
  assign finish_region = slot[2:0] - 3'd2;

  assign operand_square = busy && phase == 4'd0 && slot <= 4'd7;
  assign root_load      = busy && phase == 4'd2 && slot <= 4'd7;
  assign divide_load    = busy && phase == 4'd2 && slot >= 4'd1 && slot <= 4'd8;
  assign finish_load    = busy && phase == 4'd2 && slot >= 4'd2;
  assign offset_write   = busy && phase == 4'd4 && slot >= 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      slot  <= '0;
      phase <= '0;
    end else if (flush) begin
      busy  <= 1'b0;
      slot  <= '0;
      phase <= '0;
    end else if (snap_valid) begin
      busy  <= 1'b1;
      slot  <= '0;
      phase <= '0;
    end else if (busy) begin
      if (offset_write && slot == LAST_SLOT) begin
        busy <= 1'b0;
      end
      if (phase == LAST_PHASE) begin
        phase <= '0;
        slot  <= slot + 4'd1;
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // Header fields of the solved row
  logic [15:0] mean_q [8];
  logic [15:0] dev_q [8];

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      mean_q     <= mean;
      dev_q      <= dev;
      solve_half <= snap_half;
    end
  end

  // --------------------------------------------------------------------------
  // Shared multiplier and subtractor
  // --------------------------------------------------------------------------

  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic [33:0] product;
  logic [33:0] minuend;
  logic [33:0] difference;
  logic [16:0] region_sum;
  logic [15:0] gain_result;

  assign region_sum = snap_sum[operand_square ? square_region : finish_region];

  always_ff @(posedge clk) begin
    if (operand_square || finish_load) begin
      operand_a <= operand_square ? region_sum : {1'b0, gain_result};
      operand_b <= region_sum;
    end
    product <= operand_a * operand_b;
  end

  // 512 Q for the radicand, 8192 mean for the offset
  assign minuend    = root_load ? {snap_sumsq[square_region], 9'd0}
                                : {5'd0, mean_q[finish_region], 13'd0};
  assign difference = minuend - product;

  // --------------------------------------------------------------------------
  // Square root, two bits a cycle
  // --------------------------------------------------------------------------

  logic [31:0] radicand;
  logic [16:0] root_rem;
  logic [15:0] root;
  logic        root_flat;

  logic [18:0] root_try1;
  logic [17:0] root_trial1;
  logic        root_bit1;
  logic [16:0] root_rem1;
  logic [15:0] root1;
  logic [18:0] root_try2;
  logic [17:0] root_trial2;
  logic        root_bit2;
  logic [16:0] root_rem2;

  always_comb begin
    root_try1   = {root_rem, radicand[31:30]};
    root_trial1 = {root, 2'b01};
    root_bit1   = root_try1 >= {1'b0, root_trial1};
    root_rem1   = root_bit1 ? 17'(root_try1 - {1'b0, root_trial1}) : root_try1[16:0];
    root1       = {root[14:0], root_bit1};

    root_try2   = {root_rem1, radicand[29:28]};
    root_trial2 = {root1, 2'b01};
    root_bit2   = root_try2 >= {1'b0, root_trial2};
    root_rem2   = root_bit2 ? 17'(root_try2 - {1'b0, root_trial2}) : root_try2[16:0];
  end

  always_ff @(posedge clk) begin
    if (root_load) begin
      radicand  <= difference[31:0];
      root_rem  <= '0;
      root      <= '0;
      root_flat <= difference[31:18] == '0;
    end else if (busy) begin
      radicand  <= {radicand[27:0], 4'd0};
      root_rem  <= root_rem2;
      root      <= {root1[14:0], root_bit2};
    end
  end

  // --------------------------------------------------------------------------
  // Divider, two quotient bits a cycle
  // --------------------------------------------------------------------------

  // The quotient register starts with the low numerator bits of 8192 dev and
  // shifts the quotient in behind them. Saturation is decided at the load
  // (dev >= 8 r), so the restoring steps only ever see quotients below 2^16.
  logic [15:0] divisor;
  logic [15:0] divide_rem;
  logic [15:0] quotient;
  logic        divide_sat;
  logic        divide_flat;
  logic [15:0] divide_dev;

  logic [16:0] divide_try1;
  logic        divide_bit1;
  logic [15:0] divide_rem1;
  logic [15:0] quotient1;
  logic [16:0] divide_try2;
  logic        divide_bit2;
  logic [15:0] divide_rem2;

  assign divide_dev = dev_q[divide_region];

  always_comb begin
    divide_try1 = {divide_rem, quotient[15]};
    divide_bit1 = divide_try1 >= {1'b0, divisor};
    divide_rem1 = divide_bit1 ? 16'(divide_try1 - {1'b0, divisor}) : divide_try1[15:0];
    quotient1   = {quotient[14:0], divide_bit1};

    divide_try2 = {divide_rem1, quotient1[15]};
    divide_bit2 = divide_try2 >= {1'b0, divisor};
    divide_rem2 = divide_bit2 ? 16'(divide_try2 - {1'b0, divisor}) : divide_try2[15:0];
  end

  always_ff @(posedge clk) begin
    if (divide_load) begin
      divisor     <= root;
      divide_rem  <= {3'd0, divide_dev[15:3]};
      quotient    <= {divide_dev[2:0], 13'd0};
      divide_sat  <= {3'd0, divide_dev[15:3]} >= root;
      divide_flat <= root_flat;
    end else if (busy) begin
      divide_rem  <= divide_rem2;
      quotient    <= {quotient1[14:0], divide_bit2};
    end
  end

  always_comb begin
    if (divide_flat) begin
      gain_result = 16'd4096;
    end else if (divide_sat) begin
      gain_result = 16'hffff;
    end else begin
      gain_result = quotient;
    end
  end

  // --------------------------------------------------------------------------
  // Results per half
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (finish_load) begin
      gain[solve_half][finish_region] <= gain_result;
      flat[solve_half][finish_region] <= divide_flat;
    end
    if (offset_write) begin
      offset[solve_half][finish_region] <= {difference[33], difference[33:17]};
    end
  end

  logic [7:0] ready_set;

  assign ready_set = offset_write ? 8'(1 << finish_region) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_ready[0] <= '0;
      gain_ready[1] <= '0;
    end else if (flush) begin
      gain_ready[0] <= '0;
      gain_ready[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (clear_half && clear_half_index == 1'(h)) begin
          gain_ready[h] <= '0;
        end else if (solve_half == 1'(h)) begin
          gain_ready[h] <= gain_ready[h] | ready_set;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are disabled by the reset synchronously, which the linter reports
  // verilator lint_off SYNCASYNCNET

  // The snapshot is read in place, so it must not be reloaded while solving
  a_snapshot_stable: assert property (@(posedge clk) disable iff (!rst_n)
    !snap_valid || !busy)
    else $error("snapshot reloaded while the solver reads it");

  a_half_cleared: assert property (@(posedge clk) disable iff (!rst_n)
    !snap_valid || gain_ready[snap_half] == '0)
    else $error("solved half still holds ready results");

  a_radicand_range: assert property (@(posedge clk) disable iff (!rst_n)
    !root_load || difference[33:32] == 2'b00)
    else $error("512 Q - S^2 outside 0 to 2^32 - 1");

  a_clear_while_solving: assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_half && busy) || clear_half_index != solve_half)
    else $error("ready bits cleared on the half being solved");

  // verilator lint_on SYNCASYNCNET

endmodule
