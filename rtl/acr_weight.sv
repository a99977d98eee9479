// ============================================================================
// acr_weight.sv : antenna weighting and lane partial sum
// ============================================================================

module acr_weight (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_start,
  input  logic                frame_first_int,

  input  logic                y_valid,
  input  logic [1:0]          y_k,
  input  logic [15:0]         y_index,
  input  logic                y_first_int,
  input  logic signed [7:0]   y_i,
  input  logic signed [7:0]   y_q,

  input  logic                cfg_commit,
  input  logic                cfg_initial,
  input  logic [23:0]         lane_weight,
  input  logic [3:0]          weight_apply,

  output logic                psum_valid,
  output logic [15:0]         psum_index,
  output logic                psum_first_int,
  output logic signed [14:0]  psum_i,
  output logic signed [14:0]  psum_q
);

  localparam logic [23:0] WEIGHT_ONE = 24'h000400;

  // ==========================================================================
  // Weight registers
  // ==========================================================================

  logic [23:0]         weight [4];
  logic [23:0]         weight_next [4];
  logic [23:0]         weight_held;
  logic [23:0]         weight_fresh;
  logic                apply_fresh;
  logic [1:0]          next_k;
  logic                take_fresh;
  logic [23:0]         weight_use;

  // The weight of the antenna expected in the next cycle is picked one cycle
  // early, so that only a 2:1 choice sits in front of the multipliers. The
  // boundary weights must therefore be valid one cycle before antenna 0 of
  // the tagged frame arrives.
  assign next_k = (y_valid && y_k != 2'd3) ? y_k + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    weight_held  <= weight[next_k];
    weight_fresh <= weight_next[next_k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_fresh <= 1'b0;
    end else begin
      apply_fresh <= weight_apply[next_k];
    end
  end

  assign take_fresh = y_first_int && apply_fresh;
  assign weight_use = take_fresh ? weight_fresh : weight_held;

  // The solver sends local antenna k in cycle k + 1 after a boundary or the
  // initial take. A boundary weight waits in weight_next for the take seven
  // cycles later. The initial weights go straight to the applied registers,
  // all before the first frame can start six cycles after the take.
  logic                receive_start;
  logic [3:0]          receive_slot;
  logic                receive_initial;

  assign receive_start = (frame_start && frame_first_int) || (cfg_commit && cfg_initial);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_slot    <= '0;
      receive_initial <= 1'b0;
    end else begin
      receive_slot <= {receive_slot[2:0], receive_start};
      if (receive_start) begin
        receive_initial <= cfg_commit && cfg_initial;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (receive_slot[k]) begin
        weight_next[k] <= lane_weight;
      end
    end
  end

  // Initial load and boundary update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        weight[k] <= WEIGHT_ONE;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (receive_initial && receive_slot[k]) begin
          weight[k] <= lane_weight;
        end else if (y_valid && take_fresh && y_k == 2'(k)) begin
          weight[k] <= weight_fresh;
        end
      end
    end
  end

  // ==========================================================================
  // Complex product
  // ==========================================================================

  // Radix-4 Booth partial product: w times the digit of a 3-bit y group
  function automatic logic signed [13:0] booth(input logic signed [11:0] w,
                                               input logic [2:0]         group);
    logic signed [13:0] product;
    case (group)
      3'b001, 3'b010: product = 14'(w);
      3'b011:         product = 14'(w) <<< 1;
      3'b100:         product = -(14'(w) <<< 1);
      3'b101, 3'b110: product = -14'(w);
      default:        product = 14'sd0;
    endcase
    return product;
  endfunction

  logic signed [11:0]  weight_i;
  logic signed [11:0]  weight_q;
  logic [2:0]          group_i [4];
  logic [2:0]          group_q [4];
  logic signed [20:0]  real_low;
  logic signed [20:0]  real_high;
  logic signed [20:0]  imag_low;
  logic signed [20:0]  imag_high;
  logic                prod_valid;
  logic [1:0]          prod_k;

  assign weight_i = weight_use[11:0];
  assign weight_q = weight_use[23:12];

  always_comb begin
    group_i[0] = {y_i[1:0], 1'b0};
    group_q[0] = {y_q[1:0], 1'b0};
    for (int d = 1; d < 4; d++) begin
      group_i[d] = y_i[2*d+1 -: 3];
      group_q[d] = y_q[2*d+1 -: 3];
    end
  end

  // Digits 0 and 1 and digits 2 and 3 are summed apart, and the halves are
  // added in the next stage.
  always_ff @(posedge clk) begin
    real_low  <= 21'(booth(weight_i, group_i[0])) + (21'(booth(weight_i, group_i[1])) <<< 2)
               - 21'(booth(weight_q, group_q[0])) - (21'(booth(weight_q, group_q[1])) <<< 2);
    real_high <= (21'(booth(weight_i, group_i[2])) <<< 4) + (21'(booth(weight_i, group_i[3])) <<< 6)
               - (21'(booth(weight_q, group_q[2])) <<< 4) - (21'(booth(weight_q, group_q[3])) <<< 6);
    imag_low  <= 21'(booth(weight_q, group_i[0])) + (21'(booth(weight_q, group_i[1])) <<< 2)
               + 21'(booth(weight_i, group_q[0])) + (21'(booth(weight_i, group_q[1])) <<< 2);
    imag_high <= (21'(booth(weight_q, group_i[2])) <<< 4) + (21'(booth(weight_q, group_i[3])) <<< 6)
               + (21'(booth(weight_i, group_q[2])) <<< 4) + (21'(booth(weight_i, group_q[3])) <<< 6);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_k     <= 2'd0;
    end else begin
      prod_valid <= y_valid;
      prod_k     <= y_k;
    end
  end

  // Scale by 2^-8
  logic signed [20:0]  real_full;
  logic signed [20:0]  imag_full;
  logic signed [12:0]  p_i;
  logic signed [12:0]  p_q;
  logic                p_valid;
  logic [1:0]          p_k;

  assign real_full = real_low + real_high;
  assign imag_full = imag_low + imag_high;

  always_ff @(posedge clk) begin
    p_i <= 13'(real_full >>> 8);
    p_q <= 13'(imag_full >>> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_k     <= 2'd0;
    end else begin
      p_valid <= prod_valid;
      p_k     <= prod_k;
    end
  end

  // ==========================================================================
  // Lane partial sum
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (p_valid) begin
      if (p_k == 2'd0) begin
        psum_i <= 15'(p_i);
        psum_q <= 15'(p_q);
      end else begin
        psum_i <= psum_i + 15'(p_i);
        psum_q <= psum_q + 15'(p_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= p_valid && p_k == 2'd3;
    end
  end

  // Frame tags, held until the next frame's last antenna
  always_ff @(posedge clk) begin
    if (y_valid && y_k == 2'd3) begin
      psum_index     <= y_index;
      psum_first_int <= y_first_int;
    end
  end

endmodule
