// ============================================================================
// norm_compare.sv : pixel normalization and tolerance compare
// ============================================================================

module norm_compare
  import mirandela_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_record,
  input  logic [2:0]  in_region,
  input  logic        in_last,
  input  logic [7:0]  in_pixel [4],
  input  logic [63:0] in_tol,
  input  logic [3:0]  in_oof,
  input  logic [15:0] gain,
  input  logic [17:0] offset,
  input  logic        flat,
  output logic        out_valid,
  output logic        out_record,
  output logic [2:0]  out_region,
  output logic        out_last,
  output logic [63:0] out_data
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic p2_valid;
  logic p3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid  <= 1'b0;
      p3_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      p2_valid  <= 1'b0;
      p3_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      p2_valid  <= in_valid;
      p3_valid  <= p2_valid;
      out_valid <= p3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // P2 gain product
  // --------------------------------------------------------------------------

  // A record slot rides in the tolerance field with its final layout, and
  // the packer fills in the reserved field and the out-of-field count.
  logic        p2_record;
  logic [2:0]  p2_region;
  logic        p2_last;
  logic [3:0]  p2_oof;
  logic [23:0] p2_product [4];
  logic [17:0] p2_offset;
  logic [63:0] p2_carry;

  always_ff @(posedge clk) begin
    p2_record <= in_record;
    p2_region <= in_region;
    p2_last   <= in_last;
    p2_oof    <= in_oof;
    p2_offset <= offset;
    p2_carry  <= in_record ? {flat, in_region, 10'd0, offset, gain, 16'd0} : in_tol;
    for (int j = 0; j < LANES; j++) begin
      p2_product[j] <= gain * in_pixel[j];
    end
  end

  // --------------------------------------------------------------------------
  // P3 offset and clamp
  // --------------------------------------------------------------------------

  logic        p3_record;
  logic [2:0]  p3_region;
  logic        p3_last;
  logic [3:0]  p3_oof;
  logic [63:0] p3_carry;
  logic [7:0]  p3_norm [4];
  logic [26:0] sum [4];
  logic [7:0]  norm [4];

  // n = gain p + 256 offset in 27 bits, then floor(n / 4,096) clamped
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      sum[j] = {3'd0, p2_product[j]} + {p2_offset[17], p2_offset, 8'd0};
      if (sum[j][26]) begin
        norm[j] = 8'd0;
      end else if (sum[j][25:20] != '0) begin
        norm[j] = 8'd255;
      end else begin
        norm[j] = sum[j][19:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    p3_record <= p2_record;
    p3_region <= p2_region;
    p3_last   <= p2_last;
    p3_oof    <= p2_oof;
    p3_carry  <= p2_carry;
    p3_norm   <= norm;
  end

  // --------------------------------------------------------------------------
  // P4 compare and result format
  // --------------------------------------------------------------------------

  logic [63:0] pixel_data;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [7:0] bound_min;
      logic [7:0] bound_max;
      logic [8:0] middle;
      logic       defect;
      logic [8:0] residual;

      bound_min = p3_carry[16 * j +: 8];
      bound_max = p3_carry[16 * j + 8 +: 8];
      middle    = ({1'b0, bound_min} + {1'b0, bound_max}) >> 1;
      defect    = !p3_oof[j] && (p3_norm[j] <= bound_min || p3_norm[j] >= bound_max);
      residual  = {1'b0, p3_norm[j]} - middle;

      pixel_data[16 * j +: 16] = {5'd0, p3_oof[j], defect, residual};
    end
  end

  always_ff @(posedge clk) begin
    out_record <= p3_record;
    out_region <= p3_region;
    out_last   <= p3_last;
    out_data   <= p3_record ? p3_carry : pixel_data;
  end

endmodule
