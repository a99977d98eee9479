// ============================================================================
// acr_delay_model.sv : delay accumulators, loads and trims of one lane
// ============================================================================

module acr_delay_model #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            frame_start,
  input  logic [15:0]     frame_index,
  input  logic            frame_first_int,
  input  logic            frame_old,

  input  logic            cfg_commit,
  input  logic            cfg_initial,
  input  logic [3:0]      sh_load_mask,
  input  logic [15:0]     sh_load_epoch,
  input  logic [4*32-1:0] sh_delay,
  input  logic [4*26-1:0] sh_rate,

  input  logic            trim_apply,
  input  logic            trim_write,
  input  logic [3:0]      trim_antenna,
  input  logic [14:0]     trim_data,

  input  logic            read_select,
  input  logic            read_trim,
  input  logic [1:0]      read_k,
  input  logic [31:0]     read_east,

  output logic [15:0]     frame_index_q,
  output logic            frame_first_int_q,
  output logic            step_valid,
  output logic [1:0]      step_k,
  output logic [9:0]      step_index,
  output logic            step_old,
  output logic            step_switch,
  output logic [8:0]      step_int,
  output logic [9:0]      step_mu,
  output logic [1:0]      prefetch_valid,
  output logic [1:0]      prefetch_pos,
  output logic [3:0]      prefetch_word,
  output logic [4*8-1:0]  load_base,
  output logic            window_reset,

  output logic [31:0]     read_word,
  output logic [4*15-1:0] trim_now,
  output logic            load_busy,
  output logic            load_late
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [39:0] DELAY_MIN = 40'h08_0000_0000;
  localparam logic [39:0] DELAY_MAX = 40'hF9_FFFF_FFFF;
  localparam logic [8:0]  INT_MIN   = 9'd16;
  localparam logic [8:0]  INT_MAX   = 9'd499;

  // DELAY_MIN is 2^35, and above DELAY_MAX the integer part reaches 500
  function automatic logic [39:0] clamp_delay(input logic [39:0] value);
    if (value[39:35] == 5'd0) begin
      return DELAY_MIN;
    end
    if (value[39:31] > INT_MAX) begin
      return DELAY_MAX;
    end
    return value;
  endfunction

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  // The four antennas are stepped one a cycle in phases 1 to 4
  logic [4:1]  frame_phase;
  logic        frame_old_q;
  logic [15:0] frame_next;
  logic        antenna_valid;
  logic [1:0]  antenna_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase       <= '0;
      frame_index_q     <= '0;
      frame_first_int_q <= 1'b0;
      frame_old_q       <= 1'b0;
      frame_next        <= '0;
    end else begin
      frame_phase <= {frame_phase[3:1], frame_start};
      if (frame_start) begin
        frame_index_q     <= frame_index;
        frame_first_int_q <= frame_first_int;
        frame_old_q       <= frame_old;
        frame_next        <= frame_index + 16'd1;
      end
    end
  end

  assign antenna_valid = |frame_phase;
  assign antenna_k     = {frame_phase[3] || frame_phase[4], frame_phase[2] || frame_phase[4]};

  // ==========================================================================
  // Load capture
  // ==========================================================================

  // A load is taken in three cycles: capture, lateness and epoch, window
  // base. A frame that starts in the cycle after the capture still sees the
  // new epoch in its phase 1.
  logic        take_first;
  logic        take_second;
  logic        take_initial;
  logic [3:0]  take_mask;
  logic [15:0] load_epoch;
  logic [15:0] load_epoch_high;
  logic [3:0]  load_pending;
  logic        load_waiting;
  logic [31:0] load_delay [4];
  logic [3:0]  load_max;
  logic [25:0] load_rate [4];

  logic        take_now;
  logic [15:0] epoch_ahead;
  logic        epoch_late;

  assign take_now    = cfg_commit && (cfg_initial || sh_load_mask != 4'd0);
  assign epoch_ahead = load_epoch - frame_next;
  assign epoch_late  = epoch_ahead[15] || (epoch_ahead[15:2] == 14'd0 && epoch_ahead[1:0] != 2'd3);

  // Loaded delay, clamped like D
  always_ff @(posedge clk) begin
    if (take_now) begin
      for (int k = 0; k < 4; k++) begin
        load_rate[k] <= sh_rate[26*k +: 26];
        load_max[k]  <= sh_delay[32*k+23 +: 9] > INT_MAX;
        if (sh_delay[32*k+23 +: 9] < INT_MIN) begin
          load_delay[k] <= {INT_MIN, 23'd0};
        end else if (sh_delay[32*k+23 +: 9] > INT_MAX) begin
          load_delay[k] <= {INT_MAX, 23'h7F_FFFF};
        end else begin
          load_delay[k] <= sh_delay[32*k +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first      <= 1'b0;
      take_second     <= 1'b0;
      take_initial    <= 1'b0;
      take_mask       <= '0;
      load_epoch      <= '0;
      load_epoch_high <= '0;
      load_late       <= 1'b0;
    end else begin
      take_first  <= take_now;
      take_second <= take_first;
      load_late   <= take_first && !take_initial && epoch_late;
      if (take_now) begin
        take_initial    <= cfg_initial;
        take_mask       <= sh_load_mask;
        load_epoch      <= sh_load_epoch;
        load_epoch_high <= sh_load_epoch + 16'd3;
      end

      // A late load switches at the third and sixth frames after the take
      if (take_first && !take_initial && epoch_late) begin
        load_epoch      <= frame_next + 16'd3;
        load_epoch_high <= frame_next + 16'd6;
      end
    end
  end

  // Word index of the window start b = n - Di - 2 in the switch frame, or in
  // the next frame for the initial load
  logic [8:0] base_frame;
  logic [8:0] base_start [4];

  assign base_frame = take_initial ? frame_next[8:0] : load_epoch[8:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k[0] && !take_initial) begin
        base_start[k] = base_frame - load_delay[k][31:23] + 9'd1;
      end else begin
        base_start[k] = base_frame - load_delay[k][31:23] - 9'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_base    <= '0;
      window_reset <= 1'b0;
    end else begin
      window_reset <= take_second && take_initial;
      if (take_second) begin
        for (int k = 0; k < 4; k++) begin
          load_base[8*k +: 8] <= base_start[k][8:1];
        end
      end
    end
  end

  // ==========================================================================
  // Epoch decode
  // ==========================================================================

  // Antennas at p = 0 switch at the epoch and prefetch in the three frames
  // before it, antennas at p = 1 three frames later.
  logic [15:0] epoch_distance;
  logic        at_epoch;
  logic        before_epoch;
  logic        after_epoch;
  logic        at_epoch_high;
  logic [1:0]  fetch_low;
  logic [1:0]  fetch_high;

  // The switch frames are found by equality, which is shallower than the
  // distance that only feeds the registered prefetch request.
  assign epoch_distance = load_epoch - frame_index_q;
  assign at_epoch       = load_epoch == frame_index_q;
  assign at_epoch_high  = load_epoch_high == frame_index_q;
  assign before_epoch   = epoch_distance[15:2] == 14'd0 && epoch_distance[1:0] != 2'd0;
  assign after_epoch    = (&epoch_distance[15:2]) && epoch_distance[1];

  // Prefetch request per SRAM
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fetch_low[s]  = load_pending[2*s] && before_epoch;
      fetch_high[s] = load_pending[2*s+1] && (at_epoch || after_epoch);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= '0;
      prefetch_pos   <= '0;
      prefetch_word  <= '0;
    end else if (frame_phase[1]) begin
      prefetch_valid <= fetch_low | fetch_high;
      prefetch_pos   <= fetch_high;
      for (int s = 0; s < 2; s++) begin
        if (fetch_high[s]) begin
          prefetch_word[2*s +: 2] <= 2'd0 - epoch_distance[1:0];
        end else begin
          prefetch_word[2*s +: 2] <= ~epoch_distance[1:0];
        end
      end
    end
  end

  // A load waits until frame E + 3 whatever its mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_waiting <= 1'b0;
    end else if (take_first) begin
      load_waiting <= !take_initial;
    end else if (frame_phase[4] && at_epoch_high) begin
      load_waiting <= 1'b0;
    end
  end

  assign load_busy = take_first || take_second || load_waiting;

  // ==========================================================================
  // Trims from the solver
  // ==========================================================================

  // Antenna a sits in lane a[2:1] as local antenna {a[3], a[0]}
  logic [14:0] trim_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        trim_value[k] <= '0;
      end
    end else if (trim_write && trim_antenna[2:1] == 2'(LANE)) begin
      trim_value[{trim_antenna[3], trim_antenna[0]}] <= trim_data;
    end
  end

  // ==========================================================================
  // Step: switch or trim of one antenna a cycle
  // ==========================================================================

  // Between frames the accumulator holds D of the next frame before its trim
  logic [39:0] delay [4];
  logic [25:0] rate [4];
  logic [3:0]  switched_current;
  logic [3:0]  switched_previous;

  logic [39:0] antenna_delay;
  logic [14:0] antenna_trim;
  logic        antenna_switch;
  logic        antenna_discard;
  logic        antenna_trimmed;
  logic [15:0] trimmed_lower;
  logic [7:0]  trimmed_upper;
  logic [39:0] step_next;
  logic [39:0] step_delay;
  logic [25:0] step_rate;

  // Antenna of this cycle
  always_comb begin
    antenna_delay   = delay[antenna_k];
    antenna_trim    = trim_value[antenna_k];
    antenna_switch  = load_pending[antenna_k] && (antenna_k[0] ? at_epoch_high : at_epoch);
    antenna_discard = antenna_switch || switched_current[antenna_k] || switched_previous[antenna_k];
    antenna_trimmed = frame_first_int_q && trim_apply && !antenna_discard;
  end

  // D - (t << 17), with the upper byte selected by the borrow and sign of t
  always_comb begin
    trimmed_lower = {1'b0, antenna_delay[31:17]} - {1'b0, antenna_trim};
    if (antenna_trim[14] && !trimmed_lower[15]) begin
      trimmed_upper = antenna_delay[39:32] + 8'd1;
    end else if (!antenna_trim[14] && trimmed_lower[15]) begin
      trimmed_upper = antenna_delay[39:32] - 8'd1;
    end else begin
      trimmed_upper = antenna_delay[39:32];
    end
    if (antenna_switch) begin
      step_next = {load_delay[antenna_k], {8{load_max[antenna_k]}}};
    end else if (antenna_trimmed) begin
      step_next = clamp_delay({trimmed_upper, trimmed_lower[14:0], antenna_delay[16:0]});
    end else begin
      step_next = antenna_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid        <= 1'b0;
      step_k            <= '0;
      step_index        <= '0;
      step_old          <= 1'b0;
      step_switch       <= 1'b0;
      load_pending      <= '0;
      trim_now          <= '0;
      switched_current  <= '0;
      switched_previous <= '0;
    end else begin
      step_valid  <= antenna_valid;
      step_k      <= antenna_k;
      step_index  <= frame_index_q[9:0];
      step_old    <= frame_old_q;
      step_switch <= antenna_switch;
      if (antenna_valid) begin
        load_pending[antenna_k] <= load_pending[antenna_k] && !antenna_switch;
        if (frame_first_int_q) begin
          trim_now[15*antenna_k +: 15] <= antenna_trimmed ? antenna_trim : 15'd0;
        end

        // Switch history over the current and the previous integration
        if (frame_first_int_q) begin
          switched_previous[antenna_k] <= switched_current[antenna_k];
          switched_current[antenna_k]  <= antenna_switch;
        end else begin
          switched_current[antenna_k] <= switched_current[antenna_k] || antenna_switch;
        end
      end
      if (take_first) begin
        load_pending <= take_initial ? 4'd0 : take_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (antenna_valid) begin
      step_delay <= step_next;
      step_rate  <= antenna_switch ? load_rate[antenna_k] : rate[antenna_k];
    end
  end

  assign step_int = step_delay[39:31];
  assign step_mu  = step_delay[30:21];

  // ==========================================================================
  // Rate: D of the next frame, one cycle after the step
  // ==========================================================================

  // The upper 14 bits only move by one, so they are selected by the carry
  // and sign of R. The carry chain is then as long as R, not as D.
  logic [26:0] advanced_lower;
  logic [13:0] advanced_upper;
  logic [39:0] delay_advanced;

  assign advanced_lower = {1'b0, step_delay[25:0]} + {1'b0, step_rate};

  always_comb begin
    if (advanced_lower[26] && !step_rate[25]) begin
      advanced_upper = step_delay[39:26] + 14'd1;
    end else if (!advanced_lower[26] && step_rate[25]) begin
      advanced_upper = step_delay[39:26] - 14'd1;
    end else begin
      advanced_upper = step_delay[39:26];
    end
  end

  assign delay_advanced = clamp_delay({advanced_upper, advanced_lower[25:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        delay[k] <= DELAY_MIN;
        rate[k]  <= '0;
      end
    end else begin
      if (antenna_valid && antenna_switch) begin
        rate[antenna_k] <= load_rate[antenna_k];
      end
      if (step_valid) begin
        delay[step_k] <= delay_advanced;
      end

      // Initial load of every antenna at once
      if (take_second && take_initial) begin
        for (int k = 0; k < 4; k++) begin
          delay[k] <= {load_delay[k], {8{load_max[k]}}};
          rate[k]  <= load_rate[k];
        end
      end
    end
  end

  // ==========================================================================
  // Core readback
  // ==========================================================================

  // DELAY_NOW in the DELAY format, TRIM_NOW sign-extended. The word is
  // registered here, in the lane, so that the select and the returning word
  // each cross the band in a cycle of their own; acr_regs takes the word two
  // cycles after it sets the select. It is zero unless the select names this
  // lane, and it joins the words from the east on their way to acr_regs.
  logic [14:0] read_trim_value;
  logic [31:0] read_own;

  assign read_trim_value = trim_now[15*read_k +: 15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_own <= '0;
    end else if (!read_select) begin
      read_own <= '0;
    end else if (read_trim) begin
      read_own <= {{17{read_trim_value[14]}}, read_trim_value};
    end else begin
      read_own <= delay[read_k][39:8];
    end
  end

  assign read_word = read_own | read_east;

endmodule
