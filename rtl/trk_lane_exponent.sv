// Block exponents of the product and inverse passes, and the template's size.
module trk_lane_exponent
  import trk_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4:0]        pass,
  input  logic              pass_end,
  input  logic              template_valid,
  input  logic              template_write,
  input  logic              in_valid,
  input  logic              in_pair,
  input  logic [31:0]       in_low,
  input  logic [31:0]       in_high,
  output logic [1:0]        inverse_shift,   // e
  output logic [5:0]        product_shift,   // S + 14
  output logic signed [6:0] surface_exponent,
  output logic              busy
);

  // Only the bit length of the largest |I| or |Q| is ever used, and the length
  // of a maximum is the length of the OR of all magnitudes.
  function automatic logic [15:0] magnitude(logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [4:0] bit_length(logic [15:0] value);
    logic [4:0] length;

    length = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (value[position]) begin
        length = 5'(position + 1);
      end
    end
    return length;
  endfunction

  // MAGNITUDES
  logic        cycle_valid;
  logic [15:0] cycle_bits;
  logic [15:0] low_bits;
  logic [15:0] high_bits;

  assign low_bits = magnitude(in_low[15:0]) | magnitude(in_low[31:16]);
  assign high_bits = in_pair ? magnitude(in_high[15:0]) | magnitude(in_high[31:16]) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
    end else begin
      cycle_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      cycle_bits <= low_bits | high_bits;
    end
  end

  // PASS MAXIMUM
  logic [15:0] pass_bits;
  logic [4:0]  pass_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_bits <= '0;
    end else if (pass_end) begin
      pass_bits <= '0;
    end else if (cycle_valid) begin
      pass_bits <= pass_bits | cycle_bits;
    end
  end

  assign pass_length = bit_length(pass_bits);
  assign busy = cycle_valid;

  // DECISIONS
  // mT lives across frames. It is kept through memory BIST, which clears the
  // template-valid flag instead.
  logic [4:0] template_length;
  logic [1:0] next_shift;

  assign next_shift = pass_bits[15:14] != 2'd0 ? 2'd2 : pass_bits[13] ? 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_length <= '0;
    end else if (pass_end && pass == PASS_UPDATE && template_write) begin
      template_length <= pass_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_shift <= '0;
      product_shift <= '0;
      surface_exponent <= '0;
    end else if (pass_end) begin
      if (pass == PASS_FORWARD_LAST) begin
        product_shift <= 6'(pass_length) + 6'(template_valid ? template_length : pass_length);
        surface_exponent <= 7'(pass_length) + 7'(template_valid ? template_length : pass_length) - 7'sd14;
      end
      if (pass >= PASS_PRODUCT && pass < PASS_INVERSE_LAST) begin
        inverse_shift <= next_shift;
        surface_exponent <= surface_exponent + 7'(next_shift);
      end
    end
  end

endmodule
