// ============================================================================
// acr_hazard_tb.sv : directed bus and reset hazard cases of acr
// ============================================================================

`timescale 1ns/1ps

module acr_hazard_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 100;
  localparam int RING_SIZE  = 64;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_COMMIT      = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00c;
  localparam logic [11:0] REG_INT_LEN     = 12'h010;
  localparam logic [11:0] REG_LOOP_F0     = 12'h020;
  localparam logic [11:0] REG_LOAD_MASK   = 12'h024;
  localparam logic [11:0] REG_LOAD_EPOCH  = 12'h028;
  localparam logic [11:0] REG_BEAT        = 12'h030;
  localparam logic [11:0] REG_FRAME       = 12'h034;
  localparam logic [11:0] REG_DELAY_0     = 12'h100;
  localparam logic [11:0] REG_DELAY_NOW_0 = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h41435231;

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
  // Case name, failures and the end of a run
  // ==========================================================================

  string case_name;
  int    error_count;

  initial error_count = 0;

  task automatic fail(input string message);
    $display("%0.3f us: case %s: %s", $realtime / 1000.0, case_name, message);
    error_count = error_count + 1;
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("%0.3f us: %s", $realtime / 1000.0, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("case %s: every check passed", case_name);
      $display("BENCH PASS");
    end else begin
      $display("case %s: %0d checks failed", case_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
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

  // ==========================================================================
  // Resets, test pins and watchdog
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 8'h00;
  end

  real timeout_us;

  initial begin
    timeout_us = 100.0;
    forever begin
      #1000;
      if ($realtime / 1000.0 > timeout_us) begin
        abort($sformatf("watchdog expired after %0.1f us", timeout_us));
      end
    end
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // The fabric drives its beats at the falling edge of clk_smp. Every slot
  // of every beat carries the same sample, so the antenna order inside a
  // frame does not show in the combined stream.
  localparam logic [15:0] BEAT_SAMPLE = 16'h0064;

  int beats_left;

  initial begin
    beats_left        = 0;
    s_axis_smp_tvalid = 1'b0;
    s_axis_smp_tdata  = '0;
  end

  always @(negedge clk_smp) begin
    if (beats_left > 0) begin
      s_axis_smp_tvalid = 1'b1;
      s_axis_smp_tdata  = {8{BEAT_SAMPLE}};
      beats_left        = beats_left - 1;
    end else begin
      s_axis_smp_tvalid = 1'b0;
      s_axis_smp_tdata  = {8{16'($urandom)}};
    end
  end

  task automatic stream_beats(input int count);
    @(posedge clk_smp);
    beats_left = beats_left + count;
  endtask

  task automatic stream_on();
    stream_beats(32'h4000_0000);
  endtask

  // The last beat is sampled at the rising edge after it goes out.
  task automatic wait_stream_idle();
    while (beats_left > 0) begin
      @(negedge clk_smp);
    end
    @(posedge clk_smp);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Combined stream monitor
  // ==========================================================================

  int          outputs_seen;
  logic [31:0] output_ring [RING_SIZE];

  initial outputs_seen = 0;

  always @(negedge clk_smp) begin
    if (m_axis_cmb_tvalid === 1'b1) begin
      output_ring[outputs_seen % RING_SIZE] = m_axis_cmb_tdata;
      outputs_seen = outputs_seen + 1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Address phases go out at a falling edge of hclk, and responses are
  // sampled at the next one. A transfer ends at the rising edge after the
  // sample that sees hreadyout high. Write data goes out 1 ns into the data
  // phase, so that a response that depends on it has settled when sampled.
  logic [31:0] bus_rdata;
  bit          bus_error;
  int          bus_waits;
  real         data_end_ns;
  event        address_taken;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  function automatic string response_name(input bit error);
    string name;
    name = error ? "ERROR" : "OKAY";
    return name;
  endfunction

  function automatic string access_name(input bit write, input logic [11:0] addr, input logic [31:0] data);
    return write ? $sformatf("write %03h = %08h", addr, data) : $sformatf("read %03h", addr);
  endfunction

  task automatic bus_address(input bit write, input logic [11:0] addr);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
  endtask

  task automatic bus_data(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    -> address_taken;
    #1;
    if (write) begin
      hwdata = data;
    end
    @(negedge hclk);
    hsel      = 1'b0;
    htrans    = 2'b00;
    bus_waits = 0;
    forever begin
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        @(negedge hclk);
        if (!(hreadyout === 1'b1 && hresp === 1'b1)) begin
          fail($sformatf("%s: second ERROR cycle has hreadyout %b hresp %b", access_name(write, addr, data),
                         hreadyout, hresp));
        end
        bus_error = 1'b1;
        bus_rdata = '0;
        break;
      end else if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0) begin
          fail($sformatf("%s: ERROR response without its first cycle", access_name(write, addr, data)));
        end
        bus_error = hresp === 1'b1;
        bus_rdata = hrdata;
        break;
      end else if (hreadyout === 1'b0) begin
        bus_waits = bus_waits + 1;
        if (bus_waits >= WAIT_LIMIT) begin
          abort($sformatf("%s: hreadyout still low after %0d hclk cycles, no response", access_name(write, addr, data),
                          bus_waits));
        end
      end else begin
        abort($sformatf("%s: hreadyout unknown", access_name(write, addr, data)));
      end
      @(negedge hclk);
    end
    @(posedge hclk);
    data_end_ns = $realtime;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    bus_address(write, addr);
    bus_data(write, addr, data);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input bit error,
                              input string what);
    transfer(1'b1, addr, data);
    if (bus_error != error) begin
      fail($sformatf("%s: write %03h = %08h answered %s after %0d wait states, %s expected", what, addr, data,
                     response_name(bus_error), bus_waits, response_name(error)));
    end
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    write_expect(addr, data, 1'b0, "setup");
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    transfer(1'b0, addr, 32'h0);
    if (bus_error) begin
      fail($sformatf("read %03h answered ERROR", addr));
    end
    data = bus_rdata;
  endtask

  task automatic check_word(input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, %08h expected under mask %08h", what, addr, data, value, mask));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_word(addr, data);
    check_word(addr, data, mask, value, what);
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input string what);
    logic [31:0] data;
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      transfer(1'b0, addr, 32'h0);
      if (!bus_error && (bus_rdata & mask) === (value & mask)) begin
        return;
      end
      data = bus_rdata;
    end
    abort($sformatf("%s: read %03h did not give %08h under mask %08h in %0d reads, last %08h", what, addr, value,
                    mask, POLL_LIMIT, data));
  endtask

  task automatic wait_core_loaded();
    poll(REG_COMMIT, 32'h3, 32'h0, "initial load");
  endtask

  // ==========================================================================
  // Releases
  // ==========================================================================

  // A pin rises at a falling edge of hclk together with the address phase of
  // a transfer, which the slave takes at the first rising edge after it.
  typedef enum int {PIN_CORE, PIN_SMP, PIN_BUS} pin_t;

  task automatic release_pin(input pin_t pin);
    case (pin)
      PIN_CORE: rst_core_n = 1'b1;
      PIN_SMP:  rst_smp_n  = 1'b1;
      default:  hresetn    = 1'b1;
    endcase
  endtask

  task automatic release_with_read(input pin_t pin, input logic [11:0] addr);
    @(negedge hclk);
    release_pin(pin);
    bus_address(1'b0, addr);
    bus_data(1'b0, addr, 32'h0);
  endtask

  task automatic release_with_write(input pin_t pin, input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    release_pin(pin);
    bus_address(1'b1, addr);
    bus_data(1'b1, addr, data);
  endtask

  task automatic check_first_read(input string pin, input logic [11:0] addr, input logic [31:0] mask,
                                  input logic [31:0] value);
    string what;
    what = $sformatf("read in the first hclk cycle after %s rose", pin);
    if (bus_error) begin
      fail($sformatf("%s: read %03h answered ERROR", what, addr));
    end else begin
      check_word(addr, bus_rdata, mask, value, what);
    end
  endtask

  // hresetn first, then the clk_smp logic and the core. COMMIT[1] reads 1
  // until a few hclk cycles after the core logic leaves reset.
  task automatic start_block();
    repeat (4) @(posedge hclk);
    release_with_read(PIN_BUS, REG_ID);
    check_first_read("hresetn", REG_ID, 32'hffffffff, ID_VALUE);
  endtask

  task automatic start_core();
    release_with_read(PIN_SMP, REG_ID);
    check_first_read("rst_smp_n", REG_ID, 32'hffffffff, ID_VALUE);
    repeat (2) @(posedge hclk);
    release_with_read(PIN_CORE, REG_COMMIT);
    check_first_read("rst_core_n", REG_COMMIT, 32'h2, 32'h2);
    wait_core_loaded();
  endtask

  // ==========================================================================
  // Delay load behind a waiting load
  // ==========================================================================

  localparam logic [31:0] DELAY_RESET = 32'h0800_0000;
  localparam logic [31:0] DELAY_FIRST = 32'h3200_0000;
  localparam logic [31:0] DELAY_NEXT  = 32'h6400_0000;

  // Interface Behaviour, section 4.2, with the stream stopped. A COMMIT with
  // a load while an earlier load waits is answered with ERROR and has no
  // effect, and no later transfer waits for the stream.
  task automatic load_stall_case();
    logic [31:0] data;
    logic [15:0] frame;

    timeout_us = 60.0;
    start_block();
    start_core();
    stream_beats(80);
    wait_stream_idle();
    core_cycles(64);

    read_word(REG_FRAME, data);
    frame = data[15:0];
    note($sformatf("stream stopped at frame %0d", frame));

    // First load
    write_okay(REG_DELAY_0, DELAY_FIRST);
    write_okay(REG_LOAD_MASK, 32'h1);
    write_okay(REG_LOAD_EPOCH, 32'(frame + 16'd50));
    write_expect(REG_COMMIT, 32'h1, 1'b0, "first load");
    note($sformatf("first load committed with %0d wait states", bus_waits));
    poll(REG_COMMIT, 32'h1, 32'h0, "first load");
    read_expect(REG_STATUS, 32'h10, 32'h10, "load waiting after the first load");

    // Second load and the write behind it
    write_expect(REG_DELAY_0, DELAY_NEXT, 1'b0, "second load");
    write_expect(REG_LOAD_EPOCH, 32'(frame + 16'd500), 1'b0, "second load");
    write_expect(REG_COMMIT, 32'h1, 1'b1, "second load while the first waits");
    note($sformatf("second load answered %s after %0d wait states", response_name(bus_error), bus_waits));
    write_expect(REG_LOOP_F0, 32'h1000, 1'b0, "shadow write after the second load");
    read_expect(REG_STATUS, 32'h10, 32'h10, "load waiting after the refused load");
    read_expect(REG_COMMIT, 32'h1, 32'h0, "commit in flight after the refused load");
    read_expect(REG_DELAY_NOW_0, 32'hffffffff, DELAY_RESET, "DELAY_NOW[0] before the first epoch");

    // First load takes effect
    stream_beats(2 * 60);
    wait_stream_idle();
    core_cycles(64);
    poll(REG_STATUS, 32'h10, 32'h0, "first load done");
    read_expect(REG_DELAY_NOW_0, 32'hffffffff, DELAY_FIRST, "DELAY_NOW[0] after the first epoch");

    // Second load again, with a near epoch
    read_word(REG_FRAME, data);
    frame = data[15:0];
    write_okay(REG_DELAY_0, DELAY_NEXT);
    write_okay(REG_LOAD_EPOCH, 32'(frame + 16'd8));
    write_expect(REG_COMMIT, 32'h1, 1'b0, "second load with no load waiting");
    poll(REG_COMMIT, 32'h1, 32'h0, "second load");
    read_expect(REG_STATUS, 32'h10, 32'h10, "load waiting after the second load");
    stream_beats(2 * 16);
    wait_stream_idle();
    core_cycles(64);
    read_expect(REG_STATUS, 32'h14, 32'h0, "load done and not late");
    read_expect(REG_DELAY_NOW_0, 32'hffffffff, DELAY_NEXT, "DELAY_NOW[0] after the second epoch");
  endtask

  // ==========================================================================
  // hresetn against the take of a commit
  // ==========================================================================

  // With LOOP_EN clear and the same sample on every antenna, the combined
  // stream turns by F0 each sample. F0 values with only their top byte set
  // make the step a whole number of 1/256 turns.
  localparam logic [31:0] F0_OLD      = 32'h0300_0000;
  localparam logic [31:0] F0_NEW      = 32'h0D00_0000;
  localparam int          STEP_OLD    = 3;
  localparam int          STEP_NEW    = 13;
  localparam int          LEN_OLD     = 2;
  localparam int          LEN_NEW     = 3;
  localparam int          STEP_COUNT  = 16;
  localparam real         MIN_LEVEL   = 1000.0;
  localparam int          SHORT_FRAMES = 256;
  localparam int          FRAME_SLACK = 40;

  function automatic real sample_angle(input logic [31:0] sample);
    return $atan2(real'($signed(sample[31:16])), real'($signed(sample[15:0])));
  endfunction

  function automatic real sample_level(input logic [31:0] sample);
    real level_i;
    real level_q;
    level_i = real'($signed(sample[15:0]));
    level_q = real'($signed(sample[31:16]));
    return $sqrt(level_i * level_i + level_q * level_q);
  endfunction

  // Phase step of the combined stream in 1/256 turn, or -1 when the samples
  // do not turn by one step throughout
  task automatic measure_step(output int step);
    int  first;
    real turns;
    int  sample_step;

    core_cycles(100);
    first = outputs_seen;
    while (outputs_seen < first + STEP_COUNT + 1) begin
      @(negedge clk_smp);
    end
    step = -2;
    for (int k = first; k < first + STEP_COUNT; k++) begin
      if (sample_level(output_ring[k % RING_SIZE]) < MIN_LEVEL) begin
        step = -1;
        break;
      end
      turns = (sample_angle(output_ring[k % RING_SIZE]) - sample_angle(output_ring[(k + 1) % RING_SIZE])) *
              128.0 / $acos(-1.0);
      sample_step = $rtoi(turns < 0.0 ? turns - 0.5 : turns + 0.5);
      sample_step = ((sample_step % 256) + 256) % 256;
      if (step == -2) begin
        step = sample_step;
      end else if (sample_step != step) begin
        step = -1;
        break;
      end
    end
  endtask

  function automatic string step_name(input int step);
    if (step < 0) begin
      return "no steady phase step";
    end
    return $sformatf("F0 %08h", 32'(step) << 24);
  endfunction

  task automatic check_step(input int wanted, input string what);
    int step;
    measure_step(step);
    if (step != wanted) begin
      fail($sformatf("%s: combined stream shows %s, %08h expected", what, step_name(step), 32'(wanted) << 24));
    end
  endtask

  // The integration count moves once per integration, a fixed number of core
  // cycles after its boundary, so the frames at which it moves are apart by
  // the length of the integration in between.
  int           last_count;
  int unsigned  count_frames [$];

  task automatic wait_count(input int frame_limit, input string what);
    logic [31:0] status;
    logic [31:0] frame;
    forever begin
      read_word(REG_STATUS, status);
      read_word(REG_FRAME, frame);
      if (int'(status[31:16]) != last_count) begin
        if (int'(status[31:16]) != last_count + 1) begin
          fail($sformatf("integration count moved from %0d to %0d", last_count, status[31:16]));
        end
        last_count = int'(status[31:16]);
        count_frames.push_back(32'(frame[15:0]));
        return;
      end
      if (int'(frame[15:0]) > frame_limit) begin
        abort($sformatf("%s: no integration ended by frame %0d, so the core runs an INT_LEN over %0d, neither %0d nor %0d",
                        what, frame[15:0], LEN_NEW, LEN_OLD, LEN_NEW));
      end
    end
  endtask

  function automatic string point_name(input real offset);
    return $sformatf("hresetn %0.3f hclk cycles after COMMIT", offset);
  endfunction

  task automatic commit_then_bus_reset(input real offset, output int step);
    write_okay(REG_LOOP_F0, F0_NEW);
    write_okay(REG_INT_LEN, LEN_NEW);
    write_okay(REG_COMMIT, 32'h1);
    #(data_end_ns + offset * hclk_period_ns - $realtime);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    release_with_read(PIN_BUS, REG_LOOP_F0);
    check_first_read("hresetn", REG_LOOP_F0, 32'hffffffff, 32'h0);
    measure_step(step);
    if (step != STEP_OLD && step != STEP_NEW) begin
      fail($sformatf("%s: combined stream shows %s, neither %08h nor %08h", point_name(offset), step_name(step), F0_OLD,
                     F0_NEW));
    end
  endtask

  task automatic restore_old_pair();
    write_okay(REG_LOOP_F0, F0_OLD);
    write_okay(REG_INT_LEN, LEN_OLD);
    write_okay(REG_COMMIT, 32'h1);
    poll(REG_COMMIT, 32'h1, 32'h0, "commit of the restored shadows");
    check_step(STEP_OLD, "after the restored shadows were committed");
  endtask

  task automatic judge_point(input real offset, input int step, input int unsigned first_frame,
                             input int unsigned last_frame);
    int    frames;
    int    length;
    string found;

    frames = int'((last_frame - first_frame) & 32'hffff);
    length = (frames + SHORT_FRAMES / 2) / SHORT_FRAMES;
    if (frames - length * SHORT_FRAMES > FRAME_SLACK || length * SHORT_FRAMES - frames > FRAME_SLACK) begin
      length = -1;
    end
    found = $sformatf("%s with an integration of %0d frames", step_name(step), frames);
    if (step == STEP_OLD && length == LEN_OLD) begin
      note($sformatf("%s: commit dropped, %s", point_name(offset), found));
    end else if (step == STEP_NEW && length == LEN_NEW) begin
      note($sformatf("%s: commit taken, %s", point_name(offset), found));
    end else begin
      fail($sformatf("%s: core runs %s, neither F0 %08h with INT_LEN %0d nor F0 %08h with INT_LEN %0d",
                     point_name(offset), found, F0_OLD, LEN_OLD, F0_NEW, LEN_NEW));
    end
  endtask

  // Each point commits in one integration, and the integration after it
  // shows the INT_LEN that the core took. The shadows are written again once
  // that integration has started, so that the next point starts from the
  // old pair.
  task automatic hreset_commit_case();
    real offsets [$];
    int  steps   [$];
    int  points;
    int  step;
    int  frame_limit;
    logic [31:0] status;

    for (int eighth = 16; eighth <= 40; eighth += 2) begin
      offsets.push_back(real'(eighth) / 8.0);
    end
    points     = offsets.size();
    timeout_us = 60.0 * real'(points + 3);

    start_block();
    write_okay(REG_INT_LEN, LEN_OLD);
    write_okay(REG_LOOP_F0, F0_OLD);
    start_core();
    stream_on();
    check_step(STEP_OLD, "after the initial load");
    read_word(REG_STATUS, status);
    last_count = int'(status[31:16]);

    for (int point = 0; point < points + 2; point++) begin
      if (point == 1) begin
        wait_count((LEN_OLD + 1) * SHORT_FRAMES, "initial load");
      end else if (point > 1) begin
        frame_limit = int'(count_frames[$]) + LEN_NEW * SHORT_FRAMES + SHORT_FRAMES / 2;
        wait_count(frame_limit, point_name(offsets[point - 2]));
      end
      if (point >= 2) begin
        judge_point(offsets[point - 2], steps[point - 2], count_frames[point - 2], count_frames[point - 1]);
      end
      if (point < points) begin
        if (point > 0) begin
          restore_old_pair();
        end
        commit_then_bus_reset(offsets[point], step);
        steps.push_back(step);
      end
    end
  endtask

  // ==========================================================================
  // Beat slip across a reset
  // ==========================================================================

  // A slipped beat is counted in BEAT but does not advance the parity. Of 2N
  // beats from an even one, N frames form with no slip and N - 1 with one.
  localparam int SLIP_FRAMES = 8;

  task automatic judge_slip(input string what, input bit error, input int waits, input int count_before,
                            input int outputs_before);
    logic [31:0] beat;
    int          outputs;
    int          slipped;
    string       outcome;

    core_cycles(100);
    outputs = outputs_seen - outputs_before;
    read_word(REG_BEAT, beat);
    if (int'(16'(beat[31:16] - 16'(count_before))) != 2 * SLIP_FRAMES) begin
      fail($sformatf("%s: BEAT counts %0d valid beats, %0d expected", what, beat[31:16],
                     (count_before + 2 * SLIP_FRAMES) & 32'hffff));
    end
    if (!beat[0] && outputs == SLIP_FRAMES) begin
      slipped = 0;
    end else if (beat[0] && outputs == SLIP_FRAMES - 1) begin
      slipped = 1;
    end else begin
      slipped = -1;
      fail($sformatf("%s: BEAT parity %0d and %0d combined samples from %0d frames, neither no slip nor one",
                     what, beat[0], outputs, SLIP_FRAMES));
    end
    outcome = slipped == 1 ? "one beat slipped" : "no beat slipped";
    if (slipped >= 0 && error != (slipped == 0)) begin
      fail($sformatf("%s: %s after %0d wait states, yet %s", what, response_name(error), waits, outcome));
    end else if (slipped >= 0) begin
      note($sformatf("%s: %s after %0d wait states, %s", what, response_name(error), waits, outcome));
    end

    // Realign, so that the next case starts on an even beat
    if (beat[0]) begin
      stream_beats(1);
      wait_stream_idle();
      core_cycles(100);
      read_expect(REG_BEAT, 32'h1, 32'h0, "BEAT parity after one beat to realign");
    end
  endtask

  // rst_core_n falls OFFSET hclk cycles after the rising edge that takes
  // the address phase of the BEAT write, with the stream stopped, and rises
  // five core cycles later. The COMMIT read after it goes out only where
  // the BEAT write has already ended.
  task automatic core_reset_in_slip(input real offset);
    logic [31:0] beat;
    int          count_before;
    int          outputs_before;
    bit          error;
    int          waits;
    bit          answered;
    bit          first_read;
    string       what;

    what = $sformatf("rst_core_n %0.3f hclk cycles into a BEAT write", offset);
    read_word(REG_BEAT, beat);
    check_word(REG_BEAT, beat, 32'h1, 32'h0, {what, ", BEAT before it"});
    count_before = int'(beat[31:16]);
    answered     = 1'b0;
    first_read   = 1'b0;

    fork
      begin
        transfer(1'b1, REG_BEAT, 32'h1);
        error    = bus_error;
        waits    = bus_waits;
        answered = 1'b1;
      end
      begin
        @(address_taken);
        #(offset * hclk_period_ns);
        rst_core_n = 1'b0;
        core_cycles(5);
        @(negedge hclk);
        if (answered) begin
          first_read = 1'b1;
          release_pin(PIN_CORE);
          bus_address(1'b0, REG_COMMIT);
          bus_data(1'b0, REG_COMMIT, 32'h0);
        end else begin
          release_pin(PIN_CORE);
        end
      end
    join
    if (first_read) begin
      check_first_read("rst_core_n", REG_COMMIT, 32'h2, 32'h2);
    end

    wait_core_loaded();
    core_cycles(8);
    outputs_before = outputs_seen;
    stream_beats(2 * SLIP_FRAMES);
    wait_stream_idle();
    judge_slip(what, error, waits, count_before, outputs_before);
  endtask

  // rst_smp_n falls under a running stream and the BEAT write comes while the
  // clk_smp logic is in reset. The fabric restarts with eight idle cycles.
  task automatic smp_reset_before_slip();
    real   fall_ns;
    bit    error;
    int    waits;
    int    outputs_before;
    string what;

    what = "BEAT write while rst_smp_n is low";
    stream_on();
    core_cycles(200);
    @(negedge clk_core);
    rst_smp_n  = 1'b0;
    fall_ns    = $realtime;
    beats_left = 0;

    core_cycles(20);
    transfer(1'b1, REG_BEAT, 32'h1);
    error = bus_error;
    waits = bus_waits;
    if (!error) begin
      fail($sformatf("%s: OKAY after %0d wait states, ERROR expected", what, waits));
    end

    #(fall_ns + 1500.0 * core_period_ns - $realtime);
    release_with_read(PIN_SMP, REG_FRAME);
    check_first_read("rst_smp_n", REG_FRAME, 32'h0, 32'h0);
    outputs_before = outputs_seen;
    repeat (8) @(posedge clk_smp);
    stream_beats(2 * SLIP_FRAMES);
    wait_stream_idle();
    judge_slip(what, error, waits, 0, outputs_before);
  endtask

  // rst_smp_n is pulsed with the stream stopped, and the BEAT write's address
  // phase comes DELAY hclk cycles after the release, while the hclk side and
  // then the clk_smp logic still settle.
  task automatic slip_after_smp_reset(input int delay);
    bit    error;
    int    waits;
    int    outputs_before;
    string what;

    what = $sformatf("BEAT write %0d hclk cycles after rst_smp_n rises", delay);
    @(negedge clk_core);
    rst_smp_n = 1'b0;
    core_cycles(30);
    @(negedge hclk);
    rst_smp_n = 1'b1;
    repeat (delay) @(negedge hclk);
    transfer(1'b1, REG_BEAT, 32'h1);
    error = bus_error;
    waits = bus_waits;

    // The address phase is taken at the (DELAY + 2)th rising edge of hclk
    // after the release, and the hclk side sees the clk_smp logic in reset
    // up to the seventh
    if (delay + 2 <= 7 && !error) begin
      fail($sformatf("%s: OKAY after %0d wait states, ERROR expected up to the seventh hclk edge", what, waits));
    end

    outputs_before = outputs_seen;
    repeat (8) @(posedge clk_smp);
    stream_beats(2 * SLIP_FRAMES);
    wait_stream_idle();
    judge_slip(what, error, waits, 0, outputs_before);
  endtask

  task automatic beat_reset_case();
    real offsets [$];

    // Every half cycle from 0 to 12, and every eighth from 6 to 7.5
    for (int eighth = 0; eighth <= 96; eighth++) begin
      if (eighth % 4 == 0 || (eighth >= 48 && eighth <= 60)) begin
        offsets.push_back(real'(eighth) / 8.0);
      end
    end
    timeout_us = 40.0 + 8.0 * real'(offsets.size()) + 8.0 * 25.0;

    start_block();
    start_core();
    foreach (offsets[index]) begin
      core_reset_in_slip(offsets[index]);
    end
    smp_reset_before_slip();
    for (int delay = 0; delay <= 24; delay++) begin
      slip_after_smp_reset(delay);
    end
  endtask

  // ==========================================================================
  // Load after a release of hresetn
  // ==========================================================================

  localparam int          BUS_PULSE  = 8;
  localparam int          LOAD_WAITS = 14;
  localparam int          LOAD_LIMIT = 18;
  localparam logic [31:0] F0_WRITTEN = 32'h2468_ace1;

  task automatic bus_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (BUS_PULSE) @(posedge hclk);
  endtask

  // With the core running, the hclk side sends a load after its own reset,
  // and COMMIT[0] reads 1 from the release until the core acknowledges it.
  task automatic bus_release_case();
    timeout_us = 40.0;
    start_block();
    start_core();
    stream_on();
    core_cycles(200);

    // COMMIT from the release on
    bus_pulse();
    release_with_read(PIN_BUS, REG_COMMIT);
    check_first_read("hresetn", REG_COMMIT, 32'h3, 32'h1);
    poll(REG_COMMIT, 32'h3, 32'h0, "load after hresetn");

    // Shadow write in the first cycle after the release
    core_cycles(40);
    bus_pulse();
    release_with_write(PIN_BUS, REG_LOOP_F0, F0_WRITTEN);
    if (bus_error) begin
      fail($sformatf("write %03h in the first hclk cycle after hresetn rose answered ERROR", REG_LOOP_F0));
    end
    note($sformatf("shadow write in the first hclk cycle after hresetn rose had %0d wait states", bus_waits));
    // About 16 cycles, so 14 to 18, which stays above the 8 to 10 of a load's round trip alone
    if (bus_waits < LOAD_WAITS || bus_waits > LOAD_LIMIT) begin
      fail($sformatf("shadow write in the first hclk cycle after hresetn rose had %0d wait states, %0d to %0d expected",
                     bus_waits, LOAD_WAITS, LOAD_LIMIT));
    end
    read_expect(REG_LOOP_F0, 32'hffffffff, F0_WRITTEN, "shadow written in the first hclk cycle after hresetn rose");
    read_expect(REG_COMMIT, 32'h3, 32'h0, "COMMIT after the held shadow write");
  endtask

  // ==========================================================================
  // Shadow reads across the delayed clear
  // ==========================================================================

  localparam logic [11:0] REG_DELAY_6   = 12'h130;
  localparam int          CLEAR_PULSE   = 2;
  localparam int          CLEAR_OFFSETS = 8;
  localparam int          SHADOW_WAITS  = 2;

  // Interface Behaviour, sections 3.1 and 5.3. An hresetn pulse shorter than
  // the six edges of the delayed clear lets the clear land after the release,
  // so reads started at each offset from the release meet it in each of their
  // cycles. Every one must return the reset value after two wait states.
  task automatic shadow_clear_case();
    timeout_us = 20.0;
    start_block();
    for (int offset = 0; offset < CLEAR_OFFSETS; offset++) begin
      write_okay(REG_DELAY_6, DELAY_FIRST);
      read_expect(REG_DELAY_6, 32'hffffffff, DELAY_FIRST, "DELAY[6] before the pulse");

      @(negedge hclk);
      hresetn = 1'b0;
      repeat (CLEAR_PULSE) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (offset) @(negedge hclk);
      bus_address(1'b0, REG_DELAY_6);
      bus_data(1'b0, REG_DELAY_6, 32'h0);

      if (bus_error) begin
        fail($sformatf("read %03h started %0d hclk cycles after hresetn rose answered ERROR", REG_DELAY_6, offset));
      end else begin
        check_word(REG_DELAY_6, bus_rdata, 32'hffffffff, DELAY_RESET,
                   $sformatf("read started %0d hclk cycles after a %0d-cycle hresetn pulse", offset, CLEAR_PULSE));
      end
      if (bus_waits != SHADOW_WAITS) begin
        fail($sformatf("read %03h started %0d hclk cycles after hresetn rose had %0d wait states, %0d expected",
                       REG_DELAY_6, offset, bus_waits, SHADOW_WAITS));
      end
    end
  endtask

  // ==========================================================================
  // Case selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    case (case_name)
      "load_stall":    load_stall_case();
      "hreset_commit": hreset_commit_case();
      "beat_reset":    beat_reset_case();
      "bus_release":   bus_release_case();
      "shadow_clear":  shadow_clear_case();
      default:         abort("no case given, +case=load_stall, hreset_commit, beat_reset, bus_release or shadow_clear expected");
    endcase
    finish_run();
  end

endmodule
