// ============================================================================
// acr_pkg.sv : block-wide sizes of the combining receiver
// ============================================================================

package acr_pkg;

  localparam int N_LANES    = 4;
  localparam int N_ANTENNAS = 16;

endpackage
