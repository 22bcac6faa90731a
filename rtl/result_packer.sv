// ============================================================================
// result_packer.sv : result FIFO, record completion and output register
// ============================================================================

module result_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_record,
  input  logic [2:0]  in_region,
  input  logic        in_last,
  input  logic [63:0] in_data,
  input  logic        rr_echo_load,
  input  logic [15:0] echo_reserved [8],
  input  logic        error_req,
  input  logic [3:0]  error_code,
  input  logic        abort_req,
  output logic        rd_credit,
  output logic        packer_empty,
  output logic [63:0] res_tdata,
  output logic [1:0]  res_tuser,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready
);

  typedef enum logic [1:0] {
    KIND_PIXEL  = 2'd0,
    KIND_REGION = 2'd1,
    KIND_ERROR  = 2'd2,
    KIND_ABORT  = 2'd3
  } result_kind_t;

  // Up to six beats are on their way between the readout issue and the FIFO
  // write, with pingpong_ctrl and norm_compare joined directly, so a credit is
  // given only while six more still fit. A stage added between them must
  // lower CREDIT_AT and raise the drain count in pingpong_ctrl.
  localparam int          DEPTH     = 8;
  localparam logic [3:0]  CREDIT_AT = 4'd2;

  // The abort drops the queued beats and starts the counts over. The beat in
  // the output register is not touched, so the stream keeps its handshake.
  logic drop_all;

  assign drop_all = flush || abort_req;

  // --------------------------------------------------------------------------
  // Record completion
  // --------------------------------------------------------------------------

  logic [15:0] echo [8];
  logic [9:0]  oof_count [8];
  logic [2:0]  oof_beat;
  logic        row_open;

  assign oof_beat = 3'(in_data[10]) + 3'(in_data[26]) + 3'(in_data[42]) + 3'(in_data[58]);

  always_ff @(posedge clk) begin
    if (rr_echo_load) begin
      echo <= echo_reserved;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        oof_count[k] <= '0;
      end
      row_open <= 1'b0;
    end else if (drop_all) begin
      for (int k = 0; k < 8; k++) begin
        oof_count[k] <= '0;
      end
      row_open <= 1'b0;
    end else begin
      if (in_valid) begin
        oof_count[in_region] <= in_record ? '0 : oof_count[in_region] + 10'(oof_beat);
      end
      if (rr_echo_load) begin
        row_open <= 1'b1;
      end else if (in_valid && in_record && in_last) begin
        row_open <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result FIFO
  // --------------------------------------------------------------------------

  logic [63:0]  fifo_data [DEPTH];
  result_kind_t fifo_kind [DEPTH];
  logic         fifo_last [DEPTH];
  logic [2:0]   fifo_write;
  logic [2:0]   fifo_read;
  logic [3:0]   fifo_count;
  logic         push;
  logic         pop;
  logic [63:0]  push_data;
  result_kind_t push_kind;
  logic         push_last;

  assign push = (in_valid || error_req) && !abort_req;

  always_comb begin
    if (error_req) begin
      push_data = {60'd0, error_code};
      push_kind = KIND_ERROR;
      push_last = 1'b1;
    end else if (in_record) begin
      push_data = {in_data[63:60], oof_count[in_region], in_data[49:16], echo[in_region]};
      push_kind = KIND_REGION;
      push_last = in_last;
    end else begin
      push_data = in_data;
      push_kind = KIND_PIXEL;
      push_last = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else if (drop_all) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write] <= push_data;
      fifo_kind[fifo_write] <= push_kind;
      fifo_last[fifo_write] <= push_last;
    end
  end

  assign rd_credit = fifo_count <= CREDIT_AT;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic abort_pending;
  logic out_free;
  logic send_abort;

  assign out_free   = !res_tvalid || res_tready;
  assign send_abort = abort_pending || abort_req;
  assign pop        = out_free && !send_abort && fifo_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid    <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (out_free) begin
        res_tvalid <= send_abort || fifo_count != '0;
      end
      abort_pending <= send_abort && !out_free;
    end
  end

  // The output register loads only a beat that it sends, and starts at zero,
  // so res_tuser and res_tlast are known from reset on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tdata <= '0;
      res_tuser <= '0;
      res_tlast <= 1'b0;
    end else if (out_free) begin
      if (send_abort) begin
        res_tdata <= '0;
        res_tuser <= KIND_ABORT;
        res_tlast <= 1'b1;
      end else if (fifo_count != '0) begin
        res_tdata <= fifo_data[fifo_read];
        res_tuser <= fifo_kind[fifo_read];
        res_tlast <= fifo_last[fifo_read];
      end
    end
  end

  assign packer_empty = fifo_count == '0 && !res_tvalid && !abort_pending && !in_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are disabled by the reset synchronously, which the linter reports
  // verilator lint_off SYNCASYNCNET

  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !push || pop || fifo_count != 4'(DEPTH))
    else $error("result FIFO overflow: a credit was given without room");

  a_single_push: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && error_req))
    else $error("error record and result beat in one cycle");

  a_echo_reload: assert property (@(posedge clk) disable iff (!rst_n)
    !(rr_echo_load && row_open))
    else $error("echo fields reloaded before the previous row's records");

  // verilator lint_on SYNCASYNCNET

endmodule
