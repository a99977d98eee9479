// ============================================================================
// acr_accumulator.sv : double-banked long accumulators and bank reads
// ============================================================================

module acr_accumulator
  import acr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     hold_ready,
  input  logic                     hold_last,
  input  logic [N_LANES*24-1:0]    hold_data,
  output logic [2:0]               hold_sel,
  output logic                     hold_next,
  output logic                     hold_taken,

  input  logic                     sol_rd_req,
  input  logic [6:0]               sol_rd_index,
  output logic                     sol_rd_ack,
  output logic [31:0]              sol_rd_data,

  input  logic                     bank_rd_req,
  input  logic [6:0]               bank_rd_index,
  output logic                     bank_rd_ack,
  output logic [31:0]              bank_rd_data,

  output logic                     bank_ready,
  output logic                     ready_bank,
  output logic [15:0]              int_count
);

  typedef enum logic [1:0] {
    OP_NONE     = 2'd0,
    OP_DRAIN    = 2'd1,
    OP_SOLVER   = 2'd2,
    OP_READBACK = 2'd3
  } op_t;

  // ==========================================================================
  // Drain sequence
  // ==========================================================================

  logic                active_bank;
  logic                bank_fresh;
  logic                bank_valid;
  logic                draining;
  logic                issuing;
  logic                drain_bank;
  logic                drain_first;
  logic                drain_last;
  logic [1:0]          word_k;
  logic [1:0]          word_lane;
  logic [2:0]          word_w;
  logic                word_final;
  logic                word_next;
  logic [7:0]          drain_addr;
  logic                grant_drain;
  logic                drain_done;
  logic                hold_seen;

  // Words run antenna by antenna with w innermost, so that the carry of the
  // power's low word is still at hand for its high word.
  assign drain_addr = {drain_bank, word_k[1], word_lane, word_k[0], word_w};
  assign word_next  = word_lane == 2'(N_LANES - 1) && word_w == 3'd7;
  assign word_final = word_k == 2'd3 && word_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen   <= 1'b0;
      draining    <= 1'b0;
      issuing     <= 1'b0;
      drain_bank  <= 1'b0;
      drain_first <= 1'b0;
      drain_last  <= 1'b0;
      word_k      <= 2'd0;
      word_lane   <= 2'd0;
      word_w      <= 3'd0;
    end else begin
      // A drain starts on the rise of hold_ready, because the level may fall
      // a few cycles after hold_taken, past the end of this drain.
      hold_seen <= hold_ready;
      if (!draining && hold_ready && !hold_seen) begin
        draining    <= 1'b1;
        issuing     <= 1'b1;
        drain_bank  <= active_bank;
        drain_first <= bank_fresh;
        drain_last  <= hold_last;
      end else if (drain_done) begin
        draining <= 1'b0;
      end

      if (grant_drain) begin
        word_w <= word_w + 3'd1;
        if (word_w == 3'd7) begin
          if (word_lane == 2'(N_LANES - 1)) begin
            word_lane <= 2'd0;
            word_k    <= word_k + 2'd1;
          end else begin
            word_lane <= word_lane + 2'd1;
          end
        end
        if (word_final) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      bank_fresh  <= 1'b1;
      bank_valid  <= 1'b0;
      ready_bank  <= 1'b0;
      int_count   <= 16'd0;
      bank_ready  <= 1'b0;
    end else begin
      bank_ready <= drain_done && drain_last;
      if (drain_done) begin
        bank_fresh <= drain_last;
        if (drain_last) begin
          active_bank <= !drain_bank;
          ready_bank  <= drain_bank;
          bank_valid  <= 1'b1;
          int_count   <= int_count + 16'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic                sol_pending;
  logic [6:0]          sol_index;
  logic                bank_pending;
  logic [6:0]          bank_index;
  logic                grant_solver;
  logic                grant_readback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_pending  <= 1'b0;
      sol_index    <= 7'd0;
      bank_pending <= 1'b0;
      bank_index   <= 7'd0;
    end else begin
      if (sol_rd_req) begin
        sol_pending <= 1'b1;
        sol_index   <= sol_rd_index;
      end else if (grant_solver) begin
        sol_pending <= 1'b0;
      end

      if (bank_rd_req) begin
        bank_pending <= 1'b1;
        bank_index   <= bank_rd_index;
      end else if (grant_readback) begin
        bank_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port 0 schedule
  // ==========================================================================

  // A drain word is read in one slot and written back three slots later, and
  // that write always has its slot. When a drain read and a request compete
  // for a free slot they take turns, so that neither can starve the other.
  op_t                 op_issue;
  op_t                 op_macro;
  op_t                 op_data;
  logic [7:0]          addr_macro;
  logic [7:0]          addr_data;
  logic                final_issue;
  logic                next_issue;
  logic                final_macro;
  logic                final_data;
  logic                zero_issue;
  logic                zero_macro;
  logic                zero_data;
  logic                write_now;
  logic                request_want;
  logic                favour_drain;

  logic                sram_csb;
  logic                sram_web;
  logic [7:0]          sram_addr;
  logic [31:0]         sram_din;
  logic [31:0]         sram_dout;
  logic [31:0]         sum_word;

  assign write_now      = op_data == OP_DRAIN;
  assign request_want   = sol_pending || bank_pending;
  assign grant_drain    = !write_now && issuing && (!request_want || favour_drain);
  assign grant_solver   = !write_now && !grant_drain && sol_pending;
  assign grant_readback = !write_now && !grant_drain && !sol_pending && bank_pending;
  assign drain_done     = write_now && final_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_drain <= 1'b0;
    end else if (grant_drain && request_want) begin
      favour_drain <= 1'b0;
    end else if ((grant_solver || grant_readback) && issuing) begin
      favour_drain <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_csb    <= 1'b1;
      sram_web    <= 1'b1;
      op_issue    <= OP_NONE;
      op_macro    <= OP_NONE;
      op_data     <= OP_NONE;
      final_issue <= 1'b0;
      next_issue  <= 1'b0;
      final_macro <= 1'b0;
      final_data  <= 1'b0;
    end else begin
      sram_csb <= !(write_now || grant_drain || grant_solver || grant_readback);
      sram_web <= !write_now;

      if (grant_drain) begin
        op_issue <= OP_DRAIN;
      end else if (grant_solver) begin
        op_issue <= OP_SOLVER;
      end else if (grant_readback) begin
        op_issue <= OP_READBACK;
      end else begin
        op_issue <= OP_NONE;
      end
      op_macro <= op_issue;
      op_data  <= op_macro;

      final_issue <= grant_drain && word_final;
      next_issue  <= grant_drain && word_next;
      final_macro <= final_issue;
      final_data  <= final_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      sram_addr <= addr_data;
    end else if (grant_drain) begin
      sram_addr <= drain_addr;
    end else if (grant_solver) begin
      sram_addr <= {ready_bank, sol_index};
    end else begin
      sram_addr <= {ready_bank, bank_index};
    end
    sram_din   <= sum_word;
    addr_macro <= sram_addr;
    addr_data  <= addr_macro;
    zero_issue <= !bank_valid;
    zero_macro <= zero_issue;
    zero_data  <= zero_macro;
  end

  // ==========================================================================
  // Accumulator SRAM
  // ==========================================================================

  logic [31:0]         read_word;

  acr_sram_256x32 u_sram (
    .clk   (clk),
    .csb   (sram_csb),
    .web   (sram_web),
    .wmask (4'hf),
    .addr  (sram_addr),
    .din   (sram_din),
    .dout  (sram_dout)
  );

  // Read data is valid only after the falling edge, so it goes straight into
  // this flop with nothing in front of it.
  always_ff @(posedge clk) begin
    read_word <= sram_dout;
  end

  // ==========================================================================
  // Holding set fetch
  // ==========================================================================

  // The lanes serve w of the antenna at the head of their holding chains,
  // the power for both 6 and 7, and move to the next antenna on hold_next.
  logic [23:0]         hold_word [N_LANES];

  always_ff @(posedge clk) begin
    hold_sel <= sram_addr[2:0];
    for (int lane = 0; lane < N_LANES; lane++) begin
      hold_word[lane] <= hold_data[24*lane +: 24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_next  <= 1'b0;
      hold_taken <= 1'b0;
    end else begin
      hold_next  <= next_issue;
      hold_taken <= final_issue;
    end
  end

  // ==========================================================================
  // Read-modify-write sum
  // ==========================================================================

  logic [23:0]         held;
  logic [2:0]          word_data;
  logic [31:0]         base;
  logic [31:0]         addend;
  logic                carry_in;
  logic                carry_out;
  logic                carry;

  assign held      = hold_word[addr_data[5:4]];
  assign word_data = addr_data[2:0];
  assign base      = drain_first ? 32'd0 : read_word;
  assign carry_in  = word_data == 3'd7 && carry;

  always_comb begin
    case (word_data)
      3'd6:    addend = {8'd0, held};
      3'd7:    addend = 32'd0;
      default: addend = {{8{held[23]}}, held};
    endcase
  end

  assign {carry_out, sum_word} = 33'(base) + 33'(addend) + 33'(carry_in);

  always_ff @(posedge clk) begin
    if (write_now && word_data == 3'd6) begin
      carry <= carry_out;
    end
  end

  // ==========================================================================
  // Read returns
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (op_data == OP_SOLVER) begin
      sol_rd_data <= read_word;
    end
    if (op_data == OP_READBACK) begin
      bank_rd_data <= zero_data ? 32'd0 : read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_rd_ack  <= 1'b0;
      bank_rd_ack <= 1'b0;
    end else begin
      sol_rd_ack  <= op_data == OP_SOLVER;
      bank_rd_ack <= op_data == OP_READBACK;
    end
  end

endmodule
