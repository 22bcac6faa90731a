// ============================================================================
// sram_enable_check.sv : SRAM enables against the accesses they serve
// ============================================================================

`timescale 1ns / 1ps

// An enable is needed when the pipeline uses what it moves:
//
//   ring write  a word popped from the live FIFO into the ring by the writer
//               in the cycle before, with no abort flush in the write cycle
//   ring read   a bank from which the crossbar picks a tap (p00, p01, p10 or
//               p11) for a lane that it loads two cycles later, which is a
//               lane served in a granted, unflushed cycle
//   pp write    a valid C5 group (all lanes out of interpolation, no flush)
//               of the SRAM's half, and where a half has two SRAMs, of its
//               row[3]; with paired beats only a group of odd index, which
//               writes the whole word
//   pp read     a pixel beat that reaches the result packer's input
//               PP_READ_CYCLES later from this SRAM, so one issued with a
//               credit, a tolerance beat and its region's gain; with paired
//               beats only a beat of even index, whose odd beat takes the
//               upper half of the word captured for it
//
// Every other enabled cycle is needless, a read in the cycle of an abort
// flush included. A read whose data an abort after it drops was needed
// when it was made and is counted as flushed. Held re-reads and ring
// words overwritten unread are counted too but do not fail the check,
// because the design relies on neither the macro's held output nor the
// golden field's reach into the live stripe.
//
// The ping-pong's shape is set by each grade's bind file
// (scripts/sram_enable_bind_GRADE.sv):
//
//   PP_SRAMS        SRAMs, two per half or one
//   PP_ADDR_BITS    address width of each SRAM
//   PP_READ_CYCLES  cycles from a read to its beat at the packer's input
//   PP_PAIRED       one access per word of an even and an odd beat

module sram_enable_check #(
  parameter int LANES          = 4,
  parameter int FIRST_SHOWN    = 5,
  parameter int PP_SRAMS       = 4,
  parameter int PP_ADDR_BITS   = 8,
  parameter int PP_READ_CYCLES = 2,
  parameter bit PP_PAIRED      = 1'b0,
  localparam int PP_SELECT_BITS = $clog2(PP_SRAMS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic [3:0]  ring_write,
  input  logic [7:0]  ring_write_addr [4],
  input  logic [3:0]  ring_read,
  input  logic [7:0]  ring_read_addr [4],
  input  logic [3:0]  upper_row,
  input  logic [3:0]  upper_word,

  input  logic        take_word,
  input  logic        slot_odd,
  input  logic        word_odd,

  input  logic [LANES-1:0] lane_load,
  input  logic [2:0]  tap_col0 [LANES],
  input  logic [2:0]  tap_col1 [LANES],
  input  logic        tap_row0_odd [LANES],
  input  logic        tap_row1_odd [LANES],

  input  logic [PP_SRAMS-1:0]     pp_enable,
  input  logic [PP_SRAMS-1:0]     pp_write,
  input  logic [PP_ADDR_BITS-1:0] pp_addr [PP_SRAMS],

  input  logic                      group_valid,
  input  logic                      group_odd,
  input  logic [PP_SELECT_BITS-1:0] group_sram,
  input  logic                      beat_valid,
  input  logic                      beat_record,
  input  logic                      beat_upper,
  input  logic [PP_SELECT_BITS-1:0] beat_sram
);

  // ==========================================================================
  // Ports and tallies
  // ==========================================================================

  // Port index: 0 to 3 ring writes, 4 to 7 ring reads, 8 and up ping-pong
  localparam int PORTS = 8 + PP_SRAMS;

  string  port_names [PORTS];
  longint cycle;
  longint enabled  [PORTS];
  longint needed   [PORTS];
  longint needless [PORTS];
  longint missed   [PORTS];
  longint held     [PORTS];
  longint unread   [PORTS];
  longint flushed  [PORTS];
  string  first    [PORTS][$];
  longint reasons  [PORTS][string];

  initial begin
    for (int b = 0; b < 4; b++) begin
      port_names[b]     = $sformatf("u_ring%0d write", b);
      port_names[4 + b] = $sformatf("u_ring%0d read ", b);
    end
    for (int s = 0; s < PP_SRAMS; s++) begin
      port_names[8 + s] = $sformatf("u_pp%0d        ", s);
    end
    cycle = 0;
    for (int p = 0; p < PORTS; p++) begin
      enabled[p]  = 0;
      needed[p]   = 0;
      needless[p] = 0;
      missed[p]   = 0;
      held[p]     = 0;
      unread[p]   = 0;
      flushed[p]  = 0;
    end
  end

  function automatic void tally(input int port, input logic enable, input logic need,
                                input string reason, input logic dropped = 1'b0);
    if (enable) enabled[port]++;
    if (need) needed[port]++;
    if (enable && !need && dropped) begin
      flushed[port]++;
    end else if (enable && !need) begin
      needless[port]++;
      if (reasons[port].exists(reason)) reasons[port][reason]++;
      else                              reasons[port][reason] = 1;
      if (first[port].size() < FIRST_SHOWN)
        first[port].push_back($sformatf("cycle %0d, %0.1f ns (%s)", cycle, $realtime, reason));
    end
    if (need && !enable) missed[port]++;
  endfunction

  // ==========================================================================
  // Ring writes
  // ==========================================================================

  logic [3:0] write_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_due[b] <= take_word && !abort && {slot_odd, word_odd} == 2'(b);
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        tally(b, ring_write[b], write_due[b] && !abort,
              abort ? "abort flush" : "no word taken from the FIFO");
      end
    end
  end

  // ==========================================================================
  // Ring reads
  // ==========================================================================

  // The crossbar picks at C3 from data read two edges earlier, so each read
  // enable is held for two edges before it meets the lanes it fed.
  logic       abort_d1;
  logic       abort_d2;
  logic [3:0] read_d1;
  logic [3:0] read_d2;
  logic [3:0] upper_row_d1;
  logic [3:0] upper_row_d2;
  logic [3:0] upper_word_d1;
  logic [3:0] upper_word_d2;
  logic [3:0] tapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_d1      <= 1'b0;
      abort_d2      <= 1'b0;
      read_d1       <= '0;
      read_d2       <= '0;
      upper_row_d1  <= '0;
      upper_row_d2  <= '0;
      upper_word_d1 <= '0;
      upper_word_d2 <= '0;
    end else begin
      abort_d1      <= abort;
      abort_d2      <= abort_d1;
      read_d1       <= ring_read;
      read_d2       <= read_d1;
      upper_row_d1  <= upper_row;
      upper_row_d2  <= upper_row_d1;
      upper_word_d1 <= upper_word;
      upper_word_d2 <= upper_word_d1;
    end
  end

  function automatic string window_part(input int b);
    if (upper_row_d2[b] && upper_word_d2[b]) return "upper row, upper word";
    if (upper_row_d2[b])                     return "upper row, lower word";
    if (upper_word_d2[b])                    return "lower row, upper word";
    return "lower row, lower word";
  endfunction

  always_comb begin
    tapped = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_load[l]) begin
        tapped[{tap_row0_odd[l], tap_col0[l][2]}] = 1'b1;
        tapped[{tap_row0_odd[l], tap_col1[l][2]}] = 1'b1;
        tapped[{tap_row1_odd[l], tap_col0[l][2]}] = 1'b1;
        tapped[{tap_row1_odd[l], tap_col1[l][2]}] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        tally(4 + b, read_d2[b], tapped[b],
              abort_d2           ? "read in an abort cycle" :
              (lane_load == '0) ? "no lane loaded"
                                : {"no loaded lane taps the window's ", window_part(b)},
              abort_d1 && !abort_d2);
      end
    end
  end

  // ==========================================================================
  // Ping-pong writes and reads
  // ==========================================================================

  // Each read is held PP_READ_CYCLES edges, with the aborts in that time,
  // until its beat meets the result packer's input.
  logic [PP_SRAMS-1:0] pp_read;
  logic [PP_SRAMS-1:0] pp_read_history [1:PP_READ_CYCLES];
  logic                abort_history [1:PP_READ_CYCLES];
  logic                read_dropped;
  logic [PP_SRAMS-1:0] pp_write_due;
  logic [PP_SRAMS-1:0] beat_taken;

  assign pp_read = pp_enable & ~pp_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= PP_READ_CYCLES; d++) begin
        pp_read_history[d] <= '0;
        abort_history[d]   <= 1'b0;
      end
    end else begin
      pp_read_history[1] <= pp_read;
      abort_history[1]   <= abort;
      for (int d = 2; d <= PP_READ_CYCLES; d++) begin
        pp_read_history[d] <= pp_read_history[d - 1];
        abort_history[d]   <= abort_history[d - 1];
      end
    end
  end

  // An abort after the read and before the packer drops its beat
  always_comb begin
    read_dropped = 1'b0;
    for (int d = 1; d < PP_READ_CYCLES; d++) read_dropped |= abort_history[d];
    read_dropped &= !abort_history[PP_READ_CYCLES];
  end

  always_comb begin
    for (int s = 0; s < PP_SRAMS; s++) begin
      pp_write_due[s] = group_valid && (!PP_PAIRED || group_odd) && group_sram == PP_SELECT_BITS'(s);
      beat_taken[s]   = beat_valid && !beat_record && (!PP_PAIRED || !beat_upper)
                        && beat_sram == PP_SELECT_BITS'(s);
    end
  end

  function automatic string write_reason();
    if (PP_PAIRED && group_valid && !group_odd) return "write on a C5 group of even index";
    return "write without a C5 group";
  endfunction

  function automatic string read_reason();
    if (abort_history[PP_READ_CYCLES])         return "read in an abort cycle";
    if (beat_valid && beat_record)             return "read for a record beat";
    if (PP_PAIRED && beat_valid && beat_upper) return "read for a pixel beat of odd index";
    return "read for no pixel beat";
  endfunction

  // A ping-pong port is one enable, so a cycle is needless when its write
  // or its read is.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < PP_SRAMS; s++) begin
        tally(8 + s, pp_enable[s] & pp_write[s], pp_write_due[s], write_reason());
        tally(8 + s, pp_read_history[PP_READ_CYCLES][s], beat_taken[s], read_reason(), read_dropped);
      end
    end
  end

  // ==========================================================================
  // Held re-reads and words overwritten unread
  // ==========================================================================

  logic [7:0]              last_ring_read [4];
  logic                    ring_read_seen [4];
  logic [PP_ADDR_BITS-1:0] last_pp_read [PP_SRAMS];
  logic                    pp_read_valid [PP_SRAMS];
  logic                    word_unread [4][256];

  initial begin
    for (int b = 0; b < 4; b++) begin
      ring_read_seen[b] = 1'b0;
      for (int a = 0; a < 256; a++) word_unread[b][a] = 1'b0;
    end
    for (int s = 0; s < PP_SRAMS; s++) pp_read_valid[s] = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (ring_read[b]) begin
          if (ring_read_seen[b] && last_ring_read[b] == ring_read_addr[b]) held[4 + b]++;
          last_ring_read[b]                 = ring_read_addr[b];
          ring_read_seen[b]                 = 1'b1;
          word_unread[b][ring_read_addr[b]] = 1'b0;
        end
        if (ring_write[b]) begin
          if (word_unread[b][ring_write_addr[b]]) unread[b]++;
          word_unread[b][ring_write_addr[b]] = 1'b1;
        end
      end

      // A write leaves the output alone (read enable low), so a read after
      // it at the same address still finds the word held.
      for (int s = 0; s < PP_SRAMS; s++) begin
        if (pp_read[s]) begin
          if (pp_read_valid[s] && last_pp_read[s] == pp_addr[s]) held[8 + s]++;
          last_pp_read[s]  = pp_addr[s];
          pp_read_valid[s] = 1'b1;
        end
        if (pp_enable[s] && pp_write[s] && pp_read_valid[s] && last_pp_read[s] == pp_addr[s])
          pp_read_valid[s] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    longint total_enabled;
    longint total_needless;
    longint total_missed;
    string  reason;
    total_enabled  = 0;
    total_needless = 0;
    total_missed   = 0;
    $display("SRAM port            enabled    needed  needless    missed   flushed      held    unread");
    for (int p = 0; p < PORTS; p++) begin
      $display("SRAM %s %9d %9d %9d %9d %9d %9d %9d", port_names[p], enabled[p], needed[p],
               needless[p], missed[p], flushed[p], held[p], unread[p]);
      total_enabled  += enabled[p];
      total_needless += needless[p];
      total_missed   += missed[p];
    end
    for (int p = 0; p < PORTS; p++) begin
      if (reasons[p].first(reason)) begin
        do $display("SRAM %s needless %9d times: %s", port_names[p], reasons[p][reason], reason);
        while (reasons[p].next(reason));
      end
      for (int i = 0; i < first[p].size(); i++)
        $display("SRAM %s needless at %s", port_names[p], first[p][i]);
    end

    // Verdict by port
    for (int p = 0; p < PORTS; p++) begin
      if (needless[p] != 0 || missed[p] != 0)
        $display("SRAM verdict %s FAIL %0d needless, %0d missed", port_names[p], needless[p], missed[p]);
      else
        $display("SRAM verdict %s PASS", port_names[p]);
    end

    $display("SRAM needless %0d of %0d enabled port cycles (%0.2f%%), missed %0d",
             total_needless, total_enabled,
             (total_enabled == 0) ? 0.0 : 100.0 * real'(total_needless) / real'(total_enabled),
             total_missed);
    if (total_enabled == 0) begin
      $display("SRAM ENABLE FAIL no SRAM was enabled");
    end else if (total_needless != 0 || total_missed != 0) begin
      $display("SRAM ENABLE FAIL");
    end else begin
      $display("SRAM ENABLE PASS");
    end
  end

endmodule
