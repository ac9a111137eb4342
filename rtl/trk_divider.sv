// Restoring divider of unsigned operands, one quotient bit a cycle.
module trk_divider #(
  parameter int NUMERATOR_BITS = 32,
  parameter int DENOMINATOR_BITS = 16,
  parameter int QUOTIENT_BITS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [NUMERATOR_BITS-1:0]   numerator,
  input  logic [DENOMINATOR_BITS-1:0] denominator,
  output logic                        busy,
  output logic                        done,
  output logic [QUOTIENT_BITS-1:0]    quotient
);

  localparam int WORK_BITS = DENOMINATOR_BITS + QUOTIENT_BITS;
  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DENOMINATOR_BITS-1:0] divisor;
  logic [DENOMINATOR_BITS-1:0] remainder;
  logic [COUNT_BITS-1:0]       count;
  logic [DENOMINATOR_BITS:0]   shifted;
  logic [DENOMINATOR_BITS:0]   trial;
  logic                        fits;

  // TRIAL SUBTRACTION
  // The remainder stays below the divisor while the quotient fits, so the sign of a
  // subtraction one bit wider than the divisor tells whether the divisor goes in.
  assign shifted = {remainder, quotient[QUOTIENT_BITS-1]};
  assign trial = shifted - {1'b0, divisor};
  assign fits = !trial[DENOMINATOR_BITS];

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= busy && count == COUNT_BITS'(1);
      if (start) begin
        busy <= 1'b1;
        count <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (busy) begin
        busy <= count != COUNT_BITS'(1);
        count <= count - COUNT_BITS'(1);
      end
    end
  end

  // DATAPATH
  // The numerator's low bits sit in the quotient register and leave it as quotient bits enter.
  always_ff @(posedge clk) begin
    if (start) begin
      {remainder, quotient} <= WORK_BITS'(numerator);
      divisor <= denominator;
    end else if (busy) begin
      remainder <= fits ? trial[DENOMINATOR_BITS-1:0] : shifted[DENOMINATOR_BITS-1:0];
      quotient <= QUOTIENT_BITS'({quotient, fits});
    end
  end

endmodule
