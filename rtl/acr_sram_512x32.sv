// ============================================================================
// acr_sram_512x32.sv : 512x32 delay SRAM, port 0 only
// ============================================================================

module acr_sram_512x32 (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  // Port 1 pins lie on the far edge of the macro and are tied off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
