// ============================================================================
// acr_sync.sv : simulation model, synchronizer with random latency
// ============================================================================

// Stands in for rtl/acr_sync.sv in the synchronizer sweep. An input bit that
// changed since the last edge may reach the first stage one destination
// cycle late, as a first flop that resolves late would. A bit that has been
// steady for a whole cycle is taken at once.
module acr_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] d_last;

  always_ff @(posedge clk) begin
    d_last <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin : shift
    logic [WIDTH-1:0] late;
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      late = WIDTH'($urandom) & (d ^ d_last);
      stage[0] <= (d & ~late) | (stage[0] & late);
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
