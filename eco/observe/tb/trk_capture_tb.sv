// Scan capture of the macro-pin parity flip-flops through all 16 chains of the top's netlist.
`timescale 1ns / 1ps

module trk_capture_tb;
  import trk_pkg::*;

  localparam time HALF = 20ns;           // tester cycle of 40 ns, clocks rise at its middle
  localparam int SPARE_CYCLES = 100;     // compared bits per chain beyond its length
  localparam int LANE_OBSERVE = 19;
  localparam int LANES = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire         tdo;
  wire         tdo_en;
  wire         pix_tready;
  wire  [63:0] trk_data;
  wire         trk_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire         bsr_tdi;
  wire         bsr_capture;
  wire         bsr_shift;
  wire         bsr_update;
  wire         bsr_extest;

  trk_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_tdata      ('0),
    .pix_tuser      (1'b0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .trst_n         (trst_n),
    .bsr_tdi        (bsr_tdi),
    .bsr_tdo        (1'b0),
    .bsr_capture    (bsr_capture),
    .bsr_shift      (bsr_shift),
    .bsr_update     (bsr_update),
    .bsr_extest     (bsr_extest),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reset pins and test_mode nets from the chain check, and the chain
  // positions and macro-pin parities of the observe flip-flops
  `include "trk_shift_monitors.svh"
  `include "trk_capture_observe.svh"

  // MONITORS
  // Watched from the first shift to the last, capture cycles included
  logic in_scan = 1'b0;
  int   reset_events = 0;
  int   test_mode_events = 0;
  int   tdo_en_events = 0;
  int   capture_pulses [3] = '{0, 0, 0};

  always @(in_scan or reset_asserted) begin
    if (in_scan && reset_asserted != '0) begin
      if (reset_events == 0) begin
        $display("%t: a reset pin of a scan flip-flop is asserted (%b)", $time, reset_asserted);
      end
      reset_events++;
    end
  end

  always @(in_scan or test_mode_seen) begin
    if (in_scan && test_mode_seen !== '1) begin
      if (test_mode_events == 0) begin
        $display("%t: test_mode dropped to %b", $time, test_mode_seen);
      end
      test_mode_events++;
    end
  end

  always @(in_scan or tdo_en) begin
    if (in_scan && tdo_en !== 1'b0) begin
      if (tdo_en_events == 0) begin
        $display("%t: tdo_en is %b", $time, tdo_en);
      end
      tdo_en_events++;
    end
  end

  always @(posedge clk) if (in_scan && !scan_en) capture_pulses[0]++;
  always @(posedge ring_clk) if (in_scan && !scan_en) capture_pulses[1]++;
  always @(posedge tck) if (in_scan && !scan_en) capture_pulses[2]++;

  // TESTER CYCLE
  // Inputs change at the start of a cycle with the clocks low. scan_out and
  // the macro-pin parities are sampled 1 ns before the rising edge.
  logic [CHAINS-1:0]        sampled;
  logic [OBSERVE_FLOPS-1:0] parity_sampled;

  task automatic tester_cycle(input logic core, input logic others);
    #(HALF - 1ns);
    sampled = scan_out;
    parity_sampled = observe_parity;
    #1ns;
    clk = core;
    ring_clk = others;
    tck = others;
    #(HALF);
    clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    tester_cycle(1'b1, 1'b1);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(1'b0, 1'b0);                // Run-Test/Idle
    tap_step(1'b1, 1'b0);                // Select-DR-Scan
    tap_step(1'b1, 1'b0);                // Select-IR-Scan
    tap_step(1'b0, 1'b0);                // Capture-IR
    tap_step(1'b0, 1'b0);                // Shift-IR
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index]);
    end
    tap_step(1'b1, 1'b0);                // Update-IR
    tap_step(1'b0, 1'b0);                // Run-Test/Idle, held from here on
  endtask

  // CHAIN LENGTHS
  int lengths [CHAINS];

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    int found = 0;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE with the chain lengths");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $fatal(1, "%s: chain %0d with length %0d", path, chain, length);
      end
      lengths[chain] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s gives %0d chain lengths, not %0d", path, found, CHAINS);
    end
  endtask

  // SHIFT AND UNLOAD
  // Bit k of a shift enters every chain before rising edge k, so scan_out
  // just before edge m gives bit m - length. For m below the length, it gives
  // the flip-flop at position length - 1 - m as it was captured.
  int   shift_mismatches [CHAINS];
  int   shift_compared [CHAINS];
  int   first_mismatch [CHAINS];
  int   shift_cycles = 0;
  logic expected [OBSERVE_FLOPS];
  int   observe_wrong [OBSERVE_FLOPS];
  int   observe_unknown [OBSERVE_FLOPS];
  bit   parity_seen [OBSERVE_FLOPS][2];
  int   compared_in_pattern [$];

  task automatic shift(input int cycles, input logic unload);
    logic [CHAINS-1:0] applied [$];
    logic [CHAINS-1:0] word;
    int compared = 0;
    int wrong = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      word = CHAINS'($urandom);
      scan_in = word;
      applied.push_back(word);
      tester_cycle(1'b1, 1'b1);
      foreach (lengths[chain]) begin
        if (cycle >= lengths[chain]) begin
          shift_compared[chain]++;
          if (sampled[chain] !== applied[cycle - lengths[chain]][chain]) begin
            shift_mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift_cycles + cycle;
            end
          end
        end
      end
      for (int index = 0; unload && index < OBSERVE_FLOPS; index++) begin
        if (lengths[OBSERVE_CHAIN[index]] - 1 - OBSERVE_POSITION[index] != cycle) begin
          continue;
        end
        compared++;
        if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin
          observe_unknown[index]++;
          wrong++;
        end else if (sampled[OBSERVE_CHAIN[index]] !== expected[index]) begin
          if (observe_wrong[index] == 0) begin
            $display("observe %s chain %0d position %0d, pattern %0d: unloaded %b, pin parity %b, FAIL",
                     observe_name(index), OBSERVE_CHAIN[index], OBSERVE_POSITION[index],
                     compared_in_pattern.size(), sampled[OBSERVE_CHAIN[index]], expected[index]);
          end
          observe_wrong[index]++;
          wrong++;
        end
      end
    end
    shift_cycles += cycles;
    if (unload) begin
      $display("pattern %2d: %0d observe flip-flops compared, %0d wrong", compared_in_pattern.size(), compared,
               wrong);
      compared_in_pattern.push_back(compared);
    end
  endtask

  // CAPTURE
  // scan_en falls and rises in dead cycles, and the one clk pulse between
  // them leaves ring_clk and tck low.
  task automatic capture();
    scan_en = 1'b0;
    tester_cycle(1'b0, 1'b0);
    tester_cycle(1'b1, 1'b0);
    foreach (expected[index]) begin
      expected[index] = parity_sampled[index];
      if (parity_sampled[index] === 1'b0 || parity_sampled[index] === 1'b1) begin
        parity_seen[index][parity_sampled[index]] = 1'b1;
      end
    end
    scan_en = 1'b1;
    tester_cycle(1'b0, 1'b0);
  endtask

  // TEST
  int passed = 0;
  int failed = 0;

  task automatic verdict(input logic good, input string text);
    if (good) begin
      passed++;
      $display("%s, pass", text);
    end else begin
      failed++;
      $display("%s, FAIL", text);
    end
  endtask

  initial begin
    int seed;
    int patterns;
    int longest;
    int unknown;
    int wrong;
    int clean;
    int toggled;
    int short_patterns;
    string text;

    read_lengths();
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 16;
    end
    void'($urandom(seed));
    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shift_mismatches[chain] = 0;
      shift_compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    foreach (observe_wrong[index]) begin
      observe_wrong[index] = 0;
      observe_unknown[index] = 0;
      parity_seen[index] = '{1'b0, 1'b0};
    end

    // Resets, then SCAN_MODE through the TAP. In test mode the core and ring
    // resets follow their pins, which are released with the clocks standing.
    repeat (6) tester_cycle(1'b1, 1'b1);
    trst_n = 1'b1;
    repeat (2) tester_cycle(1'b1, 1'b1);
    load_instruction(IR_SCAN_MODE);
    tester_cycle(1'b0, 1'b0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tester_cycle(1'b0, 1'b0);
    repeat (2) tester_cycle(1'b1, 1'b1);
    if (test_mode_seen !== '1) begin
      $display("test_mode is %b after SCAN_MODE", test_mode_seen);
    end

    // Each pattern is loaded while the one before is unloaded, the last
    // unload runs on past the longest chain for the shift check.
    tester_cycle(1'b0, 1'b0);
    scan_en = 1'b1;
    in_scan = 1'b1;
    tester_cycle(1'b0, 1'b0);
    shift(longest + SPARE_CYCLES, 1'b0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture();
      shift(pattern == patterns - 1 ? longest + SPARE_CYCLES : longest, 1'b1);
    end
    tester_cycle(1'b0, 1'b0);
    scan_en = 1'b0;
    in_scan = 1'b0;

    // RESULTS
    foreach (lengths[chain]) begin
      if (shift_mismatches[chain] == 0) begin
        passed++;
        $display("chain %2d length %5d: %0d bits back in order, pass", chain, lengths[chain],
                 shift_compared[chain]);
      end else begin
        failed++;
        $display("chain %2d length %5d: %0d of %0d bits wrong, first at cycle %0d, FAIL", chain, lengths[chain],
                 shift_mismatches[chain], shift_compared[chain], first_mismatch[chain]);
      end
    end
    verdict(reset_events == 0, $sformatf("resets: %0d events on %0d reset nets", reset_events, RESET_NETS));
    verdict(test_mode_events == 0, $sformatf("test_mode: %0d events", test_mode_events));
    verdict(tdo_en_events == 0, $sformatf("tdo_en: %0d events", tdo_en_events));
    verdict(capture_pulses[0] == patterns && capture_pulses[1] == 0 && capture_pulses[2] == 0,
            $sformatf("capture clocks: %0d patterns, clk %0d pulses, ring_clk %0d, tck %0d", patterns,
                      capture_pulses[0], capture_pulses[1], capture_pulses[2]));

    unknown = 0;
    wrong = 0;
    clean = 0;
    toggled = 0;
    foreach (observe_wrong[index]) begin
      unknown += observe_unknown[index] != 0;
      wrong += observe_wrong[index] != 0;
      clean += observe_unknown[index] == 0 && observe_wrong[index] == 0;
      toggled += parity_seen[index][0] && parity_seen[index][1];
      if (observe_unknown[index] != 0) begin
        $display("observe %s: pin parity unknown in %0d patterns", observe_name(index), observe_unknown[index]);
      end
    end
    short_patterns = 0;
    foreach (compared_in_pattern[pattern]) begin
      short_patterns += compared_in_pattern[pattern] != LANES * LANE_OBSERVE;
    end
    verdict(OBSERVE_FLOPS == LANES * LANE_OBSERVE && short_patterns == 0 && compared_in_pattern.size() == patterns,
            $sformatf("observe count: %0d flip-flops in the table, %0d compared in each of %0d patterns (%0d short)",
                      OBSERVE_FLOPS, compared_in_pattern.size() > 0 ? compared_in_pattern[0] : 0,
                      compared_in_pattern.size(), short_patterns));
    verdict(patterns > 0 && clean == OBSERVE_FLOPS,
            $sformatf("observe capture: %0d of %0d flip-flops unloaded their pin parity in every pattern, %0d wrong, %0d unknown",
                      clean, OBSERVE_FLOPS, wrong, unknown));
    verdict(toggled == OBSERVE_FLOPS,
            $sformatf("observe parity: both values seen at %0d of %0d flip-flops", toggled, OBSERVE_FLOPS));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "capture simulation failed");
    end
    $finish;
  end

endmodule
