// ============================================================================
// acr_reset_stage.sv : registered copy of a synchronized reset
// ============================================================================

module acr_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic copy_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      copy_n <= 1'b0;
    end else begin
      copy_n <= 1'b1;
    end
  end

  // The input already follows the pin in test mode
  assign rst_out_n = test_mode ? rst_in_n : copy_n;

endmodule
