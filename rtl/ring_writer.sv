// ============================================================================
// ring_writer.sv : live rows into the four-bank ring
// ============================================================================

module ring_writer
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  input  logic        fifo_sos,
  output logic        fifo_pop,

  output logic        sos_waiting,
  input  logic        stripe_start,
  input  logic        stripe_drop,
  input  logic [11:0] live_rows,
  input  logic        warp_done,
  input  logic        resync,
  input  logic [11:0] release_row,
  output logic [12:0] rows_written,

  output logic [3:0]  bank_we,
  output logic [7:0]  bank_waddr [4],
  output logic [31:0] bank_wdata [4]
);

  // ==========================================================================
  // Ring slot pointer
  // ==========================================================================

  // Aligned-base circular addressing after "Design of high-performance
  // special address generator for DSP", section 4. START is the pointer
  // masked by CODE, END is START | BK, and a step that reaches END subtracts
  // BK once.
  localparam int SLOT_BITS = $clog2(RING_ROWS);
  localparam int PTR_BITS  = SLOT_BITS + 1;

  function automatic logic [PTR_BITS-1:0] boundary_code(input logic [PTR_BITS-1:0] block);
    logic seen;
    seen = 1'b0;
    for (int i = PTR_BITS - 1; i >= 0; i--) begin
      seen             = seen | block[i];
      boundary_code[i] = ~seen;
    end
  endfunction

  localparam logic [PTR_BITS-1:0] RING_BK   = PTR_BITS'(RING_ROWS);
  localparam logic [PTR_BITS-1:0] RING_CODE = boundary_code(RING_BK);

  logic [SLOT_BITS-1:0] slot_q;
  logic [PTR_BITS-1:0]  ring_start;
  logic [PTR_BITS-1:0]  ring_end;
  logic [PTR_BITS-1:0]  slot_step;
  // the top bit is always clear after the wrap
  // verilator lint_off UNUSEDSIGNAL
  logic [PTR_BITS-1:0]  slot_wrapped;
  // verilator lint_on UNUSEDSIGNAL

  assign ring_start   = {1'b0, slot_q} & RING_CODE;
  assign ring_end     = ring_start | RING_BK;
  assign slot_step    = {1'b0, slot_q} + PTR_BITS'(1);
  assign slot_wrapped = (slot_step >= ring_end) ? slot_step - RING_BK : slot_step;

  // ==========================================================================
  // Word acceptance
  // ==========================================================================

  typedef enum logic [1:0] {
    RW_SEEK,
    RW_HOLD,
    RW_WRITE
  } writer_state_e;

  writer_state_e state_q;
  writer_state_e state_next;
  logic [11:0]   row_q;
  logic [5:0]    word_q;
  logic          rows_complete;
  logic          room;
  logic          take_word;
  logic          early_end;

  assign rows_complete = (row_q == live_rows);
  assign room          = ({1'b0, row_q} < ({1'b0, release_row} + 13'd16));
  assign sos_waiting   = (state_q == RW_HOLD);

  always_comb begin
    state_next = state_q;
    fifo_pop   = 1'b0;
    take_word  = 1'b0;
    early_end  = 1'b0;
    unique case (state_q)
      RW_SEEK: begin
        if (fifo_valid) begin
          if (fifo_sos & ~resync) begin
            state_next = RW_HOLD;
          end else begin
            fifo_pop = 1'b1;
          end
        end
      end
      // An ISP reset clears the FIFO a few clocks ahead of the abort flush,
      // so the held word can vanish under a stripe control pulse already on
      // its way. HOLD is kept and the pops are gated until the flush.
      RW_HOLD: begin
        if (resync) begin
          fifo_pop   = fifo_valid;
          state_next = RW_SEEK;
        end else if (stripe_start) begin
          fifo_pop   = fifo_valid;
          take_word  = fifo_valid;
          state_next = RW_WRITE;
        end else if (stripe_drop) begin
          fifo_pop   = fifo_valid;
          state_next = RW_SEEK;
        end
      end
      RW_WRITE: begin
        if (warp_done) begin
          state_next = RW_SEEK;
        end else if (fifo_valid) begin
          if (fifo_sos) begin
            early_end  = ~rows_complete;
            state_next = RW_HOLD;
          end else if (rows_complete) begin
            fifo_pop = 1'b1;
          end else if (room) begin
            fifo_pop  = 1'b1;
            take_word = 1'b1;
          end
        end
      end
      default: begin
        state_next = RW_SEEK;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RW_SEEK;
    end else if (flush) begin
      state_q <= RW_SEEK;
    end else begin
      state_q <= state_next;
    end
  end

  // Position counters rest at zero outside a stripe, so the start of stripe
  // word lands in row 0, word 0, slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q  <= '0;
      word_q <= '0;
      slot_q <= '0;
    end else if (flush | (state_next != RW_WRITE)) begin
      row_q  <= '0;
      word_q <= '0;
      slot_q <= '0;
    end else if (take_word) begin
      word_q <= word_q + 6'd1;
      if (word_q == 6'd63) begin
        row_q  <= row_q + 12'd1;
        slot_q <= slot_wrapped[SLOT_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic [7:0]  waddr_q;
  logic [31:0] wdata_q;
  logic        row_closed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we      <= '0;
      row_closed_q <= 1'b0;
    end else if (flush) begin
      bank_we      <= '0;
      row_closed_q <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_we[b] <= take_word & ({slot_q[0], word_q[0]} == 2'(b));
      end
      row_closed_q <= take_word & (word_q == 6'd63);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waddr_q <= '0;
      wdata_q <= '0;
    end else if (take_word) begin
      waddr_q <= {slot_q[3:1], word_q[5:1]};
      wdata_q <= fifo_data;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_waddr[b] = waddr_q;
      bank_wdata[b] = wdata_q;
    end
  end

  // A row counts once its last word has left the write stage, so the
  // arbiter reads it no earlier than the clock after that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= '0;
    end else if (flush | warp_done | stripe_start) begin
      rows_written <= '0;
    end else if (early_end) begin
      rows_written <= {1'b0, live_rows};
    end else if (row_closed_q) begin
      rows_written <= rows_written + 13'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) fifo_pop |-> fifo_valid)
    else $error("pop of an empty FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) (stripe_start | stripe_drop) |-> (state_q == RW_HOLD))
    else $error("stripe control without a held start of stripe");
  assert property (@(posedge clk) disable iff (!rst_n)
                   take_word |-> (({1'b0, row_q} < {1'b0, release_row} + 13'd16) && (row_q < live_rows)))
    else $error("ring row written at or above release_row + 16");
  assert property (@(posedge clk) disable iff (!rst_n) rows_written <= {1'b0, live_rows})
    else $error("rows_written above live_rows");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
