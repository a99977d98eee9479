// ============================================================================
// acr_carrier_loop.sv : derotator, PI loop filter and NCO
// ============================================================================

module acr_carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sum_valid,
  input  logic signed [16:0] sum_i,
  input  logic signed [16:0] sum_q,
  input  logic               cfg_commit,
  input  logic [2:0]         sh_control,
  input  logic [3:0]         sh_kp,
  input  logic [3:0]         sh_ki,
  input  logic [31:0]        sh_f0,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic        loop_enable;
  logic [3:0]  gain_p;
  logic [3:0]  gain_i;
  logic [31:0] base_frequency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable    <= 1'b0;
      gain_p         <= '0;
      gain_i         <= '0;
      base_frequency <= '0;
    end else if (cfg_commit) begin
      loop_enable    <= sh_control[2];
      gain_p         <= sh_kp;
      gain_i         <= sh_ki;
      base_frequency <= sh_f0;
    end
  end

  // ==========================================================================
  // NCO phase and sine lookup
  // ==========================================================================

  logic [31:0] phase;
  logic [31:0] frequency;
  logic        loaded;
  logic [10:0] quarter_sine;
  logic [10:0] quarter_cosine;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic [17:0] sine_digits;
  logic [17:0] cosine_digits;
  logic        term_valid;
  logic [31:0] frequency_next;

  // The phase steps to phi(k + 1) as sample k arrives. Sine and cosine follow
  // a cycle later, after both parts of sample k have used the old ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sum_valid) begin
      phase <= phase + frequency;
    end
  end

  acr_sine_table u_table (
    .index  (phase[29:24]),
    .sine   (quarter_sine),
    .cosine (quarter_cosine)
  );

  // Quadrant rules
  always_comb begin
    case (phase[31:30])
      2'd0: begin
        sine_magnitude   = quarter_sine;
        cosine_magnitude = quarter_cosine;
        sine_negative    = 1'b0;
        cosine_negative  = 1'b0;
      end
      2'd1: begin
        sine_magnitude   = quarter_cosine;
        cosine_magnitude = quarter_sine;
        sine_negative    = 1'b0;
        cosine_negative  = 1'b1;
      end
      2'd2: begin
        sine_magnitude   = quarter_sine;
        cosine_magnitude = quarter_cosine;
        sine_negative    = 1'b1;
        cosine_negative  = 1'b1;
      end
      default: begin
        sine_magnitude   = quarter_cosine;
        cosine_magnitude = quarter_sine;
        sine_negative    = 1'b1;
        cosine_negative  = 1'b0;
      end
    endcase
  end

  // Radix-4 Booth digits {negative, two, one} of +-magnitude
  function automatic logic [17:0] booth_digits(input logic [10:0] magnitude, input logic negative);
    logic [12:0] bits;
    logic [2:0]  group;
    bits = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 6; k++) begin
      group = bits[2*k +: 3];
      case (group)
        3'b001:  booth_digits[3*k +: 3] = {negative, 2'b01};
        3'b010:  booth_digits[3*k +: 3] = {negative, 2'b01};
        3'b011:  booth_digits[3*k +: 3] = {negative, 2'b10};
        3'b100:  booth_digits[3*k +: 3] = {~negative, 2'b10};
        3'b101:  booth_digits[3*k +: 3] = {~negative, 2'b01};
        3'b110:  booth_digits[3*k +: 3] = {~negative, 2'b01};
        default: booth_digits[3*k +: 3] = 3'b000;
      endcase
    end
  endfunction

  // Sine and cosine digits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_digits   <= '0;
      cosine_digits <= '0;
    end else begin
      sine_digits   <= booth_digits(sine_magnitude, sine_negative);
      cosine_digits <= booth_digits(cosine_magnitude, cosine_negative);
    end
  end

  // ==========================================================================
  // Derotation
  // ==========================================================================

  // Sums are taken modulo 2^30, which holds any result. Each Booth row keeps
  // 18 bits with its sign bit inverted, and the last row carries the constant
  // -2^(2k + 17) of every row and the +1 of every negative row.
  localparam logic [29:0] SIGN_CONSTANT = 30'h2aac0000;

  // Booth row at a bit offset
  function automatic logic [29:0] booth_row(input logic signed [16:0] value, input logic [2:0] digit, input int offset);
    logic [17:0] multiple;
    if (digit[1]) begin
      multiple = {value, 1'b0};
    end else if (digit[0]) begin
      multiple = 18'(value);
    end else begin
      multiple = '0;
    end
    if (digit[2]) begin
      multiple = ~multiple;
    end
    return 30'({~multiple[17], multiple[16:0]}) << offset;
  endfunction

  // Carries of three rows, moved up one bit
  function automatic logic [29:0] carry_of(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Dot product in carry-save form
  function automatic logic [59:0] dot_product(input logic signed [16:0] a,
                                              input logic [17:0]        digits_a,
                                              input logic signed [16:0] b,
                                              input logic [17:0]        digits_b);
    logic [29:0] rows   [13];
    logic [29:0] level1 [9];
    logic [29:0] level2 [6];
    logic [29:0] level3 [4];
    logic [29:0] level4 [3];
    logic [29:0] level5 [2];

    // Partial products
    rows[12] = SIGN_CONSTANT;
    for (int k = 0; k < 6; k++) begin
      rows[k]     = booth_row(a, digits_a[3*k +: 3], 2 * k);
      rows[k + 6] = booth_row(b, digits_b[3*k +: 3], 2 * k);
      // Both +1 corrections at 2k fit in bits 2k and 2k + 1
      rows[12][2*k]     = digits_a[3*k + 2] ^ digits_b[3*k + 2];
      rows[12][2*k + 1] = digits_a[3*k + 2] & digits_b[3*k + 2];
    end

    // Carry-save tree, 13 rows to 2
    for (int g = 0; g < 4; g++) begin
      level1[2*g]     = rows[3*g] ^ rows[3*g + 1] ^ rows[3*g + 2];
      level1[2*g + 1] = carry_of(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g]     = level1[3*g] ^ level1[3*g + 1] ^ level1[3*g + 2];
      level2[2*g + 1] = carry_of(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g]     = level2[3*g] ^ level2[3*g + 1] ^ level2[3*g + 2];
      level3[2*g + 1] = carry_of(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry_of(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carry_of(level4[0], level4[1], level4[2]);
    return {level5[1], level5[0]};
  endfunction

  logic               quadrature_step;
  logic               in_phase_step;
  logic signed [16:0] held_i;
  logic signed [16:0] held_q;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [17:0]        digits_b;
  logic [29:0]        partial_sum;
  logic [29:0]        partial_carry;
  logic signed [29:0] rotated;
  logic signed [18:0] scaled;
  logic signed [15:0] derotated;

  // One tree serves both parts. zQ = SQ c - SI s goes first, in the cycle of
  // the sum, to keep the loop delay, and zI = SI c + SQ s follows a cycle later.
  assign operand_a = sum_valid ? sum_q : held_i;
  assign operand_b = sum_valid ? sum_i : held_q;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      digits_b[3*k +: 3] = sine_digits[3*k +: 3] ^ {sum_valid, 2'b00};
    end
  end

  // Derotation steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrature_step <= 1'b0;
      in_phase_step   <= 1'b0;
    end else begin
      quadrature_step <= sum_valid;
      in_phase_step   <= quadrature_step;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      held_i <= sum_i;
      held_q <= sum_q;
    end
    if (sum_valid || quadrature_step) begin
      {partial_carry, partial_sum} <= dot_product(operand_a, cosine_digits, operand_b, digits_b);
    end
  end

  assign rotated = partial_sum + partial_carry;
  assign scaled  = rotated[29:11];

  // sat_16
  always_comb begin
    if (scaled > 19'sd32767) begin
      derotated = 16'sh7fff;
    end else if (scaled < -19'sd32768) begin
      derotated = 16'sh8000;
    end else begin
      derotated = scaled[15:0];
    end
  end

  // Derotated sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= in_phase_step;
      if (quadrature_step) begin
        out_q <= derotated;
      end
      if (in_phase_step) begin
        out_i <= derotated;
      end
    end
  end

  // ==========================================================================
  // Phase detector and loop filter
  // ==========================================================================

  logic signed [31:0] detector;
  logic [31:0]        integral;
  logic [31:0]        direct;

  // zQ >>> 4 of a 16-bit zQ always fits 12 bits, so sat_12 needs no logic.
  assign detector = 32'($signed(out_q[15:4]));

  // PI filter. F0 joins the proportional term here, so that every setting of
  // one update is read in the same cycle and a commit cannot fall between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral   <= '0;
      direct     <= '0;
      term_valid <= 1'b0;
    end else begin
      term_valid <= in_phase_step;
      if (in_phase_step) begin
        integral <= loop_enable ? integral + (detector <<< gain_i) : 32'd0;
        direct   <= loop_enable ? base_frequency + (detector <<< gain_p) : base_frequency;
      end
    end
  end

  assign frequency_next = integral + direct;

  // The first commit after reset is the initial load, whose F0 gives phi(1).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      loaded    <= 1'b0;
    end else begin
      loaded <= loaded | cfg_commit;
      if (term_valid) begin
        frequency <= frequency_next;
      end else if (cfg_commit && !loaded) begin
        frequency <= sh_f0;
      end
    end
  end

endmodule
