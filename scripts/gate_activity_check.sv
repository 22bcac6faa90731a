// ============================================================================
// gate_activity_check.sv : open cycles of every clock gate
// ============================================================================

`timescale 1ns / 1ps

package gate_activity_pkg;
  bit window_shown = 1'b0;
endpackage

module gate_activity_check (
  input logic clk,
  input logic gated_clk
);

  real    from_ns = -1.0;
  real    to_ns   = -1.0;
  longint cycles  = 0;
  longint open    = 0;
  longint unknown = 0;

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
  end

  function automatic bit in_window();
    return from_ns >= 0.0 && to_ns > from_ns && $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Edges of the gate's own clock
  always @(posedge clk) begin
    if (in_window()) cycles++;
  end

  // Pulses that reach the registers, from the enable or the test enable. An edge
  // to or from X counts as unknown, so a gate that goes unknown in the window
  // cannot pass as closed.
  always @(gated_clk) begin
    if (in_window()) begin
      if ($isunknown(gated_clk)) unknown++;
      else if (gated_clk === 1'b1) open++;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    if (!gate_activity_pkg::window_shown) begin
      gate_activity_pkg::window_shown = 1'b1;
      if (from_ns >= 0.0 && to_ns > from_ns)
        $display("GATE WINDOW %0.3f %0.3f", from_ns, to_ns);
      else
        $display("GATE WINDOW MISSING (+from_ns and +to_ns are needed)");
    end
    $display("GATE %m %0d %0d %0d", open, cycles, unknown);
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind clock_gate gate_activity_check u_gate_activity (
  .clk       (clk),
  .gated_clk (gated_clk)
);
