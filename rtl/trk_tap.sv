// IEEE 1149.1 test access port with its data registers.
module trk_tap
  import trk_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bsr_tdi,
  input  logic        bsr_tdo,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_extest,
  output logic        test_mode,
  output logic        mbist_run,          // high from Update-IR with MBIST_RUN to the next Capture-IR
  input  logic        mbist_done,         // clk domain
  input  logic [19:0] mbist_fail          // clk domain, steady while mbist_done is high
);

  logic        test_logic_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_ir;
  logic        capture_ir;
  logic [3:0]  instruction;
  logic        boundary_selected;
  logic        data_out;
  logic        data_rst_n;
  logic        mbist_done_sync;
  logic        bypass;
  logic [31:0] idcode;
  logic [20:0] mbist_status;

  // CONTROLLER
  trk_tap_control u_control (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .data_out          (data_out),
    .test_logic_reset  (test_logic_reset),
    .capture_dr        (capture_dr),
    .shift_dr          (shift_dr),
    .update_ir         (update_ir),
    .capture_ir        (capture_ir),
    .instruction       (instruction),
    .test_mode         (test_mode),
    .boundary_selected (boundary_selected),
    .boundary_capture  (bsr_capture),
    .boundary_shift    (bsr_shift),
    .boundary_update   (bsr_update),
    .extest            (bsr_extest),
    .tdo               (tdo),
    .tdo_en            (tdo_en)
  );

  // The data registers are on the scan chains. Their reset is held off in test
  // mode so that a shift pattern cannot reset them.
  assign data_rst_n = trst_n || test_mode;

  // DATA REGISTERS
  always_ff @(posedge tck or negedge data_rst_n) begin
    if (!data_rst_n) begin
      bypass <= 1'b0;
      idcode <= '0;
      mbist_status <= '0;
    end else begin
      if (instruction == IR_IDCODE && capture_dr) begin
        idcode <= IDCODE;
      end else if (instruction == IR_IDCODE && shift_dr) begin
        idcode <= {tdi, idcode[31:1]};
      end
      if (instruction == IR_MBIST_STATUS && capture_dr) begin
        mbist_status <= mbist_done_sync ? {1'b1, mbist_fail} : '0;
      end else if (instruction == IR_MBIST_STATUS && shift_dr) begin
        mbist_status <= {tdi, mbist_status[20:1]};
      end
      if (capture_dr) begin
        bypass <= 1'b0;
      end else if (shift_dr) begin
        bypass <= tdi;
      end
    end
  end

  always_comb begin
    if (instruction == IR_IDCODE) begin
      data_out = idcode[0];
    end else if (instruction == IR_MBIST_STATUS) begin
      data_out = mbist_status[0];
    end else if (boundary_selected) begin
      data_out = bsr_tdo;
    end else begin
      data_out = bypass;
    end
  end

  assign bsr_tdi = tdi;

  // MEMORY BIST
  trk_sync u_done_sync (
    .clk   (tck),
    .rst_n (data_rst_n),
    .d     (mbist_done),
    .q     (mbist_done_sync)
  );

  // A level rather than a toggle carries the start, so that a TAP reset, which
  // clears it, can never look like a new request in the core.
  always_ff @(posedge tck or negedge data_rst_n) begin
    if (!data_rst_n) begin
      mbist_run <= 1'b0;
    end else if (test_logic_reset || capture_ir) begin
      mbist_run <= 1'b0;
    end else if (update_ir && instruction == IR_MBIST_RUN) begin
      mbist_run <= 1'b1;
    end
  end

endmodule
