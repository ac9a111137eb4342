// Parabolic sub-pixel fit on both axes and the lane peak at the common scale.
module trk_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] peak,
  input  logic signed [23:0] left,
  input  logic signed [23:0] right,
  input  logic signed [23:0] up,
  input  logic signed [23:0] down,
  input  logic [9:0]         peak_index,
  input  logic signed [6:0]  exponent,
  input  logic               template_valid,
  output logic               busy,
  output logic               done,
  output logic signed [15:0] dx,
  output logic signed [15:0] dy,
  output logic [23:0]        peak_scaled
);

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    MAGNITUDE,
    COMPARE,
    DIVIDE,
    OFFSET,
    FINISH
  } state_t;

  state_t state;
  logic   axis;                          // 0 columns (dx), 1 rows (dy)

  // AXIS SELECT
  logic signed [23:0] near;
  logic signed [23:0] far;
  logic signed [4:0]  shift;

  assign near = axis ? up : left;
  assign far = axis ? down : right;
  assign shift = axis ? peak_index[9:5] : peak_index[4:0];

  // SAMPLE DIFFERENCES
  logic signed [24:0] difference;        // near - far
  logic signed [25:0] curvature;         // near - 2 peak + far, the denominator

  always_ff @(posedge clk) begin
    if (state == DIFFERENCE) begin
      difference <= 25'(near) - 25'(far);
      curvature <= 26'(near) + 26'(far) - (26'(peak) <<< 1);
    end
  end

  // MAGNITUDES
  // The quotient is below 128 only where |difference| < -curvature. The divider's
  // seven bits are ignored in the other cases (a flat or wrong-sign curvature, or a
  // full step), but it runs anyway so that the latency is fixed.
  logic [24:0] numerator_magnitude;
  logic [24:0] denominator_magnitude;
  logic        flat;
  logic        full_step;
  logic        leans_far;                // the fraction is positive

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      numerator_magnitude <= difference[24] ? 25'(-difference) : 25'(difference);
      denominator_magnitude <= 25'(-curvature);
      flat <= !curvature[25];
      leans_far <= difference[24];
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      full_step <= numerator_magnitude >= denominator_magnitude;
    end
  end

  // DIVISION
  logic       divider_start;
  logic       divider_busy;
  logic       divider_done;
  logic [6:0] quotient;

  assign divider_start = state == COMPARE;

  trk_divider #(
    .NUMERATOR_BITS   (32),
    .DENOMINATOR_BITS (25),
    .QUOTIENT_BITS    (7)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   ({numerator_magnitude, 7'd0}),
    .denominator (denominator_magnitude),
    .busy        (divider_busy),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // OFFSETS
  logic [7:0]         fraction_magnitude;
  logic signed [8:0]  fraction;
  logic signed [15:0] offset;
  logic signed [15:0] offset_x;
  logic signed [15:0] offset_y;

  always_ff @(posedge clk) begin
    if (divider_done) begin
      fraction_magnitude <= flat ? 8'd0 : full_step ? 8'd128 : {1'b0, quotient};
    end
  end

  assign fraction = leans_far ? 9'(fraction_magnitude) : -9'(fraction_magnitude);
  assign offset = {{3{shift[4]}}, shift, 8'd0} + {{7{fraction[8]}}, fraction};

  always_ff @(posedge clk) begin
    if (state == OFFSET && !axis) begin
      offset_x <= offset;
    end
    if (state == OFFSET && axis) begin
      offset_y <= offset;
    end
  end

  // PEAK SCALE
  // scale is E - 12. A left shift saturates at 2**24 - 1, and a right shift of 23 or
  // more leaves nothing of a 23-bit positive peak.
  logic [22:0]       positive;
  logic signed [7:0] scale;
  logic [46:0]       widened;
  logic [23:0]       scaled;

  assign positive = peak[23] ? 23'd0 : peak[22:0];
  assign scale = 8'(exponent) - 8'sd12;
  assign widened = {24'd0, positive} << scale[4:0];

  always_comb begin
    if (scale >= 8'sd24) begin
      scaled = positive != 23'd0 ? 24'hFFFFFF : 24'd0;
    end else if (scale >= 8'sd0) begin
      scaled = widened[46:24] != 23'd0 ? 24'hFFFFFF : widened[23:0];
    end else if (scale > -8'sd23) begin
      scaled = {1'b0, positive >> 5'(-scale)};
    end else begin
      scaled = 24'd0;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          axis <= 1'b0;
          if (start) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: state <= MAGNITUDE;
        MAGNITUDE: state <= COMPARE;
        COMPARE: state <= DIVIDE;
        DIVIDE: begin
          if (!divider_busy) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          axis <= 1'b1;
          state <= axis ? FINISH : DIFFERENCE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  // RESULT
  // An invalid template gives zeros after the same latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      dx <= '0;
      dy <= '0;
      peak_scaled <= '0;
    end else begin
      done <= state == FINISH;
      if (state == FINISH) begin
        dx <= template_valid ? offset_x : 16'sd0;
        dy <= template_valid ? offset_y : 16'sd0;
        peak_scaled <= template_valid ? scaled : 24'd0;
      end
    end
  end

endmodule
