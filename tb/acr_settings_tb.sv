// ============================================================================
// acr_settings_tb.sv : committed settings taken whole by the core
// ============================================================================

`timescale 1ns/1ps

module acr_settings_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int WAIT_LIMIT   = 2000;
  localparam int POLL_LIMIT   = 400;
  localparam int SHORT_FRAMES = 256;
  localparam int HOLD_LEAD    = 64;

  // Register map
  localparam logic [11:0] ADDR_CONTROL  = 12'h004;
  localparam logic [11:0] ADDR_COMMIT   = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00c;
  localparam logic [11:0] ADDR_INT_LEN  = 12'h010;
  localparam logic [11:0] ADDR_REQUANT  = 12'h014;
  localparam logic [11:0] ADDR_TRIM     = 12'h018;
  localparam logic [11:0] ADDR_BEAT     = 12'h030;
  localparam logic [11:0] ADDR_DELAY    = 12'h100;
  localparam logic [11:0] ADDR_TRIM_NOW = 12'h280;
  localparam logic [11:0] ADDR_BANK     = 12'h800;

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
  // Case selection and failure
  // ==========================================================================

  // +offset=N runs one point of a case's sweep.
  string case_name;
  int    single_offset;
  bit    single;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "requant_boundary";
    end
    single = $value$plusargs("offset=%d", single_offset);
  end

  // $finish ends the run at the end of the time step, so the caller is kept
  // from going on to a pass in the same step.
  bit run_failed;

  initial run_failed = 1'b0;

  task automatic fail(input string message);
    $display("%0.3f us: case %s: %s", $realtime / 1000.0, case_name, message);
    $display("BENCH FAIL");
    run_failed = 1'b1;
    $finish;
    forever #1000;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns;
  real smp_period_ns;
  real hclk_period_ns;

  // clk_smp is clk_core divided by two, both driven from one process so that
  // their rising edges coincide without a delta-cycle skew.
  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 13.333;
    end
    smp_period_ns = 2.0 * core_period_ns;
    clk_core      = 1'b0;
    clk_smp       = 1'b0;
    edge_time     = 0.0;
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
  real smp_rise_ns;

  always @(posedge hclk) begin
    hclk_rise_ns = $realtime;
  end

  always @(posedge clk_smp) begin
    smp_rise_ns = $realtime;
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
    timeout_us = 3000.0;
    forever begin
      #1000;
      if ($realtime / 1000.0 > timeout_us) begin
        fail($sformatf("watchdog expired after %0.1f us", timeout_us));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One transfer at a time, driven and sampled at falling edges of hclk. The
  // data phase ends at the rising edge after the sample that sees hreadyout.
  real bus_end_ns;
  int  bus_waits;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    if (write) begin
      hwdata = data;
    end
    bus_waits = 0;
    while (hreadyout === 1'b0 && hresp === 1'b0) begin
      bus_waits = bus_waits + 1;
      if (bus_waits > WAIT_LIMIT) begin
        fail($sformatf("AHB: %0d wait states at address %03h", bus_waits, addr));
      end
      @(negedge hclk);
    end

    if (hresp === 1'b1) begin
      error = 1'b1;
      @(negedge hclk);
    end else if (hreadyout === 1'b1) begin
      error = 1'b0;
    end else begin
      fail("AHB: hreadyout unknown");
    end
    rdata      = hrdata;
    bus_end_ns = $realtime + hclk_period_ns / 2.0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bus_transfer(1'b1, addr, data, unused, error);
    if (error) begin
      fail($sformatf("AHB: write %03h answered ERROR", addr));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bus_transfer(1'b0, addr, 32'h0, data, error);
    if (error) begin
      fail($sformatf("AHB: read %03h answered ERROR", addr));
    end
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    for (int tries = 0; tries < POLL_LIMIT; tries++) begin
      read_register(ADDR_COMMIT, value);
      if (value[1:0] == 2'b00) begin
        return;
      end
    end
    fail($sformatf("COMMIT still reads %0d after %0d reads", value[1:0], POLL_LIMIT));
  endtask

  task automatic commit_settings();
    write_register(ADDR_COMMIT, 32'h1);
    wait_commit_done();
  endtask

  task automatic read_int_count(output int count);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    count = int'(status[31:16]);
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // Frames are counted from the core release. The source sends frames up to
  // stream_last - 1 at full rate and waits before the even beat of
  // hold_frame until the script clears it. A pad beat is a lone beat of junk
  // sent while no frame is due.
  int       pad_beats;
  int       stream_next;
  int       stream_last;
  int       hold_frame;
  bit       stream_odd;
  bit       beat_driven;
  bit       beat_odd;
  int       beat_frame;
  int       watch_frame;
  real      watch_ns;
  bit [7:0] junk;

  initial begin
    pad_beats         = 0;
    stream_next       = 0;
    stream_last       = 0;
    hold_frame        = -1;
    stream_odd        = 1'b0;
    beat_driven       = 1'b0;
    beat_odd          = 1'b0;
    beat_frame        = 0;
    watch_frame       = -1;
    watch_ns          = -1.0;
    s_axis_smp_tvalid = 1'b0;
    s_axis_smp_tdata  = '0;
  end

  // Every antenna carries the same sample in a frame: a constant one, or in
  // the trim case a sum of four pseudo-random values, so that the early and
  // late correlations differ.
  bit noise_stream;

  initial noise_stream = 1'b0;

  function automatic int noise(input int frame, input logic [31:0] multiplier, input logic [31:0] increment);
    logic [31:0] value;
    value = 32'(frame) * multiplier + increment;
    return int'(value[20:16]) - 16;
  endfunction

  function automatic logic [15:0] frame_sample(input int frame);
    int level_i;
    int level_q;
    if (noise_stream) begin
      level_i = 0;
      level_q = 0;
      for (int k = 0; k < 4; k++) begin
        level_i += noise(frame - k, 32'd1103515245, 32'd12345);
        level_q += noise(frame - k, 32'd134775813, 32'd1);
      end
    end else begin
      level_i = 40;
      level_q = -24;
    end
    return {8'(level_q), 8'(level_i)};
  endfunction

  always @(negedge clk_smp) begin
    if (pad_beats > 0) begin
      junk              = 8'($urandom);
      s_axis_smp_tvalid = 1'b1;
      s_axis_smp_tdata  = {16{junk}};
      beat_driven       = 1'b0;
      pad_beats         = pad_beats - 1;
    end else if (stream_next < stream_last && !(stream_next == hold_frame && !stream_odd)) begin
      s_axis_smp_tvalid = 1'b1;
      s_axis_smp_tdata  = {8{frame_sample(stream_next)}};
      beat_driven       = 1'b1;
      beat_odd          = stream_odd;
      beat_frame        = stream_next;
      if (stream_odd) begin
        stream_next = stream_next + 1;
      end
      stream_odd = !stream_odd;
    end else begin
      junk              = 8'($urandom);
      s_axis_smp_tvalid = 1'b0;
      s_axis_smp_tdata  = {16{junk}};
      beat_driven       = 1'b0;
    end
  end

  always @(posedge clk_smp) begin
    if (beat_driven && beat_odd && beat_frame == watch_frame) begin
      watch_ns = $realtime;
    end
  end

  task automatic wait_frame(input int frame);
    while (stream_next < frame) begin
      @(posedge clk_smp);
    end
  endtask

  task automatic hold_before(input int frame);
    if (stream_next >= frame) begin
      fail($sformatf("schedule overran: frame %0d already sent, hold planned before frame %0d",
                     stream_next, frame));
    end
    hold_frame = frame;
  endtask

  // ==========================================================================
  // Commit at an offset from a boundary frame
  // ==========================================================================

  // The source waits at hold_frame, and is released at the clk_smp edge that
  // lets a COMMIT write end OFFSET core cycles after the edge that takes the
  // odd beat of frame BOUNDARY, rounded up (1 is the first core cycle after
  // that edge, 0 the cycle that ends with it). Each edge that the release
  // slips moves the frame by 2/3 of an hclk period against hclk, so one of
  // any three consecutive edges fits. The stream has a gap of at most two
  // clk_smp cycles there, HOLD_LEAD frames ahead of the boundary, and runs at
  // full rate from it to past the boundary.
  localparam real LANDING_MARGIN_NS = 0.25;

  task automatic commit_at_offset(input int boundary, input int offset);
    real odd_ns;
    real earliest_ns;
    real end_ns;
    int  landed;
    bit  found;

    if (hold_frame != boundary - HOLD_LEAD) begin
      fail($sformatf("no hold before frame %0d", boundary));
    end
    do begin
      @(posedge clk_smp);
    end while (!(stream_next == hold_frame && !stream_odd));
    #1;

    found = 1'b0;
    for (int slip = 0; slip < 6 && !found; slip++) begin
      odd_ns      = smp_rise_ns + smp_period_ns * real'(2 * (boundary - hold_frame) + 2);
      earliest_ns = odd_ns + core_period_ns * real'(offset - 1) + LANDING_MARGIN_NS;
      end_ns      = hclk_rise_ns + hclk_period_ns * $ceil((earliest_ns - hclk_rise_ns) / hclk_period_ns);
      if (end_ns <= odd_ns + core_period_ns * real'(offset) - LANDING_MARGIN_NS) begin
        found = 1'b1;
      end else begin
        @(posedge clk_smp);
        #1;
      end
    end
    if (!found) begin
      fail($sformatf("no release edge places COMMIT %0d core cycles from frame %0d", offset, boundary));
    end

    watch_frame = boundary;
    watch_ns    = -1.0;
    hold_frame  = -1;
    #(end_ns - 1.5 * hclk_period_ns - 5.0 - $realtime);
    write_register(ADDR_COMMIT, 32'h1);
    if (bus_waits != 0 || bus_end_ns < end_ns - 0.01 || bus_end_ns > end_ns + 0.01) begin
      fail($sformatf("COMMIT write ended at %0.3f ns with %0d wait states, planned %0.3f ns", bus_end_ns,
                     bus_waits, end_ns));
    end

    while (watch_ns < 0.0) begin
      @(posedge clk_smp);
    end
    landed = int'($ceil((bus_end_ns - watch_ns) / core_period_ns));
    if (landed != offset) begin
      fail($sformatf("COMMIT write ended %0d core cycles from the odd beat of frame %0d, %0d planned", landed,
                     boundary, offset));
    end
    wait_commit_done();
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic release_bus();
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
  endtask

  task automatic release_sample_logic();
    @(negedge clk_core);
    rst_smp_n = 1'b1;
    repeat (16) @(posedge clk_smp);
  endtask

  // The core loads every shadow register after its release, and the stream
  // then starts with frame 0 on an even beat.
  task automatic restart_core();
    wait_frame(stream_last);
    repeat (8) @(posedge clk_smp);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    stream_next = 0;
    stream_last = 0;
    stream_odd  = 1'b0;
  endtask

  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_commit_done();
  endtask

  // A core reset keeps the beat parity, and beats that the core drops still
  // advance it, so a stream restarted after a release need not meet an even
  // slot. BEAT is read, and one pad beat is sent when the next beat is odd.
  task automatic align_beat_parity();
    logic [31:0] beat;
    read_register(ADDR_BEAT, beat);
    if (beat[0]) begin
      if (stream_next < stream_last) begin
        fail("pad beat needed while frames are due");
      end
      pad_beats = 1;
      do begin
        @(posedge clk_smp);
      end while (pad_beats != 0);
      read_register(ADDR_BEAT, beat);
      if (beat[0]) begin
        fail("BEAT still names an odd next beat after a pad beat");
      end
      $display("%0.3f us: next beat odd after the core release, one pad beat sent", $realtime / 1000.0);
    end
  endtask

  // ==========================================================================
  // REQUANT and INT_LEN across a boundary
  // ==========================================================================

  // With one constant sample on every antenna and unit weights, each frame
  // adds the same terms, so the words of an integration depend only on g and
  // its length. P (words 2 and 3) and W (word 6) of one antenna in each lane
  // tell all four pairings of (g 10 or 7, 2 or 3 short periods) apart.
  localparam int SAMPLE_I      = 40;
  localparam int SAMPLE_Q      = -24;
  localparam int G_FIRST       = 10;
  localparam int G_SECOND      = 7;
  localparam int LENGTH_FIRST  = 2;
  localparam int LENGTH_SECOND = 3;
  localparam int BANK_READS    = 12;

  typedef logic [31:0] bank_words_t [BANK_READS];

  bank_words_t reference_first;
  bank_words_t reference_second;

  function automatic logic [11:0] bank_address(input int index);
    int antenna;
    int column;
    antenna = 5 * (index / 3);
    column  = index % 3 == 2 ? 6 : 2 + index % 3;
    return ADDR_BANK + 12'(4 * (8 * antenna + column));
  endfunction

  function automatic int requantized(input int sum, input int g);
    int scaled;
    scaled = sum >>> g;
    return scaled > 7 ? 7 : (scaled < -8 ? -8 : scaled);
  endfunction

  function automatic logic [31:0] expected_word(input int g, input int periods, input int index);
    int     q_i;
    int     q_q;
    longint frames;
    q_i    = requantized(16 * ((SAMPLE_I * 1024) >>> 8), g);
    q_q    = requantized(16 * ((SAMPLE_Q * 1024) >>> 8), g);
    frames = longint'(periods * SHORT_FRAMES);
    case (index % 3)
      0:       return 32'(frames * (SAMPLE_I * q_i + SAMPLE_Q * q_q));
      1:       return 32'(frames * (SAMPLE_Q * q_i - SAMPLE_I * q_q));
      default: return 32'(frames * (SAMPLE_I * SAMPLE_I + SAMPLE_Q * SAMPLE_Q));
    endcase
  endfunction

  function automatic bit words_fit(input bank_words_t words, input int g, input int periods);
    for (int i = 0; i < BANK_READS; i++) begin
      if (words[i] !== expected_word(g, periods, i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string fit_name(input bank_words_t words);
    int g_values [2];
    g_values = '{G_FIRST, G_SECOND};
    foreach (g_values[i]) begin
      for (int periods = LENGTH_FIRST; periods <= LENGTH_SECOND; periods++) begin
        if (words_fit(words, g_values[i], periods)) begin
          return $sformatf("(g %0d, %0d short periods)", g_values[i], periods);
        end
      end
    end
    return "no pairing of the two settings";
  endfunction

  function automatic string words_text(input bank_words_t words);
    string text;
    text = "";
    for (int i = 0; i < BANK_READS; i++) begin
      text = {text, $sformatf(" %08h", words[i])};
    end
    return text;
  endfunction

  // Reads the ready bank once the integration count reaches COUNT, framed by
  // two reads of the count.
  task automatic read_bank(input int count, input int last_frame, output bank_words_t words);
    int count_before;
    int count_after;
    forever begin
      read_int_count(count_before);
      if (count_before > count) begin
        fail($sformatf("integration count %0d passed %0d before the bank was read", count_before, count));
      end
      if (count_before == count) begin
        break;
      end
      if (stream_next > last_frame) begin
        fail($sformatf("integration count still %0d at frame %0d, %0d expected", count_before, stream_next,
                       count));
      end
    end
    for (int i = 0; i < BANK_READS; i++) begin
      read_register(bank_address(i), words[i]);
    end
    read_int_count(count_after);
    if (count_after != count) begin
      fail($sformatf("integration count moved from %0d to %0d during the bank reads", count, count_after));
    end
  endtask

  task automatic write_setting_pair(input int g, input int periods);
    write_register(ADDR_REQUANT, 32'(g));
    write_register(ADDR_INT_LEN, 32'(periods));
  endtask

  function automatic bit matches_reference(input bank_words_t words, input bit second);
    for (int i = 0; i < BANK_READS; i++) begin
      if (words[i] !== (second ? reference_second[i] : reference_first[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The integration that a trial's boundary opens must match the reference
  // of the setting that REQUANT_CLIP shows for it.
  task automatic judge_trial(input bank_words_t words, input int boundary, input int offset, input bit second);
    if (!matches_reference(words, second)) begin
      fail($sformatf("COMMIT %0d core cycles from frame %0d: the integration from that frame fits %s, not (g %0d, %0d short periods):%s",
                     offset, boundary, fit_name(words), second ? G_SECOND : G_FIRST,
                     second ? LENGTH_SECOND : LENGTH_FIRST, words_text(words)));
    end
  endtask

  // Offsets of the COMMIT write from the odd beat of the boundary frame
  int offsets [$];

  task automatic settings_case();
    bank_words_t words;
    int          boundary;
    int          count;
    int          count_later;
    int          previous_boundary;
    int          previous_offset;
    bit          previous_second;
    int          late_from;
    int          length;
    bit          second;
    logic [31:0] status;

    if (single) begin
      offsets = '{single_offset};
    end else begin
      for (int offset = -24; offset <= 22; offset += 2) begin
        offsets.push_back(offset);
      end
    end

    release_bus();
    write_setting_pair(G_FIRST, LENGTH_FIRST);
    release_sample_logic();
    release_core();
    align_beat_parity();
    stream_last = 1 << 30;

    // Integration 0 holds the start-up frames and is never a reference.
    // Integration 1 runs under (g 10, 2 short periods) and integration 2
    // under (g 7, 3). Counts are taken relative to the one read once the
    // drain of integration 0 has ended, about 75 frames after frame 512.
    // The words of integration 2 are read in the first trial.
    wait_frame(LENGTH_FIRST * SHORT_FRAMES + 128);
    read_int_count(count);
    if (count == 0) begin
      fail($sformatf("integration count still 0 at frame %0d", stream_next));
    end
    write_setting_pair(G_SECOND, LENGTH_SECOND);
    commit_settings();
    read_bank(count + 1, 1200, reference_first);
    if (!words_fit(reference_first, G_FIRST, LENGTH_FIRST)) begin
      fail({"reference integration under (g 10, 2 short periods) fits ", fit_name(reference_first), ":",
            words_text(reference_first)});
    end
    wait_frame(1300);
    write_setting_pair(G_FIRST, LENGTH_FIRST);
    commit_settings();

    // One trial a boundary. Each commits (g 7, 3) near its boundary and
    // (g 10, 2) again soon after, so every boundary starts from the same
    // pending setting. REQUANT_CLIP shows which setting the boundary took
    // long before its integration ends, and so places the next boundary. The
    // words of each trial's integration are read during the next trial.
    boundary          = 1024 + LENGTH_SECOND * SHORT_FRAMES;
    previous_boundary = -1;
    previous_offset   = 0;
    previous_second   = 1'b1;
    late_from         = 1 << 30;
    hold_before(boundary - HOLD_LEAD);
    foreach (offsets[trial]) begin
      read_int_count(count);
      write_setting_pair(G_SECOND, LENGTH_SECOND);
      commit_at_offset(boundary, offsets[trial]);

      // REQUANT_CLIP is set in every frame under g 7 and in none under g 10.
      wait_frame(boundary + 16);
      write_register(ADDR_COMMIT, 32'h2);
      wait_commit_done();
      read_register(ADDR_STATUS, status);
      second = status[1];
      write_setting_pair(G_FIRST, LENGTH_FIRST);
      commit_settings();

      if (second && offsets[trial] > late_from) begin
        fail($sformatf("COMMIT %0d core cycles from frame %0d took effect there, one at %0d did not",
                       offsets[trial], boundary, late_from));
      end
      if (!second && offsets[trial] < late_from) begin
        late_from = offsets[trial];
      end
      $display("%0.3f us: COMMIT %0d core cycles from the odd beat of frame %0d: REQUANT %0d from that frame",
               $realtime / 1000.0, offsets[trial], boundary, second ? G_SECOND : G_FIRST);

      // Words of the integration before this boundary
      wait_frame(boundary + 64);
      read_bank(count + 1, boundary + SHORT_FRAMES, words);
      if (previous_boundary < 0) begin
        reference_second = words;
        if (!words_fit(reference_second, G_SECOND, LENGTH_SECOND)) begin
          fail({"reference integration under (g 7, 3 short periods) fits ", fit_name(reference_second), ":",
                words_text(reference_second)});
        end
      end else begin
        judge_trial(words, previous_boundary, previous_offset, previous_second);
      end

      // Under g 7 the integration must not close after two short periods.
      length = second ? LENGTH_SECOND : LENGTH_FIRST;
      if (second) begin
        wait_frame(boundary + LENGTH_FIRST * SHORT_FRAMES + 100);
        read_int_count(count_later);
        if (count_later != count + 1) begin
          read_bank(count + 2, boundary + LENGTH_SECOND * SHORT_FRAMES, words);
          fail($sformatf("COMMIT %0d core cycles from frame %0d: REQUANT 7 from that frame, but its integration closed after %0d short periods and fits %s:%s",
                         offsets[trial], boundary, LENGTH_FIRST, fit_name(words), words_text(words)));
        end
      end

      previous_boundary = boundary;
      previous_offset   = offsets[trial];
      previous_second   = second;
      boundary          = boundary + length * SHORT_FRAMES;
      if (trial < offsets.size() - 1) begin
        hold_before(boundary - HOLD_LEAD);
      end
    end

    wait_frame(boundary + 64);
    read_bank(count + 2, boundary + SHORT_FRAMES, words);
    judge_trial(words, previous_boundary, previous_offset, previous_second);
    if (late_from > (1 << 29)) begin
      $display("%0.3f us: every COMMIT took effect at its own boundary", $realtime / 1000.0);
    end else begin
      $display("%0.3f us: REQUANT and INT_LEN wait for the next boundary from offset %0d", $realtime / 1000.0,
               late_from);
    end
  endtask

  // ==========================================================================
  // TRIM committed during a solve
  // ==========================================================================

  // Every run restarts the core and replays the same stream from frame 0.
  // Integration 0 closes at frame 512, its solve runs in the next integration,
  // and frame 1024 applies the trims. The antennas lag each other by 1/16
  // sample, so their trims differ.
  localparam logic [31:0] TRIM_OLD    = 32'h104c_0003;
  localparam logic [31:0] TRIM_NEW    = 32'h0c9f_0005;
  localparam int          SOLVE_FRAME = 2 * SHORT_FRAMES;
  localparam int          APPLY_FRAME = 4 * SHORT_FRAMES;

  typedef logic [31:0] trims_t [16];

  int commit_times [$];

  task automatic solve_run(input logic [31:0] trim_first, input int offset, output trims_t trims);
    restart_core();
    write_register(ADDR_TRIM, trim_first);
    release_core();
    align_beat_parity();
    if (offset >= 0) begin
      write_register(ADDR_TRIM, TRIM_NEW);
      hold_before(SOLVE_FRAME - HOLD_LEAD);
    end
    stream_last = APPLY_FRAME + 4;
    if (offset >= 0) begin
      commit_at_offset(SOLVE_FRAME, offset);
    end

    wait_frame(stream_last);
    repeat (64) @(posedge clk_core);
    for (int a = 0; a < 16; a++) begin
      read_register(ADDR_TRIM_NOW + 12'(4 * a), trims[a]);
    end
  endtask

  function automatic string trims_text(input trims_t trims);
    string text;
    text = "";
    for (int a = 0; a < 16; a++) begin
      text = {text, $sformatf(" %0d", $signed(trims[a]))};
    end
    return text;
  endfunction

  task automatic trim_case();
    trims_t trims_old;
    trims_t trims_new;
    trims_t trims;
    string  pattern;
    int     mixed;
    int     failed;

    // The solve of this input spends about 52 core cycles on each of antennas
    // 0 to 14, and antenna 15 starts 76 cycles after antenna 14. The grid of
    // 208 from 49 meets antennas 2, 6, 10 and 14 between their reads of
    // SLOPE_INV and of TRIM_SHIFT, and 359 and 1166 meet antennas 0 and 15
    // while SLOPE_INV is read.
    if (single) begin
      commit_times = '{single_offset};
    end else begin
      for (int offset = 49; offset <= 1600; offset += 208) begin
        commit_times.push_back(offset);
      end
      commit_times.push_back(359);
      commit_times.push_back(1166);
    end

    noise_stream = 1'b1;
    release_bus();
    for (int a = 0; a < 16; a++) begin
      write_register(ADDR_DELAY + 12'(8 * a), (32'd16 << 23) + (32'(a) << 19));
    end
    write_register(ADDR_INT_LEN, 32'(SOLVE_FRAME / SHORT_FRAMES));
    write_register(ADDR_REQUANT, 32'd9);
    write_register(ADDR_CONTROL, 32'h2);
    release_sample_logic();

    // References
    solve_run(TRIM_OLD, -1, trims_old);
    solve_run(TRIM_NEW, -1, trims_new);
    $display("%0.3f us: TRIM_NOW under the old TRIM:%s", $realtime / 1000.0, trims_text(trims_old));
    $display("%0.3f us: TRIM_NOW under the new TRIM:%s", $realtime / 1000.0, trims_text(trims_new));
    for (int a = 0; a < 16; a++) begin
      if (trims_old[a] == trims_new[a]) begin
        fail($sformatf("antenna %0d has trim %0d under both TRIM values", a, $signed(trims_old[a])));
      end
    end

    // Trials
    failed = 0;
    foreach (commit_times[trial]) begin
      solve_run(TRIM_OLD, commit_times[trial], trims);
      pattern = "";
      mixed   = 0;
      for (int a = 0; a < 16; a++) begin
        if (trims[a] == trims_old[a]) begin
          pattern = {pattern, "o"};
        end else if (trims[a] == trims_new[a]) begin
          pattern = {pattern, "n"};
        end else begin
          pattern = {pattern, "x"};
          mixed   = mixed + 1;
          $display("%0.3f us: COMMIT %0d core cycles after frame %0d: antenna %0d has TRIM_NOW %0d, %0d under the old TRIM and %0d under the new",
                   $realtime / 1000.0, commit_times[trial], SOLVE_FRAME, a, $signed(trims[a]), $signed(trims_old[a]),
                   $signed(trims_new[a]));
        end
      end
      $display("%0.3f us: COMMIT %0d core cycles after frame %0d: antennas 0 to 15 %s (o old, n new)",
               $realtime / 1000.0, commit_times[trial], SOLVE_FRAME, pattern);
      if (mixed != 0) begin
        failed = failed + 1;
      end
    end
    if (failed != 0) begin
      fail($sformatf("%0d of %0d commit times left an antenna with a trim of neither TRIM", failed,
                     commit_times.size()));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #1;
    case (case_name)
      "requant_boundary": settings_case();
      "trim_commit":      trim_case();
      default:            fail({"unknown case ", case_name});
    endcase
    if (!run_failed) begin
      $display("case %s: every check passed", case_name);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
