// ============================================================================
// acr_combine.sv : array sum, requantizer and lane broadcast
// ============================================================================

module acr_combine
  import acr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     frame_start,
  input  logic                     frame_first_int,

  input  logic                     psum_valid,
  input  logic [15:0]              psum_index,
  input  logic                     psum_first_int,
  input  logic [N_LANES*15-1:0]    psum_i,
  input  logic [N_LANES*15-1:0]    psum_q,

  input  logic                     cfg_commit,
  input  logic [3:0]               sh_requant,

  output logic                     sum_valid,
  output logic [15:0]              sum_index,
  output logic signed [16:0]       sum_i,
  output logic signed [16:0]       sum_q,

  output logic                     q_valid,
  output logic [15:0]              q_index,
  output logic signed [3:0]        q_i,
  output logic signed [3:0]        q_q,
  output logic                     requant_clip,
  output logic [3:0]               g_active
);

  // ==========================================================================
  // Partial sums at the combiner
  // ==========================================================================

  logic signed [14:0]  lane_i [N_LANES];
  logic signed [14:0]  lane_q [N_LANES];
  logic                lane_valid;
  logic                lane_first_int;
  logic [15:0]         lane_index;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_i[lane] <= psum_i[15*lane +: 15];
      lane_q[lane] <= psum_q[15*lane +: 15];
    end
    lane_index     <= psum_index;
    lane_first_int <= psum_first_int;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= psum_valid;
    end
  end

  // ==========================================================================
  // Requantizer shift
  // ==========================================================================

  logic [3:0]          g_pending;
  logic [3:0]          g_next;

  // g is chosen at the boundary, with INT_LEN in the ingress, and waits in
  // g_next until that frame's partial sums arrive. A commit taken in between
  // would otherwise split the two settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_pending <= 4'd0;
      g_next    <= 4'd0;
      g_active  <= 4'd0;
    end else begin
      if (cfg_commit) begin
        g_pending <= sh_requant;
      end
      if (frame_start && frame_first_int) begin
        g_next <= g_pending;
      end
      if (lane_valid && lane_first_int) begin
        g_active <= g_next;
      end
    end
  end

  // ==========================================================================
  // Array sum
  // ==========================================================================

  logic signed [16:0]  total_i;
  logic signed [16:0]  total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      total_i = total_i + 17'(lane_i[lane]);
      total_q = total_q + 17'(lane_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    sum_i     <= total_i;
    sum_q     <= total_q;
    sum_index <= lane_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lane_valid;
    end
  end

  // ==========================================================================
  // Requantized sum
  // ==========================================================================

  logic signed [16:0]  scaled_i;
  logic signed [16:0]  scaled_q;
  logic                high_i;
  logic                low_i;
  logic                high_q;
  logic                low_q;

  assign scaled_i = sum_i >>> g_active;
  assign scaled_q = sum_q >>> g_active;

  assign high_i = scaled_i > 17'sd7;
  assign low_i  = scaled_i < -17'sd8;
  assign high_q = scaled_q > 17'sd7;
  assign low_q  = scaled_q < -17'sd8;

  always_ff @(posedge clk) begin
    q_i     <= high_i ? 4'sd7 : low_i ? -4'sd8 : scaled_i[3:0];
    q_q     <= high_q ? 4'sd7 : low_q ? -4'sd8 : scaled_q[3:0];
    q_index <= sum_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid      <= 1'b0;
      requant_clip <= 1'b0;
    end else begin
      q_valid      <= sum_valid;
      requant_clip <= sum_valid && (high_i || low_i || high_q || low_q);
    end
  end

endmodule
