// ============================================================================
// acr_sram_256x32.sv : accumulator SRAM wrapper
// ============================================================================

module acr_sram_256x32 (
  input  logic         clk,
  input  logic         csb,
  input  logic         web,
  input  logic [3:0]   wmask,
  input  logic [7:0]   addr,
  input  logic [31:0]  din,
  output logic [31:0]  dout
);

  logic [31:0]  unused_read_data;

  // Port 1 is tied off because its pins face away from the logic
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_read_data)
  );

endmodule
