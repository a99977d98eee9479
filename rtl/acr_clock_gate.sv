// ============================================================================
// acr_clock_gate.sv : latch-based clock gate cell wrapper
// ============================================================================

module acr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_macro (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
