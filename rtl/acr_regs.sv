// ============================================================================
// acr_regs.sv : AHB-Lite registers, commit and readback
// ============================================================================

module acr_regs
  import acr_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   rst_core_n,
  input  logic                   rst_smp_n,
  input  logic                   test_mode,

  input  logic                   load_busy,
  input  logic [3:0]             interp_clip,
  input  logic                   requant_clip,
  input  logic [3:0]             load_late,
  input  logic                   solver_late,
  input  logic [15:0]            int_count,
  input  logic [15:0]            frame_index,
  input  logic                   beat_parity,
  input  logic [15:0]            beat_count,
  input  logic                   bank_rd_ack,
  input  logic [31:0]            bank_rd_data,
  input  logic [31:0]            readback_word,

  output logic [2:0]             sh_control,
  output logic [11:0]            sh_int_len,
  output logic [3:0]             sh_requant,
  output logic [2:0]             sh_trim_shift,
  output logic [15:0]            sh_slope_inv,
  output logic [3:0]             sh_kp,
  output logic [3:0]             sh_ki,
  output logic [31:0]            sh_f0,
  output logic [15:0]            sh_load_mask,
  output logic [15:0]            sh_load_epoch,
  output logic [15:0]            sh_weight_mask,

  output logic                   shadow_write,
  output logic [3:0]             shadow_antenna,
  output logic [1:0]             shadow_select,
  output logic [31:0]            shadow_data,
  output logic                   read_take,
  input  logic [31:0]            shadow_word,

  output logic                   cfg_commit,
  output logic                   cfg_initial,
  output logic                   cfg_clear_status,
  output logic                   core_ready,
  output logic                   shadow_rst_n,
  output logic                   slip_req,
  input  logic                   slip_ack,
  output logic                   bank_rd_req,
  output logic [6:0]             readback_index,
  output logic [N_LANES-1:0]     readback_lane,
  output logic                   readback_weight
);

  localparam logic [31:0] ID_VALUE   = 32'h4143_5231;
  localparam logic [1:0]  SEL_DELAY  = 2'd0;
  localparam logic [1:0]  SEL_RATE   = 2'd1;
  localparam logic [1:0]  SEL_WEIGHT = 2'd2;

  // Word indices of the low registers
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CONTROL     = 4'd1;
  localparam logic [3:0] REG_COMMIT      = 4'd2;
  localparam logic [3:0] REG_STATUS      = 4'd3;
  localparam logic [3:0] REG_INT_LEN     = 4'd4;
  localparam logic [3:0] REG_REQUANT     = 4'd5;
  localparam logic [3:0] REG_TRIM        = 4'd6;
  localparam logic [3:0] REG_LOOP        = 4'd7;
  localparam logic [3:0] REG_LOOP_F0     = 4'd8;
  localparam logic [3:0] REG_LOAD_MASK   = 4'd9;
  localparam logic [3:0] REG_LOAD_EPOCH  = 4'd10;
  localparam logic [3:0] REG_WEIGHT_MASK = 4'd11;
  localparam logic [3:0] REG_BEAT        = 4'd12;
  localparam logic [3:0] REG_FRAME       = 4'd13;

  // ==========================================================================
  // Reset indications
  // ==========================================================================

  // Each reset reaches the other side through a reset synchronizer, which
  // asserts at once and holds a short pulse. The other side samples it with
  // a two-stage acr_sync and three more flops, so that it sees the reset only
  // at its own clock edges, two to four edges after the fall and before a
  // toggle moved by the reset itself can leave its four-stage synchronizer.
  // These synchronizers drive only data, so they keep their flops in test
  // mode.
  logic          core_up_sync;
  logic          core_up_seen;
  logic [2:0]    core_up_hold;
  logic          core_down;
  logic          smp_up_sync;
  logic          smp_up_seen;
  logic [2:0]    smp_up_hold;
  logic          smp_down;
  logic          bus_up_sync;
  logic          bus_up_seen;
  logic [2:0]    bus_up_hold;
  logic          bus_down;

  acr_reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_up_sync)
  );

  acr_sync #(.WIDTH(1), .STAGES(2)) u_core_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_up_sync),
    .q     (core_up_seen)
  );

  always_ff @(posedge hclk) begin
    if (!core_up_seen) begin
      core_up_hold <= 3'b000;
    end else begin
      core_up_hold <= {core_up_hold[1:0], 1'b1};
    end
  end

  assign core_down = !core_up_hold[2];

  acr_reset_sync u_smp_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (rst_smp_n),
    .test_mode (1'b0),
    .rst_out_n (smp_up_sync)
  );

  acr_sync #(.WIDTH(1), .STAGES(2)) u_smp_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (smp_up_sync),
    .q     (smp_up_seen)
  );

  always_ff @(posedge hclk) begin
    if (!smp_up_seen) begin
      smp_up_hold <= 3'b000;
    end else begin
      smp_up_hold <= {smp_up_hold[1:0], 1'b1};
    end
  end

  assign smp_down = !smp_up_hold[2];

  acr_reset_sync u_bus_reset_core (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (bus_up_sync)
  );

  acr_sync #(.WIDTH(1), .STAGES(2)) u_bus_up_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bus_up_sync),
    .q     (bus_up_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!bus_up_seen) begin
      bus_up_hold <= 3'b000;
    end else begin
      bus_up_hold <= {bus_up_hold[1:0], 1'b1};
    end
  end

  assign bus_down = !bus_up_hold[2];

  // ==========================================================================
  // Shadow reset
  // ==========================================================================

  // hresetn clears the shadows and the commit flags, in acr_regs, the lanes
  // and the solver, only six hclk edges after it falls. The core may still
  // take a commit up to five core edges after the fall, before it sees
  // bus_down, and must find the data unchanged.
  logic          bus_reset_sync;
  logic          bus_reset_seen;
  logic [4:0]    shadow_hold;
  logic          shadow_ready;
  logic          clear_pending;

  acr_reset_sync u_bus_reset_hclk (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (bus_reset_sync)
  );

  acr_sync #(.WIDTH(1), .STAGES(2)) u_bus_reset_sample (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bus_reset_sync),
    .q     (bus_reset_seen)
  );

  always_ff @(posedge hclk) begin
    shadow_hold <= {shadow_hold[3:0], bus_reset_seen};
  end

  assign shadow_rst_n = test_mode ? hresetn : shadow_hold[3];

  // After hresetn, reads return reset values until the shadows have been
  // cleared, and writes and toggles wait until the shadows and the lanes'
  // copies of their reset have been released. A toggle sent earlier could
  // also reach the core while it still sees hresetn and would be lost.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_pending <= 1'b1;
    end else if (!shadow_hold[3]) begin
      clear_pending <= 1'b0;
    end
  end

  assign shadow_ready = bus_reset_seen && &shadow_hold;

  // After its own reset the core copies the incoming toggles for six cycles,
  // until its toggle synchronizers have refilled. The bus side starts nothing
  // before it sees the core out of reset, which is later than that.
  logic [5:0]    core_settle;
  logic          core_settled;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= 6'd0;
    end else begin
      core_settle <= {core_settle[4:0], 1'b1};
    end
  end

  assign core_settled = core_settle[5];

  // ==========================================================================
  // Address phase
  // ==========================================================================

  typedef enum logic [3:0] {
    ST_IDLE   = 4'd0,
    ST_WRITE  = 4'd1,
    ST_COMMIT = 4'd2,
    ST_CORE   = 4'd3,
    ST_DONE   = 4'd4,
    ST_ERROR  = 4'd5,
    ST_ERROR2 = 4'd6,
    ST_READ   = 4'd7,
    ST_LOAD   = 4'd8,
    ST_SLIP   = 4'd9,
    ST_JOIN   = 4'd10
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          transfer;
  logic          ready_now;
  logic [9:0]    word;
  logic          in_low;
  logic          in_delay;
  logic          in_weight;
  logic          in_now;
  logic          in_bank;
  logic          is_core;
  logic          is_commit;
  logic          is_beat;
  logic          read_only;
  logic          mapped;
  logic          bad;

  assign transfer = hsel && hready && htrans[1];
  assign word     = haddr[11:2];

  assign in_low    = word[9:4] == 6'b000000 && word[3:0] <= REG_FRAME;
  assign in_delay  = word[9:5] == 5'b00010;
  assign in_weight = word[9:4] == 6'b000110;
  assign in_now    = word[9:6] == 4'b0010 && word[5:4] != 2'b11;
  assign in_bank   = word[9:7] == 3'b100;

  assign mapped    = in_low || in_delay || in_weight || in_now || in_bank;
  assign is_commit = in_low && word[3:0] == REG_COMMIT;
  assign is_beat   = in_low && word[3:0] == REG_BEAT;
  assign is_core   = in_now || in_bank
                  || (in_low && (word[3:0] == REG_STATUS || word[3:0] == REG_BEAT || word[3:0] == REG_FRAME))
                  || (hwrite && is_commit);
  assign read_only = in_now || in_bank
                  || (in_low && (word[3:0] == REG_ID || word[3:0] == REG_STATUS || word[3:0] == REG_FRAME));

  assign bad = haddr[1:0] != 2'b00 || hsize != 3'b010 || !mapped || (hwrite && read_only);

  always_comb begin
    if (!transfer) begin
      state_next = ST_IDLE;
    end else if (bad || (is_core && core_down) || (hwrite && is_beat && smp_down)) begin
      state_next = ST_ERROR;
    end else if (hwrite && is_commit) begin
      state_next = ST_COMMIT;
    end else if (hwrite && is_beat) begin
      state_next = ST_SLIP;
    end else if (is_core) begin
      state_next = ST_CORE;
    end else if (hwrite) begin
      state_next = ST_WRITE;
    end else if (in_delay || in_weight) begin
      state_next = ST_READ;
    end else begin
      state_next = ST_IDLE;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic [9:0]    data_word;
  logic          data_write;
  logic          write_stall;
  logic          commit_take;
  logic          commit_load;
  logic          shadow_take;

  logic          commit_req;
  logic          commit_ack;
  logic          commit_busy;
  logic          commit_initial;
  logic          commit_clear;
  logic          commit_apply;
  logic          commit_ack_bus;
  logic          commit_ack_seen;
  logic          commit_acked;
  logic          commit_refused;
  logic          load_wait;

  logic          readback_req;
  logic          readback_ack;
  logic          readback_busy;
  logic          readback_ack_bus;
  logic          readback_ack_seen;
  logic          readback_acked;
  logic          readback_send;
  logic [31:0]   readback_data;
  logic [31:0]   readback_data_bus;

  // Settings written while the core is in reset go to the shadows without a
  // stall. The core loads all of them after its release.
  assign write_stall = ((commit_busy || load_wait) && !core_down) || !shadow_ready;

  // While LOAD_MASK is set, a COMMIT write waits for the core's answer, which
  // refuses a load while an earlier one is still waiting. hwdata is not used
  // here, since it comes too late in the cycle to reach hreadyout.
  assign commit_load = sh_load_mask != 16'd0;

  always_comb begin
    case (state)
      ST_WRITE:  ready_now = !write_stall;
      ST_COMMIT: ready_now = !write_stall && !core_down && !commit_load;
      ST_IDLE,
      ST_DONE,
      ST_ERROR2: ready_now = 1'b1;
      default:   ready_now = 1'b0;
    endcase
  end

  assign hreadyout     = ready_now;
  assign hresp         = state == ST_ERROR || state == ST_ERROR2;
  assign shadow_take   = state == ST_WRITE && !write_stall;
  assign commit_take   = state == ST_COMMIT && !write_stall && hwdata[1:0] != 2'b00 && !core_down;
  assign readback_send = state == ST_CORE && !core_down && !readback_busy && shadow_ready;

  // Antenna and register of a shadow access
  logic [3:0]    access_antenna;
  logic [1:0]    access_select;

  assign access_antenna = in_delay ? word[4:1] : word[3:0];

  always_comb begin
    if (in_weight) begin
      access_select = SEL_WEIGHT;
    end else if (word[0]) begin
      access_select = SEL_RATE;
    end else begin
      access_select = SEL_DELAY;
    end
  end

  // The antenna and register of a shadow access reach the units straight from
  // flops in the data phase.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state          <= ST_IDLE;
      data_word      <= 10'd0;
      data_write     <= 1'b0;
      shadow_antenna <= 4'd0;
      shadow_select  <= SEL_DELAY;
    end else begin
      if (ready_now) begin
        state <= state_next;
        if (transfer) begin
          data_word      <= word;
          data_write     <= hwrite;
          shadow_antenna <= access_antenna;
          shadow_select  <= access_select;
        end
      end else if (state == ST_ERROR) begin
        state <= ST_ERROR2;
      end else if (state == ST_READ) begin
        state <= ST_JOIN;
      end else if (state == ST_JOIN) begin
        state <= ST_IDLE;
      end else if (state == ST_SLIP) begin
        if (smp_down) begin
          state <= ST_ERROR;
        end else if (!hwdata[0] || (slip_req && slip_ack_bus)) begin
          state <= ST_DONE;
        end
      end else if (state == ST_COMMIT) begin
        if (write_stall) begin
          state <= ST_COMMIT;
        end else if (core_down) begin
          state <= ST_ERROR;
        end else if (commit_take) begin
          state <= ST_LOAD;
        end else begin
          state <= ST_DONE;
        end
      end else if ((state == ST_CORE || state == ST_LOAD) && core_down) begin
        state <= ST_ERROR;
      end else if (state == ST_LOAD && commit_acked) begin
        state <= commit_refused ? ST_ERROR : ST_DONE;
      end else if (state == ST_CORE && readback_acked) begin
        state <= ST_DONE;
      end
    end
  end

  // ==========================================================================
  // Beat slip
  // ==========================================================================

  // The slip is armed by the clk_smp logic itself, which answers a request
  // level with an acknowledge level, so that a reset of the core cannot meet
  // it. While the clk_smp logic is in reset the write gets ERROR.
  logic          slip_ack_bus;

  acr_sync #(.WIDTH(1), .STAGES(2)) u_slip_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (slip_ack),
    .q     (slip_ack_bus)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      slip_req <= 1'b0;
    end else if (state != ST_SLIP || smp_down || !hwdata[0]) begin
      slip_req <= 1'b0;
    end else if (slip_req && slip_ack_bus) begin
      slip_req <= 1'b0;
    end else if (!slip_ack_bus) begin
      slip_req <= 1'b1;
    end
  end

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  // DELAY, RATE and WEIGHT are held in the lanes and the solver, which take
  // this write bus in the cycle of the write.
  assign shadow_write = shadow_take && (data_word[9:5] == 5'b00010 || data_word[9:4] == 6'b000110);
  assign shadow_data  = hwdata;

  always_ff @(posedge hclk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      sh_control     <= 3'd0;
      sh_int_len     <= 12'd16;
      sh_requant     <= 4'd0;
      sh_trim_shift  <= 3'd1;
      sh_slope_inv   <= 16'h0800;
      sh_kp          <= 4'd0;
      sh_ki          <= 4'd0;
      sh_f0          <= 32'd0;
      sh_load_mask   <= 16'd0;
      sh_load_epoch  <= 16'd0;
      sh_weight_mask <= 16'd0;
    end else if (shadow_take && data_word[9:4] == 6'd0) begin
      case (data_word[3:0])
        REG_CONTROL:     sh_control     <= hwdata[2:0];
        REG_INT_LEN:     sh_int_len     <= hwdata[11:0];
        REG_REQUANT:     sh_requant     <= hwdata[3:0];
        REG_TRIM: begin
          sh_trim_shift <= hwdata[2:0];
          sh_slope_inv  <= hwdata[31:16];
        end
        REG_LOOP: begin
          sh_kp <= hwdata[3:0];
          sh_ki <= hwdata[11:8];
        end
        REG_LOOP_F0:     sh_f0          <= hwdata;
        REG_LOAD_MASK:   sh_load_mask   <= hwdata[15:0];
        REG_LOAD_EPOCH:  sh_load_epoch  <= hwdata[15:0];
        REG_WEIGHT_MASK: sh_weight_mask <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Commit, bus side
  // ==========================================================================

  acr_sync #(.WIDTH(1), .STAGES(4)) u_commit_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (commit_ack),
    .q     (commit_ack_bus)
  );

  assign commit_acked = commit_ack_bus != commit_ack_seen;

  // A load is due after either reset, and it goes out as a commit marked
  // initial. The core takes it as its initial load, or only acknowledges it
  // when it has already loaded.
  logic          commit_start;
  logic          initial_start;

  assign commit_start  = !core_down && shadow_ready && !commit_busy && (load_wait || commit_take);
  assign initial_start = load_wait;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      commit_req      <= 1'b0;
      commit_busy     <= 1'b0;
      commit_ack_seen <= 1'b0;
      load_wait       <= 1'b1;
    end else if (core_down || !shadow_ready) begin
      commit_busy     <= 1'b0;
      commit_ack_seen <= commit_ack_bus;
      if (core_down) begin
        load_wait <= 1'b1;
      end
    end else if (commit_busy) begin
      if (commit_acked) begin
        commit_busy     <= 1'b0;
        commit_ack_seen <= commit_ack_bus;
        if (commit_initial) begin
          load_wait <= 1'b0;
        end
      end
    end else if (commit_start) begin
      commit_req  <= !commit_req;
      commit_busy <= 1'b1;
    end
  end

  // The flags travel with the shadows, so hresetn clears them as late
  always_ff @(posedge hclk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      commit_initial <= 1'b0;
      commit_clear   <= 1'b0;
      commit_apply   <= 1'b0;
    end else if (commit_start) begin
      commit_initial <= initial_start;
      commit_clear   <= !initial_start && hwdata[1];
      commit_apply   <= initial_start || hwdata[0];
    end
  end

  // ==========================================================================
  // Readback, bus side
  // ==========================================================================

  acr_sync #(.WIDTH(1), .STAGES(4)) u_readback_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (readback_ack),
    .q     (readback_ack_bus)
  );

  assign readback_acked = readback_busy && readback_ack_bus != readback_ack_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      readback_req      <= 1'b0;
      readback_busy     <= 1'b0;
      readback_ack_seen <= 1'b0;
    end else if (core_down || !shadow_ready) begin
      readback_busy     <= 1'b0;
      readback_ack_seen <= readback_ack_bus;
    end else if (readback_acked) begin
      readback_busy     <= 1'b0;
      readback_ack_seen <= readback_ack_bus;
    end else if (readback_send) begin
      readback_req  <= !readback_req;
      readback_busy <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (readback_acked) begin
      readback_data_bus <= readback_data;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A local register is picked in the address phase and a shadow word in the
  // second wait state. Both reach hrdata from registers, so that the ready
  // cycle has only an AND-OR in front of the port.
  logic               read_local;
  logic [15:0]        low_hot;
  logic [15:0]        read_low;
  logic               read_unit;
  logic               read_done;

  assign read_local = ready_now && transfer && !hwrite && !bad && !is_core;

  // A shadow read is taken by its unit one cycle after its address phase,
  // from the registered antenna and register, to keep the haddr decode out of
  // the path across the die. The joined word crosses the die in the second
  // wait state and is registered here, since the port's output budget leaves
  // no room for the joins in the ready cycle.
  assign read_take = state == ST_READ;

  always_comb begin
    low_hot = 16'd0;
    low_hot[word[3:0]] = 1'b1;
  end

  // A DELAY or RATE word comes from lane a[2:1], a WEIGHT word from the
  // solver. Every other unit returns zero for that read, and the words
  // arrive joined in shadow_word.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_low  <= 16'd0;
      read_unit <= 1'b0;
    end else begin
      read_low  <= {16{read_local && in_low}} & low_hot;
      read_unit <= state == ST_JOIN;
    end
  end

  assign read_done = state == ST_DONE;

  // Until the delayed clear has reached the shadows, reads return the reset
  // values in their place. A unit's word is judged when it is registered
  // here, since a word that the unit took in the last cycle before its clear
  // arrives after clear_pending has fallen.
  logic [31:0]        unit_reset;
  logic [31:0]        unit_data;

  always_comb begin
    case (shadow_select)
      SEL_DELAY:  unit_reset = 32'h0800_0000;
      SEL_WEIGHT: unit_reset = 32'h0000_0400;
      default:    unit_reset = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (state == ST_JOIN) begin
      unit_data <= clear_pending ? unit_reset : shadow_word;
    end
  end

  logic [31:0]        low_word [16];
  logic [31:0]        unit_word;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      low_word[r] = 32'd0;
    end
    low_word[REG_ID]          = ID_VALUE;
    low_word[REG_COMMIT]      = {30'd0, core_down, commit_busy || load_wait};
    low_word[REG_INT_LEN]     = 32'd16;
    low_word[REG_TRIM]        = {16'h0800, 13'd0, 3'd1};
    if (!clear_pending) begin
      low_word[REG_CONTROL]     = {29'd0, sh_control};
      low_word[REG_INT_LEN]     = {20'd0, sh_int_len};
      low_word[REG_REQUANT]     = {28'd0, sh_requant};
      low_word[REG_TRIM]        = {sh_slope_inv, 13'd0, sh_trim_shift};
      low_word[REG_LOOP]        = {20'd0, sh_ki, 4'd0, sh_kp};
      low_word[REG_LOOP_F0]     = sh_f0;
      low_word[REG_LOAD_MASK]   = {16'd0, sh_load_mask};
      low_word[REG_LOAD_EPOCH]  = {16'd0, sh_load_epoch};
      low_word[REG_WEIGHT_MASK] = {16'd0, sh_weight_mask};
    end

    unit_word = {32{read_unit}} & unit_data;

    hrdata = ({32{read_done}} & readback_data_bus) | unit_word;
    for (int r = 0; r < 16; r++) begin
      hrdata |= {32{read_low[r]}} & low_word[r];
    end
  end

  // ==========================================================================
  // Commit, core side
  // ==========================================================================

  logic          commit_req_core;
  logic          commit_req_seen;
  logic          commit_new;
  logic          load_held;

  acr_sync #(.WIDTH(1), .STAGES(4)) u_commit_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (commit_req),
    .q     (commit_req_core)
  );

  assign commit_new = commit_req_core != commit_req_seen;
  assign load_held  = sh_load_mask != 16'd0 && load_busy;

  // While hresetn holds the shadows at their reset values, a core that has
  // not loaded yet takes them as they are, once the delayed clear of the
  // shadows has surely passed. The bus side stalls shadow writes after its
  // own release until its initial commit is acknowledged.
  logic [3:0]    bus_down_time;
  logic          bus_down_long;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_down_time <= 4'd0;
    end else if (!bus_down) begin
      bus_down_time <= 4'd0;
    end else if (!bus_down_long) begin
      bus_down_time <= bus_down_time + 4'd1;
    end
  end

  assign bus_down_long = bus_down_time == 4'd15;

  // A commit that loads delays while an earlier load waits is refused whole,
  // and the bus side answers its COMMIT write with ERROR
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_req_seen  <= 1'b0;
      commit_ack       <= 1'b0;
      commit_refused   <= 1'b0;
      core_ready       <= 1'b0;
      cfg_commit       <= 1'b0;
      cfg_initial      <= 1'b0;
      cfg_clear_status <= 1'b0;
    end else begin
      cfg_commit       <= 1'b0;
      cfg_initial      <= 1'b0;
      cfg_clear_status <= 1'b0;
      if (!core_settled || bus_down) begin
        commit_req_seen <= commit_req_core;
        if (core_settled && !core_ready && bus_down_long) begin
          core_ready  <= 1'b1;
          cfg_commit  <= 1'b1;
          cfg_initial <= 1'b1;
        end
      end else if (commit_new) begin
        commit_req_seen <= commit_req_core;
        commit_ack      <= !commit_ack;
        commit_refused  <= core_ready && !commit_initial && commit_apply && load_held;
        if (!core_ready) begin
          core_ready  <= 1'b1;
          cfg_commit  <= 1'b1;
          cfg_initial <= 1'b1;
        end else if (!commit_initial && !(commit_apply && load_held)) begin
          cfg_commit       <= commit_apply;
          cfg_clear_status <= commit_clear;
        end
      end
    end
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  logic [3:0]    sticky;
  logic [3:0]    sticky_set;

  assign sticky_set = {solver_late, |load_late, requant_clip, |interp_clip};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky <= 4'd0;
    end else if (cfg_clear_status) begin
      sticky <= sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // ==========================================================================
  // Readback, core side
  // ==========================================================================

  logic               readback_req_core;
  logic               readback_req_seen;
  logic               readback_new;
  logic               readback_active;
  logic               readback_bank_wait;
  logic               readback_wait;
  logic               readback_abort;
  logic               readback_is_bank;
  logic [2:0]         readback_low;
  logic [31:0]        readback_select;

  acr_sync #(.WIDTH(1), .STAGES(4)) u_readback_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (readback_req),
    .q     (readback_req_core)
  );

  assign readback_new = readback_req_core != readback_req_seen;

  // A request that hresetn overtakes is finished quietly, so that no stray
  // acknowledge reaches a later request.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readback_req_seen  <= 1'b0;
      readback_ack       <= 1'b0;
      readback_active    <= 1'b0;
      readback_bank_wait <= 1'b0;
      readback_wait      <= 1'b0;
      readback_abort     <= 1'b0;
      readback_is_bank   <= 1'b0;
      readback_index     <= 7'd0;
      readback_low       <= 3'd0;
      readback_lane      <= '0;
      readback_weight    <= 1'b0;
      bank_rd_req        <= 1'b0;
    end else begin
      bank_rd_req <= 1'b0;

      if (!core_settled || bus_down) begin
        readback_req_seen <= readback_req_core;
      end else if (readback_new && !readback_active) begin
        readback_req_seen <= readback_req_core;
        readback_active   <= 1'b1;
        readback_wait     <= 1'b1;
        readback_abort    <= 1'b0;
        readback_is_bank  <= data_word[9:7] == 3'b100;
        readback_index    <= data_word[6:0];
        readback_low[0]   <= data_word[9:4] == 6'd0 && data_word[3:0] == REG_STATUS;
        readback_low[1]   <= data_word[9:4] == 6'd0 && data_word[3:0] == REG_BEAT;
        readback_low[2]   <= data_word[9:4] == 6'd0 && data_word[3:0] == REG_FRAME;
        readback_weight   <= data_word[9:4] == 6'b001001;
        for (int L = 0; L < N_LANES; L++) begin
          readback_lane[L] <= (data_word[9:4] == 6'b001000 || data_word[9:4] == 6'b001010) && data_word[2:1] == 2'(L);
        end
      end

      if (readback_active && bus_down) begin
        readback_abort <= 1'b1;
      end

      if (readback_active && !readback_bank_wait) begin
        if (readback_is_bank) begin
          bank_rd_req        <= 1'b1;
          readback_bank_wait <= 1'b1;
        end else if (readback_wait) begin
          readback_wait <= 1'b0;
        end else begin
          readback_active <= 1'b0;
          readback_ack    <= readback_ack ^ !(readback_abort || bus_down);
        end
      end

      if (readback_bank_wait && bank_rd_ack) begin
        readback_bank_wait <= 1'b0;
        readback_active    <= 1'b0;
        readback_ack       <= readback_ack ^ !(readback_abort || bus_down);
      end
    end
  end

  // readback_index selects DELAY_NOW or TRIM_NOW in every lane and WEIGHT_NOW
  // in the solver. The unit that readback_lane or readback_weight names
  // registers its word and the others register zero, so that the words
  // arrive joined in readback_word. readback_data takes it one cycle later
  // (readback_wait), so that the select and the returning word each have a
  // cycle to cross the band.
  always_comb begin
    readback_select  = {32{readback_low[0]}} & {int_count, 11'd0, load_busy, sticky};
    readback_select |= {32{readback_low[1]}} & {beat_count, 15'd0, beat_parity};
    readback_select |= {32{readback_low[2]}} & {16'd0, frame_index};
    readback_select |= {32{readback_weight || |readback_lane}} & readback_word;
  end

  always_ff @(posedge clk_core) begin
    if (readback_bank_wait && bank_rd_ack) begin
      readback_data <= bank_rd_data;
    end else if (readback_active && !readback_bank_wait && !readback_is_bank && !readback_wait) begin
      readback_data <= readback_select;
    end
  end

endmodule
