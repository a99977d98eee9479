// ============================================================================
// acr_lane_shadow.sv : delay and rate shadow registers of one lane
// ============================================================================

module acr_lane_shadow #(
  parameter int LANE = 0
) (
  input  logic            hclk,
  input  logic            rst_n,

  input  logic            shadow_write,
  input  logic [3:0]      shadow_antenna,
  input  logic [1:0]      shadow_select,
  input  logic [31:0]     shadow_data,
  input  logic            read_take,
  input  logic [31:0]     shadow_east,
  output logic [31:0]     shadow_word,

  output logic [4*32-1:0] sh_delay,
  output logic [4*26-1:0] sh_rate
);

  localparam logic [31:0] DELAY_RESET = 32'h0800_0000;
  localparam logic [1:0]  SEL_DELAY   = 2'd0;
  localparam logic [1:0]  SEL_RATE    = 2'd1;
  localparam logic [1:0]  SEL_WEIGHT  = 2'd2;

  // Antenna a sits in lane a[2:1] as local antenna {a[3], a[0]}
  logic        lane_hit;
  logic [1:0]  local_k;

  assign lane_hit = shadow_antenna[2:1] == 2'(LANE);
  assign local_k  = {shadow_antenna[3], shadow_antenna[0]};

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_antenna
    always_ff @(posedge hclk or negedge rst_n) begin
      if (!rst_n) begin
        sh_delay[32*k +: 32] <= DELAY_RESET;
      end else if (shadow_write && lane_hit && local_k == 2'(k) && shadow_select == SEL_DELAY) begin
        sh_delay[32*k +: 32] <= shadow_data;
      end
    end

    always_ff @(posedge hclk or negedge rst_n) begin
      if (!rst_n) begin
        sh_rate[26*k +: 26] <= 26'd0;
      end else if (shadow_write && lane_hit && local_k == 2'(k) && shadow_select == SEL_RATE) begin
        sh_rate[26*k +: 26] <= shadow_data[25:0];
      end
    end
  end

  // ==========================================================================
  // Read word
  // ==========================================================================

  // A read is taken one cycle after its address phase, from the registered
  // antenna and register of the write bus. No write can be in its data phase
  // then, so the stored word is always the current one.
  logic        read_hit;
  logic [31:0] stored_word;
  logic [31:0] read_own;

  assign read_hit = lane_hit && shadow_select != SEL_WEIGHT;

  // RATE reads back sign-extended
  always_comb begin
    if (shadow_select == SEL_RATE) begin
      stored_word = {{6{sh_rate[26*local_k + 25]}}, sh_rate[26*local_k +: 26]};
    end else begin
      stored_word = sh_delay[32*local_k +: 32];
    end
  end

  // Every unit clears its word on a read that is not its own, so that the
  // words of all units can be joined by OR on their way west.
  always_ff @(posedge hclk) begin
    if (read_take) begin
      read_own <= read_hit ? stored_word : 32'd0;
    end
  end

  assign shadow_word = read_own | shadow_east;

endmodule
