// ============================================================================
// pingpong_ctrl.sv : ping-pong halves, in-field intervals and readout
// ============================================================================

module pingpong_ctrl
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  output logic        half_free,
  input  logic        rr_start,
  input  logic        rr_hdr_slot,
  output logic        warp_half,
  input  logic        wr_valid,
  input  logic [7:0]  wr_pixel [4],
  input  logic [3:0]  wr_infield,
  input  logic [3:0]  wr_row,
  input  logic [5:0]  wr_index,
  input  logic        wr_rr_last,
  output logic        snap_half,
  input  logic [7:0]  gain_ready [2],
  output logic        clear_half,
  output logic        clear_half_index,
  output logic        hdr_free,
  output logic        hdr_free_slot,
  input  logic        tf_valid,
  input  logic [63:0] tf_data,
  output logic        tf_pop,
  input  logic        rd_credit,
  output logic        rd_valid,
  output logic        rd_record,
  output logic        rd_half,
  output logic [2:0]  rd_region,
  output logic [7:0]  rd_pixel [4],
  output logic [63:0] rd_tol,
  output logic [3:0]  rd_oof,
  output logic        rd_last,
  output logic        back_idle_pp
);

  // --------------------------------------------------------------------------
  // Half states
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WRITING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } half_state_t;

  // Beats in flight from the issue to the result packer's input, plus margin
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  half_state_t state [2];
  logic        take_half;
  logic        write_half;
  logic        read_half;
  logic        row_slot [2];
  logic [2:0]  drain;

  logic        row_done;
  logic        reading;
  logic        read_start;
  logic        issue;
  logic        read_pixel;
  logic        last_issue;

  logic [10:0] beat;
  logic        record_phase;
  logic [2:0]  beat_region;

  // The warp fills the half of the latest rr_start, while the writes of the
  // previous row may still be draining into the other half.
  assign half_free = state[take_half] == FREE;
  assign warp_half = !take_half;
  assign row_done  = wr_valid && wr_rr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]   <= FREE;
      state[1]   <= FREE;
      take_half  <= 1'b0;
      write_half <= 1'b0;
      read_half  <= 1'b0;
    end else if (flush) begin
      state[0]   <= FREE;
      state[1]   <= FREE;
      take_half  <= 1'b0;
      write_half <= 1'b0;
      read_half  <= 1'b0;
    end else begin
      if (rr_start) begin
        state[take_half] <= WRITING;
        take_half        <= !take_half;
      end
      if (row_done) begin
        state[write_half] <= FULL;
        write_half        <= !write_half;
      end
      if (read_start) begin
        state[read_half] <= READING;
      end
      if (last_issue) begin
        state[read_half] <= FREE;
        read_half        <= !read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rr_start) begin
      row_slot[take_half] <= rr_hdr_slot;
    end
    if (row_done) begin
      snap_half <= write_half;
    end
  end

  // --------------------------------------------------------------------------
  // Readout sequencing (P0)
  // --------------------------------------------------------------------------

  // Beats 0 to 1,023 are pixel beats, 1,024 to 1,031 the eight records. A new
  // readout waits for the drain, so the records of the previous row reach the
  // packer before the header slot behind them is released, and for region 0's
  // gain, so the solver has sampled the headers.
  assign reading      = state[read_half] == READING;
  assign record_phase = beat[10];
  assign beat_region  = record_phase ? beat[2:0] : beat[5:3];
  assign read_start   = state[read_half] == FULL && gain_ready[read_half][0] && drain == '0;
  assign issue        = reading && rd_credit
                        && (record_phase || (tf_valid && gain_ready[read_half][beat[5:3]]));
  assign read_pixel   = issue && !record_phase;
  assign last_issue   = issue && record_phase && beat[2:0] == 3'd7;
  assign tf_pop       = read_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat             <= '0;
      drain            <= '0;
      hdr_free         <= 1'b0;
      clear_half       <= 1'b0;
    end else if (flush) begin
      beat             <= '0;
      drain            <= '0;
      hdr_free         <= 1'b0;
      clear_half       <= 1'b0;
    end else begin
      if (read_start) begin
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 11'd1;
      end
      if (issue) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
      end
      hdr_free   <= read_start;
      clear_half <= last_issue;
    end
  end

  always_ff @(posedge clk) begin
    hdr_free_slot    <= row_slot[read_half];
    clear_half_index <= read_half;
  end

  assign back_idle_pp = state[0] == FREE && state[1] == FREE && drain == '0;

  // --------------------------------------------------------------------------
  // In-field intervals
  // --------------------------------------------------------------------------

  // Per golden row: first in-field column and last in-field column plus one
  logic [7:0] first_col [2][16];
  logic [8:0] last_col [2][16];
  logic       row_seen;
  logic       lane_any;
  logic [1:0] lane_low;
  logic [1:0] lane_high;
  logic       row_begin;

  assign lane_any  = |wr_infield;
  assign row_begin = wr_index == '0;

  always_comb begin
    lane_low  = 2'd3;
    lane_high = 2'd0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (wr_infield[j]) begin
        lane_low = 2'(j);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      if (wr_infield[j]) begin
        lane_high = 2'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_seen <= 1'b0;
    end else if (wr_valid) begin
      row_seen <= lane_any || (row_seen && !row_begin);
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      if (lane_any && (row_begin || !row_seen)) begin
        first_col[write_half][wr_row] <= {wr_index, lane_low};
      end else if (row_begin) begin
        first_col[write_half][wr_row] <= '0;
      end
      if (lane_any) begin
        last_col[write_half][wr_row] <= {1'b0, wr_index, lane_high} + 9'd1;
      end else if (row_begin) begin
        last_col[write_half][wr_row] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ping-pong SRAMs
  // --------------------------------------------------------------------------

  // SRAM 2 * row[3] + half: u_pp0 and u_pp2 form half 0, u_pp1 and u_pp3 half 1
  logic [1:0]  write_sram;
  logic [1:0]  read_sram;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [3:0]  sram_write;
  logic [3:0]  sram_read;
  logic [3:0]  sram_enable;
  logic [7:0]  sram_addr [4];
  logic [63:0] sram_rdata [4];

  assign write_sram = {wr_row[3], write_half};
  assign read_sram  = {beat[9], read_half};
  assign write_addr = {wr_row[2:0], wr_index[5:1]};
  assign write_data = {wr_pixel[3], wr_pixel[2], wr_pixel[1], wr_pixel[0],
                       wr_pixel[3], wr_pixel[2], wr_pixel[1], wr_pixel[0]};
  assign write_mask = wr_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar s = 0; s < 4; s++) begin : g_port
    assign sram_write[s]  = wr_valid && write_sram == 2'(s);
    assign sram_read[s]   = read_pixel && read_sram == 2'(s);
    assign sram_enable[s] = sram_write[s] || sram_read[s];
    assign sram_addr[s]   = sram_write[s] ? write_addr : beat[8:1];
  end

  sram_1p_256x64 u_pp0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (sram_rdata[0])
  );

  sram_1p_256x64 u_pp1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (sram_rdata[1])
  );

  sram_1p_256x64 u_pp2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (sram_write[2]),
    .addr   (sram_addr[2]),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (sram_rdata[2])
  );

  sram_1p_256x64 u_pp3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (sram_write[3]),
    .addr   (sram_addr[3]),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (sram_rdata[3])
  );

  // --------------------------------------------------------------------------
  // P1 stage and read capture
  // --------------------------------------------------------------------------

  logic        p1_valid;
  logic        p1_record;
  logic [2:0]  p1_region;
  logic        p1_last;
  logic        p1_half;
  logic [3:0]  p1_row;
  logic [5:0]  p1_index;
  logic [63:0] p1_tol;
  logic [3:0]  p1_oof;
  logic [7:0]  p1_first;
  logic [8:0]  p1_last_col;

  logic [63:0] read_capture [4];
  logic [1:0]  rd_sram;
  logic        rd_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else if (flush) begin
      p1_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
      rd_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_record <= record_phase;
    p1_region <= beat_region;
    p1_last   <= last_issue;
    p1_half   <= read_half;
    p1_row    <= beat[9:6];
    p1_index  <= beat[5:0];
    p1_tol    <= tf_data;
  end

  // Out-of-field flags from the row's interval
  assign p1_first    = first_col[p1_half][p1_row];
  assign p1_last_col = last_col[p1_half][p1_row];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      p1_oof[j] = !({p1_index, 2'(j)} >= p1_first && {1'b0, p1_index, 2'(j)} < p1_last_col);
    end
  end

  // The macro outputs go straight into the capture registers
  always_ff @(posedge clk) begin
    read_capture <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    rd_record <= p1_record;
    rd_region <= p1_region;
    rd_last   <= p1_last;
    rd_half   <= p1_half;
    rd_tol    <= p1_tol;
    rd_oof    <= p1_oof;
    rd_sram   <= {p1_row[3], p1_half};
    rd_upper  <= p1_index[0];
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rd_pixel[j] = read_capture[rd_sram][8 * (4 * rd_upper + j) +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are disabled by the reset synchronously, which the linter reports
  // verilator lint_off SYNCASYNCNET

  a_write_while_reading: assert property (@(posedge clk) disable iff (!rst_n)
    !wr_valid || state[write_half] == WRITING)
    else $error("ping-pong half written outside its WRITING state");

  a_take_free_half: assert property (@(posedge clk) disable iff (!rst_n)
    !rr_start || half_free)
    else $error("region row started without a free half");

  a_slot_follows_half: assert property (@(posedge clk) disable iff (!rst_n)
    !rr_start || rr_hdr_slot == take_half)
    else $error("header slot and ping-pong half out of step");

  a_row_end_group: assert property (@(posedge clk) disable iff (!rst_n)
    !row_done || (wr_row == 4'd15 && wr_index == 6'd63))
    else $error("region row ended away from its last group");

  a_single_port: assert property (@(posedge clk) disable iff (!rst_n)
    (sram_write & sram_read) == 4'd0)
    else $error("SRAM read and written in one cycle");

  // verilator lint_on SYNCASYNCNET

endmodule
