// ============================================================================
// live_fifo.sv : live stream clock crossing FIFO
// ============================================================================

module live_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [31:0] live_tdata,
  input  logic        live_tuser,
  input  logic        live_tlast,
  input  logic        live_tvalid,
  output logic        live_tready,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_sos,
  output logic        rd_last,
  input  logic        rd_pop
);

  localparam int DEPTH     = 16;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int WORD_BITS = 34;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    gray_to_binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  logic [WORD_BITS-1:0] mem_q [DEPTH];
  logic [PTR_BITS-1:0]  wr_gray_q;
  logic [PTR_BITS-1:0]  rd_gray_q;

  // ==========================================================================
  // Write side (isp_clk)
  // ==========================================================================

  logic                 in_tvalid_q;
  logic                 in_tready_q;
  logic [WORD_BITS-1:0] in_word_q;
  logic                 in_push;
  logic [PTR_BITS-1:0]  wr_bin_q;
  logic [PTR_BITS-1:0]  wr_bin_next;
  logic [PTR_BITS-1:0]  rd_gray_sync;
  logic [PTR_BITS-1:0]  rd_bin_sync;
  logic [PTR_BITS-1:0]  wr_used;
  logic [PTR_BITS:0]    wr_claimed;

  // input register stage, decoded one clock later
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_tvalid_q <= 1'b0;
      in_tready_q <= 1'b0;
      in_word_q   <= '0;
    end else begin
      in_tvalid_q <= live_tvalid;
      in_tready_q <= live_tready;
      in_word_q   <= {live_tlast, live_tuser, live_tdata};
    end
  end

  assign in_push     = in_tvalid_q & in_tready_q;
  assign wr_bin_next = wr_bin_q + PTR_BITS'(in_push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem_q[i] <= '0;
      end
    end else if (in_push) begin
      mem_q[wr_bin_q[ADDR_BITS-1:0]] <= in_word_q;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign rd_bin_sync = gray_to_binary(rd_gray_sync);
  assign wr_used     = wr_bin_q - rd_bin_sync;

  // live_tready is a register, so a beat can still arrive in the clock after
  // it falls. The beat in the input stage and the one that tready offers in
  // this clock therefore count as taken.
  assign wr_claimed = {1'b0, wr_used} + (PTR_BITS + 1)'(in_push) + (PTR_BITS + 1)'(live_tready);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      live_tready <= 1'b0;
    end else begin
      live_tready <= (wr_claimed < (PTR_BITS + 1)'(DEPTH));
    end
  end

  // ==========================================================================
  // Read side (clk)
  // ==========================================================================

  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                mem_ready;
  logic                head_load;

  sync_2ff #(
    .WIDTH (PTR_BITS)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign mem_ready   = (rd_gray_q != wr_gray_sync);
  assign head_load   = mem_ready & (~rd_valid | rd_pop);
  assign rd_bin_next = rd_bin_q + PTR_BITS'(head_load);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // show-ahead head register
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (head_load) begin
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_last <= 1'b0;
      rd_sos  <= 1'b0;
      rd_data <= '0;
    end else if (head_load) begin
      {rd_last, rd_sos, rd_data} <= mem_q[rd_bin_q[ADDR_BITS-1:0]];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) in_push |-> (wr_used < PTR_BITS'(DEPTH)))
    else $error("live FIFO overflow");
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_pop |-> rd_valid)
    else $error("live FIFO read while empty");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
