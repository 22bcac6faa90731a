// =============================================================================
// xcheck_tb.sv : unknown outputs after reset from an unknown start
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 7.518;
  localparam real ISP_PERIOD   = 6.666;
  localparam real START_DELAY  = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 64;

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic isp_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.234;
    forever #(ISP_PERIOD / 2.0) isp_clk = ~isp_clk;
  end

  // Inputs are idle and known, and the consumer is not ready, so that an
  // output register which reset does not clear is never overwritten.
  logic rst_n;
  logic isp_rst_n;

  wire        live_tready;
  wire        tol_tready;
  wire [63:0] res_tdata;
  wire [1:0]  res_tuser;
  wire        res_tlast;
  wire        res_tvalid;
  wire [7:0]  scan_out;

  mirandela dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .isp_clk     (isp_clk),
    .isp_rst_n   (isp_rst_n),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------

  typedef struct {
    string  name;
    int     width;
    bit     strict;
    longint first_cycle;
    int     judged;
    int     samples;
    logic [63:0] unknown_bits;
  } watch_t;

  watch_t watched [7];

  function automatic void watch(int index, string name, int width, bit strict);
    watched[index] = '{name, width, strict, -1, 0, 0, '0};
  endfunction

  // res_tdata is judged only while res_tvalid is high, because the stream
  // leaves it undefined otherwise.
  initial begin
    watch(0, "live_tready", 1,  1'b1);
    watch(1, "tol_tready",  1,  1'b1);
    watch(2, "res_tvalid",  1,  1'b1);
    watch(3, "res_tlast",   1,  1'b1);
    watch(4, "res_tuser",   2,  1'b1);
    watch(5, "scan_out",    8,  1'b1);
    watch(6, "res_tdata",   64, 1'b0);
  end

  function automatic logic [63:0] value_of(int index);
    case (index)
      0:       return 64'(live_tready);
      1:       return 64'(tol_tready);
      2:       return 64'(res_tvalid);
      3:       return 64'(res_tlast);
      4:       return 64'(res_tuser);
      5:       return 64'(scan_out);
      default: return res_tdata;
    endcase
  endfunction

  function automatic logic [63:0] unknown_of(logic [63:0] value);
    logic [63:0] bits;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      bits[bit_index] = $isunknown(value[bit_index]);
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset, release and check
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  bit     checking = 1'b0;

  // Both clocks are sampled, so that the live side is seen between clk edges.
  always @(negedge clk or negedge isp_clk) begin
    if (checking) begin
      for (int index = 0; index < $size(watched); index++) begin
        logic [63:0] bits;
        if (!watched[index].strict && res_tvalid !== 1'b1) continue;
        watched[index].judged++;
        bits = unknown_of(value_of(index)) & ({64{1'b1}} >> (64 - watched[index].width));
        if (bits != '0) begin
          if (watched[index].first_cycle < 0) watched[index].first_cycle = cycle;
          watched[index].samples++;
          watched[index].unknown_bits |= bits;
        end
      end
    end
  end

  always @(posedge clk) cycle++;

  initial begin
    int unknown_outputs;
    bit known_start;

    // Start
    // The handshake outputs must be unknown before the resets fall, or the
    // flops did not start unknown and the check would show nothing.
    #(START_DELAY);
    known_start = !$isunknown(live_tready) || !$isunknown(tol_tready) || !$isunknown(res_tvalid);
    if (known_start)
      $display("known    handshake outputs before reset: %b %b %b, so the flops did not start unknown",
               live_tready, tol_tready, res_tvalid);

    // The resets fall from unknown, which the flops take as an edge, as
    // they would at power-up.
    rst_n     = 1'b0;
    isp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    isp_rst_n = 1'b1;
    $display("resets released at %0.1f ns after %0d clk cycles", $realtime, RESET_CYCLES);
    cycle    = 0;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;

    unknown_outputs = 0;
    foreach (watched[index]) begin
      if (watched[index].judged == 0) begin
        $display("unjudged %s, res_tvalid stayed low", watched[index].name);
      end else if (watched[index].samples == 0) begin
        $display("known    %s in %0d samples", watched[index].name, watched[index].judged);
      end else begin
        unknown_outputs++;
        $display("UNKNOWN  %s bits %0h from clk cycle %0d after release, in %0d samples",
                 watched[index].name, watched[index].unknown_bits,
                 watched[index].first_cycle, watched[index].samples);
      end
    end

    if (unknown_outputs == 0 && !known_start) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d outputs unknown after reset%s", unknown_outputs,
               known_start ? ", and a known start" : "");
      $error("unknown outputs after reset, or a known start");
    end
    $finish;
  end

endmodule
