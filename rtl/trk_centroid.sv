// Peak-weighted centroid of the four lane offsets, one tracking result per frame.
module trk_centroid (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][7:0]  res_frame,
  input  logic [3:0][15:0] res_dx,
  input  logic [3:0][15:0] res_dy,
  input  logic [3:0][23:0] res_peak,
  output logic [63:0]      trk_data,
  output logic             trk_valid,
  input  logic             trk_ready,
  output logic [15:0]      frame_count,
  output logic             frame_error          // one pulse for each mismatch of frame numbers
);

  localparam int UPPER_BITS = 28;        // running sum above the retired bits, signed
  localparam int LOWER_BITS = 15;        // retired low bits of the weighted sum
  localparam int MAGNITUDE_BITS = 41;    // four 24-bit peaks by 16-bit offsets
  localparam int SUM_BITS = 26;
  localparam int QUOTIENT_BITS = 16;

  typedef enum logic [3:0] {
    COLLECT,
    MULTIPLY,
    LOW_X,
    HIGH_X,
    DIVIDE_X,
    WAIT_X,
    LOW_Y,
    HIGH_Y,
    DIVIDE_Y,
    WAIT_Y,
    DELIVER
  } state_t;

  state_t state;

  logic                           datapath_clk;
  logic                           datapath_enable;
  logic [3:0]                     slot_valid;
  logic [3:0]                     capture;
  logic [3:0]                     release_slot;
  logic [3:0][7:0]                slot_frame;
  logic [3:0][15:0]               slot_dx;
  logic [3:0][15:0]               slot_dy;
  logic [3:0][23:0]               slot_peak;
  logic                           frames_agree;
  logic [3:0]                     slot_older;
  logic [3:0][3:0][7:0]           frame_ahead;   // frame of the other slot minus this one
  logic                           start_multiply;
  logic [1:0]                     lane_index;
  logic [3:0]                     bit_index;
  logic                           round_start;   // lane_index is 0
  logic                           first_round;   // bit_index is 0
  logic                           subtract;      // bit_index is 15
  logic [UPPER_BITS-1:0]          upper_x;
  logic [UPPER_BITS-1:0]          upper_y;
  logic [LOWER_BITS-1:0]          lower_x;
  logic [LOWER_BITS-1:0]          lower_y;
  logic [UPPER_BITS-1:0]          base_x;
  logic [UPPER_BITS-1:0]          base_y;
  logic [UPPER_BITS-1:0]          term;
  logic [UPPER_BITS-1:0]          addend_x;
  logic [UPPER_BITS-1:0]          addend_y;
  logic                           carry_x;
  logic                           carry_y;
  logic [SUM_BITS-1:0]            peak_sum;
  logic                           sum_zero;
  logic [MAGNITUDE_BITS-1:0]      numerator;
  logic                           numerator_y;
  logic [UPPER_BITS-1:0]          upper;
  logic [MAGNITUDE_BITS-LOWER_BITS-1:0] upper_magnitude;
  logic [LOWER_BITS-1:0]          lower;
  logic                           borrow;
  logic [QUOTIENT_BITS-1:0]       quotient_x;
  logic [QUOTIENT_BITS-1:0]       quotient_y;
  logic                           divider_start;
  logic                           divider_done;
  logic [QUOTIENT_BITS-1:0]       divider_quotient;
  logic [19:0]                    dx;
  logic [19:0]                    dy;
  logic                           deliver;
  logic                           taken;

  // INPUT SLOTS
  // res_ready comes from a register and falls for at least one cycle after each
  // transfer, because the lane sees it only through its own input register.
  assign capture = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      res_ready <= 4'd0;
    end else begin
      slot_valid <= (slot_valid | capture) & ~release_slot;
      res_ready <= ~((slot_valid | capture) & ~release_slot);
    end
  end

  // FRAME CHECK
  // Lanes finish frames in order, so a result older than another can never be
  // matched and is dropped. If no order can be told, all four are dropped.
  assign frames_agree = slot_frame[1] == slot_frame[0] && slot_frame[2] == slot_frame[0]
                        && slot_frame[3] == slot_frame[0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      slot_older[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        frame_ahead[lane][other] = slot_frame[other] - slot_frame[lane];
        if (frame_ahead[lane][other] != 8'd0 && !frame_ahead[lane][other][7]) begin
          slot_older[lane] = 1'b1;
        end
      end
    end
  end

  assign start_multiply = state == COLLECT && slot_valid == 4'hF && frames_agree;
  assign frame_error = state == COLLECT && slot_valid == 4'hF && !frames_agree;

  always_comb begin
    release_slot = 4'd0;
    if (frame_error) begin
      release_slot = slot_older == 4'd0 ? 4'hF : slot_older;
    end
    if (deliver) begin
      release_slot = 4'hF;
    end
  end

  // DATAPATH CLOCK GATE
  assign datapath_enable = capture != 4'd0 || start_multiply || state == MULTIPLY || state == LOW_X
                           || state == HIGH_X || state == LOW_Y || state == HIGH_Y || state == WAIT_X;

  trk_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_enable),
    .gated_clk   (datapath_clk)
  );

  // WEIGHTED SUMS
  // Shift and add over the offset bits, least significant first, one lane a
  // cycle. Each round starts by halving the running sum and retiring its lowest
  // bit, so the adders stay 28 bits wide. The slots rotate so that the lane in
  // use is always slot 0, and its offsets shift right once a round, which keeps
  // wide selects off the adders. Bit 15 of a two's complement offset weighs
  // -2**15, so its terms are subtracted as the complement plus a carry.
  assign term = UPPER_BITS'(slot_peak[0]);
  assign base_x = round_start ? {upper_x[UPPER_BITS-1], upper_x[UPPER_BITS-1:1]} : upper_x;
  assign base_y = round_start ? {upper_y[UPPER_BITS-1], upper_y[UPPER_BITS-1:1]} : upper_y;
  assign addend_x = slot_dx[0][0] ? (subtract ? ~term : term) : '0;
  assign addend_y = slot_dy[0][0] ? (subtract ? ~term : term) : '0;
  assign carry_x = slot_dx[0][0] && subtract;
  assign carry_y = slot_dy[0][0] && subtract;

  // NUMERATOR
  // The magnitude of {upper, lower} takes two cycles. The low half negates with a
  // carry out only when it is zero, and that carry is kept for the high half.
  assign numerator_y = state == LOW_Y || state == HIGH_Y;
  assign upper = numerator_y ? upper_y : upper_x;
  assign lower = numerator_y ? lower_y : lower_x;
  assign upper_magnitude = (MAGNITUDE_BITS - LOWER_BITS)'(upper[UPPER_BITS-1] ? ~upper + UPPER_BITS'(borrow)
                                                                             : upper);

  // DATAPATH REGISTERS
  always_ff @(posedge datapath_clk) begin
    if (state == MULTIPLY) begin
      for (int lane = 0; lane < 4; lane++) begin
        slot_peak[lane] <= slot_peak[(lane + 1) % 4];
        slot_dx[lane] <= lane_index == 2'd3 ? slot_dx[(lane + 1) % 4] >> 1 : slot_dx[(lane + 1) % 4];
        slot_dy[lane] <= lane_index == 2'd3 ? slot_dy[(lane + 1) % 4] >> 1 : slot_dy[(lane + 1) % 4];
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (capture[lane]) begin
          slot_peak[lane] <= res_peak[lane];
          slot_dx[lane] <= res_dx[lane];
          slot_dy[lane] <= res_dy[lane];
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (capture[lane]) begin
        slot_frame[lane] <= res_frame[lane];
      end
    end
    if (start_multiply) begin
      upper_x <= '0;
      upper_y <= '0;
      peak_sum <= '0;
    end else if (state == MULTIPLY) begin
      upper_x <= base_x + addend_x + UPPER_BITS'(carry_x);
      upper_y <= base_y + addend_y + UPPER_BITS'(carry_y);
      if (round_start) begin
        lower_x <= {upper_x[0], lower_x[LOWER_BITS-1:1]};
        lower_y <= {upper_y[0], lower_y[LOWER_BITS-1:1]};
      end
      if (first_round) begin
        peak_sum <= peak_sum + SUM_BITS'(slot_peak[0]);
      end
    end
    if (state == LOW_X || state == LOW_Y) begin
      numerator[LOWER_BITS-1:0] <= upper[UPPER_BITS-1] ? ~lower + 1'b1 : lower;
      borrow <= upper[UPPER_BITS-1] && lower == '0;
    end
    if (state == HIGH_X || state == HIGH_Y) begin
      numerator[MAGNITUDE_BITS-1:LOWER_BITS] <= upper_magnitude;
    end
    if (state == LOW_X) begin
      quotient_x <= '0;
    end else if (state == WAIT_X && divider_done) begin
      quotient_x <= divider_quotient;
    end
  end

  // DIVISION
  // One divider serves both axes. It divides magnitudes, so the quotient is
  // truncated toward zero, and the sign is put back afterwards.
  assign sum_zero = peak_sum == '0;
  assign divider_start = state == DIVIDE_X || state == DIVIDE_Y;

  trk_divider #(
    .NUMERATOR_BITS   (MAGNITUDE_BITS),
    .DENOMINATOR_BITS (SUM_BITS),
    .QUOTIENT_BITS    (QUOTIENT_BITS)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (numerator),
    .denominator (peak_sum),
    .busy        (),
    .done        (divider_done),
    .quotient    (divider_quotient)
  );

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      lane_index <= 2'd0;
      bit_index <= 4'd0;
      round_start <= 1'b1;
      first_round <= 1'b1;
      subtract <= 1'b0;
    end else begin
      unique case (state)
        COLLECT: begin
          lane_index <= 2'd0;
          bit_index <= 4'd0;
          round_start <= 1'b1;
          first_round <= 1'b1;
          subtract <= 1'b0;
          if (start_multiply) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          lane_index <= lane_index + 2'd1;
          round_start <= lane_index == 2'd3;
          if (lane_index == 2'd3) begin
            bit_index <= bit_index + 4'd1;
            first_round <= 1'b0;
            subtract <= bit_index == 4'd14;
            if (bit_index == 4'd15) begin
              state <= LOW_X;
            end
          end
        end
        LOW_X: begin
          state <= sum_zero ? DELIVER : HIGH_X;
        end
        HIGH_X: begin
          state <= DIVIDE_X;
        end
        DIVIDE_X: begin
          state <= WAIT_X;
        end
        WAIT_X: begin
          if (divider_done) begin
            state <= LOW_Y;
          end
        end
        LOW_Y: begin
          state <= HIGH_Y;
        end
        HIGH_Y: begin
          state <= DIVIDE_Y;
        end
        DIVIDE_Y: begin
          state <= WAIT_Y;
        end
        WAIT_Y: begin
          if (divider_done) begin
            state <= DELIVER;
          end
        end
        DELIVER: begin
          if (deliver) begin
            state <= COLLECT;
          end
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  // A result is loaded only into an empty output register, and the counter
  // follows a registered copy of each transfer, so trk_ready drives two flip-flops.
  assign deliver = state == DELIVER && !trk_valid;
  assign quotient_y = sum_zero ? '0 : divider_quotient;
  assign dx = upper_x[UPPER_BITS-1] ? -20'(quotient_x) : 20'(quotient_x);
  assign dy = upper_y[UPPER_BITS-1] ? -20'(quotient_y) : 20'(quotient_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      taken <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      trk_valid <= deliver || (trk_valid && !trk_ready);
      taken <= trk_valid && trk_ready;
      if (taken) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= 64'd0;
    end else if (deliver) begin
      trk_data <= {dx, dy, peak_sum[SUM_BITS-1:2]};
    end
  end

endmodule
