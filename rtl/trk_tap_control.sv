// TAP controller, instruction register, mode decode and tdo, all reset by trst_n alone.
module trk_tap_control
  import trk_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  input  logic       data_out,           // serial output of the selected data register
  output logic       test_logic_reset,
  output logic       capture_dr,
  output logic       shift_dr,
  output logic       update_ir,
  output logic       capture_ir,
  output logic [3:0] instruction,
  output logic       test_mode,
  output logic       boundary_selected,
  output logic       boundary_capture,
  output logic       boundary_shift,
  output logic       boundary_update,
  output logic       extest,
  output logic       tdo,
  output logic       tdo_en
);

  // State codes of the example controller in IEEE Std 1149.1.
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] instruction_shift;

  // STATE MACHINE
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_ir = state == UPDATE_IR;
  assign capture_ir = state == CAPTURE_IR;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The instruction and its decode change on the falling edge in Update-IR, so
  // they are steady through the next rising edge (Practical applications of
  // IEEE 1149.1 TAP and boundary scan, section 2.2).
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode <= instruction_shift == IR_SCAN_MODE;
      extest <= instruction_shift == IR_EXTEST;
    end
  end

  // BOUNDARY STROBES
  assign boundary_selected = instruction == IR_SAMPLE || instruction == IR_EXTEST;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_capture <= 1'b0;
      boundary_shift <= 1'b0;
      boundary_update <= 1'b0;
    end else begin
      boundary_capture <= boundary_selected && state_next == CAPTURE_DR;
      boundary_shift <= boundary_selected && state_next == SHIFT_DR;
      boundary_update <= boundary_selected && state_next == UPDATE_DR;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
      tdo_en <= 1'b1;
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
      tdo_en <= 1'b1;
    end else begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end
  end

endmodule
