// ============================================================================
// acr.sv : array combining receiver top level
// ============================================================================

module acr
  import acr_pkg::*;
(
  input  logic           clk_core,
  input  logic           clk_smp,
  input  logic           hclk,
  input  logic           rst_core_n,
  input  logic           rst_smp_n,
  input  logic           hresetn,

  input  logic [127:0]   s_axis_smp_tdata,
  input  logic           s_axis_smp_tvalid,

  output logic [31:0]    m_axis_cmb_tdata,
  output logic           m_axis_cmb_tvalid,

  input  logic           hsel,
  input  logic [11:0]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [2:0]     hsize,
  input  logic           hready,
  input  logic [31:0]    hwdata,
  output logic [31:0]    hrdata,
  output logic           hreadyout,
  output logic           hresp,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                          core_rst_n;
  logic                          smp_rst_n;

  acr_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  acr_reset_sync u_reset_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  // One registered copy a lane and a shared unit, so that each reset net
  // stays local and every unit leaves reset in the same cycle
  logic                          ingress_rst_n;
  logic                          combine_rst_n;
  logic                          accumulator_rst_n;
  logic                          solver_rst_n;
  logic                          loop_rst_n;
  logic                          egress_rst_n;
  logic                          regs_rst_n;

  acr_reset_stage u_reset_ingress (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ingress_rst_n)
  );

  acr_reset_stage u_reset_combine (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (combine_rst_n)
  );

  acr_reset_stage u_reset_accumulator (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (accumulator_rst_n)
  );

  acr_reset_stage u_reset_solver (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (solver_rst_n)
  );

  // hclk copy for the weight shadows
  logic                          solver_hrst_n;

  acr_reset_stage u_reset_solver_bus (
    .clk       (hclk),
    .rst_in_n  (shadow_rst_n),
    .test_mode (test_mode),
    .rst_out_n (solver_hrst_n)
  );

  acr_reset_stage u_reset_loop (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (loop_rst_n)
  );

  acr_reset_stage u_reset_egress (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (egress_rst_n)
  );

  acr_reset_stage u_reset_regs (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Frame stream
  logic                          frame_start;
  logic [15:0]                   frame_index;
  logic [15:0]                   frame_next;
  logic                          frame_first_int;
  logic                          frame_old;
  logic [255:0]                  frame_samples;
  logic                          beat_parity;
  logic [15:0]                   beat_count;

  // Settings
  logic                          cfg_commit;
  logic                          cfg_initial;
  logic                          cfg_clear_status;
  logic                          core_ready;
  logic                          shadow_rst_n;
  logic                          slip_req;
  logic                          slip_ack;
  logic [2:0]                    sh_control;
  logic [11:0]                   sh_int_len;
  logic [3:0]                    sh_requant;
  logic [2:0]                    sh_trim_shift;
  logic [15:0]                   sh_slope_inv;
  logic [3:0]                    sh_kp;
  logic [3:0]                    sh_ki;
  logic [31:0]                   sh_f0;
  logic [15:0]                   sh_load_mask;
  logic [15:0]                   sh_load_epoch;
  logic [15:0]                   sh_weight_mask;

  // Shadow write bus and read words
  logic                          shadow_write;
  logic [3:0]                    shadow_antenna;
  logic [1:0]                    shadow_select;
  logic [31:0]                   shadow_data;
  logic                          read_take;

  // Read words, joined on their way west. Lane L's word carries the words
  // of every unit east of it, and the solver's those of the lanes east of
  // the centre.
  logic [N_LANES*32-1:0]         lane_shadow_word;
  logic [31:0]                   weight_shadow_word;

  // Core readback, joined in the same way
  logic [6:0]                    readback_index;
  logic [N_LANES-1:0]            readback_lane;
  logic                          readback_weight;
  logic [N_LANES*32-1:0]         lane_readback_word;
  logic [31:0]                   weight_readback_word;

  // Per-antenna state, indexed by antenna
  logic [N_ANTENNAS*15-1:0]      trim_now;
  logic [N_ANTENNAS-1:0]         weight_apply;
  logic                          trim_apply;

  // Solver to lanes
  logic [N_LANES*24-1:0]         lane_weight;
  logic                          trim_write;
  logic [3:0]                    trim_antenna;
  logic [14:0]                   trim_data;

  // Lane results
  logic [N_LANES-1:0]            psum_valid;
  logic [N_LANES*16-1:0]         psum_index;
  logic [N_LANES-1:0]            psum_first_int;
  logic [N_LANES*15-1:0]         psum_i;
  logic [N_LANES*15-1:0]         psum_q;
  logic [N_LANES-1:0]            hold_ready;
  logic [N_LANES-1:0]            hold_last;
  logic [N_LANES*24-1:0]         hold_data;
  logic [N_LANES-1:0]            interp_clip;
  logic [N_LANES-1:0]            load_late;
  logic [N_LANES-1:0]            load_busy;

  // Combiner
  logic                          sum_valid;
  logic [15:0]                   sum_index;
  logic signed [16:0]            sum_i;
  logic signed [16:0]            sum_q;
  logic                          q_valid;
  logic [15:0]                   q_index;
  logic signed [3:0]             q_i;
  logic signed [3:0]             q_q;
  logic                          requant_clip;
  logic [3:0]                    g_active;

  // Accumulators and solver
  logic [2:0]                    hold_sel;
  logic                          hold_next;
  logic                          hold_taken;
  logic                          sol_rd_req;
  logic [6:0]                    sol_rd_index;
  logic                          sol_rd_ack;
  logic [31:0]                   sol_rd_data;
  logic                          bank_rd_req;
  logic                          bank_rd_ack;
  logic [31:0]                   bank_rd_data;
  logic                          bank_ready;
  logic                          ready_bank;
  logic [15:0]                   int_count;
  logic                          solver_late;

  // Carrier loop
  logic                          out_valid;
  logic signed [15:0]            out_i;
  logic signed [15:0]            out_q;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  acr_ingress u_ingress (
    .clk_smp           (clk_smp),
    .smp_rst_n         (smp_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (ingress_rst_n),
    .core_ready        (core_ready),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .slip_req          (slip_req),
    .slip_ack          (slip_ack),
    .cfg_commit        (cfg_commit),
    .sh_int_len        (sh_int_len),
    .frame_start       (frame_start),
    .frame_index       (frame_index),
    .frame_next        (frame_next),
    .frame_first_int   (frame_first_int),
    .frame_old         (frame_old),
    .frame_samples     (frame_samples),
    .beat_parity       (beat_parity),
    .beat_count        (beat_count)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar L = 0; L < N_LANES; L++) begin : u_lane

    // Lane reset
    logic                      lane_rst_n;

    acr_reset_stage u_reset_lane (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n)
    );

    // hclk copy for the lane's shadows
    logic                      lane_hrst_n;

    acr_reset_stage u_reset_lane_bus (
      .clk       (hclk),
      .rst_in_n  (shadow_rst_n),
      .test_mode (test_mode),
      .rst_out_n (lane_hrst_n)
    );

    // Local antenna k of this lane, in k order
    logic [63:0]               lane_samples;
    logic [3:0]                lane_load_mask;
    logic [4*32-1:0]           lane_delay;
    logic [4*26-1:0]           lane_rate;
    logic [3:0]                lane_weight_apply;
    logic [4*15-1:0]           lane_trim_now;

    for (genvar k = 0; k < 4; k++) begin : g_antenna
      localparam int A = 2 * L + (k % 2) + 8 * (k / 2);

      assign lane_samples[16*k +: 16]      = frame_samples[16*A +: 16];
      assign lane_load_mask[k]             = sh_load_mask[A];
      assign lane_weight_apply[k]          = weight_apply[A];
      assign trim_now[15*A +: 15]          = lane_trim_now[15*k +: 15];
    end

    // Read words from the east
    logic [31:0]               shadow_east;
    logic [31:0]               readback_east;

    if (L == N_LANES - 1) begin : g_east_end
      assign shadow_east   = 32'd0;
      assign readback_east = 32'd0;
    end else if (L == N_LANES / 2 - 1) begin : g_east_centre
      assign shadow_east   = weight_shadow_word;
      assign readback_east = weight_readback_word;
    end else begin : g_east_lane
      assign shadow_east   = lane_shadow_word[32*(L+1) +: 32];
      assign readback_east = lane_readback_word[32*(L+1) +: 32];
    end

    // DELAY and RATE of the lane's antennas
    acr_lane_shadow #(.LANE(L)) u_shadow (
      .hclk           (hclk),
      .rst_n          (lane_hrst_n),
      .shadow_write   (shadow_write),
      .shadow_antenna (shadow_antenna),
      .shadow_select  (shadow_select),
      .shadow_data    (shadow_data),
      .read_take      (read_take),
      .shadow_east    (shadow_east),
      .shadow_word    (lane_shadow_word[32*L +: 32]),
      .sh_delay       (lane_delay),
      .sh_rate        (lane_rate)
    );

    // Delay model to buffer
    logic [15:0]               step_frame_index;
    logic                      step_frame_first_int;
    logic                      step_valid;
    logic [1:0]                step_k;
    logic [9:0]                step_index;
    logic                      step_old;
    logic                      step_switch;
    logic [8:0]                step_int;
    logic [9:0]                step_mu;
    logic [1:0]                prefetch_valid;
    logic [1:0]                prefetch_pos;
    logic [3:0]                prefetch_word;
    logic [4*8-1:0]            load_base;
    logic                      window_reset;

    // Buffer to interpolator
    logic                      tap_valid;
    logic [1:0]                tap_k;
    logic [9:0]                tap_mu;
    logic [15:0]               tap_za;
    logic [15:0]               tap_zb;
    logic [15:0]               tap_zc;
    logic [15:0]               tap_zd;

    // Interpolated stream
    logic                      y_valid;
    logic [1:0]                y_k;
    logic [15:0]               y_index;
    logic                      y_first_int;
    logic [7:0]                y_i;
    logic [7:0]                y_q;

    acr_delay_model #(.LANE(L)) u_model (
      .clk               (clk_core),
      .rst_n             (lane_rst_n),
      .frame_start       (frame_start),
      .frame_index       (frame_index),
      .frame_first_int   (frame_first_int),
      .frame_old         (frame_old),
      .cfg_commit        (cfg_commit),
      .cfg_initial       (cfg_initial),
      .sh_load_mask      (lane_load_mask),
      .sh_load_epoch     (sh_load_epoch),
      .sh_delay          (lane_delay),
      .sh_rate           (lane_rate),
      .trim_apply        (trim_apply),
      .trim_write        (trim_write),
      .trim_antenna      (trim_antenna),
      .trim_data         (trim_data),
      .read_select       (readback_lane[L]),
      .read_trim         (readback_index[5]),
      .read_k            ({readback_index[3], readback_index[0]}),
      .read_east         (readback_east),
      .frame_index_q     (step_frame_index),
      .frame_first_int_q (step_frame_first_int),
      .step_valid        (step_valid),
      .step_k            (step_k),
      .step_index        (step_index),
      .step_old          (step_old),
      .step_switch       (step_switch),
      .step_int          (step_int),
      .step_mu           (step_mu),
      .prefetch_valid    (prefetch_valid),
      .prefetch_pos      (prefetch_pos),
      .prefetch_word     (prefetch_word),
      .load_base         (load_base),
      .window_reset      (window_reset),
      .read_word         (lane_readback_word[32*L +: 32]),
      .trim_now          (lane_trim_now),
      .load_busy         (load_busy[L]),
      .load_late         (load_late[L])
    );

    acr_delay_buffer u_delay (
      .clk               (clk_core),
      .rst_n             (lane_rst_n),
      .frame_start       (frame_start),
      .lane_samples      (lane_samples),
      .frame_index_q     (step_frame_index),
      .frame_first_int_q (step_frame_first_int),
      .step_valid        (step_valid),
      .step_k            (step_k),
      .step_index        (step_index),
      .step_old          (step_old),
      .step_switch       (step_switch),
      .step_int          (step_int),
      .step_mu           (step_mu),
      .prefetch_valid    (prefetch_valid),
      .prefetch_pos      (prefetch_pos),
      .prefetch_word     (prefetch_word),
      .load_base         (load_base),
      .window_reset      (window_reset),
      .tap_valid         (tap_valid),
      .tap_k             (tap_k),
      .tap_mu            (tap_mu),
      .tap_za            (tap_za),
      .tap_zb            (tap_zb),
      .tap_zc            (tap_zc),
      .tap_zd            (tap_zd),
      .y_index           (y_index),
      .y_first_int       (y_first_int)
    );

    acr_farrow u_farrow (
      .clk         (clk_core),
      .rst_n       (lane_rst_n),
      .tap_valid   (tap_valid),
      .tap_k       (tap_k),
      .tap_mu      (tap_mu),
      .tap_za      (tap_za),
      .tap_zb      (tap_zb),
      .tap_zc      (tap_zc),
      .tap_zd      (tap_zd),
      .y_valid     (y_valid),
      .y_k         (y_k),
      .y_i         (y_i),
      .y_q         (y_q),
      .interp_clip (interp_clip[L])
    );

    acr_weight u_weight (
      .clk             (clk_core),
      .rst_n           (lane_rst_n),
      .frame_start     (frame_start),
      .frame_first_int (frame_first_int),
      .y_valid         (y_valid),
      .y_k             (y_k),
      .y_index         (y_index),
      .y_first_int     (y_first_int),
      .y_i             (y_i),
      .y_q             (y_q),
      .cfg_commit      (cfg_commit),
      .cfg_initial     (cfg_initial),
      .lane_weight     (lane_weight[24*L +: 24]),
      .weight_apply    (lane_weight_apply),
      .psum_valid      (psum_valid[L]),
      .psum_index      (psum_index[16*L +: 16]),
      .psum_first_int  (psum_first_int[L]),
      .psum_i          (psum_i[15*L +: 15]),
      .psum_q          (psum_q[15*L +: 15])
    );

    acr_correlator u_correlator (
      .clk         (clk_core),
      .rst_n       (lane_rst_n),
      .scan_en     (scan_en),
      .y_valid     (y_valid),
      .y_k         (y_k),
      .y_index     (y_index),
      .y_first_int (y_first_int),
      .y_i         (y_i),
      .y_q         (y_q),
      .q_valid     (q_valid),
      .q_index     (q_index),
      .q_i         (q_i),
      .q_q         (q_q),
      .hold_sel    (hold_sel),
      .hold_next   (hold_next),
      .hold_taken  (hold_taken),
      .hold_data   (hold_data[24*L +: 24]),
      .hold_ready  (hold_ready[L]),
      .hold_last   (hold_last[L])
    );

  end

  // ==========================================================================
  // Combiner
  // ==========================================================================

  // The lanes run in step, so lane 0 stands for all of them in the controls
  acr_combine u_combine (
    .clk            (clk_core),
    .rst_n          (combine_rst_n),
    .frame_start    (frame_start),
    .frame_first_int (frame_first_int),
    .psum_valid     (psum_valid[0]),
    .psum_index     (psum_index[15:0]),
    .psum_first_int (psum_first_int[0]),
    .psum_i         (psum_i),
    .psum_q         (psum_q),
    .cfg_commit     (cfg_commit),
    .sh_requant     (sh_requant),
    .sum_valid      (sum_valid),
    .sum_index      (sum_index),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .q_valid        (q_valid),
    .q_index        (q_index),
    .q_i            (q_i),
    .q_q            (q_q),
    .requant_clip   (requant_clip),
    .g_active       (g_active)
  );

  // ==========================================================================
  // Long accumulators and solver
  // ==========================================================================

  acr_accumulator u_accumulator (
    .clk           (clk_core),
    .rst_n         (accumulator_rst_n),
    .hold_ready    (hold_ready[0]),
    .hold_last     (hold_last[0]),
    .hold_data     (hold_data),
    .hold_sel      (hold_sel),
    .hold_next     (hold_next),
    .hold_taken    (hold_taken),
    .sol_rd_req    (sol_rd_req),
    .sol_rd_index  (sol_rd_index),
    .sol_rd_ack    (sol_rd_ack),
    .sol_rd_data   (sol_rd_data),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_index (readback_index),
    .bank_rd_ack   (bank_rd_ack),
    .bank_rd_data  (bank_rd_data),
    .bank_ready    (bank_ready),
    .ready_bank    (ready_bank),
    .int_count     (int_count)
  );

  acr_solver u_solver (
    .clk             (clk_core),
    .rst_n           (solver_rst_n),
    .bank_ready      (bank_ready),
    .ready_bank      (ready_bank),
    .sol_rd_ack      (sol_rd_ack),
    .sol_rd_data     (sol_rd_data),
    .frame_start     (frame_start),
    .frame_first_int (frame_first_int),
    .g_active        (g_active),
    .trim_now        (trim_now),
    .cfg_commit      (cfg_commit),
    .cfg_initial     (cfg_initial),
    .sh_control      (sh_control),
    .sh_trim_shift   (sh_trim_shift),
    .sh_slope_inv    (sh_slope_inv),
    .sh_weight_mask   (sh_weight_mask),
    .readback_antenna (readback_index[3:0]),
    .readback_select  (readback_weight),
    .readback_east    (lane_readback_word[32*(N_LANES/2) +: 32]),
    .sol_rd_req       (sol_rd_req),
    .sol_rd_index     (sol_rd_index),
    .lane_weight      (lane_weight),
    .weight_apply     (weight_apply),
    .trim_write       (trim_write),
    .trim_antenna     (trim_antenna),
    .trim_data        (trim_data),
    .trim_apply       (trim_apply),
    .readback_word    (weight_readback_word),
    .solver_late      (solver_late),
    .hclk             (hclk),
    .hrst_n           (solver_hrst_n),
    .shadow_write     (shadow_write),
    .shadow_antenna   (shadow_antenna),
    .shadow_select    (shadow_select),
    .shadow_data      (shadow_data),
    .read_take        (read_take),
    .shadow_east      (lane_shadow_word[32*(N_LANES/2) +: 32]),
    .shadow_word      (weight_shadow_word)
  );

  // ==========================================================================
  // Carrier loop and egress
  // ==========================================================================

  acr_carrier_loop u_carrier_loop (
    .clk        (clk_core),
    .rst_n      (loop_rst_n),
    .sum_valid  (sum_valid),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .cfg_commit (cfg_commit),
    .sh_control (sh_control),
    .sh_kp      (sh_kp),
    .sh_ki      (sh_ki),
    .sh_f0      (sh_f0),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  acr_egress u_egress (
    .clk_core          (clk_core),
    .core_rst_n        (egress_rst_n),
    .out_valid         (out_valid),
    .out_i             (out_i),
    .out_q             (out_q),
    .clk_smp           (clk_smp),
    .smp_rst_n         (smp_rst_n),
    .m_axis_cmb_tdata  (m_axis_cmb_tdata),
    .m_axis_cmb_tvalid (m_axis_cmb_tvalid)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  acr_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .clk_core             (clk_core),
    .core_rst_n           (regs_rst_n),
    .rst_core_n           (rst_core_n),
    .rst_smp_n            (rst_smp_n),
    .test_mode            (test_mode),
    .load_busy            (|load_busy),
    .interp_clip          (interp_clip),
    .requant_clip         (requant_clip),
    .load_late            (load_late),
    .solver_late          (solver_late),
    .int_count            (int_count),
    .frame_index          (frame_next),
    .beat_parity          (beat_parity),
    .beat_count           (beat_count),
    .bank_rd_ack          (bank_rd_ack),
    .bank_rd_data         (bank_rd_data),
    .readback_word        (lane_readback_word[31:0]),
    .sh_control           (sh_control),
    .sh_int_len           (sh_int_len),
    .sh_requant           (sh_requant),
    .sh_trim_shift        (sh_trim_shift),
    .sh_slope_inv         (sh_slope_inv),
    .sh_kp                (sh_kp),
    .sh_ki                (sh_ki),
    .sh_f0                (sh_f0),
    .sh_load_mask         (sh_load_mask),
    .sh_load_epoch        (sh_load_epoch),
    .sh_weight_mask       (sh_weight_mask),
    .shadow_write         (shadow_write),
    .shadow_antenna       (shadow_antenna),
    .shadow_select        (shadow_select),
    .shadow_data          (shadow_data),
    .read_take            (read_take),
    .shadow_word          (lane_shadow_word[31:0]),
    .cfg_commit           (cfg_commit),
    .cfg_initial          (cfg_initial),
    .cfg_clear_status     (cfg_clear_status),
    .core_ready           (core_ready),
    .shadow_rst_n         (shadow_rst_n),
    .slip_req             (slip_req),
    .slip_ack             (slip_ack),
    .bank_rd_req          (bank_rd_req),
    .readback_index       (readback_index),
    .readback_lane        (readback_lane),
    .readback_weight      (readback_weight)
  );

endmodule
