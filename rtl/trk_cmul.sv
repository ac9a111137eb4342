// Pipelined complex multiplier, sized by the package's real multiplier count.
module trk_cmul
  import trk_lane_pkg::CMUL_LATENCY;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic signed [16:0]  x_real,
  input  logic signed [16:0]  x_imag,
  input  logic signed [15:0]  y_real,
  input  logic signed [15:0]  y_imag,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic signed [33:0]  product_real,
  output logic signed [33:0]  product_imag,
  output logic                busy
);

  import trk_pkg::MULTIPLIERS;

  // TAG DELAY
  logic [CMUL_LATENCY-1:0] valid_line;
  logic [TAG_BITS-1:0]     tag_line [CMUL_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[CMUL_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= in_tag;
    for (int stage = 1; stage < CMUL_LATENCY; stage++) begin
      tag_line[stage] <= tag_line[stage - 1];
    end
  end

  assign out_valid = valid_line[CMUL_LATENCY-1];
  assign out_tag = tag_line[CMUL_LATENCY-1];
  assign busy = |valid_line;

  // ARITHMETIC
  if (MULTIPLIERS == 4) begin : g_direct

    logic signed [32:0] real_real;
    logic signed [32:0] imag_imag;
    logic signed [32:0] real_imag;
    logic signed [32:0] imag_real;

    always_ff @(posedge clk) begin
      real_real <= x_real * y_real;
      imag_imag <= x_imag * y_imag;
      real_imag <= x_real * y_imag;
      imag_real <= x_imag * y_real;
    end

    always_ff @(posedge clk) begin
      product_real <= 34'(real_real) - 34'(imag_imag);
      product_imag <= 34'(real_imag) + 34'(imag_real);
    end

  end else if (MULTIPLIERS == 3) begin : g_three

    // Pre-adders for (xr + j xi)(yr + j yi) = (k1 - k3) + j (k1 + k2).
    logic signed [17:0] x_sum;
    logic signed [16:0] x_real_held;
    logic signed [16:0] x_imag_held;
    logic signed [15:0] y_real_held;
    logic signed [16:0] y_difference;
    logic signed [16:0] y_sum;

    always_ff @(posedge clk) begin
      x_sum <= 18'(x_real) + 18'(x_imag);
      x_real_held <= x_real;
      x_imag_held <= x_imag;
      y_real_held <= y_real;
      y_difference <= 17'(y_imag) - 17'(y_real);
      y_sum <= 17'(y_real) + 17'(y_imag);
    end

    logic signed [33:0] k1;              // yr (xr + xi)
    logic signed [33:0] k2;              // xr (yi - yr)
    logic signed [33:0] k3;              // xi (yr + yi)

    always_ff @(posedge clk) begin
      k1 <= y_real_held * x_sum;
      k2 <= x_real_held * y_difference;
      k3 <= x_imag_held * y_sum;
    end

    // The sums are exact in 34 bits, as the direct form's are.
    always_ff @(posedge clk) begin
      product_real <= k1 - k3;
      product_imag <= k1 + k2;
    end

  end else begin : g_two

    // Two cycles a product: first xr yr and xi yr, then xi yi and xr yi.
    logic               operands_first;
    logic               products_first;
    logic signed [16:0] left_a;
    logic signed [16:0] left_b;
    logic signed [15:0] right;
    logic signed [32:0] product_a;
    logic signed [32:0] product_b;
    logic signed [32:0] held_a;
    logic signed [32:0] held_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operands_first <= 1'b0;
        products_first <= 1'b0;
      end else begin
        operands_first <= in_valid;
        products_first <= operands_first;
      end
    end

    always_ff @(posedge clk) begin
      left_a <= in_valid ? x_real : x_imag;
      left_b <= in_valid ? x_imag : x_real;
      right <= in_valid ? y_real : y_imag;
    end

    always_ff @(posedge clk) begin
      product_a <= left_a * right;
      product_b <= left_b * right;
    end

    always_ff @(posedge clk) begin
      if (products_first) begin
        held_a <= product_a;
        held_b <= product_b;
      end
    end

    always_ff @(posedge clk) begin
      product_real <= 34'(held_a) - 34'(product_a);
      product_imag <= 34'(held_b) + 34'(product_b);
    end

  end

endmodule
