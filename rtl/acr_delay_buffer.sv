// ============================================================================
// acr_delay_buffer.sv : coarse delay SRAMs, port schedule and tap window
// ============================================================================

module acr_delay_buffer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            frame_start,
  input  logic [63:0]     lane_samples,

  input  logic [15:0]     frame_index_q,
  input  logic            frame_first_int_q,
  input  logic            step_valid,
  input  logic [1:0]      step_k,
  input  logic [9:0]      step_index,
  input  logic            step_old,
  input  logic            step_switch,
  input  logic [8:0]      step_int,
  input  logic [9:0]      step_mu,
  input  logic [1:0]      prefetch_valid,
  input  logic [1:0]      prefetch_pos,
  input  logic [3:0]      prefetch_word,
  input  logic [4*8-1:0]  load_base,
  input  logic            window_reset,

  output logic            tap_valid,
  output logic [1:0]      tap_k,
  output logic [9:0]      tap_mu,
  output logic [15:0]     tap_za,
  output logic [15:0]     tap_zb,
  output logic [15:0]     tap_zc,
  output logic [15:0]     tap_zd,
  output logic [15:0]     y_index,
  output logic            y_first_int
);

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  // Cycle j after frame_start is phase j. Frames are at least four cycles
  // apart, so a register loaded in one phase holds for the next four. Local
  // antenna k is stepped in phase 1 + k, finds its window offset in phase
  // 2 + k and gives its taps in phase 3 + k. The SRAM port setups are:
  //
  //   phase  even SRAM         odd SRAM
  //   1      write
  //   2      prefetch
  //   3      own read k = 0    write
  //   4      own read k = 1    prefetch
  //   5                        own read k = 2
  //   6                        own read k = 3
  logic [8:1]  frame_phase;
  logic [16:0] tag_middle;
  logic [16:0] tag_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
      tag_middle  <= '0;
      tag_late    <= '0;
    end else begin
      frame_phase <= {frame_phase[7:1], frame_start};
      if (frame_phase[4]) begin
        tag_middle <= {frame_first_int_q, frame_index_q};
      end
      if (frame_phase[8]) begin
        tag_late <= tag_middle;
      end
    end
  end

  // The interpolator gives y of a frame in phases 9 to 12
  assign y_index     = tag_late[15:0];
  assign y_first_int = tag_late[16];

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  logic        sram_csb [2];
  logic        sram_web [2];
  logic [8:0]  sram_addr [2];
  logic [31:0] sram_din [2];
  logic [31:0] sram_dout [2];

  acr_sram_512x32 u_sram_even (
    .clk   (clk),
    .csb   (sram_csb[0]),
    .web   (sram_web[0]),
    .wmask (4'b1111),
    .addr  (sram_addr[0]),
    .din   (sram_din[0]),
    .dout  (sram_dout[0])
  );

  acr_sram_512x32 u_sram_odd (
    .clk   (clk),
    .csb   (sram_csb[1]),
    .web   (sram_web[1]),
    .wmask (4'b1111),
    .addr  (sram_addr[1]),
    .din   (sram_din[1]),
    .dout  (sram_dout[1])
  );

  // Read data straight from the macro pins
  logic [31:0] read_data [2];

  always_ff @(posedge clk) begin
    read_data[0] <= sram_dout[0];
    read_data[1] <= sram_dout[1];
  end

  // ==========================================================================
  // Write assembly
  // ==========================================================================

  // The p = 0 word is written in the frame of its odd sample, the p = 1 word
  // one frame later, so each SRAM writes exactly one word per frame.
  logic [1:0]  write_setup;
  logic [15:0] hold_low_even [2];
  logic [15:0] hold_high_even [2];
  logic [15:0] hold_high_odd [2];
  logic [8:0]  write_addr;

  assign write_setup[0] = frame_phase[1];
  assign write_setup[1] = frame_phase[3];

  // Address of the word completed in this frame
  always_comb begin
    if (frame_index_q[0]) begin
      write_addr = {1'b0, frame_index_q[8:1]};
    end else begin
      write_addr = {1'b1, frame_index_q[8:1] - 8'd1};
    end
  end

  // Word and held samples
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write_setup[s]) begin
        if (frame_index_q[0]) begin
          sram_din[s]      <= {lane_samples[32*s +: 16], hold_low_even[s]};
          hold_high_odd[s] <= lane_samples[32*s+16 +: 16];
        end else begin
          sram_din[s]       <= {hold_high_odd[s], hold_high_even[s]};
          hold_low_even[s]  <= lane_samples[32*s +: 16];
          hold_high_even[s] <= lane_samples[32*s+16 +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Window offset
  // ==========================================================================

  // The stepped antenna compares its window start c with b = n - Di - 2 of
  // this frame. b - c is 0 to 3, and 2 or more shifts the window by a word.
  logic [7:0]  base [4];
  logic        start_word;
  logic [1:0]  start_offset;
  logic [11:0] start_sample;
  logic [11:0] tap_sample [4];
  logic [3:0]  start_zero;

  // Offset and zero taps
  always_comb begin
    start_word   = step_switch ? load_base[8*step_k] : base[step_k][0];
    start_offset = step_index[1:0] - step_int[1:0] - 2'd2 - {start_word, 1'b0};
    // A tap older than frame 0 reads zero. Ten bits of n stay exact well
    // past the frame where frame_old rises.
    start_sample = {2'b00, step_index} - {3'b000, step_int} - 12'd2;
    for (int t = 0; t < 4; t++) begin
      tap_sample[t] = start_sample + 12'(t);
      start_zero[t] = !step_old && tap_sample[t][11];
    end
  end

  logic        decide;
  logic [1:0]  decide_k;
  logic        offset_shift;
  logic        offset_odd;
  logic        offset_switch;
  logic [9:0]  offset_mu;
  logic [3:0]  offset_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide        <= 1'b0;
      decide_k      <= '0;
      offset_shift  <= 1'b0;
      offset_odd    <= 1'b0;
      offset_switch <= 1'b0;
      offset_mu     <= '0;
      offset_zero   <= '0;
    end else begin
      decide   <= step_valid;
      decide_k <= step_k;
      if (step_valid) begin
        offset_shift  <= start_offset[1];
        offset_odd    <= start_offset[0];
        offset_switch <= step_switch;
        offset_mu     <= step_mu;
        offset_zero   <= start_zero;
      end
    end
  end

  // ==========================================================================
  // Window update and taps
  // ==========================================================================

  logic [31:0] window [4][4];
  logic [31:0] prefetch [2][3];

  logic        decide_sram;
  logic [31:0] source [3];
  logic [15:0] sample [6];
  logic [15:0] tap [4];
  logic [7:0]  decide_base;
  logic        own_read;
  logic [8:0]  own_addr;

  assign decide_sram = decide_k[1];

  // New W0 to W2, then the taps
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      if (offset_switch) begin
        source[w] = prefetch[decide_sram][w];
      end else if (offset_shift) begin
        source[w] = window[decide_k][w+1];
      end else begin
        source[w] = window[decide_k][w];
      end
    end
    for (int w = 0; w < 3; w++) begin
      sample[2*w]   = source[w][15:0];
      sample[2*w+1] = source[w][31:16];
    end
    for (int t = 0; t < 4; t++) begin
      if (offset_zero[t]) begin
        tap[t] = 16'd0;
      end else if (offset_odd) begin
        tap[t] = sample[t+1];
      end else begin
        tap[t] = sample[t];
      end
    end
  end

  // New window start and the read of its W3
  always_comb begin
    if (offset_switch) begin
      decide_base = load_base[8*decide_k +: 8];
    end else begin
      decide_base = base[decide_k] + {7'd0, offset_shift};
    end
    own_read = offset_switch || offset_shift;
    own_addr = {decide_k[0], decide_base + 8'd3};
  end

  // After reset Di = 16, so frame 0 starts at c = -18 (word 247)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        base[k] <= 8'd247;
      end
    end else if (window_reset) begin
      for (int k = 0; k < 4; k++) begin
        base[k] <= load_base[8*k +: 8];
      end
    end else if (decide) begin
      base[decide_k] <= decide_base;
    end
  end

  // Tap register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_k     <= '0;
    end else begin
      tap_valid <= decide;
      tap_k     <= decide_k;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      tap_mu <= offset_mu;
      tap_zd <= tap[0];
      tap_zc <= tap[1];
      tap_zb <= tap[2];
      tap_za <= tap[3];
    end
  end

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // A read returns to its register two cycles after its slot, and its tag
  // (valid, own read, prefetch word or p) follows it there.
  logic [1:0]  fetch_setup;
  logic [8:0]  fetch_addr [2];
  logic [3:0]  tag_slot [2];
  logic [3:0]  tag_macro [2];
  logic [3:0]  tag_data [2];

  assign fetch_setup[0] = frame_phase[2];
  assign fetch_setup[1] = frame_phase[4];

  // Prefetch address
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fetch_addr[s] = {prefetch_pos[s], load_base[16*s+8*prefetch_pos[s] +: 8] + {6'd0, prefetch_word[2*s +: 2]}};
    end
  end

  // Port control and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        sram_csb[s]  <= 1'b1;
        sram_web[s]  <= 1'b1;
        tag_slot[s]  <= '0;
        tag_macro[s] <= '0;
        tag_data[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        sram_csb[s]  <= 1'b1;
        sram_web[s]  <= 1'b1;
        tag_slot[s]  <= '0;
        tag_macro[s] <= tag_slot[s];
        tag_data[s]  <= tag_macro[s];
        if (write_setup[s]) begin
          sram_csb[s] <= 1'b0;
          sram_web[s] <= 1'b0;
        end else if (fetch_setup[s] && prefetch_valid[s]) begin
          sram_csb[s] <= 1'b0;
          tag_slot[s] <= {2'b10, prefetch_word[2*s +: 2]};
        end else if (decide && decide_sram == 1'(s) && own_read) begin
          sram_csb[s] <= 1'b0;
          tag_slot[s] <= {3'b110, decide_k[0]};
        end
      end
    end
  end

  // Port address
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write_setup[s]) begin
        sram_addr[s] <= write_addr;
      end else if (fetch_setup[s]) begin
        sram_addr[s] <= fetch_addr[s];
      end else if (decide && decide_sram == 1'(s)) begin
        sram_addr[s] <= own_addr;
      end
    end
  end

  // ==========================================================================
  // Window and prefetch registers
  // ==========================================================================

  // W0 to W2 in the tap cycle, W3 and the prefetch words on read return
  always_ff @(posedge clk) begin
    if (decide) begin
      for (int w = 0; w < 3; w++) begin
        window[decide_k][w] <= source[w];
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (tag_data[s][3] && tag_data[s][2]) begin
        window[2*s+int'(tag_data[s][0])][3] <= read_data[s];
      end
      if (tag_data[s][3] && !tag_data[s][2]) begin
        prefetch[s][tag_data[s][1:0]] <= read_data[s];
      end
    end
  end

endmodule
