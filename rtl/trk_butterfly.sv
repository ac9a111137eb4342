// Butterfly, product and template blend around the lane's complex multiplier.
module trk_butterfly
  import trk_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  kind_t       kind,
  input  logic        template_valid,
  input  logic [1:0]  inverse_shift,     // e of the pass
  input  logic [5:0]  product_shift,     // S + 14
  input  logic [2:0]  gain,
  input  logic [15:0] dither_state,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_phase,          // which point of the word (product, update)
  input  logic [4:0]  in_twiddle,
  input  logic [63:0] word,
  input  logic [63:0] template_word,
  output logic        out_valid,
  output logic        out_pair,          // both points carry a result
  output logic [31:0] out_low,
  output logic [31:0] out_high,
  output logic        busy
);

  // A point is {Q[15:0], I[15:0]} and a word is {high point, low point}.
  function automatic logic signed [15:0] saturate(logic signed [47:0] value);
    if (value[47:15] == {33{value[47]}}) begin
      return value[15:0];
    end
    return value[47] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  logic conjugate;

  assign conjugate = kind == INVERSE || kind == PRODUCT;

  // OPERANDS
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  trk_twiddle u_twiddle (
    .index     (in_twiddle),
    .real_part (twiddle_real),
    .imag_part (twiddle_imag)
  );

  logic signed [15:0] low_real;
  logic signed [15:0] low_imag;
  logic signed [15:0] high_real;
  logic signed [15:0] high_imag;
  logic [31:0]        chosen;
  logic [31:0]        template_point;

  assign low_real = word[15:0];
  assign low_imag = word[31:16];
  assign high_real = word[47:32];
  assign high_imag = word[63:48];
  assign chosen = in_phase ? word[63:32] : word[31:0];
  assign template_point = in_phase ? template_word[63:32] : template_word[31:0];

  logic signed [16:0] x_real_next;
  logic signed [16:0] x_imag_next;
  logic [31:0]        y_next;
  logic [31:0]        bypass_next;       // forward half sum, or the inverse's upper input
  logic signed [15:0] half_sum_real;
  logic signed [15:0] half_sum_imag;

  // (a + b + 1) >> 1 of two 16-bit values always fits 16 bits.
  assign half_sum_real = 16'((17'(low_real) + 17'(high_real) + 17'sd1) >>> 1);
  assign half_sum_imag = 16'((17'(low_imag) + 17'(high_imag) + 17'sd1) >>> 1);

  // The conjugate products take conj(x) y and negate the imaginary sum, which
  // keeps y within 16 bits.
  always_comb begin
    case (kind)
      FORWARD: begin
        x_real_next = 17'(low_real) - 17'(high_real);
        x_imag_next = 17'(low_imag) - 17'(high_imag);
        y_next = {twiddle_imag, twiddle_real};
        bypass_next = {half_sum_imag, half_sum_real};
      end
      INVERSE: begin
        x_real_next = 17'(high_real);
        x_imag_next = -17'(high_imag);
        y_next = {twiddle_imag, twiddle_real};
        bypass_next = word[31:0];
      end
      PRODUCT: begin
        x_real_next = 17'($signed(chosen[15:0]));
        x_imag_next = -17'($signed(chosen[31:16]));
        y_next = template_valid ? template_point : chosen;
        bypass_next = '0;
      end
      default: begin
        x_real_next = 17'($signed(chosen[15:0]));
        x_imag_next = 17'($signed(chosen[31:16]));
        y_next = {twiddle_imag, twiddle_real};
        bypass_next = '0;
      end
    endcase
  end

  logic               operand_valid;
  logic               operand_phase;
  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;
  logic [31:0]        operand_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_phase <= in_phase;
      x_real <= x_real_next;
      x_imag <= x_imag_next;
      y_real <= y_next[15:0];
      y_imag <= y_next[31:16];
      operand_bypass <= bypass_next;
    end
  end

  // MULTIPLIER
  logic               product_valid;
  logic [32:0]        product_tag;
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic               multiplier_busy;

  trk_cmul #(
    .TAG_BITS (33)
  ) u_cmul (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (operand_valid),
    .in_tag       ({operand_phase, operand_bypass}),
    .x_real       (x_real),
    .x_imag       (x_imag),
    .y_real       (y_real),
    .y_imag       (y_imag),
    .out_valid    (product_valid),
    .out_tag      (product_tag),
    .product_real (product_real),
    .product_imag (product_imag),
    .busy         (multiplier_busy)
  );

  // ROUNDING ADD
  // rnd(x, s) adds 2**(s - 1) here and shifts in the next stage. The product
  // pass shifts (x << 14) right by S + 14, which also covers S <= 0.
  logic signed [33:0] round_constant;

  always_comb begin
    case (kind)
      FORWARD: round_constant = 34'sd1 <<< 14;
      PRODUCT: round_constant = (product_shift > 6'd14) ? 34'sd1 <<< (product_shift - 6'd15) : 34'sd0;
      default: round_constant = 34'sd1 <<< 13;
    endcase
  end

  logic               rounded_valid;
  logic               rounded_phase;
  logic signed [33:0] rounded_real;
  logic signed [33:0] rounded_imag;
  logic [31:0]        rounded_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rounded_phase <= product_tag[32];
      rounded_bypass <= product_tag[31:0];
      rounded_real <= product_real + round_constant;
      rounded_imag <= (conjugate ? ~product_imag : product_imag) + round_constant + 34'(conjugate);
    end
  end

  // TEMPLATE ALIGNMENT
  // The template word is read so that it sits in template_word while the word's
  // first point is in the rounding stage. Its second point is held for the
  // cycle after.
  logic [31:0] template_second;

  always_ff @(posedge clk) begin
    if (rounded_valid && kind == UPDATE && !rounded_phase) begin
      template_second <= template_word[63:32];
    end
  end

  // BUTTERFLY AND SCALING
  logic signed [15:0] forward_real;
  logic signed [15:0] forward_imag;
  logic signed [19:0] inverse_t_real;
  logic signed [19:0] inverse_t_imag;
  logic signed [20:0] inverse_round;
  logic signed [20:0] inverse_sum_real;
  logic signed [20:0] inverse_sum_imag;
  logic signed [20:0] inverse_difference_real;
  logic signed [20:0] inverse_difference_imag;
  logic signed [15:0] inverse_low_real;
  logic signed [15:0] inverse_low_imag;
  logic signed [15:0] inverse_high_real;
  logic signed [15:0] inverse_high_imag;
  logic signed [15:0] bypass_real;
  logic signed [15:0] bypass_imag;
  logic signed [47:0] product_wide_real;
  logic signed [47:0] product_wide_imag;

  assign forward_real = saturate(48'(rounded_real >>> 15));
  assign forward_imag = saturate(48'(rounded_imag >>> 15));

  assign bypass_real = rounded_bypass[15:0];
  assign bypass_imag = rounded_bypass[31:16];
  assign inverse_t_real = rounded_real[33:14];
  assign inverse_t_imag = rounded_imag[33:14];
  assign inverse_round = (inverse_shift == 2'd0) ? 21'sd0 : 21'sd1 <<< (inverse_shift - 2'd1);
  assign inverse_sum_real = 21'(bypass_real) + 21'(inverse_t_real) + inverse_round;
  assign inverse_sum_imag = 21'(bypass_imag) + 21'(inverse_t_imag) + inverse_round;
  assign inverse_difference_real = 21'(bypass_real) - 21'(inverse_t_real) + inverse_round;
  assign inverse_difference_imag = 21'(bypass_imag) - 21'(inverse_t_imag) + inverse_round;
  assign inverse_low_real = saturate(48'(inverse_sum_real >>> inverse_shift));
  assign inverse_low_imag = saturate(48'(inverse_sum_imag >>> inverse_shift));
  assign inverse_high_real = saturate(48'(inverse_difference_real >>> inverse_shift));
  assign inverse_high_imag = saturate(48'(inverse_difference_imag >>> inverse_shift));

  assign product_wide_real = $signed({rounded_real, 14'd0}) >>> product_shift;
  assign product_wide_imag = $signed({rounded_imag, 14'd0}) >>> product_shift;

  logic        result_valid;
  logic        result_pair;
  logic [31:0] result_low;
  logic [31:0] result_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pair <= 1'b0;
    end else begin
      result_valid <= rounded_valid && kind != UPDATE;
      result_pair <= kind == FORWARD || kind == INVERSE;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      case (kind)
        FORWARD: begin
          result_low <= rounded_bypass;
          result_high <= {forward_imag, forward_real};
        end
        INVERSE: begin
          result_low <= {inverse_low_imag, inverse_low_real};
          result_high <= {inverse_high_imag, inverse_high_real};
        end
        default: begin
          result_low <= {saturate(product_wide_imag), saturate(product_wide_real)};
          result_high <= '0;
        end
      endcase
    end
  end

  // TEMPLATE BLEND
  // With the template not valid the ramp index, gain and template are zero, so the
  // blend returns F unchanged.
  logic [9:0]         update_count;      // point of the pass in the rounding stage
  logic [4:0]         column_frequency;
  logic [4:0]         row_frequency;
  logic [9:0]         dither_index;      // q = 32 v + u
  logic [2:0]         blend_gain;
  logic [7:0]         gain_mask;
  logic [7:0]         dither_real;
  logic [7:0]         dither_imag;
  logic signed [15:0] aligned_real;
  logic signed [15:0] aligned_imag;
  logic [31:0]        template_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (clear) begin
      update_count <= '0;
    end else if (rounded_valid && kind == UPDATE) begin
      update_count <= update_count + 10'd1;
    end
  end

  // Point 2k + h of the pass is word k's half h: row {k[8:5], h}, column k[4:0].
  assign column_frequency = bit_reverse(update_count[5:1]);
  assign row_frequency = bit_reverse({update_count[9:6], update_count[0]});
  assign dither_index = {row_frequency, column_frequency};
  assign blend_gain = template_valid ? gain : 3'd0;
  assign gain_mask = (8'd1 << blend_gain) - 8'd1;
  assign dither_real = (dither_state[7:0] ^ dither_index[7:0]) & gain_mask;
  assign dither_imag = (dither_state[15:8] ^ dither_index[9:2]) & gain_mask;
  assign aligned_real = saturate(48'(rounded_real >>> 14));
  assign aligned_imag = saturate(48'(rounded_imag >>> 14));
  assign template_now = !template_valid ? 32'd0 : rounded_phase ? template_second : template_word[31:0];

  logic               blend_valid;
  logic signed [17:0] blend_real;        // Fa - T + rq
  logic signed [17:0] blend_imag;
  logic signed [15:0] blend_template_real;
  logic signed [15:0] blend_template_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= rounded_valid && kind == UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid && kind == UPDATE) begin
      blend_real <= 18'(aligned_real) - 18'($signed(template_now[15:0])) + 18'(dither_real);
      blend_imag <= 18'(aligned_imag) - 18'($signed(template_now[31:16])) + 18'(dither_imag);
      blend_template_real <= template_now[15:0];
      blend_template_imag <= template_now[31:16];
    end
  end

  logic        updated_valid;
  logic [31:0] updated_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_valid <= 1'b0;
    end else begin
      updated_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_valid) begin
      updated_point[15:0] <= saturate(48'(blend_template_real) + 48'(blend_real >>> blend_gain));
      updated_point[31:16] <= saturate(48'(blend_template_imag) + 48'(blend_imag >>> blend_gain));
    end
  end

  // RESULTS
  assign out_valid = result_valid || updated_valid;
  assign out_pair = result_pair;
  assign out_low = updated_valid ? updated_point : result_low;
  assign out_high = result_high;
  assign busy = operand_valid || multiplier_busy || rounded_valid || result_valid || blend_valid || updated_valid;

endmodule
