// Packs the butterfly results into words for the next pass and counts them.
module trk_lane_writer
  import trk_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  write_mode_t mode,
  input  logic [3:0]  insert_position,   // where the butterfly bit goes in a transposed address
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [63:0] write_word,
  output logic [8:0]  write_count,
  output logic        busy
);

  // WORD ORDER
  // Two butterflies in a row differ in the next pass's pair bit. Their low
  // results make one word of the next pass and their high results another, a
  // cycle later. The word count w then holds the current pass's pair bit in
  // w[0], and the address is the index without the next pass's pair bit.
  logic        second;                   // the next result completes a pair
  logic [31:0] held_low;
  logic [31:0] held_high;
  logic        pending_valid;
  logic [63:0] pending_word;
  logic        pair_complete;

  assign pair_complete = in_valid && second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else if (clear) begin
      second <= 1'b0;
    end else if (in_valid && mode != DIRECT) begin
      second <= !second;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !second) begin
      held_low <= in_low;
      held_high <= in_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pair_complete && (mode == TRANSPOSE || mode == POINT_LATE);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      pending_word <= (mode == TRANSPOSE) ? {in_high, held_high} : {in_low, held_low};
    end
  end

  // REQUEST
  always_comb begin
    case (mode)
      TRANSPOSE: begin
        write_valid = pair_complete || pending_valid;
        write_word = pending_valid ? pending_word : {in_low, held_low};
      end
      DIRECT: begin
        write_valid = in_valid;
        write_word = {in_high, in_low};
      end
      POINT: begin
        write_valid = pair_complete;
        write_word = {in_low, held_low};
      end
      default: begin
        write_valid = pending_valid;
        write_word = pending_word;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (clear) begin
      write_count <= '0;
    end else if (write_valid) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign write_address = (mode == TRANSPOSE) ? insert_bit(write_count[8:1], insert_position, write_count[0]) : write_count;
  assign busy = pending_valid;

endmodule
