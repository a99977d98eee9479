// ============================================================================
// acr_xprop_tb.sv : four-state reset simulation of a netlist
// ============================================================================

`timescale 1ns/1ps

module acr_xprop_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD   = 13.333;
  localparam real HCLK_PERIOD   = 20.0;
  localparam real RESET_NS      = 200.0;
  localparam real RUN_NS        = 600.0;
  localparam int  WAIT_LIMIT    = 200;
  localparam int  POLL_LIMIT    = 20;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE    = 32'h41435231;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk_core;
  logic         clk_smp;
  logic         hclk;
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
  wire          hready;
  logic [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  // The block is the only slave on its bus
  assign hready = hreadyout;

  acr dut (
    .clk_core          (clk_core),
    .clk_smp           (clk_smp),
    .hclk              (hclk),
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
  // Clocks
  // ==========================================================================

  // clk_smp toggles in the process of clk_core, so their rising edges coincide
  initial begin
    clk_core = 1'b0;
    clk_smp  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_smp  = ~clk_smp;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Failure count
  // ==========================================================================

  int  failures;
  bit  checking;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // An output is reported when it turns unknown, and again at the end
  bit [10:0] unknown;

  task automatic note_output(input int index, input string name, input logic value);
    if ($isunknown(value) && !unknown[index]) begin
      fail($sformatf("%s is %b", name, value));
    end
    unknown[index] = $isunknown(value);
  endtask

  task automatic check_outputs();
    note_output(0, "m_axis_cmb_tvalid", m_axis_cmb_tvalid);
    note_output(1, "hreadyout", hreadyout);
    note_output(2, "hresp", hresp);
    for (int i = 0; i < 8; i++) begin
      note_output(3 + i, $sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  endtask

  always @(m_axis_cmb_tvalid or hreadyout or hresp or scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  // ==========================================================================
  // AHB-Lite read
  // ==========================================================================

  task automatic ahb_read(input logic [11:0] address, input string name, output logic [31:0] data,
                          output bit ok);
    int waits;

    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    waits  = 0;
    while (hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    data = hrdata;
    ok   = 1'b0;
    if (waits >= WAIT_LIMIT) begin
      fail($sformatf("read of %s at %03h gets no response in %0d cycles", name, address, WAIT_LIMIT));
    end else if (hresp !== 1'b0) begin
      fail($sformatf("read of %s at %03h answers hresp %b", name, address, hresp));
    end else if ($isunknown(data)) begin
      fail($sformatf("read of %s at %03h returns hrdata %h", name, address, data));
    end else begin
      ok = 1'b1;
      $display("%0.3f ns: read of %s at %03h returns %h after %0d wait states", $realtime, name, address, data, waits);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    bit          ok;
    int          polls;
    real         release_ns;

    failures          = 0;
    checking          = 1'b0;
    unknown           = '0;
    rst_core_n        = 1'b0;
    rst_smp_n         = 1'b0;
    hresetn           = 1'b0;
    s_axis_smp_tdata  = '0;
    s_axis_smp_tvalid = 1'b0;
    hsel              = 1'b0;
    haddr             = '0;
    htrans            = 2'b00;
    hwrite            = 1'b0;
    hsize             = 3'd2;
    hwdata            = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;

    // hresetn rises just after an hclk edge, as the AHB system releases it
    #(RESET_NS);
    @(posedge hclk);
    #1;
    hresetn    = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    release_ns = $realtime;
    $display("Resets released at %0.3f ns, control outputs checked from then on", release_ns);
    checking = 1'b1;
    check_outputs();

    ahb_read(ADDR_ID, "ID", data, ok);
    if (ok && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h, not %h", data, ID_VALUE));
    end

    // STATUS needs the core, which answers ERROR until the bus side sees it
    // out of reset
    polls = 0;
    do begin
      ahb_read(ADDR_COMMIT, "COMMIT", data, ok);
      polls++;
    end while (ok && data[1] && polls < POLL_LIMIT);
    if (ok && data[1]) begin
      fail($sformatf("COMMIT still shows the core in reset after %0d reads", polls));
    end else if (ok) begin
      ahb_read(ADDR_STATUS, "STATUS", data, ok);
    end

    while ($realtime < release_ns + RUN_NS) begin
      @(posedge hclk);
    end
    unknown = '0;
    check_outputs();

    if (failures != 0) begin
      $display("XPROP FAIL: %0d failures up to %0.3f ns", failures, $realtime);
      $fatal(1);
    end
    $display("XPROP PASS: control outputs known from %0.3f ns to %0.3f ns", release_ns, $realtime);
    $finish;
  end

endmodule
