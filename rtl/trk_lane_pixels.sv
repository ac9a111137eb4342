// Holds tile buffer words for the first pass and forms its butterfly inputs.
module trk_lane_pixels (
  input  logic        clk,
  input  logic        load,
  input  logic [1:0]  slot,
  input  logic [47:0] tile_word,
  input  logic [11:0] mean,
  input  logic        pair,
  input  logic [1:0]  index,
  output logic [63:0] word
);

  // The first pass takes columns c and c + 16 and, a cycle later, c + 8 and
  // c + 24, so one group of eight butterflies uses tile words g (A), g + 4 (B),
  // g + 2 (C) and g + 6 (D) of a row. The next group's words are read in the
  // order D, A, B, C while the current group runs, and D waits in spare until C
  // arrives. With reads and butterflies on that fixed schedule every word is
  // replaced just after its last use.
  logic [47:0] word_a;
  logic [47:0] word_b;
  logic [47:0] word_c;
  logic [47:0] word_d;
  logic [47:0] spare;

  always_ff @(posedge clk) begin
    if (load) begin
      case (slot)
        2'd0: spare <= tile_word;
        2'd1: word_a <= tile_word;
        2'd2: word_b <= tile_word;
        default: begin
          word_c <= tile_word;
          word_d <= spare;
        end
      endcase
    end
  end

  // A pixel p enters as the point (8 (p - m), 0), m being the tile mean.
  logic [47:0] low_word;
  logic [47:0] high_word;
  logic [11:0] low_pixel;
  logic [11:0] high_pixel;
  logic [12:0] low_point;
  logic [12:0] high_point;

  assign low_word = pair ? word_c : word_a;
  assign high_word = pair ? word_d : word_b;
  assign low_pixel = low_word[12 * index +: 12];
  assign high_pixel = high_word[12 * index +: 12];
  assign low_point = {1'b0, low_pixel} - {1'b0, mean};
  assign high_point = {1'b0, high_pixel} - {1'b0, mean};
  assign word = {16'd0, high_point, 3'd0, 16'd0, low_point, 3'd0};

endmodule
