// ============================================================================
// acr_ingress.sv : beat capture, parity and frame hand-over
// ============================================================================

module acr_ingress (
  input  logic          clk_smp,
  input  logic          smp_rst_n,
  input  logic          clk_core,
  input  logic          core_rst_n,
  input  logic          core_ready,

  input  logic [127:0]  s_axis_smp_tdata,
  input  logic          s_axis_smp_tvalid,

  input  logic          slip_req,
  output logic          slip_ack,
  input  logic          cfg_commit,
  input  logic [11:0]   sh_int_len,

  output logic          frame_start,
  output logic [15:0]   frame_index,
  output logic [15:0]   frame_next,
  output logic          frame_first_int,
  output logic          frame_old,
  output logic [255:0]  frame_samples,

  output logic          beat_parity,
  output logic [15:0]   beat_count
);

  // ==========================================================================
  // Slip request (clk_smp)
  // ==========================================================================

  // A request level from hclk arms a slip once and is answered by the
  // acknowledge level. For eight cycles after its reset the logic ignores the
  // request, so that a request that met the reset, which the bus side answers
  // with ERROR and withdraws, arms nothing. A later request waits for it.
  logic          slip_req_smp;
  logic [7:0]    smp_settle;
  logic          slip_request;

  acr_sync #(.WIDTH(1), .STAGES(2)) u_slip_req_sync (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (slip_req),
    .q     (slip_req_smp)
  );

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_settle <= 8'd0;
      slip_ack   <= 1'b0;
    end else begin
      smp_settle <= {smp_settle[6:0], 1'b1};
      if (slip_request) begin
        slip_ack <= 1'b1;
      end else if (!slip_req_smp) begin
        slip_ack <= 1'b0;
      end
    end
  end

  assign slip_request = smp_settle[7] && slip_req_smp && !slip_ack;

  // ==========================================================================
  // Beat parity and count (clk_smp)
  // ==========================================================================

  logic          core_ready_smp;
  logic          slip_armed;
  logic          beat_valid;
  logic          beat_slipped;
  logic          beat_accepted;
  logic          even_held;
  logic          frame_formed;

  assign beat_valid    = s_axis_smp_tvalid;
  assign beat_slipped  = beat_valid && slip_armed;
  assign beat_accepted = beat_valid && !slip_armed && core_ready_smp;
  assign frame_formed  = beat_accepted && beat_parity && even_held;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      core_ready_smp <= 1'b0;
      slip_armed     <= 1'b0;
      beat_parity    <= 1'b0;
      beat_count     <= 16'd0;
      even_held      <= 1'b0;
    end else begin
      core_ready_smp <= core_ready;

      if (slip_request) begin
        slip_armed <= 1'b1;
      end else if (beat_valid) begin
        slip_armed <= 1'b0;
      end

      if (beat_valid && !beat_slipped) begin
        beat_parity <= !beat_parity;
      end

      if (beat_valid) begin
        beat_count <= beat_count + 16'd1;
      end

      // Any beat other than an accepted even one breaks the pair
      if (!core_ready_smp) begin
        even_held <= 1'b0;
      end else if (beat_valid) begin
        even_held <= beat_accepted && !beat_parity;
      end
    end
  end

  // ==========================================================================
  // Beat data (clk_smp)
  // ==========================================================================

  // The odd half is captured on every edge. The core takes it in the middle
  // of the following clk_smp cycle, before it can change.
  logic [127:0]  even_data;
  logic [127:0]  odd_data;

  always_ff @(posedge clk_smp) begin
    odd_data <= s_axis_smp_tdata;
    if (beat_accepted && !beat_parity) begin
      even_data <= s_axis_smp_tdata;
    end
  end

  // The toggle pair is reset by the core reset only, so that a reset of
  // clk_smp alone cannot make the core see a frame.
  logic          frame_toggle;

  always_ff @(posedge clk_smp or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_formed) begin
      frame_toggle <= !frame_toggle;
    end
  end

  // ==========================================================================
  // Frame hand-over (clk_core)
  // ==========================================================================

  logic          frame_seen;
  logic          frame_new;
  logic          frame_any;
  logic [15:0]   index_next;
  logic          short_next;
  logic          int_next;
  logic [11:0]   short_count;
  logic [11:0]   int_last_active;
  logic [11:0]   int_last_pending;

  assign frame_new  = frame_toggle != frame_seen;
  assign index_next = frame_any ? frame_index + 16'd1 : 16'd0;
  assign frame_next = index_next;
  assign short_next = index_next[7:0] == 8'd0;
  assign int_next   = short_next && (!frame_any || short_count == int_last_active);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_seen        <= 1'b0;
      frame_start       <= 1'b0;
      frame_any         <= 1'b0;
      frame_index       <= 16'd0;
      frame_first_int   <= 1'b0;
      frame_old         <= 1'b0;
      short_count       <= 12'd0;
      int_last_active   <= 12'd15;
    end else begin
      frame_seen  <= frame_toggle;
      frame_start <= frame_new;
      if (frame_new) begin
        frame_any         <= 1'b1;
        frame_index       <= index_next;
        frame_first_int   <= int_next;
        frame_old         <= frame_old || index_next[9];
        if (int_next) begin
          short_count <= 12'd0;
        end else if (short_next) begin
          short_count <= short_count + 12'd1;
        end
      end

      // The new length is taken in the cycle after the hand-over, with the
      // other boundary settings, so that a commit reaches all of them at the
      // same boundary.
      if (frame_start && frame_first_int) begin
        int_last_active <= int_last_pending;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_new) begin
      frame_samples <= {odd_data, even_data};
    end
  end

  // ==========================================================================
  // Integration length
  // ==========================================================================

  // Lengths below 2 act as 2
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      int_last_pending <= 12'd15;
    end else if (cfg_commit) begin
      if (sh_int_len < 12'd2) begin
        int_last_pending <= 12'd1;
      end else begin
        int_last_pending <= sh_int_len - 12'd1;
      end
    end
  end

endmodule
