// ============================================================================
// bilinear_interp.sv : two-stage bilinear interpolation of one lane
// ============================================================================

module bilinear_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  p00,
  input  logic [7:0]  p01,
  input  logic [7:0]  p10,
  input  logic [7:0]  p11,
  input  logic [7:0]  fx,
  input  logic [7:0]  fy,

  output logic        out_valid,
  output logic [7:0]  pixel,
  output logic [15:0] fraction
);

  // ==========================================================================
  // C4 horizontal
  // ==========================================================================

  // p0 (256 - f) + p1 f is formed as 256 p0 + (p1 - p0) f, one multiply.
  // The result fits its width, so the sums are kept modulo that width.
  logic signed [8:0]  top_diff;
  logic signed [8:0]  bottom_diff;
  logic signed [15:0] top_sum;
  logic signed [15:0] bottom_sum;
  logic [15:0]        h0_q;
  logic [15:0]        h1_q;
  logic [7:0]         fy_q;
  logic               h_valid_q;

  assign top_diff    = $signed({1'b0, p01}) - $signed({1'b0, p00});
  assign bottom_diff = $signed({1'b0, p11}) - $signed({1'b0, p10});
  assign top_sum     = $signed({p00, 8'h00}) + top_diff * $signed({1'b0, fx});
  assign bottom_sum  = $signed({p10, 8'h00}) + bottom_diff * $signed({1'b0, fx});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_q      <= '0;
      h1_q      <= '0;
      fy_q      <= '0;
      h_valid_q <= 1'b0;
    end else begin
      h0_q      <= top_sum;
      h1_q      <= bottom_sum;
      fy_q      <= fy;
      h_valid_q <= in_valid;
    end
  end

  // ==========================================================================
  // C5 vertical
  // ==========================================================================

  logic signed [16:0] vertical_diff;
  logic signed [23:0] vertical_sum;
  logic [23:0]        w_q;

  assign vertical_diff = $signed({1'b0, h1_q}) - $signed({1'b0, h0_q});
  assign vertical_sum  = $signed({h0_q, 8'h00}) + vertical_diff * $signed({1'b0, fy_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_q       <= '0;
      out_valid <= 1'b0;
    end else begin
      w_q       <= vertical_sum;
      out_valid <= h_valid_q;
    end
  end

  assign pixel    = w_q[23:16];
  assign fraction = w_q[15:0];

endmodule
