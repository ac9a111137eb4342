// Self-checking testbench of the tracking correlator top.
`timescale 1ns/1ps

module trk_tb;
  import trk_pkg::*;
  import trk_tb_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;           // shortest reset the design takes
  localparam int  STIM_WORDS = 16384;
  localparam int  RESULT_WORDS = 256;
  localparam int  FRAME_CYCLES_MAX = 13000;
  localparam int  FRAME_TIMEOUT = 16000;      // clk cycles allowed for one frame
  localparam int  SETTINGS_RING_CYCLES = 10;  // a CONTROL write reaches the core
  localparam int  STATUS_RING_CYCLES = 20;    // the ring's status copy is current
  localparam int  HELD_CYCLES = 300;          // a stall this long shows the port is closed
  localparam logic [15:0] STATUS_DEFINED = 16'h07FF;
  localparam int  RACE_CYCLES = 120;          // clk cycles watched after CONTROL is written

  // CLOCKS
  // Odd start offsets keep the three clocks from sharing edges. clk_stop holds
  // clk low from its next falling edge, as a tester stops it in test mode.
  real clk_period = 8.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit clk_stop = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    #1.3;
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_stop) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [47:0] pix_tdata;
  logic        pix_tuser;
  logic        pix_tvalid;
  logic        pix_tready;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        trk_ready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        bsr_tdi;
  logic        bsr_tdo;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_extest;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trk_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .trst_n         (trst_n),
    .bsr_tdi        (bsr_tdi),
    .bsr_tdo        (bsr_tdo),
    .bsr_capture    (bsr_capture),
    .bsr_shift      (bsr_shift),
    .bsr_update     (bsr_update),
    .bsr_extest     (bsr_extest),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // DRIVERS AND MONITORS
  trk_tb_pixel u_pixel (
    .clk        (clk),
    .pix_tdata  (pix_tdata),
    .pix_tuser  (pix_tuser),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready)
  );

  trk_tb_result u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .trk_data  (trk_data),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready)
  );

  trk_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  trk_tb_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .bsr_tdi     (bsr_tdi),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_extest  (bsr_extest)
  );

  trk_tb_boundary u_boundary (
    .tck         (tck),
    .bsr_tdi     (bsr_tdi),
    .bsr_tdo     (bsr_tdo),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_extest  (bsr_extest)
  );

  // VERDICT
  int errors = 0;

  function automatic int all_errors();
    return errors + u_pixel.errors + u_result.errors + u_ring.errors + u_tap.errors;
  endfunction

  // A mismatch is reported at once, since the first error may end the run.
  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
  endfunction

  task automatic finish();
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", all_errors());
    end
    $finish;
  endtask

  task automatic abandon(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // UNKNOWN CONTROL OUTPUTS
  // In the four-state simulator this is the reset check.
  bit xcheck_on = 1'b0;

  always @(posedge clk) begin
    if (xcheck_on) begin
      if ($isunknown({pix_tready, trk_valid, ring_out_valid, tdo_en, bsr_capture, bsr_shift, bsr_update, bsr_extest})) begin
        fail($sformatf("unknown control output: pix_tready %b trk_valid %b ring_out_valid %b tdo_en %b bsr %b%b%b%b",
                       pix_tready, trk_valid, ring_out_valid, tdo_en, bsr_capture, bsr_shift, bsr_update, bsr_extest));
      end
      if (trk_valid === 1'b1 && $isunknown(trk_data)) begin
        fail($sformatf("unknown trk_data %h", trk_data));
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        fail($sformatf("unknown ring_out_data %h", ring_out_data));
      end
      if (tdo_en === 1'b1 && $isunknown(tdo)) begin
        fail("unknown tdo while enabled");
      end
    end
  end

  // CORE RESET CHECK
  // Nothing leaves the core while it is in reset.
  always @(posedge clk) begin
    if (xcheck_on && !rst_n && (pix_tready !== 1'b0 || trk_valid !== 1'b0)) begin
      fail($sformatf("pix_tready %b trk_valid %b during core reset", pix_tready, trk_valid));
    end
  end

  // CASES
  // Every case file is read with $readmemh into an array whose top bit marks
  // the entries that the file did not fill.
  logic [55:0] stim_words[STIM_WORDS];
  logic [64:0] result_words[RESULT_WORDS];
  logic [16:0] count_words[4];

  function automatic bit readable(input string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output logic [48:0] beats[$], output logic [63:0] results[$]);
    string stim_path = {"tests/cases/", name, ".stim.hex"};
    string expect_path = {"tests/cases/", name, ".expect.hex"};
    if (!readable(stim_path) || !readable(expect_path)) begin
      abandon($sformatf("case %s: %s or %s cannot be read", name, stim_path, expect_path));
    end

    foreach (stim_words[i]) begin
      stim_words[i] = {1'b1, 55'd0};
    end
    $readmemh(stim_path, stim_words);
    beats.delete();
    foreach (stim_words[i]) begin
      if (stim_words[i][55]) begin
        break;
      end
      if (stim_words[i][54:49] != 0 || $isunknown(stim_words[i])) begin
        abandon($sformatf("case %s: beat %0d reads %h", name, i, stim_words[i]));
      end
      beats.push_back(stim_words[i][48:0]);
    end

    foreach (result_words[i]) begin
      result_words[i] = {1'b1, 64'd0};
    end
    $readmemh(expect_path, result_words);
    results.delete();
    foreach (result_words[i]) begin
      if (result_words[i][64]) begin
        break;
      end
      if ($isunknown(result_words[i])) begin
        abandon($sformatf("case %s: result %0d reads %h", name, i, result_words[i]));
      end
      results.push_back(result_words[i][63:0]);
    end

    if (beats.size() == 0 || beats.size() == STIM_WORDS || results.size() == 0 || results.size() == RESULT_WORDS) begin
      abandon($sformatf("case %s: %0d beats and %0d results", name, beats.size(), results.size()));
    end
    if (!beats[0][48]) begin
      abandon($sformatf("case %s: the first beat has no pix_tuser", name));
    end
    $display("case %s: %0d beats, %0d results", name, beats.size(), results.size());
  endtask

  task automatic load_errors(input string name, output int count);
    string path = {"tests/cases/", name, ".errors.hex"};
    if (!readable(path)) begin
      abandon($sformatf("case %s: %s cannot be read", name, path));
    end
    count_words = '{default: {1'b1, 16'd0}};
    $readmemh(path, count_words);
    if (count_words[0][16] || !count_words[1][16] || $isunknown(count_words[0])) begin
      abandon($sformatf("case %s: %s does not hold one count", name, path));
    end
    count = count_words[0][15:0];
  endtask

  // Frames first to first + count - 1, each starting at a beat with pix_tuser.
  function automatic void frames_of(input logic [48:0] beats[$], input int first, input int count,
                                    output logic [48:0] part[$]);
    int frame = -1;
    part.delete();
    foreach (beats[i]) begin
      if (beats[i][48]) begin
        frame++;
      end
      if (frame >= first + count) begin
        break;
      end
      if (frame >= first) begin
        part.push_back(beats[i]);
      end
    end
  endfunction

  function automatic void first_results(input logic [63:0] results[$], input int count, output logic [63:0] part[$]);
    part.delete();
    for (int i = 0; i < count && i < results.size(); i++) begin
      part.push_back(results[i]);
    end
  endfunction

  // WAITS
  task automatic wait_results(input int cycles, input string what);
    longint limit = cycle + cycles;
    while (!u_result.complete()) begin
      if (cycle > limit) begin
        abandon($sformatf("%s: %0d of %0d results after %0d cycles", what, u_result.received,
                          u_result.expected.size(), cycles));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_source(input int frames, input int beat, input int cycles, input string what);
    longint limit = cycle + cycles;
    while (u_pixel.frames < frames || (u_pixel.frames == frames && u_pixel.frame_beat < beat)) begin
      if (cycle > limit) begin
        abandon($sformatf("%s: source at frame %0d beat %0d after %0d cycles", what, u_pixel.frames,
                          u_pixel.frame_beat, cycles));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_ready(input int cycles, input string what);
    longint limit = cycle + cycles;
    while (pix_tready !== 1'b1) begin
      if (cycle > limit) begin
        abandon($sformatf("%s: pix_tready still low after %0d cycles", what, cycles));
      end
      @(posedge clk);
    end
  endtask

  // Off an edge of clk, at a quarter of its period.
  task automatic clk_quarter();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic status_settle();
    u_ring.idle(STATUS_RING_CYCLES);
  endtask

  // To the next rising edge of tck at which all three clocks stand in the same
  // phase as at every other such edge, so that what follows repeats exactly.
  longint tck_edges = 0;
  always @(posedge tck) tck_edges++;

  task automatic align_clocks();
    int  period_edges = 0;
    real clk_edges;
    for (int n = 4; n <= 4000 && period_edges == 0; n += 4) begin
      clk_edges = n * TCK_PERIOD / clk_period;
      if (clk_edges - $floor(clk_edges + 0.5) < 1.0e-6 && $floor(clk_edges + 0.5) - clk_edges < 1.0e-6) begin
        period_edges = n;
      end
    end
    if (period_edges == 0) begin
      abandon($sformatf("clk period %0.4f ns never returns to the phase of tck and ring_clk", clk_period));
    end
    do begin
      @(posedge tck);
      #1;
    end while (tck_edges % period_edges != 0);
  endtask

  // A lane may hand over its result before its template update ends, so
  // STATUS is polled until every lane is idle.
  task automatic wait_idle(input string what);
    logic [15:0] status;
    longint limit = cycle + 2 * BANK_WORDS * 4;
    status_settle();
    u_ring.read(REG_STATUS, status);
    while (status[3:0] !== 4'hF) begin
      if (cycle > limit) begin
        abandon($sformatf("%s: lanes not idle, STATUS %04h", what, status));
      end
      u_ring.read(REG_STATUS, status);
    end
  endtask

  // TAP ACCESS
  task automatic read_idcode(input string when);
    logic [63:0] captured;
    u_tap.dr_scan(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("%s: IDCODE reads %h", when, captured[31:0]));
    end
  endtask

  task automatic mbist_status(output logic done, output logic [19:0] fails);
    logic [63:0] captured;
    u_tap.dr_scan(21, 64'd0, captured);
    fails = captured[19:0];
    done = captured[20];
  endtask

  // Polls MBIST_STATUS, already loaded, until done. Returns the time of the
  // Capture-DR that saw done and that of the last one that did not.
  task automatic mbist_wait(input int polls, output realtime done_time, output realtime running_time,
                            output logic [19:0] fails);
    logic done = 1'b0;
    running_time = $realtime;
    for (int i = 0; i < polls && !done; i++) begin
      mbist_status(done, fails);
      if (!done) begin
        running_time = u_tap.capture_dr_time;
        if (fails !== '0) begin
          fail($sformatf("MBIST_STATUS shows fail bits %h before done", fails));
        end
      end
    end
    if (!done) begin
      abandon($sformatf("memory BIST not done after %0d polls", polls));
    end
    done_time = u_tap.capture_dr_time;
  endtask

  // TAP and ring read the fail bits at the same time and must agree.
  task automatic bist_agree(input logic [19:0] fails_expected);
    logic        done;
    logic [19:0] fails;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] status;
    fork
      mbist_status(done, fails);
      begin
        u_ring.read(REG_BIST_FAIL_LO, low);
        u_ring.read(REG_BIST_FAIL_HI, high);
        u_ring.read(REG_STATUS, status);
      end
    join
    if (done !== 1'b1 || fails !== fails_expected) begin
      fail($sformatf("MBIST_STATUS done %b fails %h, expected done 1 fails %h", done, fails, fails_expected));
    end
    if (low !== fails[15:0] || high[4:0] !== {done, fails[19:16]}) begin
      fail($sformatf("BIST_FAIL_HI %h and BIST_FAIL_LO %h disagree with MBIST_STATUS %b %h", high, low, done, fails));
    end
    if (status[9:8] !== {|fails_expected, 1'b1}) begin
      fail($sformatf("STATUS %h after memory BIST", status));
    end
  endtask

  // SCAN PATH
  // Before stitching, a chain is only its lockup latches, each transparent while
  // clk is low: chain c of lane i (c = 0 to 2, port 3i + c) has the lane's latch,
  // and port 12 + i has lane i's fourth latch and the spine's u_scan_lockup<i>.
  // So scan_out follows scan_in while clk is low and, while clk is high, holds
  // the value it had at the rising edge. A random word goes in every cycle just
  // after the rising edge; scan_out must still show the word before it, and show
  // the new word 1 ns before the next rising edge. scan_en and test_mode stay low.
  //
  // A netlist with stitched chains puts scan flip-flops in front of the latches,
  // so its scan_out shows them and not scan_in. A lane is therefore judged as a
  // whole: its three chains all follow (unstitched) or none does (stitched). Port
  // 12 + i counts only for an unstitched lane i, and those ports, whose spine part
  // is stitched with the spine, must also all follow or none.
  task automatic check_scan_path();
    localparam int SCAN_CYCLES = 48;
    logic [15:0] previous;
    logic [15:0] word;
    logic [15:0] follows = '1;
    logic [3:0]  unstitched = '0;
    logic [3:0]  segments = '0;
    int          count;

    @(posedge clk);
    #(clk_period / 4.0);
    previous = 16'($urandom);
    scan_in = previous;
    for (int i = 0; i < SCAN_CYCLES; i++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      word = 16'($urandom);
      scan_in = word;
      #(clk_period / 16.0);
      for (int chain = 0; chain < 16; chain++) begin
        if (scan_out[chain] !== previous[chain]) begin
          follows[chain] = 1'b0;
        end
      end
      @(negedge clk);
      #(clk_period / 2.0 - 1.0);
      for (int chain = 0; chain < 16; chain++) begin
        if (scan_out[chain] !== word[chain]) begin
          follows[chain] = 1'b0;
        end
      end
      previous = word;
    end
    @(posedge clk);
    #(clk_period / 4.0);
    scan_in = '0;

    for (int lane = 0; lane < 4; lane++) begin
      count = int'(follows[3 * lane]) + int'(follows[3 * lane + 1]) + int'(follows[3 * lane + 2]);
      if (count == 3) begin
        unstitched[lane] = 1'b1;
        segments[lane] = follows[12 + lane];
      end else if (count != 0) begin
        fail($sformatf("scan path: of lane %0d's chains %0d to %0d only %b follow scan_in through their latches",
                       lane, 3 * lane, 3 * lane + 2, follows[3 * lane +: 3]));
      end
    end
    if (unstitched != 4'd0 && segments != 4'd0 && segments != unstitched) begin
      fail($sformatf("scan path: of ports 12 to 15 (lanes %b unstitched) only %b follow scan_in", unstitched,
                     segments));
    end
    $display("scan path: chains %b follow scan_in through their latches, lanes %b unstitched", follows, unstitched);
  endtask

  // RESETS
  task automatic release_all();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
  endtask

  // STARTUP
  // All three resets from time zero, then the unknown check once every
  // synchronizer has had three cycles of its clock.
  string test;
  int watchdog_cycles = 400000;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      abandon("no +test= given");
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        #(watchdog_cycles * clk_period);
        abandon($sformatf("watchdog: %s still running after %0d clk cycles", test, watchdog_cycles));
      end
    join_none

    #(RESET_NS + 101.7);
    release_all();
    #(3 * TCK_PERIOD);
    xcheck_on = 1'b1;
    u_tap.checks_on = 1'b1;

    case (test)
      "workload":     test_workload();
      "mbist":        test_mbist();
      "tap":          test_tap();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_tap":    test_reset_tap();
      "reset_all":    test_reset_all();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "corners":      test_corners();
      "blend":        test_blend();
      default:        abandon($sformatf("unknown test %s", test));
    endcase
    finish();
  end

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    longint span;
    int frame_cycles;

    load_case("workload", beats, results);
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), "workload");

    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);
    u_ring.expect_read(REG_FRAME_ERRORS, 16'h0000, 16'hFFFF);

    span = u_result.taken_cycle[results.size() - 1] - u_result.taken_cycle[2];
    frame_cycles = int'((span + (results.size() - 3) / 2) / (results.size() - 3));
    if (frame_cycles > FRAME_CYCLES_MAX) begin
      fail($sformatf("%0d cycles a frame, over %0d", frame_cycles, FRAME_CYCLES_MAX));
    end
    $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  // MEMORY BIST
  task automatic test_mbist();
    logic [48:0] pre_beats[$];
    logic [63:0] pre_results[$];
    logic [48:0] post_beats[$];
    logic [63:0] post_results[$];
    logic        done;
    logic [19:0] fails;
    realtime     start_time;
    realtime     done_time;
    realtime     running_time;
    realtime     ready_times[$];
    bit          watching;

    load_case("mbist_pre", pre_beats, pre_results);
    load_case("mbist_post", post_beats, post_results);

    u_result.arm(pre_results);
    u_pixel.send(pre_beats);
    wait_results(FRAME_TIMEOUT * (pre_results.size() + 1), "mbist_pre");

    // The pixel port must stay closed while BIST runs.
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge clk);
        if (pix_tready === 1'b1) begin
          ready_times.push_back($realtime);
        end
      end
    join_none

    u_tap.load(IR_MBIST_RUN);
    start_time = u_tap.update_ir_time;
    u_tap.load(IR_MBIST_STATUS);
    mbist_wait(400, done_time, running_time, fails);
    watching = 1'b0;
    $display("FIGURE mbist_start_ns %0d", longint'($floor(start_time)));
    $display("FIGURE mbist_end_ns %0d", longint'($ceil(done_time)));
    $display("memory BIST took %0.1f us", (done_time - start_time) / 1000.0);

    foreach (ready_times[i]) begin
      if (ready_times[i] > start_time + 2 * TCK_PERIOD && ready_times[i] < running_time - 3 * TCK_PERIOD) begin
        fail($sformatf("pix_tready high at %0.1f ns while memory BIST runs", ready_times[i]));
        break;
      end
    end
    if (done_time - start_time < 10 * BANK_WORDS * clk_period) begin
      fail($sformatf("memory BIST done after %0.1f ns, shorter than March C-", done_time - start_time));
    end
    if (fails !== '0) begin
      fail($sformatf("memory BIST fail bits %h", fails));
    end

    status_settle();
    bist_agree(20'h00000);
    u_ring.expect_read(REG_STATUS, 16'h010F, 16'h01FF);

    u_result.arm(post_results);
    u_pixel.send(post_beats);
    wait_results(FRAME_TIMEOUT * (post_results.size() + 1), "mbist_post");

    bist_race();
  endtask

  // MEMORY BIST AGAINST A FRAME'S LAST AND FIRST BEATS
  // Update-IR of MBIST_RUN falls at the same phase of the clocks in every
  // trial, and the beats are offered from a later cycle in each. A frame whose
  // 1024 beats were all taken before the port stopped is committed, so it
  // counts no error. A frame of which fewer were taken is discarded with one
  // frame error, and after BIST the rest of it would be dropped.
  task automatic bist_race();
    int taken;
    int errors_counted;
    int partial = 0;
    int whole = 0;
    int unstarted = 0;

    u_result.disarm();
    u_pixel.ready_check = 1'b0;
    for (int last = 1; last >= 0; last--) begin
      for (int offset = 0; offset <= 12; offset++) begin
        bist_trial(last, offset, taken, errors_counted);
        if (last) begin
          if (errors_counted != (taken == 1024 ? 0 : 1)) begin
            fail($sformatf("memory BIST requested as the last beats came (offset %0d): %0d beats taken, %0d frame errors",
                           offset, taken, errors_counted));
          end
          if (taken == 1024) whole++; else partial++;
        end else begin
          if (errors_counted != (taken > 0 ? 1 : 0)) begin
            fail($sformatf("memory BIST requested as the first beats came (offset %0d): %0d beats taken, %0d frame errors",
                           offset, taken, errors_counted));
          end
          if (taken > 0) partial++; else unstarted++;
        end
      end
    end
    if (whole == 0 || partial == 0 || unstarted == 0) begin
      abandon($sformatf("BIST race: %0d whole, %0d partial and %0d unstarted frames, one of each needed", whole, partial,
                        unstarted));
    end
    $display("BIST race: %0d whole, %0d partial and %0d unstarted frames", whole, partial, unstarted);
    u_pixel.ready_check = 1'b1;
  endtask

  // From a core reset, with no template valid and the counters at zero. With
  // last set, 1020 beats of a frame go in before MBIST_RUN is loaded and the last
  // four are offered from offset clk cycles after Update-IR; otherwise the
  // first eight beats of a frame are. The trial ends in a core reset, which
  // aborts BIST.
  task automatic bist_trial(input bit last, input int offset, output int taken, output int errors_counted);
    logic [48:0] frame[$];
    logic [48:0] head[$];
    logic [48:0] tail[$];
    logic [15:0] count;
    realtime     seen;
    int          frames_before;

    clk_quarter();
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
    wait_ready(int'(3 * SETTINGS_RING_CYCLES * RING_PERIOD / clk_period), "BIST race");
    for (int i = 0; i < 1024; i++) begin
      frame.push_back({i == 0, 48'($urandom)});
    end
    for (int i = 0; i < 1024; i++) begin
      if (last ? i < 1020 : 1'b0) begin
        head.push_back(frame[i]);
      end else if (last ? 1'b1 : i < 8) begin
        tail.push_back(frame[i]);
      end
    end
    frames_before = u_pixel.frames;
    if (last) begin
      u_pixel.send(head);
      wait_source(frames_before + 1, 1020, 2 * FRAME_TIMEOUT, "BIST race");
    end
    align_clocks();
    seen = u_tap.update_ir_time;
    fork
      u_tap.load(IR_MBIST_RUN);
      begin
        do begin
          @(negedge tck);
          #1;
        end while (u_tap.update_ir_time == seen);
        repeat (offset) @(posedge clk);
        #(clk_period / 4.0);
        u_pixel.send(tail);
      end
    join
    repeat (300) @(posedge clk);
    taken = u_pixel.frames > frames_before ? u_pixel.frame_beat : 0;
    status_settle();
    u_ring.read(REG_FRAME_ERRORS, count);
    errors_counted = count;
    clk_quarter();
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // TAP
  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [BOUNDARY_CELLS-1:0] pads;
    logic [BOUNDARY_CELLS-1:0] preload;
    logic [3:0] bypassed[$] = '{IR_BYPASS, IR_SCAN_MODE, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011,
                               4'b1100, 4'b1101, 4'b1110};

    // IDCODE straight after TRST, and the register's length
    pattern = {$urandom, $urandom};
    u_tap.dr_scan(40, pattern, captured);
    if (captured[31:0] !== IDCODE || captured[39:32] !== pattern[7:0]) begin
      fail($sformatf("IDCODE after TRST reads %h, expected %h then %h", captured[39:0], IDCODE, pattern[7:0]));
    end

    // Five TMS-high clocks reach Test-Logic-Reset from every state
    for (int target = 0; target < 16; target++) begin
      u_tap.load(IR_BYPASS);
      u_tap.walk_to(tap_state_t'(target));
      u_tap.tms_reset();
      if (u_tap.state != TAP_RESET) begin
        fail("TAP model not in Test-Logic-Reset");
      end
      read_idcode($sformatf("five TMS-high clocks from state %0d", target));
    end

    // IDCODE by instruction
    u_tap.load(IR_BYPASS);
    u_tap.load(IR_IDCODE);
    pattern = {$urandom, $urandom};
    u_tap.dr_scan(40, pattern, captured);
    if (captured[31:0] !== IDCODE || captured[39:32] !== pattern[7:0]) begin
      fail($sformatf("IDCODE by instruction reads %h", captured[39:0]));
    end

    // Pause-IR and Pause-DR in the middle of a scan, then on through Exit2
    u_tap.load(IR_BYPASS);
    u_tap.paused_scan(TAP_SHIFT_IR, 4, 2, 64'(IR_IDCODE), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b in a paused scan", captured[3:0]));
    end
    pattern = {$urandom, $urandom};
    u_tap.paused_scan(TAP_SHIFT_DR, 40, 13, pattern, captured);
    if (captured[31:0] !== IDCODE || captured[39:32] !== pattern[7:0]) begin
      fail($sformatf("IDCODE in a paused scan reads %h", captured[39:0]));
    end

    // BYPASS, undefined codes and SCAN_MODE give a one-bit delay
    foreach (bypassed[i]) begin
      u_tap.load(bypassed[i]);
      pattern = {$urandom, $urandom};
      u_tap.dr_scan(17, pattern, captured);
      if (captured[16:0] !== {pattern[15:0], 1'b0}) begin
        fail($sformatf("instruction %b: bypass gives %b for %b", bypassed[i], captured[16:0], pattern[15:0]));
      end
    end

    // MBIST_STATUS before any BIST: done 0, fails 0, 21 bits
    u_tap.load(IR_MBIST_STATUS);
    pattern = {$urandom, $urandom};
    u_tap.dr_scan(25, pattern, captured);
    if (captured[24:0] !== {pattern[3:0], 21'd0}) begin
      fail($sformatf("MBIST_STATUS before BIST reads %h", captured[24:0]));
    end

    // SAMPLE/PRELOAD captures the pads and shifts through the cells
    pads = BOUNDARY_CELLS'($urandom);
    u_boundary.pads = pads;
    u_tap.load(IR_SAMPLE);
    pattern = {$urandom, $urandom};
    u_tap.dr_scan(BOUNDARY_CELLS + 8, pattern, captured);
    for (int i = 0; i < BOUNDARY_CELLS; i++) begin
      if (captured[i] !== pads[BOUNDARY_CELLS - 1 - i]) begin
        fail($sformatf("SAMPLE bit %0d reads %b, pad is %b", i, captured[i], pads[BOUNDARY_CELLS - 1 - i]));
      end
    end
    if (captured[BOUNDARY_CELLS +: 8] !== pattern[7:0]) begin
      fail($sformatf("boundary path is not %0d cells long: %b", BOUNDARY_CELLS, captured[BOUNDARY_CELLS + 7:0]));
    end

    preload = BOUNDARY_CELLS'($urandom);
    u_tap.dr_scan(BOUNDARY_CELLS, 64'(preload), captured);
    for (int i = 0; i < BOUNDARY_CELLS; i++) begin
      if (u_boundary.latched[i] !== preload[BOUNDARY_CELLS - 1 - i]) begin
        fail($sformatf("PRELOAD left update cells %b for %b", u_boundary.latched, preload));
        break;
      end
    end

    // EXTEST drives the pads from the preload and captures them again
    u_tap.load(IR_EXTEST);
    if (bsr_extest !== 1'b1) begin
      fail("bsr_extest low under EXTEST");
    end
    u_tap.dr_scan(BOUNDARY_CELLS, 64'd0, captured);
    if (captured[BOUNDARY_CELLS-1:0] !== preload) begin
      fail($sformatf("EXTEST captured %b, preloaded %b", captured[BOUNDARY_CELLS-1:0], preload));
    end
    u_tap.load(IR_IDCODE);
    if (bsr_extest !== 1'b0) begin
      fail("bsr_extest high after EXTEST");
    end
    read_idcode("after EXTEST");

    // The lockup latches from scan_in to scan_out
    check_scan_path();
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    logic [15:0] value;
    logic [15:0] mask;
    logic [31:0] forwarded;
    logic [8:0]  bytes[$];
    logic [8:0]  back[$];
    bit          all_valid;
    logic [3:0]  node;
    logic [7:0]  fixed[$] = '{REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_FRAME_ERRORS, REG_BIST_FAIL_LO,
                              REG_BIST_FAIL_HI, 8'h08, 8'h5A, 8'hFF};

    // Every address after reset
    for (int address = 0; address < 256; address++) begin
      mask = 16'hFFFF;
      case (8'(address))
        REG_ID:          value = BLOCK_ID;
        REG_CONTROL:     value = CONTROL_RESET;
        REG_STATUS: begin
          value = 16'h040F;
          mask = STATUS_DEFINED;
        end
        REG_BIST_FAIL_HI: begin
          value = 16'h0000;
          mask = 16'h001F;
        end
        default:         value = 16'h0000;
      endcase
      u_ring.expect_read(8'(address), value, mask);
    end

    // Read-write registers
    u_ring.write(REG_CONTROL, 16'h0063);
    u_ring.expect_read(REG_CONTROL, 16'h0063, 16'hFFFF);
    u_ring.write(REG_CONTROL, 16'hFFFF);
    u_ring.expect_read(REG_CONTROL, 16'h0073, 16'hFFFF);
    u_ring.write(REG_SCRATCH, 16'hA5C3);
    u_ring.expect_read(REG_SCRATCH, 16'hA5C3, 16'hFFFF);
    u_ring.write(REG_SCRATCH, 16'h5A3C);
    u_ring.expect_read(REG_SCRATCH, 16'h5A3C, 16'hFFFF);

    // TRACK_ENABLE opens and closes the pixel port
    u_ring.write(REG_CONTROL, 16'h0030);
    u_ring.idle(SETTINGS_RING_CYCLES);
    if (pix_tready !== 1'b0) begin
      fail("pix_tready high with TRACK_ENABLE clear");
    end
    u_ring.write(REG_CONTROL, CONTROL_RESET);
    u_ring.idle(SETTINGS_RING_CYCLES);
    if (pix_tready !== 1'b1) begin
      fail("pix_tready low with TRACK_ENABLE set");
    end

    // Writes to read-only and unused addresses change nothing
    foreach (fixed[i]) begin
      u_ring.write(fixed[i], 16'hFFFF);
    end
    status_settle();
    u_ring.expect_read(REG_ID, BLOCK_ID, 16'hFFFF);
    u_ring.expect_read(REG_STATUS, 16'h040F, STATUS_DEFINED);
    u_ring.expect_read(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_FRAME_ERRORS, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_BIST_FAIL_LO, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_BIST_FAIL_HI, 16'h0000, 16'h001F);
    u_ring.expect_read(8'h08, 16'h0000, 16'hFFFF);
    u_ring.expect_read(8'h5A, 16'h0000, 16'hFFFF);
    u_ring.expect_read(8'hFF, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_SCRATCH, 16'h5A3C, 16'hFFFF);

    // A packet already served passes unchanged and acts on nothing
    u_ring.transfer(RING_NODE, 1'b1, 1'b1, REG_SCRATCH, 16'hDEAD, forwarded, all_valid);
    if (!all_valid || forwarded !== {RING_NODE, 4'b1100, REG_SCRATCH, 16'hDEAD}) begin
      fail($sformatf("served packet came back as %08h", forwarded));
    end
    u_ring.expect_read(REG_SCRATCH, 16'h5A3C, 16'hFFFF);

    // Packets for other nodes pass unchanged
    for (int i = 0; i < 24; i++) begin
      logic [31:0] packet;
      do begin
        node = 4'($urandom);
      end while (node == RING_NODE);
      packet = {node, 2'($urandom), 2'b00, 8'($urandom_range(0, 9)), 16'($urandom)};
      u_ring.transfer(packet[31:28], packet[27], packet[26], packet[23:16], packet[15:0], forwarded, all_valid);
      if (!all_valid || forwarded !== packet) begin
        fail($sformatf("packet %08h for another node came back as %08h", packet, forwarded));
      end
    end
    u_ring.expect_read(REG_SCRATCH, 16'h5A3C, 16'hFFFF);

    // Back-to-back packets
    bytes = '{9'h130, 9'h100, 9'h1FF, 9'h1FF,
              9'h138, 9'h102, 9'h113, 9'h157,
              9'h178, 9'h102, 9'h1AB, 9'h1CD,
              9'h130, 9'h102, 9'h100, 9'h100,
              9'h130, 9'h101, 9'h100, 9'h100};
    u_ring.exchange(bytes, back);
    if (back.size() != 20 || back[0] !== 9'h134 || back[1] !== 9'h100 || back[2] !== {1'b1, BLOCK_ID[15:8]}
        || back[3] !== {1'b1, BLOCK_ID[7:0]} || back[4] !== 9'h13C || back[6] !== 9'h113 || back[7] !== 9'h157
        || back[8] !== 9'h178 || back[10] !== 9'h1AB || back[11] !== 9'h1CD || back[12] !== 9'h134
        || back[14] !== 9'h113 || back[15] !== 9'h157 || back[16] !== 9'h134 || back[18] !== 9'h100
        || back[19] !== 9'h131) begin
      fail("back-to-back packets forwarded wrongly");
      foreach (back[i]) begin
        $display("  byte %0d sent %h forwarded %h", i, bytes[i], back[i]);
      end
    end

    // Fragments of one to three bytes act on nothing and keep their data. A
    // header with at least one byte after it leaves with the served bit.
    bytes = '{9'h138, 9'h102, 9'h111, 9'h000, 9'h000,
              9'h138, 9'h102, 9'h000, 9'h000,
              9'h138, 9'h000, 9'h000,
              9'h158, 9'h102, 9'h122, 9'h000, 9'h000,
              9'h130, 9'h100, 9'h155, 9'h000, 9'h000};
    u_ring.exchange(bytes, back);
    foreach (bytes[i]) begin
      if (back[i][8] !== bytes[i][8]
          || (bytes[i][8] && back[i] !== ((i == 0 || i == 5 || i == 17) ? bytes[i] | 9'h004 : bytes[i]))) begin
        fail($sformatf("fragment byte %0d sent %h forwarded %h", i, bytes[i], back[i]));
      end
    end
    u_ring.expect_read(REG_SCRATCH, 16'h1357, 16'hFFFF);

    // GAIN_K 6 and TEMPLATE_FREEZE, then the gain case
    u_ring.write(REG_CONTROL, 16'h0063);
    u_ring.expect_read(REG_CONTROL, 16'h0063, 16'hFFFF);
    u_ring.idle(SETTINGS_RING_CYCLES);
    load_case("gain", beats, results);
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), "gain");
    wait_idle("gain");
    u_ring.expect_read(REG_STATUS, 16'h04FF, STATUS_DEFINED);
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [48:0] workload_beats[$];
    logic [63:0] workload_results[$];
    logic [48:0] gain_beats[$];
    logic [63:0] gain_results[$];
    logic [48:0] part[$];
    logic [63:0] expected[$];
    realtime     reset_time;
    int          started;

    load_case("workload", workload_beats, workload_results);
    load_case("gain", gain_beats, gain_results);

    // Reset during a frame while a result waits for trk_ready
    u_result.ready_percent = 0;
    u_result.disarm();
    frames_of(workload_beats, 0, 3, part);
    u_pixel.send(part);
    while (trk_valid !== 1'b1) begin
      if (cycle > 3 * FRAME_TIMEOUT) begin
        abandon("no result offered with trk_ready low");
      end
      @(posedge clk);
    end
    wait_source(3, 200, 3 * FRAME_TIMEOUT, "third frame");
    if (trk_valid !== 1'b1 || u_pixel.frame_beat >= 1024) begin
      abandon("not in a frame with a result waiting");
    end
    clk_quarter();
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;

    // The workload again from the start
    u_result.ready_percent = 100;
    first_results(workload_results, 3, expected);
    u_result.arm(expected);
    frames_of(workload_beats, 0, 3, part);
    u_pixel.send(part);
    wait_results(FRAME_TIMEOUT * 4, "workload after core reset");
    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'd3, 16'hFFFF);

    // The core gets CONTROL again after its reset without a new write, so
    // TRACK_ENABLE written clear keeps the pixel port closed.
    u_ring.write(REG_CONTROL, 16'h0030);
    u_ring.idle(SETTINGS_RING_CYCLES);
    clk_quarter();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_time = $realtime;
    while ($realtime - reset_time < 2 * SETTINGS_RING_CYCLES * RING_PERIOD) begin
      @(posedge clk);
      if (pix_tready !== 1'b0) begin
        fail("pix_tready high after core reset with TRACK_ENABLE clear");
        break;
      end
    end
    u_ring.expect_read(REG_STATUS, 16'h040F, STATUS_DEFINED);

    // CONTROL written during a core reset reaches the core after it.
    // Status reads zero while the core is held.
    clk_quarter();
    rst_n = 1'b0;
    reset_time = $realtime;
    u_ring.write(REG_CONTROL, 16'h0063);
    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_STATUS, 16'h0000, STATUS_DEFINED);
    u_ring.expect_read(REG_CONTROL, 16'h0063, 16'hFFFF);
    if ($realtime - reset_time < RESET_NS) begin
      #(RESET_NS - ($realtime - reset_time));
    end

    // A frame offered from the first cycle after the reset
    u_result.arm(gain_results);
    clk_quarter();
    u_pixel.send(gain_beats);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      if (pix_tvalid !== 1'b1) begin
        fail("no beat offered in the first cycles after core reset");
      end
      if (pix_tready !== 1'b0) begin
        fail($sformatf("pix_tready high at clk edge %0d after core reset", edge_count));
      end
    end
    wait_ready(int'(3 * SETTINGS_RING_CYCLES * RING_PERIOD / clk_period), "settings after core reset");
    wait_results(FRAME_TIMEOUT * (gain_results.size() + 1), "gain after core reset");
    wait_idle("gain after core reset");
    u_ring.expect_read(REG_CONTROL, 16'h0063, 16'hFFFF);
    u_ring.expect_read(REG_STATUS, 16'h04FF, STATUS_DEFINED);

    // In test mode the core reset comes straight from the pin, and the tester
    // moves it only while the clocks stand still. clk stops in the middle of the
    // lanes' passes, the reset is held for its 200 ns with no clk edge at all, and
    // clk runs again. The workload then runs from its start.
    u_ring.write(REG_CONTROL, CONTROL_RESET);
    u_ring.idle(SETTINGS_RING_CYCLES);
    u_tap.load(IR_SCAN_MODE);
    u_result.disarm();
    frames_of(workload_beats, 0, 3, part);
    started = u_pixel.frames;
    u_pixel.send(part);
    wait_source(started + 2, 300, 3 * FRAME_TIMEOUT, "second frame in test mode");
    if (u_result.received != 0) begin
      abandon("a result left before the test-mode core reset");
    end
    clk_quarter();
    clk_stop = 1'b1;
    @(negedge clk);
    #(clk_period);
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
    #(clk_period);
    clk_stop = 1'b0;
    first_results(workload_results, 3, expected);
    u_result.arm(expected);
    u_pixel.send(part);
    wait_results(FRAME_TIMEOUT * 4, "workload after a test-mode core reset");
    u_tap.load(IR_BYPASS);
    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'd3, 16'hFFFF);
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    logic [48:0] part[$];
    logic [63:0] expected[$];
    logic [31:0] forwarded;
    bit          all_valid;
    logic [8:0]  bytes[$];
    logic [8:0]  back[$];
    longint      start;

    load_case("workload", beats, results);

    // Ring reset in the middle of a frame and of a packet
    u_ring.write(REG_SCRATCH, 16'h1234);
    first_results(results, 3, expected);
    u_result.arm(expected);
    frames_of(beats, 0, 3, part);
    u_pixel.gap_percent = 20;
    u_pixel.send(part);
    wait_source(2, 300, 3 * FRAME_TIMEOUT, "second frame");
    fork
      u_ring.transfer(RING_NODE, 1'b1, 1'b0, REG_SCRATCH, 16'h9999, forwarded, all_valid);
      begin
        @(u_ring.stepped);
        @(u_ring.stepped);
        @(u_ring.stepped);
        #7.3;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    if (all_valid) begin
      fail("packet forwarded whole across a ring reset");
    end
    ring_first_read(REG_SCRATCH, 16'h0000, "after a ring reset in mid-packet");
    u_ring.expect_read(REG_CONTROL, CONTROL_RESET, 16'hFFFF);
    wait_results(FRAME_TIMEOUT * 4, "frames across a ring reset");
    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'd3, 16'hFFFF);

    // Ring reset in every cycle of a settings transfer. TRACK_ENABLE is
    // written clear, and the reset must bring it back and open the port.
    for (int offset = -1; offset <= SETTINGS_RING_CYCLES + 1; offset++) begin
      fork
        u_ring.transfer(RING_NODE, 1'b1, 1'b0, REG_CONTROL, 16'h0030, forwarded, all_valid);
        begin
          @(u_ring.stepped);
          start = u_ring.edges;
          while (u_ring.edges < start + 4 + offset) begin
            @(u_ring.stepped);
          end
          #(3.1 + 2.9 * (offset + 1));
          if (offset >= SETTINGS_RING_CYCLES && pix_tready !== 1'b0) begin
            fail($sformatf("pix_tready high %0d ring cycles after TRACK_ENABLE was cleared", offset));
          end
          ring_rst_n = 1'b0;
          #(RESET_NS);
          ring_rst_n = 1'b1;
        end
      join
      ring_first_read(REG_CONTROL, CONTROL_RESET, $sformatf("ring reset %0d cycles into a transfer", offset));
      wait_ready(int'(2 * SETTINGS_RING_CYCLES * RING_PERIOD / clk_period),
                 $sformatf("ring reset %0d cycles into a transfer", offset));
    end

    // In test mode the ring reset comes straight from the pin, and the next
    // instruction puts the synchronizer back.
    u_tap.load(IR_SCAN_MODE);
    ring_reset_in_stream(0, "SCAN_MODE");
    u_tap.load(IR_BYPASS);
    ring_reset_in_stream(2, "BYPASS after SCAN_MODE");
    u_ring.expect_read(REG_CONTROL, CONTROL_RESET, 16'hFFFF);
  endtask

  // Packets for another node run back to back across a ring reset, so the
  // forwarding check sees every edge at which the node drops a byte.
  task automatic ring_reset_in_stream(input int sync_edges, input string when);
    logic [8:0] bytes[$];
    logic [8:0] back[$];
    int         forwarded = 0;

    u_ring.sync_edges = sync_edges;
    repeat (8) begin
      bytes = {bytes, 9'h158, 9'h101, 9'h1AB, 9'h1CD};
    end
    fork
      u_ring.exchange(bytes, back);
      begin
        repeat (4) @(u_ring.stepped);
        #7.3;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    u_ring.idle(4);
    u_ring.sync_edges = 2;
    foreach (back[i]) begin
      forwarded += back[i][8];
    end
    $display("%s: %0d of %0d bytes forwarded across a ring reset", when, forwarded, bytes.size());
  endtask

  // A read whose header the node samples in the first ring_clk cycle after
  // its synchronizer lets go, two edges after the pin.
  task automatic ring_first_read(input logic [7:0] address, input logic [15:0] value, input string when);
    logic [15:0] data;
    @(u_ring.stepped);
    if (u_ring.reset_hold != 1) begin
      fail($sformatf("%s: ring reset not released just before", when));
    end
    u_ring.read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", when, address, data, value));
    end
  endtask

  // TAP RESET
  task automatic test_reset_tap();
    logic [63:0] captured;
    logic        done;
    logic [19:0] fails;
    realtime     start_time;
    realtime     done_time;
    realtime     running_time;
    bit          out;

    // TRST in the middle of a DR scan under EXTEST
    u_tap.load(IR_EXTEST);
    u_tap.walk_to(TAP_SHIFT_DR);
    repeat (3) u_tap.step(1'b0, 1'b1, out);
    #10;
    trst_n = 1'b0;
    #1;
    if (tdo_en !== 1'b0 || bsr_extest !== 1'b0 || bsr_shift !== 1'b0) begin
      fail($sformatf("TRST leaves tdo_en %b bsr_extest %b bsr_shift %b", tdo_en, bsr_extest, bsr_shift));
    end
    tap_release();
    read_idcode("first scan after TRST in Shift-DR");

    // TRST in the middle of an IR scan
    u_tap.walk_to(TAP_SHIFT_IR);
    repeat (2) u_tap.step(1'b0, 1'b1, out);
    #10;
    trst_n = 1'b0;
    tap_release();
    read_idcode("first scan after TRST in Shift-IR");

    // TAP resets while memory BIST runs do not stop it
    u_tap.load(IR_MBIST_RUN);
    start_time = u_tap.update_ir_time;
    #(1000 * clk_period);
    trst_n = 1'b0;
    tap_release();
    u_tap.tms_reset();
    u_tap.load(IR_MBIST_STATUS);
    mbist_status(done, fails);
    if (done !== 1'b0) begin
      fail("memory BIST done early");
    end
    mbist_wait(400, done_time, running_time, fails);
    if (done_time - start_time < 10 * BANK_WORDS * clk_period) begin
      fail($sformatf("memory BIST done after %0.1f ns, shorter than March C-", done_time - start_time));
    end
    status_settle();
    bist_agree(20'h00000);
  endtask

  // Holds TRST for the shortest time and lets it go just after a rising edge
  // of tck, so the next step acts in the first cycle after the reset.
  task automatic tap_release();
    realtime asserted = $realtime;
    #(RESET_NS);
    @(posedge tck);
    #1;
    if ($realtime - asserted < RESET_NS) begin
      abandon("TRST released early");
    end
    trst_n = 1'b1;
    u_tap.stepped_at = $realtime;
  endtask

  // ALL RESETS
  task automatic test_reset_all();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    logic [48:0] part[$];
    logic [63:0] expected[$];
    logic [31:0] forwarded;
    bit          all_valid;
    bit          out;

    load_case("workload", beats, results);

    // Running state: frames with a changed CONTROL, a packet in flight, and
    // the TAP shifting the boundary register under EXTEST
    u_ring.write(REG_CONTROL, 16'h0063);
    u_ring.write(REG_SCRATCH, 16'h4321);
    u_result.disarm();
    u_result.ready_percent = 50;
    u_pixel.gap_percent = 10;
    frames_of(beats, 0, 3, part);
    u_pixel.send(part);
    u_tap.load(IR_EXTEST);
    u_tap.walk_to(TAP_SHIFT_DR);
    u_tap.step(1'b0, 1'b1, out);
    wait_source(2, 500, 3 * FRAME_TIMEOUT, "second frame");
    fork
      u_ring.transfer(RING_NODE, 1'b0, 1'b0, REG_ID, 16'h0000, forwarded, all_valid);
      begin
        @(u_ring.stepped);
        @(u_ring.stepped);
        #(11.3);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        trst_n = 1'b0;
        u_pixel.flush();
        #(RESET_NS);
        release_all();
      end
    join

    // Everything works again from its reset state
    u_result.ready_percent = 100;
    u_pixel.gap_percent = 0;
    first_results(results, 2, expected);
    u_result.arm(expected);
    frames_of(beats, 0, 2, part);
    u_pixel.send(part);
    u_ring.idle(3);
    u_ring.expect_read(REG_ID, BLOCK_ID, 16'hFFFF);
    u_ring.expect_read(REG_CONTROL, CONTROL_RESET, 16'hFFFF);
    u_ring.expect_read(REG_SCRATCH, 16'h0000, 16'hFFFF);
    if (bsr_extest !== 1'b0) begin
      fail("bsr_extest high after TRST");
    end
    read_idcode("after all resets");
    wait_results(FRAME_TIMEOUT * 3, "frames after all resets");
  endtask

  // BACK-PRESSURE
  // trk_ready stays low for more than two frame intervals after the first
  // result is offered, and until the source has been held off for a whole
  // frame interval, so the lanes, the tile buffers and the port are all full.
  task automatic test_backpressure();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    logic [48:0] part[$];
    logic [63:0] expected[$];
    longint      offered;

    load_case("workload", beats, results);
    first_results(results, 6, expected);
    frames_of(beats, 0, 6, part);

    u_result.ready_percent = 0;
    u_pixel.gap_percent = 30;
    u_result.arm(expected);
    u_pixel.send(part);
    while (trk_valid !== 1'b1) begin
      if (cycle > 3 * FRAME_TIMEOUT) begin
        abandon("no result offered with trk_ready low");
      end
      @(posedge clk);
    end
    offered = cycle;
    while (cycle < offered + 2 * FRAME_CYCLES_MAX + 1000 || u_pixel.stall_run < FRAME_CYCLES_MAX) begin
      if (cycle > offered + 6 * FRAME_CYCLES_MAX) begin
        fail($sformatf("pix_tready held the stream off for at most %0d cycles with trk_ready low",
                       u_pixel.longest_stall));
        break;
      end
      @(posedge clk);
    end
    if (u_result.received != 0) begin
      fail("result taken with trk_ready low");
    end
    $display("trk_ready low for %0d cycles, stream held off for %0d", cycle - offered, u_pixel.stall_run);

    // Then a random ready
    u_result.ready_percent = 30;
    wait_results(FRAME_TIMEOUT * 6, "results after back-pressure");
    repeat (500) @(posedge clk);
  endtask

  // FRAMING
  task automatic test_framing();
    logic [48:0] beats[$];
    logic [63:0] results[$];
    logic [48:0] part[$];
    logic [63:0] zero[$];
    int          errors_expected;
    logic        done;
    logic [19:0] fails;
    realtime     done_time;
    realtime     running_time;
    int          started;
    longint      limit;

    load_case("framing", beats, results);
    load_errors("framing", errors_expected);
    u_result.arm(results);
    u_pixel.gap_percent = 10;
    u_pixel.send(beats);

    // TRACK_ENABLE cleared during the frame that is cut at 700 beats. That
    // frame goes on to its cut. The port takes the pix_tuser that cuts it, so
    // that frame goes in whole, and the frame after it waits to start.
    wait_source(2, 100, 3 * FRAME_TIMEOUT, "frame cut at 700 beats");
    u_ring.write(REG_CONTROL, 16'h0030);
    u_ring.idle(SETTINGS_RING_CYCLES);
    limit = cycle + FRAME_TIMEOUT;
    while (u_pixel.stall_run < HELD_CYCLES) begin
      if (cycle > limit) begin
        abandon($sformatf("source not held with TRACK_ENABLE clear, at frame %0d beat %0d", u_pixel.frames,
                          u_pixel.frame_beat));
      end
      @(posedge clk);
    end
    if (!(u_pixel.frames == 3 && u_pixel.frame_beat == 1024)) begin
      fail($sformatf("source held at frame %0d beat %0d with TRACK_ENABLE clear, not at frame 3 beat 1024",
                     u_pixel.frames, u_pixel.frame_beat));
    end
    u_ring.write(REG_CONTROL, CONTROL_RESET);
    wait_results(FRAME_TIMEOUT * (results.size() + 2), "framing");
    status_settle();
    u_ring.expect_read(REG_FRAME_ERRORS, 16'(errors_expected), 16'hFFFF);
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);

    // Memory BIST requested in the middle of a frame discards it
    frames_of(beats, 0, 1, part);
    started = u_pixel.frames;
    u_pixel.gap_percent = 50;
    u_pixel.send(part);
    wait_source(started + 1, 100, 2 * FRAME_TIMEOUT, "frame before memory BIST");
    u_pixel.ready_check = 1'b0;
    u_tap.load(IR_MBIST_RUN);
    if (u_pixel.frame_beat >= 1000) begin
      abandon("memory BIST requested too late in the frame");
    end
    u_tap.load(IR_MBIST_STATUS);
    mbist_wait(400, done_time, running_time, fails);
    if (fails !== '0) begin
      fail($sformatf("memory BIST fail bits %h", fails));
    end
    if (u_pixel.frame_beat >= 1024) begin
      fail("frame completed across a memory BIST request");
    end
    status_settle();
    u_ring.expect_read(REG_FRAME_ERRORS, 16'(errors_expected + 1), 16'hFFFF);

    // The rest of the frame is dropped without a further error, and the next
    // frame finds no template.
    while (!u_pixel.idle()) begin
      @(posedge clk);
    end
    u_pixel.ready_check = 1'b1;
    status_settle();
    u_ring.expect_read(REG_FRAME_ERRORS, 16'(errors_expected + 1), 16'hFFFF);
    zero = '{64'd0};
    u_result.arm(zero);
    u_pixel.send(part);
    wait_results(FRAME_TIMEOUT * 2, "frame after memory BIST");
    status_settle();
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size() + 1), 16'hFFFF);
    u_ring.expect_read(REG_FRAME_ERRORS, 16'(errors_expected + 1), 16'hFFFF);

    // FRAME_ERRORS saturates. Every pix_tuser after the first cuts a frame of
    // one beat, so the run below counts 65,536 errors.
    part.delete();
    repeat (65537) begin
      part.push_back({1'b1, 48'($urandom)});
    end
    u_pixel.gap_percent = 0;
    u_pixel.send(part);
    limit = cycle + 2 * part.size();
    while (!u_pixel.idle()) begin
      if (cycle > limit) begin
        abandon($sformatf("%0d one-beat frames not taken after %0d cycles", part.size(), 2 * part.size()));
      end
      @(posedge clk);
    end
    status_settle();
    u_ring.expect_read(REG_FRAME_ERRORS, 16'hFFFF, 16'hFFFF);

    // Core reset clears both counters
    clk_quarter();
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
    status_settle();
    u_ring.expect_read(REG_FRAME_ERRORS, 16'h0000, 16'hFFFF);
    u_ring.expect_read(REG_FRAME_COUNT, 16'h0000, 16'hFFFF);

    enable_race();
  endtask

  // TRACK_ENABLE AGAINST A FIRST BEAT
  // A trial without a frame finds the last cycle in which pix_tready is high
  // after TRACK_ENABLE is written clear. The first beat of a frame is then
  // offered in each cycle around it, in trials that repeat the first one cycle
  // for cycle. A first beat that the port takes starts a frame that goes in
  // without a stall, which the source's check judges.
  task automatic enable_race();
    logic [RACE_CYCLES-1:0] ready;
    logic [RACE_CYCLES-1:0] again;
    int                     last_high = -1;

    enable_trial(-1, ready);
    if (ready[0] !== 1'b1) begin
      abandon("enable race: pix_tready low before TRACK_ENABLE was cleared");
    end
    for (int i = 0; i < RACE_CYCLES - 1 && last_high < 0; i++) begin
      if (ready[i] === 1'b1 && ready[i + 1] === 1'b0) begin
        last_high = i;
      end
    end
    if (last_high < 4) begin
      abandon("enable race: pix_tready did not fall after TRACK_ENABLE was cleared");
    end
    for (int offer = last_high - 3; offer <= last_high + 1; offer++) begin
      enable_trial(offer, again);
      for (int i = 0; i < offer; i++) begin
        if (again[i] !== ready[i]) begin
          abandon($sformatf("enable race: the trial offering at cycle %0d did not repeat the first", offer));
        end
      end
    end
    $display("enable race: pix_tready last high %0d cycles after the write, first beats offered %0d to %0d",
             last_high, last_high - 3, last_high + 1);
    rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // Both resets from the same phase of the three clocks, CONTROL written clear,
  // and a frame's first 16 beats offered from cycle offer after the write.
  task automatic enable_trial(input int offer, output logic [RACE_CYCLES-1:0] ready);
    logic [48:0] part[$];
    align_clocks();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_pixel.flush();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_ring.idle(40);
    u_ring.write(REG_CONTROL, 16'h0030);
    part.delete();
    for (int i = 0; i < 16; i++) begin
      part.push_back({i == 0, 48'($urandom)});
    end
    for (int i = 0; i < RACE_CYCLES; i++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      ready[i] = pix_tready;
      if (i == offer - 1) begin
        u_pixel.send(part);
      end
    end
  endtask

  // CORNER FRAMES
  task automatic test_corners();
    logic [48:0] beats[$];
    logic [63:0] results[$];

    load_case("corners", beats, results);
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), "corners");

    // Half-pixel moves against a frozen template, from a core reset
    u_ring.write(REG_CONTROL, 16'h0033);
    clk_quarter();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    load_case("halfpixel", beats, results);
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), "halfpixel");
    wait_idle("halfpixel");
    u_ring.expect_read(REG_STATUS, 16'h04FF, STATUS_DEFINED);
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);
    test_exponents();
    test_faint_load();
  endtask

  // GAIN_K 4
  // Random gaps and back-pressure, and a frame in which lane 3 sees a faint
  // copy of the scene against a bright template.
  task automatic test_blend();
    logic [48:0] beats[$];
    logic [63:0] results[$];

    u_ring.write(REG_CONTROL, 16'h0041);
    u_ring.expect_read(REG_CONTROL, 16'h0041, 16'hFFFF);
    u_ring.idle(SETTINGS_RING_CYCLES);
    load_case("blend", beats, results);
    u_pixel.gap_percent = 20;
    u_result.ready_percent = 60;
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), "blend");
    wait_idle("blend");
    u_ring.expect_read(REG_STATUS, 16'h04FF, STATUS_DEFINED);
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);
    u_ring.expect_read(REG_FRAME_ERRORS, 16'h0000, 16'hFFFF);
  endtask

  // SURFACE EXPONENTS
  task automatic test_exponents();
    run_fresh_case("exponents", 16'h0031);
  endtask

  // FAINT LOAD
  // Lane 3 loads a template whose largest component is 16 and keeps it frozen,
  // so the product of the later frames depends on bit 4 of that maximum alone.
  task automatic test_faint_load();
    run_fresh_case("faint_load", 16'h0033);
  endtask

  // CASE AFTER CORE RESET
  // These cases need fresh templates, so each follows a core reset.
  task automatic run_fresh_case(string name, logic [15:0] control);
    logic [48:0] beats[$];
    logic [63:0] results[$];

    u_ring.write(REG_CONTROL, control);
    u_ring.expect_read(REG_CONTROL, control, 16'hFFFF);
    u_ring.idle(SETTINGS_RING_CYCLES);
    clk_quarter();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    load_case(name, beats, results);
    u_result.arm(results);
    u_pixel.send(beats);
    wait_results(FRAME_TIMEOUT * (results.size() + 1), name);
    wait_idle(name);
    u_ring.expect_read(REG_STATUS, 16'h04FF, STATUS_DEFINED);
    u_ring.expect_read(REG_FRAME_COUNT, 16'(results.size()), 16'hFFFF);
    u_ring.expect_read(REG_FRAME_ERRORS, 16'h0000, 16'hFFFF);
  endtask

endmodule
