// =============================================================================
// scan_shift_tb.sv : scan chain length and shift check
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  ISP_CHAIN    = 7;
  localparam real HALF_PERIOD  = 5.0;
  parameter  int  MAX_LENGTH   = 4096;
  parameter  int  REPORT_LIMIT = 5;

  // ---------------------------------------------------------------------------
  // Design in shift
  // ---------------------------------------------------------------------------

  logic              clk     = 1'b0;
  logic              isp_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        live_tready;
  wire        tol_tready;
  wire [63:0] res_tdata;
  wire [1:0]  res_tuser;
  wire        res_tlast;
  wire        res_tvalid;

  // Both resets stay released, since test_mode takes the reset pins straight
  // to the flops and a pulse would clear every chain.
  mirandela dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .isp_clk     (isp_clk),
    .isp_rst_n   (1'b1),
    .live_tdata  (32'd0),
    .live_tuser  (1'b0),
    .live_tlast  (1'b0),
    .live_tvalid (1'b0),
    .live_tready (live_tready),
    .tol_tdata   (64'd0),
    .tol_tuser   (2'd0),
    .tol_tlast   (1'b0),
    .tol_tvalid  (1'b0),
    .tol_tready  (tol_tready),
    .res_tdata   (res_tdata),
    .res_tuser   (res_tuser),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Both clocks pulse together, and scan_out is read half a period after the
  // rising edge, when the chain has settled.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(HALF_PERIOD);
    clk     = 1'b1;
    isp_clk = 1'b1;
    #(HALF_PERIOD);
    clk     = 1'b0;
    isp_clk = 1'b0;
  endtask

  int    length [CHAINS];
  int    errors [CHAINS];
  string reason [CHAINS];

  function automatic string clock_of(int chain);
    return chain == ISP_CHAIN ? "isp_clk" : "clk    ";
  endfunction

  function automatic void fault(int chain, string text);
    if (errors[chain] == 0) reason[chain] = text;
    errors[chain]++;
  endfunction

  initial begin
    int longest;
    int found;
    int total;
    int flops;
    bit flops_wrong;
    int checked [CHAINS];
    bit model   [CHAINS][$];

    flops_wrong = 1'b0;
    foreach (length[chain]) begin
      length[chain] = 0;
      errors[chain] = 0;
      reason[chain] = "";
    end

    // Flush
    repeat (MAX_LENGTH) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0)
        fault(chain, $sformatf("scan_out is %b after %0d zeros", scan_out[chain], MAX_LENGTH));
    end

    // Length
    // A single one is shifted in and counted to the output. Every bit seen
    // before it must be a known zero.
    found = 0;
    for (int cycle = 1; cycle <= MAX_LENGTH && found < CHAINS; cycle++) begin
      shift(cycle == 1 ? '1 : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] != 0) continue;
        if (scan_out[chain] === 1'b1) begin
          length[chain] = cycle;
          found++;
        end else if (scan_out[chain] !== 1'b0 && errors[chain] == 0) begin
          fault(chain, $sformatf("scan_out is %b on cycle %0d of the marker", scan_out[chain], cycle));
          length[chain] = -1;
          found++;
        end
      end
    end

    // One more zero takes the last marker out, so every chain holds zeros.
    shift('0);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && scan_out[chain] !== 1'b0)
        fault(chain, $sformatf("scan_out is %b behind the marker", scan_out[chain]));
      if (length[chain] == 0) fault(chain, $sformatf("no marker within %0d cycles", MAX_LENGTH));
      if (length[chain] > longest) longest = length[chain];
    end

    // Pattern
    // A model of each chain's length, filled with zeros, predicts every bit
    // at its output.
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      for (int stage = 0; stage < length[chain]; stage++) model[chain].push_back(1'b0);
    end

    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        if (length[chain] <= 0) continue;
        model[chain].push_back(bits[chain]);
        void'(model[chain].pop_front());
        expected = model[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < REPORT_LIMIT)
            $display("chain %0d: scan_out %b, expected %b, on pattern cycle %0d",
                     chain, scan_out[chain], expected, cycle);
          fault(chain, $sformatf("pattern mismatch on cycle %0d", cycle));
        end
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && checked[chain] < 2 * length[chain])
        fault(chain, $sformatf("only %0d bits checked", checked[chain]));
      if (errors[chain] == 0)
        $display("PASS chain %0d %s %5d flops, %5d bits checked",
                 chain, clock_of(chain), length[chain], checked[chain]);
      else
        $display("FAIL chain %0d %s %5d flops, %0d errors, first: %s",
                 chain, clock_of(chain), length[chain], errors[chain], reason[chain]);
    end

    // A flop that the chain skips, or that passes data through within one
    // edge, shortens the chain without breaking it, so the lengths must add up
    // to the netlist's own count of scan flops.
    total = length.sum() with (item > 0 ? item : 0);
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("FAIL flop count: no +flops= given to compare the chains with");
      flops_wrong = 1'b1;
    end else if (total != flops) begin
      $display("FAIL flop count: the chains hold %0d flops, the netlist has %0d", total, flops);
      flops_wrong = 1'b1;
    end else begin
      $display("PASS flop count: the chains hold all %0d scan flops", total);
    end

    if (errors.sum() == 0 && !flops_wrong) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
