// Pass order, bank roles and point arithmetic shared by the lane's units.
package trk_lane_pkg;

  import trk_pkg::MULTIPLIERS;

  // PIPELINE
  // One complex product a cycle with three or four real multipliers, one every
  // other cycle with two.
  localparam int STEP_CYCLES = (MULTIPLIERS == 2) ? 2 : 1;
  localparam int CMUL_LATENCY = (MULTIPLIERS == 2) ? 4 : (MULTIPLIERS == 3) ? 3 : 2;

  // PASSES
  localparam logic [4:0] PASS_FIRST = 5'd0;
  localparam logic [4:0] PASS_FORWARD_LAST = 5'd9;
  localparam logic [4:0] PASS_PRODUCT = 5'd10;
  localparam logic [4:0] PASS_INVERSE_LAST = 5'd20;
  localparam logic [4:0] PASS_UPDATE = 5'd21;

  typedef enum logic [1:0] {
    FORWARD,
    INVERSE,
    PRODUCT,
    UPDATE
  } kind_t;

  typedef enum logic [1:0] {
    TRANSPOSE,                           // two butterflies give two words of the next pass's pairs
    DIRECT,                              // the butterfly's pair is the word
    POINT,                               // two single points make a word
    POINT_LATE                           // the same, one cycle later
  } write_mode_t;

  typedef enum logic [1:0] {
    BANK_W0,
    BANK_W1,
    BANK_W2,
    BANK_T
  } bank_t;

  // PASS TABLE
  function automatic kind_t pass_kind(logic [4:0] pass);
    if (pass <= PASS_FORWARD_LAST) begin
      return FORWARD;
    end else if (pass == PASS_PRODUCT) begin
      return PRODUCT;
    end else if (pass <= PASS_INVERSE_LAST) begin
      return INVERSE;
    end
    return UPDATE;
  endfunction

  // Index bit that joins the two points of a butterfly, with the index taken as
  // 32 * row + column. The forward rows run 4 to 0 and its columns 9 to 5. The
  // inverse columns run 5 to 9 and its rows 0 to 4.
  function automatic logic [3:0] pair_bit(logic [4:0] pass);
    logic [3:0] bit_index;

    case (pass)
      5'd0: bit_index = 4'd4;
      5'd1: bit_index = 4'd3;
      5'd2: bit_index = 4'd2;
      5'd3: bit_index = 4'd1;
      5'd4: bit_index = 4'd0;
      5'd5: bit_index = 4'd9;
      5'd6: bit_index = 4'd8;
      5'd7: bit_index = 4'd7;
      5'd8: bit_index = 4'd6;
      5'd9: bit_index = 4'd5;
      5'd11: bit_index = 4'd5;
      5'd12: bit_index = 4'd6;
      5'd13: bit_index = 4'd7;
      5'd14: bit_index = 4'd8;
      5'd15: bit_index = 4'd9;
      5'd16: bit_index = 4'd0;
      5'd17: bit_index = 4'd1;
      5'd18: bit_index = 4'd2;
      5'd19: bit_index = 4'd3;
      5'd20: bit_index = 4'd4;
      default: bit_index = 4'd5;
    endcase
    return bit_index;
  endfunction

  // T is single-port. With a product every cycle the update's writes would meet
  // its reads of T, so they go one cycle later.
  function automatic write_mode_t write_mode(logic [4:0] pass);
    if (pass == PASS_FORWARD_LAST || pass == PASS_INVERSE_LAST) begin
      return DIRECT;
    end else if (pass == PASS_PRODUCT) begin
      return POINT;
    end else if (pass == PASS_UPDATE) begin
      return (MULTIPLIERS == 2) ? POINT : POINT_LATE;
    end
    return TRANSPOSE;
  endfunction

  // The forward transform ends in W2 and the surface ends in W0.
  function automatic bank_t read_bank(logic [4:0] pass);
    if (pass <= PASS_FORWARD_LAST) begin
      return pass[0] ? BANK_W0 : BANK_W2;
    end else if (pass == PASS_PRODUCT || pass == PASS_UPDATE) begin
      return BANK_W2;
    end
    return pass[0] ? BANK_W0 : BANK_W1;
  endfunction

  function automatic bank_t write_bank(logic [4:0] pass);
    if (pass <= PASS_FORWARD_LAST) begin
      return pass[0] ? BANK_W2 : BANK_W0;
    end else if (pass == PASS_PRODUCT) begin
      return BANK_W0;
    end else if (pass == PASS_UPDATE) begin
      return BANK_T;
    end
    return pass[0] ? BANK_W1 : BANK_W0;
  endfunction

  // INDEX ARITHMETIC
  // A word holds the two points whose indices differ only in one bit, and its
  // address is the index without that bit.
  function automatic logic [8:0] insert_bit(logic [7:0] rest, logic [3:0] position, logic value);
    logic [8:0] result;

    for (int j = 0; j < 9; j++) begin
      if (j < 32'(position)) begin
        result[j] = rest[j];
      end else if (j == 32'(position)) begin
        result[j] = value;
      end else begin
        result[j] = rest[j - 1];
      end
    end
    return result;
  endfunction

  function automatic logic [9:0] insert_zero(logic [8:0] address, logic [3:0] position);
    logic [9:0] result;

    for (int j = 0; j < 10; j++) begin
      if (j < 32'(position)) begin
        result[j] = address[j];
      end else if (j == 32'(position)) begin
        result[j] = 1'b0;
      end else begin
        result[j] = address[j - 1];
      end
    end
    return result;
  endfunction

  // Position at which a pass's own pair bit sits once the other bit is taken out.
  function automatic logic [3:0] squeezed(logic [3:0] kept, logic [3:0] removed);
    return (kept < removed) ? kept : kept - 4'd1;
  endfunction

  // Table index of the butterfly with base index i, given the low four bits of
  // its row and column. Both transforms use the low (pair bit % 5) bits of the
  // row or column, moved to the top of four bits: j << s forward and
  // j << (4 - s) inverse come to the same.
  function automatic logic [4:0] butterfly_twiddle(logic [3:0] row_low, logic [3:0] column_low, logic [3:0] pair);
    logic [3:0] along;
    logic [2:0] span_bits;
    logic [3:0] low;

    along = (pair >= 4'd5) ? row_low : column_low;
    span_bits = (pair >= 4'd5) ? 3'(pair - 4'd5) : 3'(pair);
    low = along & ((4'd1 << span_bits) - 4'd1);
    return {1'b0, low << (3'd4 - span_bits)};
  endfunction

  function automatic logic [4:0] bit_reverse(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endpackage
