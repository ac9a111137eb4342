// Running maximum of the correlation surface with the index of its point.
module trk_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               valid,
  input  logic [9:0]         index0,
  input  logic [9:0]         index1,
  input  logic signed [23:0] value0,
  input  logic signed [23:0] value1,
  output logic [9:0]         peak_index,
  output logic signed [23:0] peak_value
);

  localparam logic signed [23:0] LOWEST_VALUE = 24'sh800000;
  localparam logic [9:0] LAST_INDEX = 10'h3FF;

  logic               candidate_valid;
  logic [9:0]         candidate_index;
  logic signed [23:0] candidate_value;
  logic               second_wins;
  logic               candidate_wins;

  // Orders points by value, and by lower index among equal values. The lowest rank
  // (LOWEST_VALUE at LAST_INDEX) marks an empty search.
  function automatic logic [33:0] rank(logic signed [23:0] value, logic [9:0] index);
    return {~value[23], value[22:0], ~index};
  endfunction

  // PAIR STAGE
  assign second_wins = rank(value1, index1) > rank(value0, index0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      candidate_index <= second_wins ? index1 : index0;
      candidate_value <= second_wins ? value1 : value0;
    end
  end

  // RUNNING MAXIMUM
  // A clear also drops the candidate still in the pair stage.
  assign candidate_wins = rank(candidate_value, candidate_index) > rank(peak_value, peak_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= LAST_INDEX;
      peak_value <= LOWEST_VALUE;
    end else if (clear) begin
      peak_index <= LAST_INDEX;
      peak_value <= LOWEST_VALUE;
    end else if (candidate_valid && candidate_wins) begin
      peak_index <= candidate_index;
      peak_value <= candidate_value;
    end
  end

endmodule
