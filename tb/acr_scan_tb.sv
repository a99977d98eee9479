// ============================================================================
// acr_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module acr_scan_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam int  LEAD_BITS    = 4;
  localparam int  EXTRA_BITS   = 64;
  localparam int  MAX_CYCLES   = 16384;
  localparam real SCAN_PERIOD  = 50.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         scan_clk;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         hresetn;

  logic [127:0] s_axis_smp_tdata;
  logic         s_axis_smp_tvalid;
  wire  [31:0]  m_axis_cmb_tdata;
  wire          m_axis_cmb_tvalid;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // The chip's test multiplexers put one scan clock on all three clock pins
  acr dut (
    .clk_core          (scan_clk),
    .clk_smp           (scan_clk),
    .hclk              (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_smp_n         (rst_smp_n),
    .hresetn           (hresetn),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .m_axis_cmb_tdata  (m_axis_cmb_tdata),
    .m_axis_cmb_tvalid (m_axis_cmb_tvalid),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hready            (hready),
    .hwdata            (hwdata),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int chain_in      [CHAINS];
  int chain_out     [CHAINS];
  int chain_flops   [CHAINS];
  int chain_lockups [CHAINS];
  int longest;
  bit table_ok;

  function automatic int chain_setting(input int chain, input string field);
    int value;
    if (!$value$plusargs($sformatf("chain%0d_%s=%%d", chain, field), value)) begin
      $display("FAIL chain %0d: no +chain%0d_%s", chain, chain, field);
      table_ok = 1'b0;
      value    = -1;
    end
    return value;
  endfunction

  task automatic read_chain_table();
    bit [CHAINS-1:0] in_used;
    bit [CHAINS-1:0] out_used;
    table_ok = 1'b1;
    in_used  = '0;
    out_used = '0;
    longest  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_in[c]      = chain_setting(c, "in");
      chain_out[c]     = chain_setting(c, "out");
      chain_flops[c]   = chain_setting(c, "flops");
      chain_lockups[c] = chain_setting(c, "lockups");
      if (chain_in[c] < 0 || chain_in[c] >= CHAINS || chain_out[c] < 0 || chain_out[c] >= CHAINS) begin
        $display("FAIL chain %0d: port index out of range", c);
        table_ok = 1'b0;
      end else if (in_used[chain_in[c]] || out_used[chain_out[c]]) begin
        $display("FAIL chain %0d: scan_in[%0d] or scan_out[%0d] is used twice", c, chain_in[c], chain_out[c]);
        table_ok = 1'b0;
      end else begin
        in_used[chain_in[c]]   = 1'b1;
        out_used[chain_out[c]] = 1'b1;
      end
      if (chain_flops[c] < 1) begin
        $display("FAIL chain %0d: length %0d", c, chain_flops[c]);
        table_ok = 1'b0;
      end
      if (chain_flops[c] > longest) begin
        longest = chain_flops[c];
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain runs its own LFSR, so that two crossed chains differ too
  logic [30:0] lfsr [CHAINS];

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  bit   sent     [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // ==========================================================================
  // Shift
  // ==========================================================================

  int cycles;

  task automatic shift_all();
    cycles = LEAD_BITS + longest + EXTRA_BITS + longest;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h1234567 + 31'(c) * 31'h0bad1dea;
    end

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        if (t < LEAD_BITS) begin
          value = t >= 2;
        end else begin
          value   = lfsr[c][30];
          lfsr[c] = lfsr_next(lfsr[c]);
        end
        scan_in[chain_in[c]] = value;
        sent[c][t]           = value;
      end

      // Sample at the end of the low phase, where a lockup latch at the chain's
      // end is transparent
      #(SCAN_PERIOD / 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[chain_out[c]];
      end
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  function automatic int mismatches(input int c, input int delay, input bit invert, input int limit);
    int count;
    count = 0;
    for (int t = delay; t < cycles && count < limit; t++) begin
      if (observed[c][t] !== (sent[c][t - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_mismatch(input int c, input int delay);
    for (int t = delay; t < cycles; t++) begin
      if (observed[c][t] !== sent[c][t - delay]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Name the delay that the output does show, to tell a short or long chain
  // from a broken one
  function automatic string diagnosis(input int c);
    for (int delay = 1; delay <= cycles - EXTRA_BITS; delay++) begin
      if (mismatches(c, delay, 1'b0, 1) == 0) begin
        return $sformatf("the output is the input delayed by %0d", delay);
      end
      if (mismatches(c, delay, 1'b1, 1) == 0) begin
        return $sformatf("the output is the inverted input delayed by %0d", delay);
      end
    end
    return "the output follows no delay of the input";
  endfunction

  function automatic int unknowns(input int c, input int delay);
    int count;
    count = 0;
    for (int t = delay; t < cycles; t++) begin
      if ($isunknown(observed[c][t])) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed_chains;

  task automatic check_chain(input int c);
    int expected;
    int checked;
    int wrong;
    expected = chain_flops[c];
    checked  = cycles - expected;
    wrong    = mismatches(c, expected, 1'b0, cycles);
    if (wrong == 0) begin
      $display("PASS chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %0d lockups, %0d bits match",
               c, chain_in[c], chain_out[c], expected, chain_lockups[c], checked);
    end else begin
      failed_chains++;
      $display("FAIL chain %0d scan_in[%0d] to scan_out[%0d]: %0d of %0d bits differ from a delay of %0d (%0d unknown), first in cycle %0d, %s",
               c, chain_in[c], chain_out[c], wrong, checked, expected, unknowns(c, expected), first_mismatch(c, expected),
               diagnosis(c));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    scan_clk          = 1'b0;
    scan_en           = 1'b1;
    test_mode         = 1'b1;
    scan_in           = '0;
    rst_core_n        = 1'b1;
    rst_smp_n         = 1'b1;
    hresetn           = 1'b1;
    s_axis_smp_tdata  = '0;
    s_axis_smp_tvalid = 1'b0;
    hsel              = 1'b0;
    haddr             = '0;
    htrans            = 2'b00;
    hwrite            = 1'b0;
    hsize             = 3'd2;
    hready            = 1'b1;
    hwdata            = '0;

    read_chain_table();
    if (!table_ok) begin
      $display("SCAN SHIFT FAIL: chain table incomplete");
      $fatal(1);
    end
    if (LEAD_BITS + 2 * longest + EXTRA_BITS > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops needs more than %0d shift cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    shift_all();

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
