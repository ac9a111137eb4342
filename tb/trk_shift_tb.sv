// Scan shift of a random pattern through all 16 chains of the top's netlist.
`timescale 1ns / 1ps

module trk_shift_tb;
  import trk_pkg::*;

  localparam time PERIOD = 40ns;
  localparam int SPARE_CYCLES = 100;     // compared bits per chain beyond its length

  logic        clock = 1'b0;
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

  // The tester drives the three clocks with one waveform in shift mode.
  trk_top dut (
    .clk            (clock),
    .rst_n          (rst_n),
    .pix_tdata      ('0),
    .pix_tuser      (1'b0),
    .pix_tvalid     (1'b0),
    .pix_tready     (pix_tready),
    .trk_data       (trk_data),
    .trk_valid      (trk_valid),
    .trk_ready      (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tck            (clock),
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

  // Reset pins of every scan flip-flop and test_mode at the lane pins, taken
  // from the netlist by the chain check.
  `include "trk_shift_monitors.svh"

  always #(PERIOD / 2) clock = ~clock;

  // MONITORS
  logic shifting = 1'b0;
  int   reset_events = 0;
  int   test_mode_events = 0;
  int   tdo_en_events = 0;

  always @(shifting or reset_asserted) begin
    if (shifting && reset_asserted != '0) begin
      if (reset_events == 0) begin
        $display("%t: a reset pin of a scan flip-flop is asserted (%b)", $time, reset_asserted);
      end
      reset_events++;
    end
  end

  always @(shifting or test_mode_seen) begin
    if (shifting && test_mode_seen !== '1) begin
      if (test_mode_events == 0) begin
        $display("%t: test_mode dropped to %b", $time, test_mode_seen);
      end
      test_mode_events++;
    end
  end

  always @(shifting or tdo_en) begin
    if (shifting && tdo_en !== 1'b0) begin
      if (tdo_en_events == 0) begin
        $display("%t: tdo_en is %b", $time, tdo_en);
      end
      tdo_en_events++;
    end
  end

  // TAP
  // TMS and TDI change after the falling edge and are taken on the rising one.
  task automatic tap_step(input logic mode, input logic data);
    @(negedge clock);
    tms = mode;
    tdi = data;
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

  // SHIFT
  int lengths [CHAINS];
  logic [CHAINS-1:0] applied [$];
  int passed = 0;
  int failed = 0;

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

  initial begin
    int seed;
    int longest;
    int cycles;
    int mismatches [CHAINS];
    int compared [CHAINS];
    int first_mismatch [CHAINS];
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] word;

    read_lengths();
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + SPARE_CYCLES;

    // Resets, then SCAN_MODE through the TAP. In test mode the core and ring
    // resets follow their pins, which are then released.
    repeat (3) @(negedge clock);
    trst_n = 1'b1;
    repeat (2) @(negedge clock);
    load_instruction(IR_SCAN_MODE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clock);
    if (test_mode_seen !== '1) begin
      $display("test_mode is %b after SCAN_MODE", test_mode_seen);
    end

    // Bit k enters every chain before rising edge k, and scan_out just before
    // rising edge m must give bit m - length.
    scan_en = 1'b1;
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      word = CHAINS'($urandom);
      scan_in = word;
      applied.push_back(word);
      #(PERIOD / 2 - 1ns);
      sample = scan_out;
      foreach (lengths[chain]) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (sample[chain] !== applied[cycle - lengths[chain]][chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end
    @(negedge clock);
    shifting = 1'b0;
    scan_en = 1'b0;

    // RESULTS
    foreach (lengths[chain]) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %2d length %5d: %0d bits back in order, pass", chain, lengths[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %2d length %5d: %0d of %0d bits wrong, first at cycle %0d, FAIL", chain, lengths[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    if (reset_events == 0) begin
      passed++;
      $display("resets: none of %0d reset nets asserted, pass", RESET_NETS);
    end else begin
      failed++;
      $display("resets: %0d events, FAIL", reset_events);
    end
    if (test_mode_events == 0) begin
      passed++;
      $display("test_mode: high throughout, pass");
    end else begin
      failed++;
      $display("test_mode: %0d events, FAIL", test_mode_events);
    end
    if (tdo_en_events == 0) begin
      passed++;
      $display("tdo_en: low throughout, pass");
    end else begin
      failed++;
      $display("tdo_en: %0d events, FAIL", tdo_en_events);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "shift simulation failed");
    end
    $finish;
  end

endmodule
