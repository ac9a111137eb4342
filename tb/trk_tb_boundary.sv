// A few pad-ring boundary cells between bsr_tdi and bsr_tdo.
`timescale 1ns/1ps

module trk_tb_boundary
  import trk_tb_pkg::BOUNDARY_CELLS;
(
  input  logic tck,
  input  logic bsr_tdi,
  output logic bsr_tdo,
  input  logic bsr_capture,
  input  logic bsr_shift,
  input  logic bsr_update,
  input  logic bsr_extest
);

  localparam int CELLS = BOUNDARY_CELLS;

  logic [CELLS-1:0] pads = '0;      // levels the board puts on the pads
  logic [CELLS-1:0] cells = '0;     // capture and shift stage, cell 0 first
  logic [CELLS-1:0] latched = '0;   // update stage

  // Under EXTEST the pads are driven from the update stage.
  assign bsr_tdo = cells[CELLS-1];

  always @(posedge tck) begin
    if (bsr_capture) begin
      cells <= bsr_extest ? latched : pads;
    end else if (bsr_shift) begin
      cells <= {cells[CELLS-2:0], bsr_tdi};
    end
  end

  always @(negedge tck) begin
    if (bsr_update) begin
      latched <= cells;
    end
  end

endmodule
