// ============================================================================
// acr_reset_sync.sv : simulation model, reset synchronizer with random latency
// ============================================================================

// Stands in for rtl/acr_reset_sync.sv in the synchronizer sweep. Assertion
// stays asynchronous, and the release may take one extra destination cycle.
module acr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
      held   <= 1'b0;
    end else begin
      if (!meta_n && !held && 1'($urandom)) begin
        held <= 1'b1;
      end else begin
        meta_n <= 1'b1;
      end
      sync_n <= meta_n;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
