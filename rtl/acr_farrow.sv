// ============================================================================
// acr_farrow.sv : cubic Farrow interpolator
// ============================================================================

module acr_farrow (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tap_valid,
  input  logic [1:0]  tap_k,
  input  logic [9:0]  tap_mu,
  input  logic [15:0] tap_za,
  input  logic [15:0] tap_zb,
  input  logic [15:0] tap_zc,
  input  logic [15:0] tap_zd,

  output logic        y_valid,
  output logic [1:0]  y_k,
  output logic [7:0]  y_i,
  output logic [7:0]  y_q,
  output logic        interp_clip
);

  // ==========================================================================
  // Valid and antenna
  // ==========================================================================

  logic [4:1] stage_valid;
  logic [1:0] stage_k [4:1];
  logic [1:0] clip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      y_valid     <= 1'b0;
      interp_clip <= 1'b0;
      for (int s = 1; s <= 4; s++) begin
        stage_k[s] <= '0;
      end
      y_k <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], tap_valid};
      stage_k[1]  <= tap_k;
      for (int s = 2; s <= 4; s++) begin
        stage_k[s] <= stage_k[s-1];
      end
      y_valid     <= stage_valid[4];
      y_k         <= stage_k[4];
      interp_clip <= stage_valid[4] && (clip[0] || clip[1]);
    end
  end

  // ==========================================================================
  // Datapath, I and Q alike
  // ==========================================================================

  logic [9:0] mu_1;
  logic [9:0] mu_2;
  logic [9:0] mu_3;
  logic [7:0] y [2];

  always_ff @(posedge clk) begin
    mu_1 <= tap_mu;
    mu_2 <= mu_1;
    mu_3 <= mu_2;
  end

  for (genvar c = 0; c < 2; c++) begin : g_part

    logic signed [12:0] za;
    logic signed [12:0] zb;
    logic signed [12:0] zc;
    logic signed [12:0] zd;

    assign za = 13'(signed'(tap_za[8*c +: 8]));
    assign zb = 13'(signed'(tap_zb[8*c +: 8]));
    assign zc = 13'(signed'(tap_zc[8*c +: 8]));
    assign zd = 13'(signed'(tap_zd[8*c +: 8]));

    // Differences
    logic signed [10:0] d3_1;
    logic signed [11:0] d2_1;
    logic signed [11:0] d1_1;
    logic signed [7:0]  zb_1;

    always_ff @(posedge clk) begin
      d3_1 <= 11'(zd - za + 13'sd3 * (zb - zc));
      d2_1 <= 12'(13'sd3 * (za + zc) - 13'sd6 * zb);
      d1_1 <= 12'(13'sd6 * zc - 13'sd2 * za - 13'sd3 * zb - zd);
      zb_1 <= zb[7:0];
    end

    // Horner steps, one multiply a stage. Adding d << 10 before the shift
    // equals adding d after it, because the shift is a floor.
    logic signed [10:0] mu_s1;
    logic signed [10:0] mu_s2;
    logic signed [10:0] mu_s3;
    logic signed [12:0] h2;
    logic signed [12:0] h1;
    logic signed [12:0] h0;
    logic signed [12:0] h2_2;
    logic signed [11:0] d1_2;
    logic signed [7:0]  zb_2;
    logic signed [12:0] h1_3;
    logic signed [7:0]  zb_3;
    logic signed [12:0] h0_4;
    logic signed [7:0]  zb_4;

    assign mu_s1 = signed'({1'b0, mu_1});
    assign mu_s2 = signed'({1'b0, mu_2});
    assign mu_s3 = signed'({1'b0, mu_3});
    assign h2 = 13'((23'(mu_s1 * d3_1) + (23'(d2_1) <<< 10)) >>> 10);
    assign h1 = 13'((23'(mu_s2 * h2_2) + (23'(d1_2) <<< 10)) >>> 10);
    assign h0 = 13'(23'(mu_s3 * h1_3) >>> 10);

    always_ff @(posedge clk) begin
      h2_2 <= h2;
      d1_2 <= d1_1;
      zb_2 <= zb_1;
      h1_3 <= h1;
      zb_3 <= zb_2;
      h0_4 <= h0;
      zb_4 <= zb_3;
    end

    // The two rounding shifts of 64 zB + 683 h0 merge into one, because
    // both are floors
    logic signed [11:0] y_wide;

    assign y_wide = 12'((24'sd683 * 24'(h0_4) + (24'(zb_4) <<< 12) + 24'sd2048) >>> 12);

    always_ff @(posedge clk) begin
      if (y_wide > 12'sd127) begin
        y[c] <= 8'h7F;
      end else if (y_wide < -12'sd128) begin
        y[c] <= 8'h80;
      end else begin
        y[c] <= y_wide[7:0];
      end
    end

    assign clip[c] = y_wide > 12'sd127 || y_wide < -12'sd128;

  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
