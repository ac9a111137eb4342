// Forces each macro-pin net of a lane netlist low and high and watches its observe flip-flop.
`timescale 1ns / 1ps

module trk_observe_force_tb;

  localparam time PERIOD = 10ns;
  localparam int SETTLE_CYCLES = 40;
  localparam time LIMIT = 100us;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  wire         res_valid;
  wire  [7:0]  res_frame;
  wire  [15:0] res_dx;
  wire  [15:0] res_dy;
  wire  [23:0] res_peak;
  wire         sts_idle;
  wire         sts_tile_free;
  wire         sts_template;
  wire  [4:0]  bist_fail;

  always #(PERIOD / 2) clk = ~clk;

  // The lane is held in reset with every input idle, so that only the
  // forced net moves at the macro pins.
  trk_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (1'b0),
    .pix_addr      (8'd0),
    .pix_data      (48'd0),
    .pix_commit    (1'b0),
    .pix_frame     (8'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_frame     (res_frame),
    .res_dx        (res_dx),
    .res_dy        (res_dy),
    .res_peak      (res_peak),
    .cfg_gain      (3'd0),
    .cfg_freeze    (1'b0),
    .sts_idle      (sts_idle),
    .sts_tile_free (sts_tile_free),
    .sts_template  (sts_template),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_wdata    (1'b0),
    .bist_check    (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "trk_observe_force_steps.svh"

  initial begin
    #LIMIT;
    $display("FORCE FAIL: no verdict after %0t", LIMIT);
    $fatal(1, "time-out");
  end

  // PARITY MODEL
  function automatic logic [FLOPS-1:0] parity_of(input logic [ENTRIES-1:0] pins);
    logic [FLOPS-1:0] parity = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      parity[entry_flop[entry]] ^= pins[entry];
    end
    return parity;
  endfunction

  function automatic logic [FLOPS-1:0] groups_moved(input logic [ENTRIES-1:0] pins,
                                                    input logic [ENTRIES-1:0] rest);
    logic [FLOPS-1:0] moved = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pins[entry] !== rest[entry]) begin
        moved[entry_flop[entry]] = 1'b1;
      end
    end
    return moved;
  endfunction

  // One capture edge with the forces as they stand. The pins are sampled a
  // quarter period ahead of the rising edge, and the flip-flops at the
  // falling edge after it.
  task automatic capture(output logic [ENTRIES-1:0] pins, output logic [FLOPS-1:0] flops);
    #(PERIOD / 4);
    pins = pin_values();
    @(negedge clk);
    flops = observed();
  endtask

  initial begin
    logic [ENTRIES-1:0] pins_rest;
    logic [ENTRIES-1:0] pins_low;
    logic [ENTRIES-1:0] pins_high;
    logic [ENTRIES-1:0] pins_after;
    logic [ENTRIES-1:0] others;
    logic [FLOPS-1:0] rest;
    logic [FLOPS-1:0] low;
    logic [FLOPS-1:0] high;
    logic [FLOPS-1:0] after;
    logic [FLOPS-1:0] missing;
    logic [FLOPS-1:0] stray;
    logic natural;
    int seen;
    int missed;
    int disturbed;
    int wrong;
    int unsettled;
    int moved;

    seen = 0;
    missed = 0;
    disturbed = 0;
    wrong = 0;
    unsettled = 0;
    moved = 0;

    // REST STATE
    repeat (SETTLE_CYCLES) @(negedge clk);
    capture(pins_rest, rest);
    if ($isunknown(pins_rest) || $isunknown(rest)) begin
      $display("FORCE FAIL: macro pins or observe flip-flops unknown at rest");
      $fatal(1, "unknown rest state");
    end
    repeat (4) begin
      capture(pins_after, after);
      if (pins_after !== pins_rest || after !== rest) begin
        $display("FORCE FAIL: macro pins or observe flip-flops move at rest");
        $fatal(1, "lane not quiet");
      end
    end
    if (rest !== parity_of(pins_rest)) begin
      $display("FORCE FAIL: observe flip-flops %b at rest, the pins give %b", rest, parity_of(pins_rest));
      $fatal(1, "rest parity");
    end
    $display("rest state of the %0d observe flip-flops: %b", FLOPS, rest);

    // FORCES
    // Each net is low for one capture edge and high for the next. Every group
    // that the net reaches must take two different values, and a flip-flop
    // whose own pins stay at rest must keep its rest value. Every flip-flop
    // must hold the parity of its group's pins as sampled before each edge.
    //
    // Two more edges follow: one with the net forced to its rest value, and
    // one after the release. A forced register output also loads its register
    // through the hold path, and a forced data pin that feeds the shared data
    // register's hold path moves the other macros' data pins for one cycle.
    for (int entry = 0; entry < ENTRIES; entry++) begin
      natural = pins_rest[entry];
      force_entry(entry, 1'b0);
      capture(pins_low, low);
      force_entry(entry, 1'b1);
      capture(pins_high, high);
      force_entry(entry, natural);
      capture(pins_after, after);
      release_entry(entry);
      capture(pins_after, after);

      missing = entry_flips[entry] & ~(low ^ high);
      if (pins_low[entry] !== 1'b0 || pins_high[entry] !== 1'b1 || $isunknown({low, high})) begin
        missing[entry_flop[entry]] = 1'b1;
      end
      if (missing != '0) begin
        missed++;
        for (int flop = 0; flop < FLOPS; flop++) begin
          if (missing[flop]) begin
            $display("FORCE MISS: %s: %s took %b then %b", entry_name[entry], flop_name[flop], low[flop], high[flop]);
          end
        end
      end else begin
        seen++;
      end

      stray = ~entry_flips[entry] & (((low ^ rest) & ~groups_moved(pins_low, pins_rest))
                                     | ((high ^ rest) & ~groups_moved(pins_high, pins_rest)));
      if (stray != '0) begin
        disturbed++;
        for (int flop = 0; flop < FLOPS; flop++) begin
          if (stray[flop]) begin
            $display("FORCE STRAY: %s: %s changed", entry_name[entry], flop_name[flop]);
          end
        end
      end

      if (low !== parity_of(pins_low) || high !== parity_of(pins_high)) begin
        wrong++;
        $display("FORCE PARITY: %s: flip-flops %b then %b, the pins give %b then %b", entry_name[entry],
                 low, high, parity_of(pins_low), parity_of(pins_high));
      end

      others = ((pins_low ^ pins_rest) | (pins_high ^ pins_rest)) & ~entry_reach[entry];
      if (others != '0) begin
        moved++;
        $display("FORCE NOTE: %s: %0d other macro pins moved with the force", entry_name[entry],
                 $countones(others));
      end

      if (pins_after !== pins_rest || after !== rest) begin
        unsettled++;
        $display("FORCE UNSETTLED: %s: observe flip-flops %b after the release, %b at rest",
                 entry_name[entry], after, rest);
      end
    end

    $display("%0d forces moved other macro pins through the lane's logic", moved);
    if (missed == 0 && disturbed == 0 && wrong == 0 && unsettled == 0) begin
      $display("FORCE PASS: %0d of %0d nets seen at their observe flip-flops", seen, ENTRIES);
    end else begin
      $display("FORCE FAIL: %0d of %0d nets seen at their observe flip-flops, %0d stray, %0d against the parity, %0d %s",
               seen, ENTRIES, disturbed, wrong, unsettled, "not back at rest");
      $error("observe force check failed");
    end
    $finish;
  end

endmodule
