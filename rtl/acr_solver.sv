// ============================================================================
// acr_solver.sv : weight and delay trim solver
// ============================================================================

module acr_solver
  import acr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bank_ready,
  input  logic                      ready_bank,
  input  logic                      sol_rd_ack,
  input  logic [31:0]               sol_rd_data,
  input  logic                      frame_start,
  input  logic                      frame_first_int,
  input  logic [3:0]                g_active,
  input  logic [N_ANTENNAS*15-1:0]  trim_now,
  input  logic                      cfg_commit,
  input  logic                      cfg_initial,
  input  logic [2:0]                sh_control,
  input  logic [2:0]                sh_trim_shift,
  input  logic [15:0]               sh_slope_inv,
  input  logic [15:0]               sh_weight_mask,
  input  logic [3:0]                readback_antenna,
  input  logic                      readback_select,
  input  logic [31:0]               readback_east,
  output logic                      sol_rd_req,
  output logic [6:0]                sol_rd_index,
  output logic [N_LANES*24-1:0]     lane_weight,
  output logic [15:0]               weight_apply,
  output logic                      trim_write,
  output logic [3:0]                trim_antenna,
  output logic [14:0]               trim_data,
  output logic                      trim_apply,
  output logic [31:0]               readback_word,
  output logic                      solver_late,

  input  logic                      hclk,
  input  logic                      hrst_n,
  input  logic                      shadow_write,
  input  logic [3:0]                shadow_antenna,
  input  logic [1:0]                shadow_select,
  input  logic [31:0]               shadow_data,
  input  logic                      read_take,
  input  logic [31:0]               shadow_east,
  output logic [31:0]               shadow_word
);

  localparam int          HOLD_CYCLES = 32;
  localparam logic [23:0] WEIGHT_ONE  = 24'h000_400;
  localparam logic [1:0]  SEL_WEIGHT  = 2'd2;

  // ==========================================================================
  // Weight shadow registers (hclk)
  // ==========================================================================

  logic [23:0] sh_weight [N_ANTENNAS];
  logic [23:0] shadow_read;

  for (genvar a = 0; a < N_ANTENNAS; a++) begin : g_shadow
    always_ff @(posedge hclk or negedge hrst_n) begin
      if (!hrst_n) begin
        sh_weight[a] <= WEIGHT_ONE;
      end else if (shadow_write && shadow_select == SEL_WEIGHT && shadow_antenna == 4'(a)) begin
        sh_weight[a] <= {shadow_data[27:16], shadow_data[11:0]};
      end
    end
  end

  // Read word. A read is taken one cycle after its address phase, from the
  // antenna on the write bus, when no write can be in its data phase. The
  // word is cleared on a read of a lane and joined to the lanes' words east
  // of the solver.
  logic        read_hit;
  logic [31:0] read_own;

  assign read_hit    = shadow_select == SEL_WEIGHT;
  assign shadow_read = sh_weight[shadow_antenna];

  always_ff @(posedge hclk) begin
    if (read_take) begin
      read_own <= read_hit ? {4'd0, shadow_read[23:12], 4'd0, shadow_read[11:0]} : 32'd0;
    end
  end

  assign shadow_word = read_own | shadow_east;

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic        solver_enable;
  logic        trim_enable;
  logic [2:0]  trim_shift_pending;
  logic [15:0] slope_inv_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_enable      <= 1'b0;
      trim_enable        <= 1'b0;
      trim_shift_pending <= 3'd1;
      slope_inv_pending  <= 16'h0800;
    end else if (cfg_commit) begin
      solver_enable      <= sh_control[0];
      trim_enable        <= sh_control[1];
      trim_shift_pending <= sh_trim_shift;
      slope_inv_pending  <= sh_slope_inv;
    end
  end

  // ==========================================================================
  // Weight records and pending results
  // ==========================================================================

  logic                  boundary;
  logic                  initial_take;
  logic                  software_load;
  logic [N_ANTENNAS-1:0] load_mask;
  logic [N_ANTENNAS-1:0] apply_mask;

  logic [23:0]           weight_mirror [N_ANTENNAS];
  logic [23:0]           weight_store  [N_ANTENNAS];
  logic [23:0]           bank_weight   [N_ANTENNAS];
  logic [3:0]            bank_g;
  logic [N_ANTENNAS-1:0] software_pending;
  logic [N_ANTENNAS-1:0] solver_valid;
  logic                  result_pending;
  logic [5:0]            hold_count;

  logic                  solving;
  logic                  solve_done;
  logic                  weight_write;
  logic                  trim_finish;
  logic [3:0]            engine_antenna;
  logic [23:0]           solver_weight;
  logic                  engine_r_zero;
  logic [14:0]           trim_out;

  assign boundary      = frame_start & frame_first_int;
  assign initial_take  = cfg_commit & cfg_initial;
  assign software_load = cfg_commit & ~cfg_initial;
  assign load_mask     = software_load ? sh_weight_mask : '0;
  assign apply_mask    = software_pending | ({N_ANTENNAS{result_pending & solver_enable}} & solver_valid);

  // Mirror of the lane weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < N_ANTENNAS; a++) begin
        weight_mirror[a] <= '0;
      end
    end else if (initial_take) begin
      for (int a = 0; a < N_ANTENNAS; a++) begin
        weight_mirror[a] <= sh_weight[a];
      end
    end else if (boundary) begin
      for (int a = 0; a < N_ANTENNAS; a++) begin
        if (apply_mask[a]) begin
          weight_mirror[a] <= weight_store[a];
        end
      end
    end
  end

  // Records of the integration that closes here, whose bank is solved next.
  // g_active still shows that integration, as the combiner sums this frame later.
  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int a = 0; a < N_ANTENNAS; a++) begin
        bank_weight[a] <= weight_mirror[a];
      end
      bank_g <= g_active;
    end
  end

  // Next weights
  always_ff @(posedge clk) begin
    for (int a = 0; a < N_ANTENNAS; a++) begin
      if (load_mask[a]) begin
        weight_store[a] <= sh_weight[a];
      end else if (weight_write && engine_antenna == 4'(a) && !software_pending[a]) begin
        weight_store[a] <= solver_weight;
      end
    end
  end

  // Pending software loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      software_pending <= '0;
    end else if (initial_take) begin
      software_pending <= '0;
    end else if (boundary) begin
      software_pending <= load_mask;
    end else begin
      software_pending <= software_pending | load_mask;
    end
  end

  // Solver weights with R != 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_valid <= '0;
    end else if (weight_write) begin
      solver_valid[engine_antenna] <= ~engine_r_zero;
    end
  end

  // Trims go to the lanes as each antenna finishes. A solve starts only after
  // the hold, so no lane trim changes while the lanes apply them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_write <= 1'b0;
    end else begin
      trim_write <= trim_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (trim_finish) begin
      trim_antenna <= engine_antenna;
      trim_data    <= trim_out;
    end
  end

  // Finished solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (boundary) begin
      result_pending <= 1'b0;
    end else if (solve_done) begin
      result_pending <= 1'b1;
    end
  end

  // Boundary outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_apply <= '0;
      trim_apply   <= 1'b0;
      hold_count   <= '0;
    end else if (boundary) begin
      weight_apply <= apply_mask;
      trim_apply   <= result_pending & trim_enable;
      hold_count   <= 6'(HOLD_CYCLES);
    end else if (hold_count != 0) begin
      hold_count <= hold_count - 6'd1;
      if (hold_count == 6'd1) begin
        weight_apply <= '0;
        trim_apply   <= 1'b0;
      end
    end
  end

  // Applied weights to the lanes, one local antenna a cycle from the cycle
  // after a boundary or the initial take. The mirror holds the new weight
  // wherever weight_apply is set, and a lane takes it seven cycles later.
  logic [1:0]            send_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_k <= 2'd3;
    end else if (boundary || initial_take) begin
      send_k <= 2'd0;
    end else if (send_k != 2'd3) begin
      send_k <= send_k + 2'd1;
    end
  end

  for (genvar L = 0; L < N_LANES; L++) begin : g_lane_weight
    assign lane_weight[24*L +: 24] = weight_mirror[{send_k[1], 2'(L), send_k[0]}];
  end

  // WEIGHT_NOW readback, registered like the lanes' words so that acr_regs
  // takes every returning word two cycles after it sets the select. The word
  // is zero unless the select names the solver, and it joins the words of
  // the lanes east of the solver. The register has no reset and the select
  // acts after it, since the synthesis flow's ABC mapping of acr_solver
  // stopped on a segmentation fault with an asynchronous reset here (run
  // synth-readback-1) and with the select in front of it (run synth-join-1).
  logic [23:0]           readback_weight;
  logic [31:0]           readback_own;

  assign readback_weight = weight_mirror[readback_antenna];

  always_ff @(posedge clk) begin
    readback_own <= {4'd0, readback_weight[23:12], 4'd0, readback_weight[11:0]};
  end

  assign readback_word = ({32{readback_select}} & readback_own) | readback_east;

  // ==========================================================================
  // Solve control
  // ==========================================================================

  logic start_request;
  logic solve_start;
  logic solve_abort;

  assign solve_start = start_request & ~solving & (hold_count == 0) & ~boundary;
  assign solve_abort = boundary & solving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      solving       <= 1'b0;
      solver_late   <= 1'b0;
    end else begin
      solver_late <= solve_abort;
      if (bank_ready) begin
        start_request <= 1'b1;
      end else if (solve_start) begin
        start_request <= 1'b0;
      end
      if (solve_start) begin
        solving <= 1'b1;
      end else if (solve_abort || solve_done) begin
        solving <= 1'b0;
      end
    end
  end

  // TRIM of the whole solve. The trim sequence reads it over many cycles, so
  // a commit during the solve waits for the next one.
  logic [2:0]  trim_shift;
  logic [15:0] slope_inv;

  always_ff @(posedge clk) begin
    if (solve_start) begin
      trim_shift <= trim_shift_pending;
      slope_inv  <= slope_inv_pending;
    end
  end

  // ==========================================================================
  // Bank fetch and preparation
  // ==========================================================================

  typedef enum logic [1:0] {
    SHIFT_NONE,
    SHIFT_1,
    SHIFT_4,
    SHIFT_8
  } shift_t;

  function automatic logic [32:0] shift_down_33(input logic [32:0] value, input shift_t amount);
    case (amount)
      SHIFT_1: return 33'($signed(value) >>> 1);
      SHIFT_4: return 33'($signed(value) >>> 4);
      SHIFT_8: return 33'($signed(value) >>> 8);
      default: return value;
    endcase
  endfunction

  function automatic logic [40:0] shift_down_41(input logic [40:0] value, input shift_t amount);
    case (amount)
      SHIFT_1: return 41'($signed(value) >>> 1);
      SHIFT_4: return 41'($signed(value) >>> 4);
      SHIFT_8: return 41'($signed(value) >>> 8);
      default: return value;
    endcase
  endfunction

  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_FETCH,
    PREP_FORM,
    PREP_NORM
  } prep_state_t;

  prep_state_t  prep_state;
  logic [3:0]   fetch_antenna;
  logic [2:0]   fetch_step;
  logic         fetch_full;
  logic         read_wait;
  logic         read_flush;
  logic         read_issue;
  logic         capture;
  logic         fetch_more;
  logic [2:0]   request_step;
  logic [2:0]   fetch_word;

  logic [35:0]  bank_power;
  logic [32:0]  early_late_i;
  logic [32:0]  early_late_q;
  logic [32:0]  prompt_i;
  logic [32:0]  prompt_q;
  logic [32:0]  read_value;

  logic         product_busy;
  logic [3:0]   product_step;
  logic [3:0]   product_shift;
  logic [11:0]  product_bits_i;
  logic [11:0]  product_bits_q;
  logic [40:0]  r_i;
  logic [40:0]  r_q;
  logic         product_start;
  logic         product_stepping;
  logic         product_last;
  logic [41:0]  product_addend;
  logic         r_forming;
  logic [41:0]  r_base_i;
  logic [41:0]  r_base_q;
  logic [41:0]  r_addend_i;
  logic [41:0]  r_addend_q;
  logic         r_invert_i;
  logic         r_invert_q;
  logic [42:0]  r_total_i;
  logic [42:0]  r_total_q;
  logic [41:0]  r_sum_i;
  logic [41:0]  r_sum_q;
  logic [32:0]  early_late;
  shift_t       r_shift;
  shift_t       pf_shift;

  logic         r_needs_1;
  logic         r_needs_4;
  logic         r_needs_8;
  logic         pf_needs_1;
  logic         pf_needs_4;
  logic         pf_needs_8;
  logic         engines_idle;
  logic         handover;

  // The next read leaves in the cycle of the previous acknowledge.
  assign capture      = sol_rd_ack & read_wait & ~read_flush;
  assign fetch_more   = ~read_wait | (capture & (fetch_step != 3'd7));
  assign read_issue   = (prep_state == PREP_FETCH) & ~fetch_full & fetch_more;
  assign request_step = capture ? fetch_step + 3'd1 : fetch_step;
  assign read_value   = {sol_rd_data[31], sol_rd_data};

  // W is read first, so that the product runs during the other reads.
  always_comb begin
    case (request_step)
      3'd0:    fetch_word = 3'd6;
      3'd1:    fetch_word = 3'd7;
      3'd2:    fetch_word = 3'd4;
      3'd3:    fetch_word = 3'd0;
      3'd4:    fetch_word = 3'd5;
      3'd5:    fetch_word = 3'd1;
      3'd6:    fetch_word = 3'd2;
      default: fetch_word = 3'd3;
    endcase
  end

  // Read handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_rd_req   <= 1'b0;
      sol_rd_index <= '0;
      read_wait    <= 1'b0;
      read_flush   <= 1'b0;
    end else begin
      sol_rd_req <= read_issue;
      if (read_issue) begin
        sol_rd_index <= {fetch_antenna, fetch_word};
      end
      if (read_issue) begin
        read_wait <= 1'b1;
      end else if (sol_rd_ack) begin
        read_wait <= 1'b0;
      end
      // An abandoned read still gets its acknowledge, which is dropped.
      if (solve_abort && read_wait && !sol_rd_ack) begin
        read_flush <= 1'b1;
      end else if (sol_rd_ack) begin
        read_flush <= 1'b0;
      end
    end
  end

  // Preparation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state    <= PREP_IDLE;
      fetch_antenna <= '0;
      fetch_step    <= '0;
      fetch_full    <= 1'b0;
    end else if (solve_abort) begin
      prep_state <= PREP_IDLE;
      fetch_step <= '0;
      fetch_full <= 1'b0;
    end else if (solve_start) begin
      prep_state    <= PREP_FETCH;
      fetch_antenna <= '0;
      fetch_step    <= '0;
      fetch_full    <= 1'b0;
    end else begin
      if (capture) begin
        fetch_step <= fetch_step + 3'd1;
        if (fetch_step == 3'd7) begin
          fetch_full <= 1'b1;
        end
      end
      case (prep_state)
        PREP_FETCH: begin
          if (fetch_full && !product_busy) begin
            prep_state <= PREP_FORM;
          end
        end
        PREP_FORM: begin
          prep_state <= PREP_NORM;
        end
        PREP_NORM: begin
          if (handover) begin
            fetch_full    <= 1'b0;
            fetch_antenna <= fetch_antenna + 4'd1;
            if (fetch_antenna == 4'(N_ANTENNAS - 1)) begin
              prep_state <= PREP_IDLE;
            end else begin
              prep_state <= PREP_FETCH;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Bank words and F = E - L
  assign early_late = read_value - (fetch_step[1] ? early_late_i : early_late_q);

  always_ff @(posedge clk) begin
    if (capture) begin
      case (fetch_step)
        3'd0:    bank_power[31:0]  <= sol_rd_data;
        3'd1:    bank_power[35:32] <= sol_rd_data[3:0];
        3'd2:    early_late_i      <= read_value;
        3'd3:    early_late_i      <= early_late;
        3'd4:    early_late_q      <= read_value;
        3'd5:    early_late_q      <= early_late;
        3'd6:    prompt_i          <= read_value;
        default: prompt_q          <= read_value;
      endcase
    end else if (prep_state == PREP_NORM) begin
      early_late_i <= shift_down_33(early_late_i, pf_shift);
      early_late_q <= shift_down_33(early_late_q, pf_shift);
      prompt_i     <= shift_down_33(prompt_i, pf_shift);
      prompt_q     <= shift_down_33(prompt_q, pf_shift);
    end
  end

  // Own term product wb * W
  assign product_start    = capture & (fetch_step == 3'd1);
  assign product_stepping = product_busy & (product_step != 4'd12);
  assign product_last     = (product_step == 4'd11);
  assign product_addend   = {2'b00, bank_power, 4'b0000};
  assign r_forming        = (prep_state == PREP_FORM);

  // The product adders also form R from P and the own term.
  assign r_base_i   = r_forming ? {{9{prompt_i[32]}}, prompt_i} : {r_i[40], r_i};
  assign r_base_q   = r_forming ? {{9{prompt_q[32]}}, prompt_q} : {r_q[40], r_q};
  assign r_addend_i = r_forming ? {r_i[40], r_i} : (product_bits_i[0] ? product_addend : 42'd0);
  assign r_addend_q = r_forming ? {r_q[40], r_q} : (product_bits_q[0] ? product_addend : 42'd0);
  assign r_invert_i = r_forming | product_last;
  assign r_invert_q = ~r_forming & product_last;
  assign r_total_i  = {r_base_i, 1'b1} + {r_addend_i ^ {42{r_invert_i}}, r_invert_i};
  assign r_total_q  = {r_base_q, 1'b1} + {r_addend_q ^ {42{r_invert_q}}, r_invert_q};
  assign r_sum_i    = r_total_i[42:1];
  assign r_sum_q    = r_total_q[42:1];

  // Shifts of R
  always_comb begin
    if (product_busy && !product_stepping) begin
      if (product_shift >= 4'd4) begin
        r_shift = SHIFT_4;
      end else if (product_shift != 4'd0) begin
        r_shift = SHIFT_1;
      end else begin
        r_shift = SHIFT_NONE;
      end
    end else if (prep_state == PREP_NORM) begin
      if (r_needs_8) begin
        r_shift = SHIFT_8;
      end else if (r_needs_4) begin
        r_shift = SHIFT_4;
      end else if (r_needs_1) begin
        r_shift = SHIFT_1;
      end else begin
        r_shift = SHIFT_NONE;
      end
    end else begin
      r_shift = SHIFT_NONE;
    end
  end

  // Shifts of P and F
  always_comb begin
    if (pf_needs_8) begin
      pf_shift = SHIFT_8;
    end else if (pf_needs_4) begin
      pf_shift = SHIFT_4;
    end else if (pf_needs_1) begin
      pf_shift = SHIFT_1;
    end else begin
      pf_shift = SHIFT_NONE;
    end
  end

  // Product sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy  <= 1'b0;
      product_step  <= '0;
      product_shift <= '0;
    end else if (solve_abort) begin
      product_busy <= 1'b0;
    end else if (product_start) begin
      product_busy  <= 1'b1;
      product_step  <= '0;
      product_shift <= bank_g;
    end else if (product_busy) begin
      if (product_stepping) begin
        product_step <= product_step + 4'd1;
      end else if (product_shift >= 4'd4) begin
        product_shift <= product_shift - 4'd4;
      end else if (product_shift != 4'd0) begin
        product_shift <= product_shift - 4'd1;
      end else begin
        product_busy <= 1'b0;
      end
    end
  end

  // Twelve steps leave floor(wb * W / 2^8), and g more shifts complete 8 + g.
  always_ff @(posedge clk) begin
    if (product_start) begin
      r_i            <= '0;
      r_q            <= '0;
      product_bits_i <= bank_weight[fetch_antenna][11:0];
      product_bits_q <= bank_weight[fetch_antenna][23:12];
    end else if (product_stepping) begin
      r_i            <= r_sum_i[41:1];
      r_q            <= r_sum_q[41:1];
      product_bits_i <= product_bits_i >> 1;
      product_bits_q <= product_bits_q >> 1;
    end else if (r_forming) begin
      r_i <= r_sum_i[40:0];
      r_q <= r_sum_q[40:0];
    end else begin
      r_i <= shift_down_41(r_i, r_shift);
      r_q <= shift_down_41(r_q, r_shift);
    end
  end

  // Normalisation shifts by 8 or 4 only while at least that many steps remain.
  assign r_needs_1  = (r_i[40:15] != {26{r_i[40]}}) | (r_q[40:15] != {26{r_q[40]}});
  assign r_needs_4  = (r_i[40:18] != {23{r_i[40]}}) | (r_q[40:18] != {23{r_q[40]}});
  assign r_needs_8  = (r_i[40:22] != {19{r_i[40]}}) | (r_q[40:22] != {19{r_q[40]}});
  assign pf_needs_1 = (early_late_i[32:15] != {18{early_late_i[32]}}) | (early_late_q[32:15] != {18{early_late_q[32]}})
                    | (prompt_i[32:15] != {18{prompt_i[32]}}) | (prompt_q[32:15] != {18{prompt_q[32]}});
  assign pf_needs_4 = (early_late_i[32:18] != {15{early_late_i[32]}}) | (early_late_q[32:18] != {15{early_late_q[32]}})
                    | (prompt_i[32:18] != {15{prompt_i[32]}}) | (prompt_q[32:18] != {15{prompt_q[32]}});
  assign pf_needs_8 = (early_late_i[32:22] != {11{early_late_i[32]}}) | (early_late_q[32:22] != {11{early_late_q[32]}})
                    | (prompt_i[32:22] != {11{prompt_i[32]}}) | (prompt_q[32:22] != {11{prompt_q[32]}});

  assign handover   = (prep_state == PREP_NORM) & ~r_needs_1 & ~pf_needs_1 & engines_idle;
  assign solve_done = solving & (prep_state == PREP_IDLE) & engines_idle;

  // ==========================================================================
  // Weight by vectoring and rotating CORDIC
  // ==========================================================================

  typedef enum logic [2:0] {
    CORDIC_IDLE,
    CORDIC_VECTOR,
    CORDIC_TURN,
    CORDIC_ROTATE,
    CORDIC_WRITE
  } cordic_state_t;

  cordic_state_t       cordic_state;
  logic [3:0]          cordic_step;
  logic signed [18:0]  cordic_x;
  logic signed [18:0]  cordic_y;
  logic [15:0]         cordic_angle;
  logic signed [18:0]  shifted_x;
  logic signed [18:0]  shifted_y;
  logic                rotate_positive;
  logic [15:0]         atan_step;
  logic [15:0]         turn_angle;
  logic signed [18:0]  load_x;
  logic signed [18:0]  load_y;
  logic [19:0]         cordic_x_sum;
  logic [19:0]         cordic_y_sum;
  logic [16:0]         angle_sum;

  // atan_i table
  always_comb begin
    case (cordic_step)
      4'd0:    atan_step = 16'd8192;
      4'd1:    atan_step = 16'd4836;
      4'd2:    atan_step = 16'd2555;
      4'd3:    atan_step = 16'd1297;
      4'd4:    atan_step = 16'd651;
      4'd5:    atan_step = 16'd326;
      4'd6:    atan_step = 16'd163;
      4'd7:    atan_step = 16'd81;
      4'd8:    atan_step = 16'd41;
      4'd9:    atan_step = 16'd20;
      4'd10:   atan_step = 16'd10;
      4'd11:   atan_step = 16'd5;
      4'd12:   atan_step = 16'd3;
      default: atan_step = 16'd1;
    endcase
  end

  assign shifted_x       = cordic_x >>> cordic_step;
  assign shifted_y       = cordic_y >>> cordic_step;
  assign rotate_positive = (cordic_state == CORDIC_VECTOR) ? cordic_y[18] : ~cordic_angle[15];
  assign turn_angle      = 16'd0 - cordic_angle;

  // Left half plane turned by half a turn
  assign load_x = r_i[15] ? 19'sd0 - 19'(signed'(r_i[15:0])) : 19'(signed'(r_i[15:0]));
  assign load_y = r_i[15] ? 19'sd0 - 19'(signed'(r_q[15:0])) : 19'(signed'(r_q[15:0]));

  // CORDIC sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_state <= CORDIC_IDLE;
      cordic_step  <= '0;
    end else if (solve_abort) begin
      cordic_state <= CORDIC_IDLE;
    end else if (handover) begin
      cordic_state <= CORDIC_VECTOR;
      cordic_step  <= '0;
    end else begin
      case (cordic_state)
        CORDIC_VECTOR: begin
          cordic_step <= cordic_step + 4'd1;
          if (cordic_step == 4'd13) begin
            cordic_state <= CORDIC_TURN;
          end
        end
        CORDIC_TURN: begin
          cordic_step  <= '0;
          cordic_state <= CORDIC_ROTATE;
        end
        CORDIC_ROTATE: begin
          cordic_step <= cordic_step + 4'd1;
          if (cordic_step == 4'd13) begin
            cordic_state <= CORDIC_WRITE;
          end
        end
        CORDIC_WRITE: begin
          cordic_state <= CORDIC_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // Each add or subtract is one adder, with the carry entering at the LSB.
  assign cordic_x_sum = {cordic_x, 1'b1} + {shifted_y ^ {19{rotate_positive}}, rotate_positive};
  assign cordic_y_sum = {cordic_y, 1'b1} + {shifted_x ^ {19{~rotate_positive}}, ~rotate_positive};
  assign angle_sum    = {cordic_angle, 1'b1} + {atan_step ^ {16{rotate_positive}}, rotate_positive};

  // CORDIC datapath
  always_ff @(posedge clk) begin
    if (handover) begin
      cordic_x       <= load_x;
      cordic_y       <= load_y;
      cordic_angle   <= r_i[15] ? 16'h8000 : 16'h0000;
      engine_r_zero  <= (r_i[15:0] == 16'd0) & (r_q[15:0] == 16'd0);
      engine_antenna <= fetch_antenna;
    end else if (cordic_state == CORDIC_VECTOR || cordic_state == CORDIC_ROTATE) begin
      cordic_x     <= cordic_x_sum[19:1];
      cordic_y     <= cordic_y_sum[19:1];
      cordic_angle <= angle_sum[16:1];
    end else if (cordic_state == CORDIC_TURN) begin
      cordic_y <= '0;
      // Start from the far side
      if (turn_angle[15] ^ turn_angle[14]) begin
        cordic_x     <= -19'sd622;
        cordic_angle <= turn_angle ^ 16'h8000;
      end else begin
        cordic_x     <= 19'sd622;
        cordic_angle <= turn_angle;
      end
    end
  end

  // The rotation ends within +-1031 for every angle, so sat_12 needs no logic.
  assign weight_write  = (cordic_state == CORDIC_WRITE);
  assign solver_weight = {cordic_y[11:0], cordic_x[11:0]};

  // ==========================================================================
  // Delay error and trim
  // ==========================================================================

  typedef enum logic [2:0] {
    TRIM_IDLE,
    TRIM_PRODUCT,
    TRIM_DIVIDE,
    TRIM_SIGN,
    TRIM_SLOPE,
    TRIM_DIFF,
    TRIM_OUT
  } trim_state_t;

  trim_state_t         trim_state;
  logic [4:0]          trim_step;
  logic signed [15:0]  trim_p_i;
  logic signed [15:0]  trim_p_q;
  logic signed [15:0]  trim_f_i;
  logic signed [15:0]  trim_f_q;
  logic [2:0]          digit_a;
  logic [2:0]          digit_b;
  logic signed [35:0]  numerator;
  logic signed [35:0]  denominator;
  logic [17:0]         quotient;
  logic                error_negative;

  logic [2:0]          next_step;
  logic [16:0]         booth_p_i;
  logic [16:0]         booth_p_q;
  logic signed [18:0]  factor_a;
  logic signed [18:0]  factor_b;
  logic signed [35:0]  term_a;
  logic signed [35:0]  term_b;
  logic signed [35:0]  power_a;
  logic signed [35:0]  power_b;
  logic [1:0]          booth_carries;
  logic signed [35:0]  numerator_sum;
  logic signed [35:0]  denominator_sum;
  logic signed [35:0]  divide_trial;
  logic signed [36:0]  divide_step;
  logic [37:0]         divide_total;
  logic signed [36:0]  divide_diff;
  logic                divide_take;
  logic [16:0]         error_magnitude;
  logic signed [23:0]  rate_scaled;
  logic signed [17:0]  rate_value;
  logic signed [14:0]  trim_previous;
  logic signed [18:0]  trim_difference;
  logic signed [18:0]  trim_shifted;
  logic [2:0]          trim_gain;

  // Radix-4 Booth digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001:  return 3'b001;
      3'b010:  return 3'b001;
      3'b011:  return 3'b010;
      3'b100:  return 3'b110;
      3'b101:  return 3'b101;
      3'b110:  return 3'b101;
      default: return 3'b000;
    endcase
  endfunction

  // Negative terms are inverted here and completed by a carry in the sum.
  function automatic logic signed [35:0] booth_term(input logic [2:0] digit, input logic signed [18:0] value);
    logic signed [35:0] magnitude;
    if (digit[1]) begin
      magnitude = 36'(value) <<< 1;
    end else if (digit[0]) begin
      magnitude = 36'(value);
    end else begin
      magnitude = '0;
    end
    return digit[2] ? ~magnitude : magnitude;
  endfunction

  assign next_step = trim_step[2:0] - 3'd1;
  assign booth_p_i = {trim_p_i, 1'b0};
  assign booth_p_q = {trim_p_q, 1'b0};

  // Products num, den and e * SLOPE_INV
  assign factor_a = (trim_state == TRIM_SLOPE) ? 19'(quotient) : 19'(trim_f_i);
  assign factor_b = (trim_state == TRIM_SLOPE) ? 19'(quotient) : 19'(trim_f_q);
  assign term_a   = booth_term(digit_a, factor_a);
  assign term_b   = booth_term(digit_b, factor_b);
  assign power_a  = booth_term(digit_a, 19'(trim_p_i));
  assign power_b  = booth_term(digit_b, 19'(trim_p_q));
  // The two +1 of negative terms fill the free low bits of the shifted sum.
  assign booth_carries   = {digit_a[2] & digit_b[2], digit_a[2] ^ digit_b[2]};
  assign numerator_sum   = {numerator[33:0], booth_carries} + term_a + term_b;
  assign denominator_sum = {denominator[33:0], booth_carries} + power_a + power_b;

  // Restoring division of |num| * 2^17 by 8 den. A negative num keeps a
  // negative remainder, which takes a bit when it reaches -8 den.
  assign divide_trial = (trim_step == 5'd17) ? numerator : numerator <<< 1;
  assign divide_step  = 37'(denominator) <<< 3;
  assign divide_total = {37'(divide_trial), 1'b1} + {divide_step ^ {37{~error_negative}}, ~error_negative};
  assign divide_diff  = divide_total[37:1];
  assign divide_take  = error_negative ? (divide_diff[36] || divide_diff == 37'd0) : !divide_diff[36];

  assign error_magnitude = (quotient[17] || (quotient[16] && quotient[15:0] != 16'd0)) ? 17'h10000 : quotient[16:0];
  assign rate_scaled     = numerator[35:12];
  assign trim_previous   = trim_now[15*engine_antenna +: 15];
  assign trim_difference = 19'(rate_value) - 19'(trim_previous);
  assign trim_gain       = (trim_shift == 3'd0) ? 3'd1 : trim_shift;
  assign trim_shifted    = $signed(numerator[18:0]) >>> trim_gain;

  // Clamp of r
  always_comb begin
    if (rate_scaled > 24'sd65536) begin
      rate_value = 18'sd65536;
    end else if (rate_scaled < -24'sd65536) begin
      rate_value = -18'sd65536;
    end else begin
      rate_value = 18'(rate_scaled);
    end
  end

  // Clamp of t
  always_comb begin
    if (trim_shifted > 19'sd8192) begin
      trim_out = 15'sd8192;
    end else if (trim_shifted < -19'sd8192) begin
      trim_out = -15'sd8192;
    end else begin
      trim_out = 15'(trim_shifted);
    end
  end

  assign trim_finish  = (trim_state == TRIM_OUT);
  assign engines_idle = (cordic_state == CORDIC_IDLE) & (trim_state == TRIM_IDLE);

  // Trim sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_state <= TRIM_IDLE;
      trim_step  <= '0;
    end else if (solve_abort) begin
      trim_state <= TRIM_IDLE;
    end else if (handover) begin
      trim_state <= TRIM_PRODUCT;
      trim_step  <= 5'd7;
    end else begin
      case (trim_state)
        TRIM_PRODUCT: begin
          if (trim_step == 5'd0) begin
            trim_step  <= 5'd17;
            trim_state <= TRIM_DIVIDE;
          end else begin
            trim_step <= trim_step - 5'd1;
          end
        end
        TRIM_DIVIDE: begin
          trim_step <= trim_step - 5'd1;
          if (trim_step == 5'd0) begin
            trim_state <= TRIM_SIGN;
          end
        end
        TRIM_SIGN: begin
          trim_step  <= 5'd7;
          trim_state <= TRIM_SLOPE;
        end
        TRIM_SLOPE: begin
          trim_step <= trim_step - 5'd1;
          if (trim_step == 5'd0) begin
            trim_state <= TRIM_DIFF;
          end
        end
        TRIM_DIFF: begin
          trim_state <= TRIM_OUT;
        end
        TRIM_OUT: begin
          trim_state <= TRIM_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // Trim datapath
  always_ff @(posedge clk) begin
    if (handover) begin
      trim_p_i    <= prompt_i[15:0];
      trim_p_q    <= prompt_q[15:0];
      trim_f_i    <= early_late_i[15:0];
      trim_f_q    <= early_late_q[15:0];
      digit_a     <= booth_digit(prompt_i[15:13]);
      digit_b     <= booth_digit(prompt_q[15:13]);
      numerator   <= '0;
      denominator <= '0;
    end else begin
      case (trim_state)
        TRIM_PRODUCT: begin
          numerator      <= numerator_sum;
          denominator    <= denominator_sum;
          digit_a        <= booth_digit(booth_p_i[2*next_step +: 3]);
          digit_b        <= booth_digit(booth_p_q[2*next_step +: 3]);
          error_negative <= numerator_sum[35];
        end
        TRIM_DIVIDE: begin
          if (divide_take) begin
            numerator <= 36'(divide_diff);
          end else begin
            numerator <= divide_trial;
          end
          quotient <= {quotient[16:0], divide_take};
        end
        // e is kept as a magnitude, and its sign goes into the slope digits.
        TRIM_SIGN: begin
          if (denominator == 36'sd0) begin
            quotient <= '0;
          end else begin
            quotient <= 18'(error_magnitude);
          end
          numerator <= '0;
          digit_a   <= {error_negative, slope_inv[15], 1'b0};
          digit_b   <= {error_negative, 1'b0, slope_inv[14]};
        end
        TRIM_SLOPE: begin
          numerator <= numerator_sum;
          digit_a   <= {error_negative, slope_inv[{next_step, 1'b1}], 1'b0};
          digit_b   <= {error_negative, 1'b0, slope_inv[{next_step, 1'b0}]};
        end
        TRIM_DIFF: begin
          numerator <= 36'(trim_difference);
        end
        default: begin
        end
      endcase
    end
  end

endmodule
