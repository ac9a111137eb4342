// Twiddle table W[n] = exp(-j 2 pi n / 32) in Q2.14.
module trk_twiddle (
  input  logic [4:0]         index,
  output logic signed [15:0] real_part,
  output logic signed [15:0] imag_part
);

  logic [31:0] entry;

  // Wr = floor(16384 cos(2 pi n / 32) + 0.5), Wi = floor(-16384 sin(2 pi n / 32) + 0.5)
  always_comb begin
    case (index)
      5'd0: entry = {16'sd16384, 16'sd0};
      5'd1: entry = {16'sd16069, -16'sd3196};
      5'd2: entry = {16'sd15137, -16'sd6270};
      5'd3: entry = {16'sd13623, -16'sd9102};
      5'd4: entry = {16'sd11585, -16'sd11585};
      5'd5: entry = {16'sd9102, -16'sd13623};
      5'd6: entry = {16'sd6270, -16'sd15137};
      5'd7: entry = {16'sd3196, -16'sd16069};
      5'd8: entry = {16'sd0, -16'sd16384};
      5'd9: entry = {-16'sd3196, -16'sd16069};
      5'd10: entry = {-16'sd6270, -16'sd15137};
      5'd11: entry = {-16'sd9102, -16'sd13623};
      5'd12: entry = {-16'sd11585, -16'sd11585};
      5'd13: entry = {-16'sd13623, -16'sd9102};
      5'd14: entry = {-16'sd15137, -16'sd6270};
      5'd15: entry = {-16'sd16069, -16'sd3196};
      5'd16: entry = {-16'sd16384, 16'sd0};
      5'd17: entry = {-16'sd16069, 16'sd3196};
      5'd18: entry = {-16'sd15137, 16'sd6270};
      5'd19: entry = {-16'sd13623, 16'sd9102};
      5'd20: entry = {-16'sd11585, 16'sd11585};
      5'd21: entry = {-16'sd9102, 16'sd13623};
      5'd22: entry = {-16'sd6270, 16'sd15137};
      5'd23: entry = {-16'sd3196, 16'sd16069};
      5'd24: entry = {16'sd0, 16'sd16384};
      5'd25: entry = {16'sd3196, 16'sd16069};
      5'd26: entry = {16'sd6270, 16'sd15137};
      5'd27: entry = {16'sd9102, 16'sd13623};
      5'd28: entry = {16'sd11585, 16'sd11585};
      5'd29: entry = {16'sd13623, 16'sd9102};
      5'd30: entry = {16'sd15137, 16'sd6270};
      5'd31: entry = {16'sd16069, 16'sd3196};
    endcase
  end

  assign real_part = entry[31:16];
  assign imag_part = entry[15:0];

endmodule
