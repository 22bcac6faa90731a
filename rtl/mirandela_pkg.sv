// ============================================================================
// mirandela_pkg.sv : block-wide sizes
// ============================================================================

package mirandela_pkg;

  localparam int LANES     = 4;
  localparam int RING_ROWS = 16;
  localparam int WIDTH     = 256;

endpackage
