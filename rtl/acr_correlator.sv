// ============================================================================
// acr_correlator.sv : early, prompt, late and power short accumulators
// ============================================================================

module acr_correlator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                y_valid,
  input  logic [1:0]          y_k,
  input  logic [15:0]         y_index,
  input  logic                y_first_int,
  input  logic [7:0]          y_i,
  input  logic [7:0]          y_q,

  input  logic                q_valid,
  input  logic [15:0]         q_index,
  input  logic [3:0]          q_i,
  input  logic [3:0]          q_q,

  input  logic [2:0]          hold_sel,
  input  logic                hold_next,
  input  logic                hold_taken,
  output logic [23:0]         hold_data,
  output logic                hold_ready,
  output logic                hold_last
);

  // Correlation order, as in hold_sel: E.I, E.Q, P.I, P.Q, L.I, L.Q
  localparam int N_CORR = 6;

  // ==========================================================================
  // Alignment buffer
  // ==========================================================================

  // Four frames of the lane's y, in slot n mod 4. Frame n is correlated while
  // frames n - 1 to n + 2 are held, and frame n + 3 overwrites frame n - 1
  // only after that, for any q latency up to 12 cycles.
  logic [15:0]         y_store [4][4];
  logic [3:0]          slot_first_int;
  logic [1:0]          slot_newest;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int k = 0; k < 4; k++) begin
        if (y_valid && y_index[1:0] == 2'(slot) && y_k == 2'(k)) begin
          y_store[slot][k] <= {y_q, y_i};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first_int <= 4'd0;
      slot_newest    <= 2'd0;
    end else if (y_valid && y_k == 2'd0) begin
      slot_first_int[y_index[1:0]] <= y_first_int;
      slot_newest                  <= y_index[1:0];
    end
  end

  // ==========================================================================
  // Requantized sum and frame start
  // ==========================================================================

  logic [7:0]          q_value;
  logic [7:0]          q_frame;
  logic                q_waiting;
  logic                start;
  logic                running;
  logic [1:0]          run_k;
  logic                step;
  logic [1:0]          step_k;
  logic                have_prev;

  always_ff @(posedge clk) begin
    if (q_valid) begin
      q_value <= {q_q, q_i};
      q_frame <= q_index[7:0];
    end
  end

  // Frame n starts once q[n] is here and y[n + 1] has begun to arrive. With
  // q waiting, the newest slot is n, n + 1 or n + 2.
  assign start  = q_waiting && slot_newest != q_frame[1:0];
  assign step   = start || running;
  assign step_k = running ? run_k : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_waiting <= 1'b0;
      running   <= 1'b0;
      run_k     <= 2'd0;
      have_prev <= 1'b0;
    end else begin
      if (q_valid) begin
        q_waiting <= 1'b1;
      end else if (start) begin
        q_waiting <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
        run_k   <= 2'd1;
      end else if (running) begin
        running <= run_k != 2'd3;
        run_k   <= run_k + 2'd1;
      end

      if (step && step_k == 2'd3) begin
        have_prev <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [1:0]          slot_e;
  logic [1:0]          slot_p;
  logic [1:0]          slot_l;
  logic [15:0]         column [4];

  logic                a_valid;
  logic                a_restart;
  logic                a_last;
  logic                a_final_k;
  logic                a_next_first;
  logic [3:0]          a_q_i;
  logic [3:0]          a_q_q;
  logic signed [7:0]   a_y_i [3];
  logic signed [7:0]   a_y_q [3];

  assign slot_p = q_frame[1:0];
  assign slot_e = slot_p + 2'd1;
  assign slot_l = slot_p - 2'd1;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      column[slot] = y_store[slot][step_k];
    end
  end

  // Operands E, P and L, with y[-1] read as zero
  always_ff @(posedge clk) begin
    a_y_i[0]     <= column[slot_e][7:0];
    a_y_q[0]     <= column[slot_e][15:8];
    a_y_i[1]     <= column[slot_p][7:0];
    a_y_q[1]     <= column[slot_p][15:8];
    a_y_i[2]     <= have_prev ? column[slot_l][7:0] : 8'd0;
    a_y_q[2]     <= have_prev ? column[slot_l][15:8] : 8'd0;
    a_q_i        <= q_value[3:0];
    a_q_q        <= q_value[7:4];
    a_restart    <= q_frame == 8'h00;
    a_last       <= q_frame == 8'hff;
    a_final_k    <= step_k == 2'd3;
    a_next_first <= slot_first_int[slot_e];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= step;
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Radix-4 Booth partial product: u times the digit of a 3-bit q group
  function automatic logic signed [12:0] booth(input logic signed [7:0] u,
                                               input logic [2:0]        group);
    logic signed [12:0] product;
    case (group)
      3'b001, 3'b010: product = 13'(u);
      3'b011:         product = 13'(u) <<< 1;
      3'b100:         product = -(13'(u) <<< 1);
      3'b101, 3'b110: product = -13'(u);
      default:        product = 13'sd0;
    endcase
    return product;
  endfunction

  // Square from the partial products of the magnitude
  function automatic logic [15:0] square(input logic signed [7:0] u);
    logic [7:0]  magnitude;
    logic [15:0] total;
    magnitude = u[7] ? 8'(-u) : 8'(u);
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + (16'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        total = total + (16'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  logic [2:0]          q_group_i [2];
  logic [2:0]          q_group_q [2];
  logic signed [12:0]  b_corr [N_CORR];
  logic [15:0]         b_power;
  logic                b_valid;
  logic                b_restart;
  logic                b_last;
  logic                b_final_k;
  logic                b_next_first;

  assign q_group_i[0] = {a_q_i[1:0], 1'b0};
  assign q_group_i[1] = a_q_i[3:1];
  assign q_group_q[0] = {a_q_q[1:0], 1'b0};
  assign q_group_q[1] = a_q_q[3:1];

  // u * conj(q) = (uI qI + uQ qQ, uQ qI - uI qQ)
  always_ff @(posedge clk) begin
    for (int lag = 0; lag < 3; lag++) begin
      b_corr[2*lag]   <= booth(a_y_i[lag], q_group_i[0]) + (booth(a_y_i[lag], q_group_i[1]) <<< 2)
                       + booth(a_y_q[lag], q_group_q[0]) + (booth(a_y_q[lag], q_group_q[1]) <<< 2);
      b_corr[2*lag+1] <= booth(a_y_q[lag], q_group_i[0]) + (booth(a_y_q[lag], q_group_i[1]) <<< 2)
                       - booth(a_y_i[lag], q_group_q[0]) - (booth(a_y_i[lag], q_group_q[1]) <<< 2);
    end
    b_power      <= square(a_y_i[1]) + square(a_y_q[1]);
    b_restart    <= a_restart;
    b_last       <= a_last;
    b_final_k    <= a_final_k;
    b_next_first <= a_next_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // ==========================================================================
  // Short accumulators
  // ==========================================================================

  // Each accumulator is a ring of the four antennas on a gated clock. A frame
  // steps it four times, so the head is always the antenna being added.
  logic                ring_clk;
  logic signed [20:0]  ring_corr  [N_CORR][4];
  logic [23:0]         ring_power [4];
  logic signed [20:0]  sum_corr   [N_CORR];
  logic [23:0]         sum_power;

  acr_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (b_valid),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_comb begin
    for (int c = 0; c < N_CORR; c++) begin
      sum_corr[c] = (b_restart ? 21'sd0 : ring_corr[c][0]) + 21'(b_corr[c]);
    end
    sum_power = (b_restart ? 24'd0 : ring_power[0]) + 24'(b_power);
  end

  always_ff @(posedge ring_clk) begin
    for (int c = 0; c < N_CORR; c++) begin
      for (int k = 0; k < 3; k++) begin
        ring_corr[c][k] <= ring_corr[c][k+1];
      end
      ring_corr[c][3] <= sum_corr[c];
    end
    for (int k = 0; k < 3; k++) begin
      ring_power[k] <= ring_power[k+1];
    end
    ring_power[3] <= sum_power;
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  // The holding set is a chain of the four antennas behind the ring. The last
  // frame of a short period shifts its four final sums in, and each hold_next
  // from the drain shifts the next antenna to the head.
  logic                hold_load;
  logic                hold_clk;
  logic signed [20:0]  held_corr  [N_CORR][4];
  logic [23:0]         held_power [4];

  assign hold_load = b_valid && b_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ready <= 1'b0;
      hold_last  <= 1'b0;
    end else if (hold_load && b_final_k) begin
      hold_ready <= 1'b1;
      hold_last  <= b_next_first;
    end else if (hold_taken) begin
      hold_ready <= 1'b0;
    end
  end

  acr_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load || hold_next),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int c = 0; c < N_CORR; c++) begin
      for (int k = 0; k < 3; k++) begin
        held_corr[c][k] <= held_corr[c][k+1];
      end
      held_corr[c][3] <= sum_corr[c];
    end
    for (int k = 0; k < 3; k++) begin
      held_power[k] <= held_power[k+1];
    end
    held_power[3] <= sum_power;
  end

  // Drain read port. Correlations are sign-extended, and w = 6 and w = 7
  // both return the power.
  always_comb begin
    case (hold_sel)
      3'd0:    hold_data = 24'(held_corr[0][0]);
      3'd1:    hold_data = 24'(held_corr[1][0]);
      3'd2:    hold_data = 24'(held_corr[2][0]);
      3'd3:    hold_data = 24'(held_corr[3][0]);
      3'd4:    hold_data = 24'(held_corr[4][0]);
      3'd5:    hold_data = 24'(held_corr[5][0]);
      default: hold_data = held_power[0];
    endcase
  end

endmodule
