// Names shared by the testbench and its drivers.
package trk_tb_pkg;

  localparam int BOUNDARY_CELLS = 6;     // pad cells between bsr_tdi and bsr_tdo

  typedef enum int {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

endpackage
