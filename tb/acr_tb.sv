// ============================================================================
// acr_tb.sv : self-checking top-level testbench of acr
// ============================================================================

`timescale 1ns/1ps

module acr_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int MAX_BEATS   = 65536;
  localparam int MAX_OUTPUTS = 32768;
  localparam int MAX_GROUPS  = 64;
  localparam int WAIT_LIMIT  = 40000;
  localparam int MAX_LOST    = 16;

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

  // The block is the only slave on its bus.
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
  // Run name, failure and the end of a run
  // ==========================================================================

  string test_name;
  string case_root;
  string case_dir;
  int    max_errors;
  int    error_count;
  bit    sync_jitter;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    case_dir    = {case_root, "/", test_name};
    error_count = 0;
    sync_jitter = $test$plusargs("sync_jitter");
  end

  int    line_number;
  bit    in_script;
  string phase;

  task automatic fail(input string message);
    if (phase != "" && in_script) begin
      $display("%0.3f us: run %s, phase '%s', script line %0d: %s", $realtime / 1000.0, test_name, phase,
               line_number, message);
    end else if (phase != "") begin
      $display("%0.3f us: run %s, phase '%s': %s", $realtime / 1000.0, test_name, phase, message);
    end else begin
      $display("%0.3f us: run %s, script line %0d: %s", $realtime / 1000.0, test_name, line_number, message);
    end
    error_count = error_count + 1;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns;
  real hclk_period_ns;

  // clk_smp is clk_core divided by two with its edges placed in the same
  // process, so both rise at the same instant without a delta-cycle skew.
  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 13.333;
    end
    clk_core  = 1'b0;
    clk_smp   = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = 1'b1;
      clk_smp  = ~clk_smp;
      edge_time = edge_time + core_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = 1'b0;
    end
  end

  // hclk is asynchronous to the other two and starts with an offset.
  initial begin
    hclk_period_ns = 20.0;
    hclk           = 1'b0;
    #3.7;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  real hclk_rise_ns;

  always @(posedge hclk) begin
    hclk_rise_ns = $realtime;
  end

  // Core cycle count for throughput stamps
  longint core_cycle;

  initial core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Resets and test pins
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'h00;
  end

  // Age in rising edges of clk_smp since its reset pin rose. The clk_smp
  // logic acts from the third edge, or from the first in test_mode.
  int smp_age;
  int smp_first_edge;

  assign smp_first_edge = test_mode ? 1 : 3;

  initial smp_age = 0;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_age <= 0;
    end else if (smp_age < 1000) begin
      smp_age <= smp_age + 1;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [128:0] beats    [0:MAX_BEATS-1];
  logic [31:0]  expected [0:MAX_OUTPUTS-1];
  int           beat_total;
  int           output_total;

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // Beat lines are driven at the falling edge of clk_smp and counted at the
  // rising edge that samples them, so a script waiting on the falling edge
  // sees a settled count.
  int       beat_limit;
  int       beats_sampled;
  bit       beat_on_bus;
  bit [7:0] junk;

  initial begin
    beat_limit        = 0;
    beats_sampled     = 0;
    beat_on_bus       = 1'b0;
    s_axis_smp_tvalid = 1'b0;
    s_axis_smp_tdata  = '0;
  end

  real beat_edge_ns;

  always @(posedge clk_smp) begin
    if (beat_on_bus) begin
      beats_sampled <= beats_sampled + 1;
      beat_edge_ns  <= $realtime;
    end
  end

  always @(negedge clk_smp) begin
    if (beats_sampled < beat_limit && beats_sampled < beat_total) begin
      s_axis_smp_tvalid = beats[beats_sampled][128];
      s_axis_smp_tdata  = beats[beats_sampled][127:0];
      beat_on_bus       = 1'b1;
    end else begin
      junk              = 8'($urandom);
      s_axis_smp_tvalid = 1'b0;
      s_axis_smp_tdata  = {16{junk}};
      beat_on_bus       = 1'b0;
    end
  end

  // ==========================================================================
  // Combined stream monitor
  // ==========================================================================

  int     outputs_seen;
  longint output_stamp [0:MAX_OUTPUTS-1];

  initial outputs_seen = 0;

  // A sample of a choice group may match expected_other instead, but every
  // sample of the group must then take the same side: 1 expected, 2 other.
  logic [31:0] expected_other [0:MAX_OUTPUTS-1];
  int          choice_group   [0:MAX_OUTPUTS-1];
  int          group_choice   [0:MAX_GROUPS-1];

  initial begin
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      choice_group[i] = 0;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      group_choice[i] = 0;
    end
  end

  function automatic bit sample_matches(input int index, input logic [31:0] data);
    int group;
    bit first;
    bit other;
    group = choice_group[index];
    first = data === expected[index];
    if (group == 0) begin
      return first;
    end
    other = data === expected_other[index];
    if (first && other) begin
      return 1'b1;
    end
    if (group_choice[group] == 0) begin
      group_choice[group] = first ? 1 : (other ? 2 : 0);
    end
    return (first && group_choice[group] == 1) || (other && group_choice[group] == 2);
  endfunction

  // Outputs are judged only once the resets asserted at time zero have acted.
  bit outputs_settled;

  initial begin
    outputs_settled = 1'b0;
    #200;
    outputs_settled = 1'b1;
  end

  always @(negedge clk_smp) begin
    if (outputs_settled && scan_out !== 8'h00) begin
      fail($sformatf("scan_out %02h in func mode", scan_out));
    end
  end

  // The output register runs on clk_smp, so a sample launched just before the
  // core reset falls stays on the bus for the rest of its cycle. The core
  // reset is therefore judged at the edge that launched the sample.
  // A pin that falls in the same instant as the edge that judges it may act
  // before or after that edge, so it counts from the next one. The time is
  // set before the pin falls, so that no order of processes can hide it.
  bit  core_down_at_launch;
  real core_fall_ns;
  real smp_fall_ns;

  initial begin
    core_down_at_launch = 1'b0;
    core_fall_ns        = -1.0;
    smp_fall_ns         = -1.0;
  end

  always @(posedge clk_smp) begin
    core_down_at_launch <= !rst_core_n && core_fall_ns != $realtime;
  end

  always @(negedge clk_smp) begin
    if (outputs_settled && m_axis_cmb_tvalid === 1'b1) begin
      if (smp_fall_ns != $realtime && (!rst_smp_n || smp_age < smp_first_edge)) begin
        fail("m_axis_cmb_tvalid high while the clk_smp logic is in reset");
      end
      if (core_down_at_launch) begin
        fail("m_axis_cmb_tvalid high while the core logic is in reset");
      end
      if (outputs_seen >= output_total) begin
        fail($sformatf("sample %0d: unexpected, only %0d expected, actual %08h",
                       outputs_seen, output_total, m_axis_cmb_tdata));
      end else if (!sample_matches(outputs_seen, m_axis_cmb_tdata)) begin
        fail($sformatf("sample %0d: expected %08h (I %0d Q %0d)%s, actual %08h (I %0d Q %0d)",
                       outputs_seen, expected[outputs_seen],
                       $signed(expected[outputs_seen][15:0]), $signed(expected[outputs_seen][31:16]),
                       choice_group[outputs_seen] == 0 ? "" :
                         $sformatf(" or %08h, whichever its group %0d took first",
                                   expected_other[outputs_seen], choice_group[outputs_seen]),
                       m_axis_cmb_tdata,
                       $signed(m_axis_cmb_tdata[15:0]), $signed(m_axis_cmb_tdata[31:16])));
      end
      if (outputs_seen < MAX_OUTPUTS) begin
        output_stamp[outputs_seen] = core_cycle;
      end
      outputs_seen = outputs_seen + 1;
    end else if (outputs_settled && m_axis_cmb_tvalid !== 1'b0 && rst_smp_n && smp_age >= smp_first_edge) begin
      fail("m_axis_cmb_tvalid unknown");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One process samples the slave's outputs and drives the bus at the falling
  // edge of hclk, and checks the response protocol on the way. The script
  // hands it a chain of transfers, which it issues back to back: the address
  // phase of each goes out in the first data cycle of the one before and is
  // held while hreadyout is low. A single transfer is a chain of one.
  typedef enum int {RELEASE_NONE, RELEASE_CORE, RELEASE_SMP, RELEASE_H} release_t;
  typedef enum int {BUS_IDLE, BUS_DATA, BUS_ERROR} bus_state_t;

  localparam int MAX_CHAIN = 16;

  bit          chain_write  [MAX_CHAIN];
  logic [2:0]  chain_size   [MAX_CHAIN];
  logic [11:0] chain_addr   [MAX_CHAIN];
  logic [31:0] chain_wdata  [MAX_CHAIN];
  logic [31:0] chain_rdata  [MAX_CHAIN];
  bit          chain_error  [MAX_CHAIN];
  int          chain_waits  [MAX_CHAIN];
  bit          chain_reset  [MAX_CHAIN];
  int          chain_length;
  int          next_issue;
  int          address_slot;
  int          data_slot;

  bit          request;
  bit          request_done;
  logic [11:0] request_addr;
  release_t    request_release;
  logic [31:0] response_data;
  bit          response_error;
  int          response_waits;
  real         response_ns;
  bit          release_only;
  bus_state_t  bus_state;

  initial begin
    request         = 1'b0;
    request_done    = 1'b0;
    request_release = RELEASE_NONE;
    release_only    = 1'b0;
    bus_state       = BUS_IDLE;
    chain_length    = 0;
    next_issue      = 0;
    address_slot    = -1;
    data_slot       = -1;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'd2;
    hwdata          = '0;
  end

  task automatic release_pin(input release_t which);
    case (which)
      RELEASE_CORE: rst_core_n = 1'b1;
      RELEASE_SMP:  rst_smp_n  = 1'b1;
      RELEASE_H:    hresetn    = 1'b1;
      default:      ;
    endcase
  endtask

  // Idle cycles select the slave at random with htrans IDLE, which it must
  // answer with OKAY and otherwise ignore. The data bus of a finished write
  // is held until the edge that ends its data phase.
  task automatic idle_bus();
    hsel   = 1'($urandom);
    htrans = 2'b00;
    haddr  = 12'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'd2;
    hwdata = $urandom;
  endtask

  // Wait states that the register map fixes for an OKAY read: two for the
  // shadow registers held in the lanes and the solver, none for those of the
  // register block, and -1 where a read goes through the core.
  function automatic int fixed_read_waits(input logic [11:0] addr);
    if (addr >= 12'h100 && addr < 12'h1c0) begin
      return 2;
    end
    if (addr <= 12'h02c && addr != 12'h00c) begin
      return 0;
    end
    return -1;
  endfunction

  // A read whose phases saw hresetn low is left out, as the reset ends it.
  task automatic check_read_waits();
    int wanted;
    if (chain_write[data_slot] || chain_reset[data_slot]) begin
      return;
    end
    wanted = fixed_read_waits(chain_addr[data_slot]);
    if (wanted >= 0 && chain_waits[data_slot] != wanted) begin
      fail($sformatf("AHB: read %03h had %0d wait states, exactly %0d expected", chain_addr[data_slot],
                     chain_waits[data_slot], wanted));
    end
  endtask

  task automatic complete_transfer(input logic [31:0] data, input bit error);
    if (!error) begin
      check_read_waits();
    end
    chain_rdata[data_slot] = data;
    chain_error[data_slot] = error;
    response_data          = data;
    response_error         = error;
    response_waits         = chain_waits[data_slot];
    response_ns            = $realtime;
    if (data_slot == chain_length - 1) begin
      request_done = 1'b1;
    end
    data_slot = -1;
    bus_state = BUS_IDLE;
  endtask

  always @(negedge hclk) begin
    bit was_idle;
    was_idle = bus_state == BUS_IDLE;

    // Transfers on the bus while hresetn is low
    if (!hresetn) begin
      if (address_slot >= 0) begin
        chain_reset[address_slot] = 1'b1;
      end
      if (data_slot >= 0) begin
        chain_reset[data_slot] = 1'b1;
      end
    end

    // Data phase
    case (bus_state)
      BUS_IDLE: begin
        if (outputs_settled && !(hreadyout === 1'b1 && hresp === 1'b0)) begin
          fail($sformatf("AHB: hreadyout %b hresp %b on an idle bus%s", hreadyout, hresp,
                         hresetn ? "" : " while hresetn is low"));
        end
      end
      BUS_DATA: begin
        if (chain_write[data_slot]) begin
          hwdata = chain_wdata[data_slot];
        end
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          bus_state = BUS_ERROR;
        end else if (hresp === 1'b1) begin
          fail("AHB: ERROR response without its first cycle");
          complete_transfer(32'h0, 1'b1);
        end else if (hreadyout === 1'b1) begin
          complete_transfer(hrdata, 1'b0);
        end else if (hreadyout === 1'b0) begin
          chain_waits[data_slot] = chain_waits[data_slot] + 1;
          if (chain_waits[data_slot] > WAIT_LIMIT) begin
            fail($sformatf("AHB: %0d wait states at address %03h", chain_waits[data_slot],
                           chain_addr[data_slot]));
          end
        end else begin
          fail("AHB: hreadyout unknown");
        end
      end
      BUS_ERROR: begin
        if (!(hresp === 1'b1 && hreadyout === 1'b1)) begin
          fail($sformatf("AHB: second ERROR cycle has hreadyout %b hresp %b", hreadyout, hresp));
        end
        complete_transfer(32'h0, 1'b1);
      end
      default: ;
    endcase

    // Address phase, held while one is on the bus
    if (address_slot < 0) begin
      if (bus_state == BUS_IDLE && release_only) begin
        release_pin(request_release);
        request_release = RELEASE_NONE;
        release_only    = 1'b0;
        request_done    = 1'b1;
      end else if (request && next_issue == 0 && !hresetn && request_release != RELEASE_H) begin
        fail("AHB: transfer requested while hresetn is low");
        request      = 1'b0;
        request_done = 1'b1;
      end else if (request && next_issue < chain_length) begin
        if (next_issue == 0) begin
          release_pin(request_release);
          request_release = RELEASE_NONE;
        end
        address_slot              = next_issue;
        next_issue                = next_issue + 1;
        request                   = next_issue < chain_length;
        chain_waits[address_slot] = 0;
        chain_reset[address_slot] = !hresetn;
        hsel                      = 1'b1;
        htrans                    = 2'b10;
        haddr                     = chain_addr[address_slot];
        hwrite                    = chain_write[address_slot];
        hsize                     = chain_size[address_slot];
      end else if (was_idle) begin
        idle_bus();
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
    end

    // The slave takes the address phase at the next rising edge if hready
    // is high there, and it only changes at rising edges.
    if (address_slot >= 0 && hreadyout === 1'b1) begin
      data_slot    = address_slot;
      address_slot = -1;
      bus_state    = BUS_DATA;
    end
  end

  task automatic ahb_wait_done();
    while (!request_done) begin
      @(posedge hclk);
    end
    request_done = 1'b0;
  endtask

  // The chain arrays hold the transfers from 0 to chain_length - 1.
  task automatic ahb_run_chain();
    request_addr = chain_addr[chain_length - 1];
    next_issue   = 0;
    request      = 1'b1;
    ahb_wait_done();
  endtask

  task automatic ahb_transfer(input bit write, input logic [2:0] size, input logic [11:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    chain_length   = 1;
    chain_write[0] = write;
    chain_size[0]  = size;
    chain_addr[0]  = addr;
    chain_wdata[0] = wdata;
    ahb_run_chain();
    rdata = response_data;
    error = response_error;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The script sets the limit in simulated microseconds; a run that hangs
  // anywhere ends here.
  real timeout_us;

  initial begin
    timeout_us = 20000.0;
    forever begin
      #1000;
      if ($realtime / 1000.0 > timeout_us) begin
        $display("%0.3f us: run %s: watchdog expired after %0.1f us", $realtime / 1000.0, test_name, timeout_us);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Script
  // ==========================================================================

  // One command a line, '#' for a comment:
  //   size B S            beat lines and combined samples in the vectors
  //   timeout US          watchdog limit in simulated microseconds
  //   stream N            the source may run up to beat line N
  //   sync N              wait until beat lines 0 to N-1 have been sampled
  //   deadline N          fail when the source is already past beat line N
  //   wait N, hwait N     clk_core or hclk cycles
  //   assert R            assert reset R (core, smp or h) between clock edges
  //   release R           release reset R at a falling edge of hclk
  //   first R             release R with the address phase of the next transfer
  //   write Z A D RESP    AHB write of hsize Z with its expected response
  //   read Z A M D RESP   AHB read, data compared under mask M
  //   poll A M D LIMIT    read until the masked data match, LIMIT reads at most
  //   waits N             the last transfer had N wait states or more
  //   waits N exactly     the last transfer had N wait states
  //   nowait              the last transfer had no wait state
  //   pipeline N          the next N writes and reads go back to back, and a
  //                       waits or nowait line among them is for the transfer
  //                       above it
  //   latency             print the wait states of the last transfer
  //   outputs N           exactly N combined samples seen so far
  //   resync N MAX        go on from sample N after a reset lost MAX at most
  //   figure A B          core cycles per combined sample from sample A to B
  //   phase TEXT          name the following lines in messages
  //   note TEXT, end

  int          script_file;
  string       line;
  string       command;
  string       word;
  string       expect_text;
  logic [31:0] value_a;
  logic [31:0] value_b;
  logic [31:0] value_c;
  logic [31:0] value_d;
  logic [31:0] read_data;
  bit          read_error;
  bit          finished;
  release_t    pending_release;
  int          figure_first;
  int          figure_last;
  int          lost_total;

  function automatic release_t release_kind(input string name);
    if (name == "core") return RELEASE_CORE;
    if (name == "smp")  return RELEASE_SMP;
    if (name == "h")    return RELEASE_H;
    return RELEASE_NONE;
  endfunction

  function automatic bit expect_error(input string name);
    return name == "ERROR";
  endfunction

  function automatic string response_name(input bit error);
    string name;
    name = error ? "ERROR" : "OKAY";
    return name;
  endfunction

  task automatic script_error(input string message);
    fail({"script: ", message});
  endtask

  task automatic check_response(input bit error, input string wanted, input string what);
    if (error != expect_error(wanted)) begin
      fail($sformatf("%s: expected %s, actual %s", what, wanted, response_name(error)));
    end
  endtask

  task automatic check_read(input logic [2:0] size, input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] data, input string wanted, input logic [31:0] actual,
                            input bit error);
    check_response(error, wanted, $sformatf("read %03h size %0d", addr, size));
    if (!error && !expect_error(wanted) && ((actual & mask) !== (data & mask))) begin
      fail($sformatf("read %03h: expected %08h (mask %08h), actual %08h", addr, data, mask, actual));
    end
  endtask

  task automatic run_write(input logic [2:0] size, input logic [11:0] addr, input logic [31:0] data,
                           input string wanted);
    request_release = pending_release;
    pending_release = RELEASE_NONE;
    ahb_transfer(1'b1, size, addr, data, read_data, read_error);
    check_response(read_error, wanted, $sformatf("write %03h size %0d", addr, size));
  endtask

  task automatic run_read(input logic [2:0] size, input logic [11:0] addr, input logic [31:0] mask,
                          input logic [31:0] data, input string wanted);
    request_release = pending_release;
    pending_release = RELEASE_NONE;
    ahb_transfer(1'b0, size, addr, 32'h0, read_data, read_error);
    check_read(size, addr, mask, data, wanted, read_data, read_error);
  endtask

  // Transfers of a pipeline group, checked in order once the last has ended
  int          pipeline_wanted;
  logic [31:0] chain_mask     [MAX_CHAIN];
  logic [31:0] chain_expect   [MAX_CHAIN];
  string       chain_response [MAX_CHAIN];
  int          chain_least    [MAX_CHAIN];
  bit          chain_exact    [MAX_CHAIN];
  bit          chain_no_wait  [MAX_CHAIN];
  int          chain_line     [MAX_CHAIN];

  initial pipeline_wanted = 0;

  task automatic run_pipeline();
    int last_line;
    request_release = pending_release;
    pending_release = RELEASE_NONE;
    pipeline_wanted = 0;
    ahb_run_chain();

    last_line = line_number;
    for (int i = 0; i < chain_length; i++) begin
      line_number = chain_line[i];
      if (chain_write[i]) begin
        check_response(chain_error[i], chain_response[i],
                       $sformatf("write %03h size %0d", chain_addr[i], chain_size[i]));
      end else begin
        check_read(chain_size[i], chain_addr[i], chain_mask[i], chain_expect[i], chain_response[i],
                   chain_rdata[i], chain_error[i]);
      end
      if (chain_exact[i] && chain_waits[i] != chain_least[i]) begin
        fail($sformatf("transfer at %03h: %0d wait states, exactly %0d expected", chain_addr[i],
                       chain_waits[i], chain_least[i]));
      end else if (chain_waits[i] < chain_least[i]) begin
        fail($sformatf("transfer at %03h: %0d wait states, at least %0d expected", chain_addr[i],
                       chain_waits[i], chain_least[i]));
      end
      if (chain_no_wait[i] && chain_waits[i] != 0) begin
        fail($sformatf("transfer at %03h: %0d wait states, none expected", chain_addr[i], chain_waits[i]));
      end
    end
    line_number = last_line;
  endtask

  task automatic add_to_pipeline(input bit write, input logic [2:0] size, input logic [11:0] addr,
                                 input logic [31:0] mask, input logic [31:0] data, input string wanted);
    int slot;
    slot                 = chain_length;
    chain_write[slot]    = write;
    chain_size[slot]     = size;
    chain_addr[slot]     = addr;
    chain_wdata[slot]    = data;
    chain_mask[slot]     = mask;
    chain_expect[slot]   = data;
    chain_response[slot] = wanted;
    chain_least[slot]    = 0;
    chain_exact[slot]    = 1'b0;
    chain_no_wait[slot]  = 1'b0;
    chain_line[slot]     = line_number;
    chain_length         = slot + 1;
    if (chain_length == pipeline_wanted) begin
      run_pipeline();
    end
  endtask

  task automatic run_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] data,
                          input int limit);
    int tries;
    tries = 0;
    forever begin
      ahb_transfer(1'b0, 3'd2, addr, 32'h0, read_data, read_error);
      if (!read_error && ((read_data & mask) === (data & mask))) begin
        break;
      end
      tries = tries + 1;
      if (tries >= limit) begin
        fail($sformatf("poll %03h: no %08h (mask %08h) after %0d reads, last %08h %s",
                       addr, data, mask, tries, read_data, response_name(read_error)));
        break;
      end
    end
  endtask

  task automatic assert_reset(input string name);
    @(negedge clk_core);
    case (name)
      "core":  rst_core_n = 1'b0;
      "smp":   rst_smp_n  = 1'b0;
      "h":     hresetn    = 1'b0;
      default: script_error({"unknown reset ", name});
    endcase
  endtask

  task automatic release_reset(input string name);
    request_release = release_kind(name);
    if (request_release == RELEASE_NONE) begin
      script_error({"unknown reset ", name});
    end
    release_only = 1'b1;
    ahb_wait_done();
  endtask

  task automatic wait_beats(input int count);
    if (count > beat_limit) begin
      script_error($sformatf("sync %0d is past the stream limit %0d", count, beat_limit));
    end
    while (beats_sampled < count) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic resync(input int index, input int lost_limit);
    int lost;
    lost = index - outputs_seen;
    if (lost < 0) begin
      fail($sformatf("resync: %0d samples seen, only %0d expected before the reset", outputs_seen, index));
    end else if (lost > lost_limit) begin
      fail($sformatf("resync: %0d samples lost in the reset, at most %0d allowed", lost, lost_limit));
    end else begin
      $display("%0.3f us: %0d samples in flight were lost in the reset", $realtime / 1000.0, lost);
      lost_total   = lost_total + lost;
      outputs_seen = index;
    end
  endtask

  task automatic report_figure();
    real per_output;
    if (figure_last <= figure_first) begin
      return;
    end
    if (outputs_seen <= figure_last || figure_last >= MAX_OUTPUTS) begin
      fail($sformatf("figure window %0d to %0d not reached", figure_first, figure_last));
      return;
    end
    per_output = real'(output_stamp[figure_last] - output_stamp[figure_first]) /
                 real'(figure_last - figure_first);
    $display("FIGURE cycles_per_output %0.3f", per_output);
  endtask

  task automatic finish_run();
    if (outputs_seen != output_total) begin
      fail($sformatf("end: %0d samples seen, %0d expected", outputs_seen, output_total));
    end
    report_figure();
    if (error_count == 0) begin
      $display("run %s: %0d beats, %0d combined samples checked", test_name, beats_sampled,
               output_total - lost_total);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Phases after the script
  // ==========================================================================

  // The reset runs and load_during_int go on after their script. Each phase
  // restarts all three domains, so every setting has its reset value (delay
  // 16.0, weight 1024 + 0j, g = 0, F0 = 0, loop off) unless the phase writes
  // it. All
  // antennas carry the same sample in a frame, so a combined sample is 64
  // times the sample TAP_DELAY frames earlier, derotated at phase 0.
  localparam int TAP_DELAY      = 16;
  localparam int INT_SHORT      = 2;
  localparam int PIPELINE_LIMIT = 64;

  int next_line;
  int segment_start;
  int segment_frames;

  function automatic logic [15:0] frame_sample(input int frame);
    logic [7:0] level_i;
    logic [7:0] level_q;
    level_i = 8'((frame * 7 + 3) % 61 - 30);
    level_q = 8'((frame * 5 + 11) % 41 - 20);
    return {level_q, level_i};
  endfunction

  // Interpolator output of frame n of the current segment
  function automatic logic [15:0] tap_sample(input int frame);
    if (frame < TAP_DELAY) begin
      return 16'h0;
    end
    return frame_sample(segment_start + frame - TAP_DELAY);
  endfunction

  function automatic logic [31:0] combined_sample(input int frame);
    logic [15:0] sample;
    int          part_i;
    int          part_q;
    sample = tap_sample(frame);
    part_i = (64 * int'($signed(sample[7:0])) * 2047) >>> 11;
    part_q = (64 * int'($signed(sample[15:8])) * 2047) >>> 11;
    return {16'(part_q), 16'(part_i)};
  endfunction

  // With g = 0 the sum 64 y clamps to 7 or -8 unless y is zero
  function automatic int requantized(input logic [7:0] level);
    if ($signed(level) > 0) begin
      return 7;
    end else if ($signed(level) < 0) begin
      return -8;
    end
    return 0;
  endfunction

  task automatic start_phase(input string name);
    phase      = name;
    timeout_us = $realtime / 1000.0 + 1000.0;
    $display("%0.3f us: %s", $realtime / 1000.0, name);
  endtask

  task automatic start_segment();
    segment_start  = output_total;
    segment_frames = 0;
  endtask

  // Stimulus queue
  task automatic queue_lines(input int count, input bit valid);
    for (int i = 0; i < count; i++) begin
      beats[next_line] = {valid, {8{16'h7f81}}};
      next_line        = next_line + 1;
    end
    beat_total = next_line;
  endtask

  task automatic queue_frames(input int count);
    logic [15:0] sample;
    for (int i = 0; i < count; i++) begin
      sample                 = frame_sample(segment_start + segment_frames);
      beats[next_line]       = {1'b1, {8{sample}}};
      beats[next_line + 1]   = {1'b1, {8{sample}}};
      expected[output_total] = combined_sample(segment_frames);
      next_line              = next_line + 2;
      output_total           = output_total + 1;
      segment_frames         = segment_frames + 1;
    end
    beat_total = next_line;
  endtask

  task automatic stream_queued();
    beat_limit = next_line;
    wait_beats(next_line);
  endtask

  task automatic stop_source();
    beat_limit = beats_sampled;
    repeat (2) @(negedge clk_smp);
    next_line  = beats_sampled;
    beat_limit = next_line;
    beat_total = next_line;
  endtask

  task automatic check_outputs_done();
    repeat (96) @(posedge clk_core);
    if (outputs_seen != output_total) begin
      fail($sformatf("%0d samples seen, %0d frames delivered", outputs_seen, output_total));
    end
  endtask

  task automatic wait_core_loaded();
    run_poll(12'h008, 32'h00000003, 32'h00000000, 400);
  endtask

  // BEAT holds the valid beats since the clk_smp logic left reset, and the
  // parity of the next beat, as no slip is made.
  task automatic check_beat_count(input int count);
    run_read(3'd2, 12'h030, 32'hffff0001, {16'(count), 15'h0, 1'(count)}, "OKAY");
  endtask

  // ID and DELAY[0] reads keep their wait states whatever reset came before
  // them, and the core reports no frame of the segment that it has not seen.
  // No phase writes DELAY[0], so it holds its reset value of 16.0 samples.
  task automatic check_bus_quiet();
    run_read(3'd2, 12'h000, 32'hffffffff, 32'h41435231, "OKAY");
    if (response_waits != 0) begin
      fail($sformatf("ID read after a reset had %0d wait states", response_waits));
    end
    run_read(3'd2, 12'h100, 32'hffffffff, 32'h08000000, "OKAY");
    run_read(3'd2, 12'h034, 32'h0000ffff, 32'(segment_frames), "OKAY");
  endtask

  // The pin rises just after a clk_smp edge, and the first queued line is on
  // the bus at the next edge, which is the first after the release.
  task automatic release_smp_streaming();
    @(posedge clk_smp);
    #1;
    rst_smp_n  = 1'b1;
    beat_limit = next_line;
  endtask

  task automatic restart_all(input bit test);
    if (outputs_seen != output_total) begin
      fail($sformatf("%0d samples seen, %0d expected before the restart", outputs_seen, output_total));
    end
    stop_source();
    assert_reset("core");
    assert_reset("smp");
    assert_reset("h");
    repeat (4) @(posedge clk_core);
    test_mode = test;
    repeat (4) @(posedge hclk);
    release_reset("h");
  endtask

  task automatic start_streaming(input bit test);
    restart_all(test);
    release_reset("smp");
    release_reset("core");
    wait_core_loaded();
    start_segment();
  endtask

  // Samples of frames delivered before a core reset are lost, and nothing
  // leaves the block until a frame is delivered after the initial load.
  task automatic check_stream_frozen(input int frozen);
    wait_core_loaded();
    repeat (64) @(posedge clk_core);
    if (outputs_seen != frozen) begin
      fail($sformatf("%0d combined samples after a core reset with no frame delivered", outputs_seen - frozen));
    end
    resync(output_total, MAX_LOST);
    start_segment();
  endtask

  // ==========================================================================
  // Long accumulators after a core reset
  // ==========================================================================

  // The first integration after a core reset has INT_SHORT short periods, as
  // the initial load takes INT_LEN from the shadow. The ready bank must hold
  // the correlations of exactly the frames 0 to 256 * INT_SHORT - 1 of the
  // segment, the same for every antenna.
  task automatic check_first_bank();
    int     frames;
    int     column;
    int     rows [3];
    longint early_i;
    longint early_q;
    longint prompt_i;
    longint prompt_q;
    longint late_i;
    longint late_q;
    longint power;
    logic [15:0] q_level;
    logic [15:0] y_level;
    int     q_i;
    int     q_q;
    int     y_i;
    int     y_q;
    longint words [8];

    frames = 256 * INT_SHORT;
    queue_frames(frames + 96);
    stream_queued();
    check_outputs_done();
    run_poll(12'h00c, 32'hffff0000, 32'h00010000, 400);

    early_i  = 0;
    early_q  = 0;
    prompt_i = 0;
    prompt_q = 0;
    late_i   = 0;
    late_q   = 0;
    power    = 0;
    for (int n = 0; n < frames; n++) begin
      q_level = tap_sample(n);
      q_i     = requantized(q_level[7:0]);
      q_q     = requantized(q_level[15:8]);
      rows[0] = n + 1;
      rows[1] = n;
      rows[2] = n - 1;
      for (int term = 0; term < 3; term++) begin
        y_level = rows[term] < 0 ? 16'h0 : tap_sample(rows[term]);
        y_i     = int'($signed(y_level[7:0]));
        y_q     = int'($signed(y_level[15:8]));
        case (term)
          0: begin
            early_i += y_i * q_i + y_q * q_q;
            early_q += y_q * q_i - y_i * q_q;
          end
          1: begin
            prompt_i += y_i * q_i + y_q * q_q;
            prompt_q += y_q * q_i - y_i * q_q;
            power    += y_i * y_i + y_q * y_q;
          end
          default: begin
            late_i += y_i * q_i + y_q * q_q;
            late_q += y_q * q_i - y_i * q_q;
          end
        endcase
      end
    end
    words = '{early_i, early_q, prompt_i, prompt_q, late_i, late_q, power, power >>> 32};

    for (int antenna = 0; antenna < 16; antenna++) begin
      for (column = 0; column < 8; column++) begin
        run_read(3'd2, 12'h800 + 12'(4 * (8 * antenna + column)), 32'hffffffff, words[column][31:0], "OKAY");
      end
    end
  endtask

  // ==========================================================================
  // Sample reset phases
  // ==========================================================================

  // One release of rst_smp_n with a number of lines ahead of 24 frames
  task automatic smp_release_case(input string name, input int lines, input bit valid, input int beats,
                                  input bit new_segment);
    start_phase(name);
    assert_reset("smp");
    repeat (8) @(posedge clk_core);
    if (new_segment) begin
      start_segment();
    end
    queue_lines(lines, valid);
    queue_frames(24);
    release_smp_streaming();
    wait_beats(next_line);
    check_outputs_done();
    check_beat_count(beats);
    check_bus_quiet();
  endtask

  task automatic smp_release_phases();
    start_phase("rst_smp_n rises under a running stream while the core is in reset");
    restart_all(1'b0);
    queue_lines(4, 1'b1);
    release_smp_streaming();
    wait_beats(next_line);
    release_reset("core");
    wait_core_loaded();
    check_beat_count(2);

    // The beat at the third edge is dropped and the pair breaks, so the
    // first frame is the even beat of the fifth edge and the odd of the sixth.
    smp_release_case("beats from the first clk_smp edge after rst_smp_n rises", 4, 1'b1, 2 + 48, 1'b1);
    smp_release_case("beats from the fourth clk_smp edge after rst_smp_n rises", 3, 1'b0, 48, 1'b0);
    smp_release_case("beats after eight idle clk_smp cycles", 8, 1'b0, 48, 1'b0);

    start_phase("test_mode: the clk_smp logic follows rst_smp_n");
    restart_all(1'b1);
    queue_lines(4, 1'b1);
    release_smp_streaming();
    wait_beats(next_line);
    release_reset("core");
    wait_core_loaded();
    check_beat_count(4);
    start_segment();
    queue_frames(40);
    stream_queued();
    check_outputs_done();
    check_bus_quiet();
    phase = "";

    edge_phases("smp");
  endtask

  // ==========================================================================
  // One domain's reset at every phase of a frame
  // ==========================================================================

  // A frame has four clk_core edges: edge 0 and edge 2 take its even and its
  // odd beat on clk_smp, and edges 1 and 3 fall between them. The pin falls
  // EDGE_SKIRT_NS before one of them, with it, or as long after it.
  localparam int  FRAME_EDGES   = 4;
  localparam real EDGE_SKIRT_NS = 1.0;
  localparam int  LEAD_FRAMES   = 20;
  localparam int  TAIL_QUEUED   = 4;
  localparam int  AFTER_FRAMES  = 24;

  int beats_at_smp_release;

  function automatic string edge_name(input int edge_index, input int side);
    case (side)
      -1:      return $sformatf("1 ns before clk_core edge %0d of a frame", edge_index);
      0:       return $sformatf("with clk_core edge %0d of a frame", edge_index);
      default: return $sformatf("1 ns after clk_core edge %0d of a frame", edge_index);
    endcase
  endfunction

  // Streams LEAD frames and TAIL_QUEUED more, and drops the pin of WHICH
  // next to edge EDGE_INDEX of the frame after the lead. DELIVERED counts
  // the frames whose odd beat was taken before the fall, and UNCERTAIN is
  // set when the pin fell with that frame's odd beat edge.
  task automatic fall_at_edge(input string which, input int lead, input int edge_index, input int side,
                              output int delivered, output bit uncertain);
    int  first_line;
    real fall_ns;

    first_line = next_line;
    queue_frames(lead + TAIL_QUEUED);
    beat_limit = next_line;

    // At this falling edge of clk_smp the even beat of the frame goes out,
    // and clk_core edge 0 of the frame is one core period later.
    wait_beats(first_line + 2 * lead);
    fall_ns = $realtime + core_period_ns * real'(edge_index + 1) + EDGE_SKIRT_NS * real'(side);
    #(fall_ns - $realtime);
    case (which)
      "core": begin
        core_fall_ns = $realtime;
        rst_core_n   = 1'b0;
      end
      default: begin
        smp_fall_ns = $realtime;
        rst_smp_n   = 1'b0;
      end
    endcase

    delivered = lead + ((edge_index == 3 || (edge_index == 2 && side > 0)) ? 1 : 0);
    uncertain = edge_index == 2 && side == 0;
  endtask

  // The fabric stops with rst_smp_n. The core runs on and must take the
  // frames that were complete before the fall, every lane at the same write
  // position, so that the stream after the release continues the model.
  task automatic smp_fall_case(input int edge_index, input int side);
    int frames_before;
    int outputs_before;
    int delivered;
    bit uncertain;

    start_phase({"rst_smp_n falls ", edge_name(edge_index, side)});
    frames_before  = segment_frames;
    outputs_before = output_total;
    fall_at_edge("smp", LEAD_FRAMES, edge_index, side, delivered, uncertain);
    beat_limit = beats_sampled;
    repeat (2) @(negedge clk_smp);
    next_line  = beats_sampled;
    beat_limit = next_line;
    beat_total = next_line;

    // Every sample of a taken frame leaves the core while the pin is low.
    repeat (PIPELINE_LIMIT) @(posedge clk_core);
    if (uncertain) begin
      ahb_transfer(1'b0, 3'd2, 12'h034, 32'h0, read_data, read_error);
      check_response(read_error, "OKAY", "FRAME read after rst_smp_n fell with an odd beat");
      if (read_data[15:0] == 16'(frames_before + delivered + 1)) begin
        delivered = delivered + 1;
      end
    end
    segment_frames = frames_before + delivered;
    output_total   = outputs_before + delivered;
    resync(output_total, MAX_LOST);

    queue_lines(8, 1'b0);
    queue_frames(AFTER_FRAMES);
    release_smp_streaming();
    wait_beats(next_line);
    check_outputs_done();
    check_beat_count(2 * AFTER_FRAMES);
    check_bus_quiet();
  endtask

  // The fabric streams on through rst_core_n, whose beats are dropped with
  // the parity advancing. After the release the first frame starts with the
  // next even beat, and BEAT counts every valid beat since rst_smp_n.
  task automatic core_fall_case(input int edge_index, input int side);
    int outputs_before;
    int delivered;
    bit uncertain;
    int frozen;

    start_phase({"rst_core_n falls ", edge_name(edge_index, side)});
    outputs_before = output_total;
    fall_at_edge("core", LEAD_FRAMES, edge_index, side, delivered, uncertain);
    wait_beats(next_line);
    repeat (2) @(negedge clk_smp);
    frozen       = outputs_seen;
    output_total = outputs_before + delivered + (uncertain ? 1 : 0);
    repeat (16) @(posedge clk_core);
    release_reset("core");
    check_stream_frozen(frozen);
    check_beat_count(beats_sampled - beats_at_smp_release);

    queue_frames(AFTER_FRAMES);
    stream_queued();
    check_outputs_done();
    check_bus_quiet();
    check_beat_count(beats_sampled - beats_at_smp_release);
  endtask

  task automatic edge_phases(input string which);
    start_phase({"reset of ", which, " alone at every phase of a frame: start"});
    start_streaming(1'b0);
    beats_at_smp_release = beats_sampled;
    for (int edge_index = 0; edge_index < FRAME_EDGES; edge_index++) begin
      for (int side = -1; side <= 1; side++) begin
        if (which == "core") begin
          core_fall_case(edge_index, side);
        end else begin
          smp_fall_case(edge_index, side);
        end
      end
    end
    phase = "";
  endtask

  // ==========================================================================
  // Core reset phases
  // ==========================================================================

  task automatic core_reset_in_read(input logic [11:0] addr, input int delay);
    int frozen;
    fork
      ahb_transfer(1'b0, 3'd2, addr, 32'h0, read_data, read_error);
      begin
        repeat (delay) @(posedge hclk);
        #1;
        rst_core_n = 1'b0;
      end
    join
    repeat (2) @(negedge clk_smp);
    frozen = outputs_seen;
    repeat (16) @(posedge clk_core);
    release_reset("core");
    check_stream_frozen(frozen);
    check_bus_quiet();
    run_read(3'd2, 12'h800, 32'hffffffff, 32'h00000000, "OKAY");
  endtask

  // In test_mode the pulse falls and rises between two clk_core edges, so
  // no edge of any core register sees it.
  task automatic core_pulse_after_stream(input int frames, input int offset, output bit drained);
    int frozen;
    queue_frames(frames);
    stream_queued();
    @(posedge clk_core);
    repeat (offset) @(posedge clk_core);
    drained = outputs_seen == output_total;
    #2;
    rst_core_n = 1'b0;
    #4;
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_smp);
    frozen = outputs_seen;
    check_stream_frozen(frozen);
    check_bus_quiet();
    check_first_bank();
  endtask

  // A transfer whose address phase goes out OFFSET hclk cycles after
  // rst_core_n rises, at offset 0 with the falling edge that releases it
  task automatic access_after_release(input int offset, input bit write, input logic [11:0] addr,
                                      input logic [31:0] data);
    assert_reset("core");
    repeat (8) @(posedge hclk);
    if (offset == 0) begin
      request_release = RELEASE_CORE;
    end else begin
      release_reset("core");
      repeat (offset - 1) @(posedge hclk);
    end
    ahb_transfer(write, 3'd2, addr, data, read_data, read_error);
  endtask

  // At each offset one release reads COMMIT and another writes WEIGHT[3]
  // with a new value. Both data phases fall in the same hclk cycle after the
  // release, and the write must have no wait state and join the initial load
  // exactly when COMMIT[1] reads 1 there.
  localparam int RELEASE_OFFSETS = 9;

  task automatic core_release_writes();
    bit          commit_down [RELEASE_OFFSETS];
    logic [31:0] weight_before;
    logic [31:0] weight;
    int          waits;
    bit          joined;
    int          last_down;

    start_phase("shadow writes against COMMIT[1] after a core release");
    start_streaming(1'b0);
    weight_before = 32'h00000400;
    last_down     = -1;
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      access_after_release(offset, 1'b0, 12'h008, 32'h0);
      check_response(read_error, "OKAY", $sformatf("COMMIT read %0d hclk cycles after the release", offset));
      commit_down[offset] = read_data[1];
      // Under random synchronizer latency the reads belong to different releases
      if (!sync_jitter && offset > 0 && commit_down[offset] && !commit_down[offset - 1]) begin
        fail($sformatf("COMMIT[1] reads 1 again %0d hclk cycles after the release", offset));
      end
      if (commit_down[offset]) begin
        last_down = offset;
      end
      wait_core_loaded();

      weight = {4'h0, 12'(200 + 37 * offset), 4'h0, 12'(-300 - 21 * offset)};
      access_after_release(offset, 1'b1, 12'h18c, weight);
      check_response(read_error, "OKAY", $sformatf("WEIGHT write %0d hclk cycles after the release", offset));
      waits = response_waits;
      if (waits != 0) begin
        run_read(3'd2, 12'h008, 32'h00000003, 32'h00000000, "OKAY");
      end
      wait_core_loaded();
      run_read(3'd2, 12'h18c, 32'hffffffff, weight, "OKAY");
      ahb_transfer(1'b0, 3'd2, 12'h24c, 32'h0, read_data, read_error);
      check_response(read_error, "OKAY", "read 24c");
      joined = read_data == weight;
      if (!joined && read_data != weight_before) begin
        fail($sformatf("WEIGHT_NOW[3] reads %08h after a write of %08h over %08h", read_data, weight,
                       weight_before));
      end
      if (joined != (waits == 0)) begin
        fail($sformatf("WEIGHT write %0d hclk cycles after the release %s the initial load with %0d wait states",
                       offset, joined ? "joined" : "missed", waits));
      end

      // With random synchronizer latency each release takes its own number
      // of cycles, so the COMMIT read of another release says nothing here.
      if (!sync_jitter && (waits == 0) != commit_down[offset]) begin
        fail($sformatf("WEIGHT write %0d hclk cycles after the release: %0d wait states, COMMIT[1] reads %0d there",
                       offset, waits, commit_down[offset]));
      end
      weight_before = weight;
    end

    if (!commit_down[0] || commit_down[RELEASE_OFFSETS - 1]) begin
      fail($sformatf("COMMIT[1] does not fall within the %0d hclk cycles tried after the release", RELEASE_OFFSETS));
    end
    $display("%0.3f us: COMMIT[1] reads 1 up to %0d hclk cycles after the release", $realtime / 1000.0, last_down);
  endtask

  // The stream runs without a gap from a core release into the second short
  // period, and rst_core_n falls 1 ns after clk_core edge 1 of the frame
  // AFTER_BOUNDARY frames past its first. The drain of the first period takes
  // two slots for each of 128 words and ends about 300 core cycles after the
  // boundary, so falls from 12 to 60 frames (about 50 to 240 core cycles)
  // land inside it. Nothing of that drain may reach the first bank.
  localparam int SHORT_FRAMES = 256;
  localparam int DRAIN_FIRST  = 12;
  localparam int DRAIN_STEP   = 24;
  localparam int DRAIN_LAST   = 60;

  task automatic core_fall_in_drain(input int after_boundary);
    int outputs_before;
    int delivered;
    bit uncertain;
    int frozen;

    start_phase($sformatf("rst_core_n falls %0d frames after a short period boundary", after_boundary));
    assert_reset("core");
    repeat (2) @(negedge clk_smp);
    frozen = outputs_seen;
    repeat (16) @(posedge clk_core);
    release_reset("core");
    check_stream_frozen(frozen);

    outputs_before = output_total;
    fall_at_edge("core", SHORT_FRAMES + after_boundary, 1, 1, delivered, uncertain);
    wait_beats(next_line);
    repeat (2) @(negedge clk_smp);
    frozen       = outputs_seen;
    output_total = outputs_before + delivered;
    repeat (16) @(posedge clk_core);
    release_reset("core");
    check_stream_frozen(frozen);
    check_bus_quiet();
    check_first_bank();
  endtask

  task automatic core_reset_phases();
    int frozen;
    int pulse_cycle;
    bit drained;

    start_phase("taps older than the core release read zero");
    start_streaming(1'b0);
    queue_frames(36);
    stream_queued();
    check_outputs_done();
    check_bus_quiet();

    start_phase("core reset while the pipeline holds frames");
    run_write(3'd2, 12'h010, 32'(INT_SHORT), "OKAY");
    queue_frames(24);
    stream_queued();
    repeat (3) @(posedge clk_core);
    assert_reset("core");
    repeat (2) @(negedge clk_smp);
    frozen = outputs_seen;
    repeat (24) @(posedge clk_core);
    release_reset("core");
    check_stream_frozen(frozen);
    check_bus_quiet();
    check_first_bank();

    for (int after_boundary = DRAIN_FIRST; after_boundary <= DRAIN_LAST; after_boundary += DRAIN_STEP) begin
      core_fall_in_drain(after_boundary);
    end

    start_phase("core reset during a FRAME read and during BANK reads");
    core_reset_in_read(12'h034, 2);
    for (int delay = 1; delay <= 6; delay++) begin
      core_reset_in_read(12'h800, delay);
    end

    core_release_writes();

    start_phase("test_mode: the core follows rst_core_n");
    start_streaming(1'b1);
    run_write(3'd2, 12'h010, 32'(INT_SHORT), "OKAY");
    queue_frames(36);
    stream_queued();
    check_outputs_done();

    for (int offset = 0; offset < 4; offset++) begin
      start_phase($sformatf("test_mode: core reset pulse at frame cycle %0d", offset));
      core_pulse_after_stream(24, offset, drained);
    end

    // The source stops after the last frame of a short period, so that
    // nothing follows that frame down the pipeline. The pulse moves one core
    // cycle a trial until the frame's sample has left before it.
    pulse_cycle = 0;
    drained     = 1'b0;
    while (!drained && pulse_cycle <= PIPELINE_LIMIT) begin
      start_phase($sformatf("test_mode: core reset pulse %0d core cycles after a short period", pulse_cycle));
      core_pulse_after_stream(256 - segment_frames % 256, pulse_cycle, drained);
      pulse_cycle = pulse_cycle + 1;
    end
    if (!drained) begin
      fail($sformatf("the last frame of a short period still in flight %0d core cycles after it", PIPELINE_LIMIT));
    end
    phase = "";

    edge_phases("core");
  endtask

  // ==========================================================================
  // Bus reset phases
  // ==========================================================================

  task automatic bus_reset_phases();
    start_phase("hresetn during a core read");
    start_streaming(1'b0);
    queue_frames(24);
    stream_queued();
    fork
      ahb_transfer(1'b0, 3'd2, 12'h034, 32'h0, read_data, read_error);
      begin
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b0;
      end
    join
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    check_bus_quiet();
    queue_frames(20);
    stream_queued();
    check_outputs_done();
    check_bus_quiet();

    for (int length = 1; length <= 2; length++) begin
      for (int delay = 0; delay < 8; delay++) begin
        bus_pulse_case(length, delay, 1'b0);
        bus_pulse_case(length, delay, 1'b1);
      end
    end

    start_phase("COMMIT in the first hclk cycle after hresetn rises with the core running");
    assert_reset("h");
    repeat (8) @(posedge hclk);
    pending_release = RELEASE_H;
    run_read(3'd2, 12'h008, 32'h00000003, 32'h00000001, "OKAY");
    wait_core_loaded();
    check_bus_quiet();
    phase = "";
  endtask

  // hresetn for LENGTH hclk cycles from DELAY cycles after the address phase
  // of a core read or a COMMIT write. Neither may leave a toggle behind: the
  // next core read must return its own word, and the load after the release
  // must end.
  task automatic bus_pulse_case(input int length, input int delay, input bit commit);
    string access;
    access = commit ? "a commit" : "a core read";
    start_phase($sformatf("hresetn for %0d hclk cycles, %0d cycles into %s", length, delay, access));
    fork
      if (commit) begin
        run_write(3'd2, 12'h008, 32'h00000001, "OKAY");
      end else begin
        ahb_transfer(1'b0, 3'd2, 12'h034, 32'h0, read_data, read_error);
      end
      begin
        @(negedge hclk);
        repeat (delay) @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (length) @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join
    wait_core_loaded();
    run_read(3'd2, 12'h240, 32'hffffffff, 32'h00000400, "OKAY");
    check_bus_quiet();
  endtask

  // ==========================================================================
  // Weight loads around an integration boundary
  // ==========================================================================

  // Each trial loads eight antennas, the even trials 0 to 7 and the odd ones
  // 8 to 15, so that the load of one trial has always reached the stream
  // when the next is committed. The COMMIT write ends OFFSET core cycles
  // from the clk_smp edge that accepts the odd beat of the boundary frame.
  localparam int INT_FRAMES       = 256 * INT_SHORT;
  localparam int OFFSET_FIRST     = -11;
  localparam int OFFSET_LAST      = 13;
  localparam int DECISION_FRAMES  = 48;
  localparam int TAIL_FRAMES      = 48;

  typedef logic [15:0][23:0] weight_set_t;

  weight_set_t weights_settled;
  weight_set_t weights_loaded;

  function automatic logic [23:0] trial_weight(input int antenna, input int trial);
    int level_i;
    int level_q;
    if ((trial / 2) % 2 == 0) begin
      level_i = -512 + 53 * antenna;
      level_q = 450 - 31 * antenna;
    end else begin
      level_i = 700 - 41 * antenna;
      level_q = -300 + 23 * antenna;
    end
    return {12'(level_q), 12'(level_i)};
  endfunction

  function automatic bit trial_loads(input int antenna, input int trial);
    return (antenna >= 8) == (trial % 2 == 1);
  endfunction

  // Combined sample of frame n of the segment with all antennas carrying the
  // same sample under their own weights, derotated at phase 0
  function automatic logic [31:0] weighted_sample(input int frame, input weight_set_t weights);
    logic [15:0] sample;
    int          y_i;
    int          y_q;
    int          w_i;
    int          w_q;
    int          sum_i;
    int          sum_q;
    sample = tap_sample(frame);
    y_i    = int'($signed(sample[7:0]));
    y_q    = int'($signed(sample[15:8]));
    sum_i  = 0;
    sum_q  = 0;
    for (int a = 0; a < 16; a++) begin
      w_i   = int'($signed(weights[a][11:0]));
      w_q   = int'($signed(weights[a][23:12]));
      sum_i += (y_i * w_i - y_q * w_q) >>> 8;
      sum_q += (y_i * w_q + y_q * w_i) >>> 8;
    end
    return {16'((sum_q * 2047) >>> 11), 16'((sum_i * 2047) >>> 11)};
  endfunction

  // Frames whose expected sample depends on the boundary of a load go into
  // a choice group, the early side as expected and the late as other.
  task automatic queue_weighted(input int count, input weight_set_t early, input weight_set_t late,
                                input int group);
    logic [15:0] sample;
    for (int i = 0; i < count; i++) begin
      sample                       = frame_sample(segment_start + segment_frames);
      beats[next_line]             = {1'b1, {8{sample}}};
      beats[next_line + 1]         = {1'b1, {8{sample}}};
      expected[output_total]       = weighted_sample(segment_frames, early);
      expected_other[output_total] = weighted_sample(segment_frames, late);
      choice_group[output_total]   = group;
      next_line                    = next_line + 2;
      output_total                 = output_total + 1;
      segment_frames               = segment_frames + 1;
    end
    beat_total = next_line;
  endtask

  task automatic require_choice(input int group, input int choice, input string reason);
    if (group_choice[group] != 0 && group_choice[group] != choice) begin
      fail($sformatf("the stream applied the load at the %0s boundary, but %s",
                     group_choice[group] == 1 ? "first" : "next", reason));
    end
    group_choice[group] = choice;
  endtask

  // Earliest pair of waits from a clk_smp edge that puts the end of the
  // COMMIT data phase OFFSET core cycles from the odd beat edge
  task automatic plan_offset(input int offset, input real start_ns, output int hclk_wait,
                             output int smp_wait);
    real best_ns;
    real commit_ns;
    real beat_ns;
    best_ns   = 1.0e9;
    hclk_wait = -1;
    smp_wait  = -1;
    for (int j = 1; j <= 40; j++) begin
      for (int m = 0; m <= 30; m++) begin
        commit_ns = hclk_rise_ns + hclk_period_ns * real'(j + 2);
        beat_ns   = start_ns + core_period_ns * real'(2 * m + 4);
        if ($ceil((commit_ns - beat_ns) / core_period_ns) == real'(offset) &&
            (commit_ns > beat_ns ? commit_ns : beat_ns) < best_ns) begin
          best_ns   = commit_ns > beat_ns ? commit_ns : beat_ns;
          hclk_wait = j;
          smp_wait  = m;
        end
      end
    end
  endtask

  task automatic boundary_trial(input int trial, input int offset, output int choice);
    int  group;
    int  hclk_wait;
    int  smp_wait;
    int  landed;
    real start_ns;
    real commit_ns;
    real ack_ns;
    real beat_ns;
    bit  acked;

    start_phase($sformatf("weight load with COMMIT written %0d core cycles from the boundary frame", offset));
    group = trial + 1;

    for (int a = 0; a < 16; a++) begin
      weights_loaded[a] = trial_loads(a, trial) ? trial_weight(a, trial) : weights_settled[a];
      if (trial_loads(a, trial)) begin
        run_write(3'd2, 12'h180 + 12'(4 * a), {4'h0, weights_loaded[a][23:12], 4'h0, weights_loaded[a][11:0]},
                  "OKAY");
      end
    end
    run_write(3'd2, 12'h02c, trial % 2 == 1 ? 32'h0000ff00 : 32'h000000ff, "OKAY");
    wait_beats(next_line);
    queue_weighted(INT_FRAMES, weights_loaded, weights_settled, group);

    // Boundary frame and COMMIT write
    @(posedge clk_smp);
    start_ns = $realtime;
    plan_offset(offset, start_ns, hclk_wait, smp_wait);
    if (hclk_wait < 0) begin
      fail($sformatf("no placement found for offset %0d", offset));
    end
    acked = 1'b0;
    fork
      begin
        repeat (smp_wait) @(posedge clk_smp);
        #1;
        beat_limit = beats_sampled + 2;
        wait_beats(beat_limit);
        beat_ns = beat_edge_ns;
      end
      begin
        repeat (hclk_wait) @(posedge hclk);
        #1;
        run_write(3'd2, 12'h008, 32'h00000001, "OKAY");
        commit_ns = response_ns + hclk_period_ns / 2.0;
        while (!acked) begin
          ahb_transfer(1'b0, 3'd2, 12'h008, 32'h0, read_data, read_error);
          acked  = !read_error && read_data[0] == 1'b0;
          ack_ns = response_ns;
        end
      end
    join

    landed = int'($ceil((commit_ns - beat_ns) / core_period_ns));
    if (landed != offset) begin
      fail($sformatf("COMMIT data phase ended %0d core cycles from the boundary beat, %0d planned", landed,
                     offset));
    end

    // A frame is delivered when its odd beat is accepted, and the core takes
    // a commit after its write and before it acknowledges.
    if (commit_ns > beat_ns) begin
      require_choice(group, 2, "COMMIT was written after the boundary frame was delivered");
    end else if (ack_ns < beat_ns) begin
      require_choice(group, 1, "COMMIT was acknowledged before the boundary frame was delivered");
    end

    // Stream and WEIGHT_NOW agree
    beat_limit = next_line;
    wait_beats(beats_sampled + 2 * DECISION_FRAMES);
    choice = group_choice[group];
    if (choice == 0) begin
      fail($sformatf("%0d frames after the boundary the stream shows neither weight set", DECISION_FRAMES));
    end
    for (int a = 0; a < 16; a++) begin
      logic [23:0] weight;
      weight = choice == 1 ? weights_loaded[a] : weights_settled[a];
      run_read(3'd2, 12'h240 + 12'(4 * a), 32'h0fff0fff, {4'h0, weight[23:12], 4'h0, weight[11:0]}, "OKAY");
    end
    if (choice == 1) begin
      $display("%0.3f us: load applied at the first boundary", $realtime / 1000.0);
    end else begin
      $display("%0.3f us: load applied at the next boundary", $realtime / 1000.0);
    end
    weights_settled = weights_loaded;
  endtask

  task automatic boundary_phases();
    int choice;
    int late_from;

    start_phase("weight loads around an integration boundary: start");
    restart_all(1'b0);
    run_write(3'd2, 12'h010, 32'(INT_SHORT), "OKAY");
    release_reset("smp");
    release_reset("core");
    wait_core_loaded();
    start_segment();
    for (int a = 0; a < 16; a++) begin
      weights_settled[a] = 24'h000400;
    end
    queue_weighted(INT_FRAMES, weights_settled, weights_settled, 0);
    beat_limit = next_line;

    late_from = OFFSET_LAST + 1;
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      boundary_trial(offset - OFFSET_FIRST, offset, choice);
      if (choice == 1 && offset > late_from) begin
        fail("a COMMIT written later than one applied at the next boundary applied at the first");
      end
      if (choice == 2 && offset < late_from) begin
        late_from = offset;
      end
    end
    $display("%0.3f us: loads apply at the next boundary from offset %0d", $realtime / 1000.0, late_from);

    start_phase("weight loads around an integration boundary: last load applied");
    wait_beats(next_line);
    queue_weighted(TAIL_FRAMES, weights_settled, weights_settled, 0);
    stream_queued();
    check_outputs_done();
    phase = "";
  endtask

  // ==========================================================================
  // Shadow register retention
  // ==========================================================================

  // Every shadow register gets a value of its own, weights first, and each is
  // read back twice among reads of the others and of ID, with the data bus
  // random during reads. No access may change a register other than its own.
  task automatic shadow_phases();
    logic [31:0] delay_value[16];
    logic [31:0] rate_value[16];
    logic [31:0] weight_value[16];

    start_phase("shadow registers keep their values across other accesses");
    for (int a = 0; a < 16; a++) begin
      delay_value[a]  = $urandom;
      rate_value[a]   = {6'd0, 26'($urandom)};
      weight_value[a] = $urandom & 32'h0fff0fff;
    end
    for (int a = 0; a < 16; a++) begin
      run_write(3'd2, 12'h180 + 12'(4 * a), weight_value[a], "OKAY");
    end
    for (int a = 0; a < 16; a++) begin
      run_write(3'd2, 12'h100 + 12'(8 * a), delay_value[a], "OKAY");
      run_write(3'd2, 12'h104 + 12'(8 * a), rate_value[a], "OKAY");
    end

    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 16; a++) begin
        run_read(3'd2, 12'h000, 32'hffffffff, 32'h41435231, "OKAY");
        run_read(3'd2, 12'h100 + 12'(8 * a), 32'hffffffff, delay_value[a], "OKAY");
        run_read(3'd2, 12'h104 + 12'(8 * a), 32'hffffffff, {{6{rate_value[a][25]}}, rate_value[a][25:0]}, "OKAY");
        run_read(3'd2, 12'h180 + 12'(4 * a), 32'h0fff0fff, weight_value[a], "OKAY");
      end
    end
    phase = "";
  endtask

  task automatic run_phases();
    case (test_name)
      "reset_smp":       smp_release_phases();
      "reset_core":      core_reset_phases();
      "reset_h":         bus_reset_phases();
      "load_during_int": boundary_phases();
      "ahb_errors":      shadow_phases();
      default:           ;
    endcase
  endtask

  initial begin
    beat_total      = 0;
    output_total    = 0;
    finished        = 1'b0;
    pending_release = RELEASE_NONE;
    figure_first    = 0;
    figure_last     = 0;
    lost_total      = 0;
    line_number     = 0;

    #0.5;
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/expect.hex"}, expected);
    script_file = $fopen({case_dir, "/script.txt"}, "r");
    if (script_file == 0) begin
      fail({"cannot open ", case_dir, "/script.txt"});
      $display("BENCH FAIL");
      $finish;
    end

    in_script = 1'b1;
    while (!finished) begin
      if ($feof(script_file) || $fgets(line, script_file) == 0) begin
        script_error("script ends without 'end'");
        finish_run();
      end
      line_number = line_number + 1;
      command     = "";
      word        = "";
      expect_text = "";
      void'($sscanf(line, "%s", command));
      if (command == "" || command.substr(0, 0) == "#") begin
        continue;
      end

      if (pipeline_wanted > 0 && command != "write" && command != "read" && command != "waits" &&
          command != "nowait") begin
        script_error($sformatf("pipeline of %0d transfers cut short by '%s'", pipeline_wanted, command));
        pipeline_wanted = 0;
      end

      case (command)
        "size": begin
          void'($sscanf(line, "%s %d %d", command, beat_total, output_total));
          if (beat_total > MAX_BEATS || output_total > MAX_OUTPUTS) begin
            script_error("vectors exceed the bench memories");
          end
        end
        "timeout": begin
          void'($sscanf(line, "%s %d", command, value_a));
          timeout_us = real'(value_a);
        end
        "note": begin
          $display("%0.3f us: %s", $realtime / 1000.0, line.substr(5, line.len() - 2));
        end
        "stream": begin
          void'($sscanf(line, "%s %d", command, value_a));
          beat_limit = value_a;
        end
        "sync": begin
          void'($sscanf(line, "%s %d", command, value_a));
          wait_beats(value_a);
        end
        "deadline": begin
          void'($sscanf(line, "%s %d", command, value_a));
          if (beats_sampled > value_a) begin
            fail($sformatf("readback window overran: at beat %0d, deadline %0d", beats_sampled, value_a));
          end
        end
        "wait": begin
          void'($sscanf(line, "%s %d", command, value_a));
          repeat (value_a) @(posedge clk_core);
        end
        "hwait": begin
          void'($sscanf(line, "%s %d", command, value_a));
          repeat (value_a) @(posedge hclk);
        end
        "assert": begin
          void'($sscanf(line, "%s %s", command, word));
          assert_reset(word);
        end
        "release": begin
          void'($sscanf(line, "%s %s", command, word));
          release_reset(word);
        end
        "first": begin
          void'($sscanf(line, "%s %s", command, word));
          pending_release = release_kind(word);
          if (pending_release == RELEASE_NONE) begin
            script_error({"unknown reset ", word});
          end
        end
        "write": begin
          void'($sscanf(line, "%s %d %h %h %s", command, value_a, value_b, value_c, expect_text));
          if (pipeline_wanted > 0) begin
            add_to_pipeline(1'b1, value_a[2:0], value_b[11:0], 32'h0, value_c, expect_text);
          end else begin
            run_write(value_a[2:0], value_b[11:0], value_c, expect_text);
          end
        end
        "read": begin
          void'($sscanf(line, "%s %d %h %h %h %s", command, value_a, value_b, value_c, value_d, expect_text));
          if (pipeline_wanted > 0) begin
            add_to_pipeline(1'b0, value_a[2:0], value_b[11:0], value_c, value_d, expect_text);
          end else begin
            run_read(value_a[2:0], value_b[11:0], value_c, value_d, expect_text);
          end
        end
        "poll": begin
          void'($sscanf(line, "%s %h %h %h %d", command, value_a, value_b, value_c, value_d));
          run_poll(value_a[11:0], value_b, value_c, value_d);
        end
        "waits": begin
          void'($sscanf(line, "%s %d %s", command, value_a, word));
          if (word != "" && word != "exactly") begin
            script_error({"waits ends in ", word});
          end else if (pipeline_wanted > 0 && chain_length == 0) begin
            script_error("waits before the first transfer of a pipeline");
          end else if (pipeline_wanted > 0) begin
            chain_least[chain_length - 1] = value_a;
            chain_exact[chain_length - 1] = word == "exactly";
          end else if (word == "exactly" && response_waits != value_a) begin
            fail($sformatf("transfer at %03h: %0d wait states, exactly %0d expected",
                           request_addr, response_waits, value_a));
          end else if (response_waits < value_a) begin
            fail($sformatf("transfer at %03h: %0d wait states, at least %0d expected",
                           request_addr, response_waits, value_a));
          end
        end
        "nowait": begin
          if (pipeline_wanted > 0 && chain_length == 0) begin
            script_error("nowait before the first transfer of a pipeline");
          end else if (pipeline_wanted > 0) begin
            chain_no_wait[chain_length - 1] = 1'b1;
          end else if (response_waits != 0) begin
            fail($sformatf("transfer at %03h: %0d wait states, none expected", request_addr, response_waits));
          end
        end
        "pipeline": begin
          void'($sscanf(line, "%s %d", command, value_a));
          if (value_a < 1 || value_a > MAX_CHAIN) begin
            script_error($sformatf("pipeline of %0d transfers, 1 to %0d allowed", value_a, MAX_CHAIN));
          end else begin
            pipeline_wanted = value_a;
            chain_length    = 0;
          end
        end
        "phase": begin
          start_phase(line.substr(6, line.len() - 2));
        end
        "latency": begin
          $display("%0.3f us: transfer at %03h had %0d wait states", $realtime / 1000.0, request_addr,
                   response_waits);
        end
        "outputs": begin
          void'($sscanf(line, "%s %d", command, value_a));
          if (outputs_seen != value_a) begin
            fail($sformatf("at beat %0d: %0d samples seen, %0d expected", beats_sampled, outputs_seen, value_a));
          end
        end
        "resync": begin
          void'($sscanf(line, "%s %d %d", command, value_a, value_b));
          resync(value_a, value_b > MAX_LOST ? MAX_LOST : value_b);
        end
        "figure": begin
          void'($sscanf(line, "%s %d %d", command, figure_first, figure_last));
        end
        "end": begin
          finished = 1'b1;
          phase    = "";
        end
        default: begin
          script_error({"unknown command ", command});
        end
      endcase
    end

    in_script = 1'b0;

    run_phases();
    finish_run();
  end

endmodule
