// Runs the lane's 22 passes and generates their read addresses.
module trk_lane_sequencer
  import trk_lane_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       template_valid,
  input  logic [9:0] peak_index,
  input  logic       datapath_busy,
  output logic       running,
  output logic [4:0] pass,
  output logic       pass_start,
  output logic       pass_end,
  output logic       frame_end,
  output logic       read_valid,
  output logic [8:0] read_address,
  output logic       template_read,
  output logic [8:0] template_address,
  output logic       tile_read,
  output logic [7:0] tile_address,
  output logic       load_word,          // read data steering
  output logic       load_pixels,
  output logic       pixel_pair,
  output logic [1:0] pixel_index,
  output logic       load_template,
  output logic       load_tile,
  output logic [1:0] tile_slot,
  output logic       slot_valid,         // butterfly input stage
  output logic       slot_phase,
  output logic [4:0] slot_twiddle
);

  localparam int TAG_STAGES = 4;         // from the request to the butterfly's input
  localparam int STEER_STAGE = 2;        // read data on the bank outputs

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN,
    DECIDE
  } state_t;

  state_t     state;
  logic [9:0] slot;
  logic [9:0] last_slot;
  logic       cadence;
  logic       step;
  logic       tags_busy;
  kind_t      kind;

  assign kind = pass_kind(pass);

  // PASS LENGTH
  // The first pass starts its tile reads three slots before its butterflies.
  always_comb begin
    if (pass == PASS_FIRST) begin
      last_slot = 10'd514;
    end else if (kind == PRODUCT || kind == UPDATE) begin
      last_slot = 10'd1023;
    end else begin
      last_slot = 10'd511;
    end
  end

  assign step = state == ISSUE && (STEP_CYCLES == 1 || cadence);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= PASS_FIRST;
      slot <= '0;
      cadence <= 1'b1;
      running <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            pass <= PASS_FIRST;
            slot <= '0;
            cadence <= 1'b1;
            running <= 1'b1;
            pass_start <= 1'b1;
          end
        end
        ISSUE: begin
          cadence <= !cadence;
          if (step) begin
            slot <= slot + 10'd1;
            if (slot == last_slot) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!datapath_busy && !tags_busy) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (pass == PASS_UPDATE) begin
            state <= IDLE;
            running <= 1'b0;
          end else begin
            state <= ISSUE;
            pass <= pass + 5'd1;
            slot <= '0;
            cadence <= 1'b1;
            pass_start <= 1'b1;
          end
        end
      endcase
    end
  end

  assign pass_end = state == DRAIN && !datapath_busy && !tags_busy;
  assign frame_end = state == DECIDE && pass == PASS_UPDATE;

  // FIRST PASS
  // Slot u reads tile word k = u % 4 of group u / 8 while u % 8 < 4 and issues
  // butterfly t = u - 3. Group G is row G / 2, and its butterflies take
  // columns 4 (G % 2) + m and m + 8 for m = 0 to 3, with their partners 16 up.
  logic [3:0] first_butterfly;            // low bits of t
  logic [5:0] tile_group;
  logic [1:0] tile_word_offset;           // word g within the row, in steps of two

  assign first_butterfly = 4'(slot - 10'd3);
  assign tile_group = slot[8:3];

  always_comb begin
    case (slot[1:0])
      2'd0: tile_word_offset = 2'd3;
      2'd1: tile_word_offset = 2'd0;
      2'd2: tile_word_offset = 2'd2;
      default: tile_word_offset = 2'd1;
    endcase
  end

  // BUTTERFLY PASSES
  // A point's index is 32 row + column. Pass p joins the points whose indices
  // differ only in bit b(p), and every word holds one such pair, the lower index
  // in bits 31:0, at the address made of the index without b(p). Slot t reads
  // t[8:1] with t[0] put in at the place of b(p + 1), so two butterflies in a
  // row differ in b(p + 1) and the writer makes two words of the next pass from
  // their results. The passes that end the forward and inverse transforms read
  // in address order and write each butterfly's pair as it is.
  logic [3:0] own_bit;
  logic [3:0] next_bit;
  logic [3:0] read_position;
  logic [8:0] butterfly_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] butterfly_index;           // bits 9 and 4 never reach the twiddle
  /* verilator lint_on UNUSEDSIGNAL */

  assign own_bit = pair_bit(pass);
  assign next_bit = pair_bit(pass + 5'd1);
  assign read_position = squeezed(next_bit, own_bit);
  assign butterfly_address = (write_mode(pass) == DIRECT) ? slot[8:0] : insert_bit(slot[8:1], read_position, slot[0]);
  assign butterfly_index = insert_zero(butterfly_address, own_bit);

  // PHASE RAMP
  // n = -(u cp + v rp) mod 32 for the point at row {k[8:5], h}, column k[4:0] of
  // word k, since sx and sy equal cp and rp modulo 32.
  logic [4:0] ramp_row;
  logic [4:0] ramp_column;
  logic [9:0] ramp_column_product;
  logic [9:0] ramp_row_product;
  logic [4:0] ramp_index;

  assign ramp_row = bit_reverse({slot[9:6], slot[0]});
  assign ramp_column = bit_reverse(slot[5:1]);
  assign ramp_column_product = ramp_column * peak_index[4:0];
  assign ramp_row_product = ramp_row * peak_index[9:5];
  assign ramp_index = 5'd0 - 5'(ramp_column_product + ramp_row_product);

  // ISSUE
  logic       issue_valid;
  logic       issue_phase;
  logic [4:0] issue_twiddle;
  logic       issue_pixels;
  logic       product_read;

  assign product_read = step && !slot[0] && (kind == PRODUCT || kind == UPDATE);

  always_comb begin
    read_valid = 1'b0;
    read_address = butterfly_address;
    tile_read = 1'b0;
    issue_valid = step;
    issue_phase = 1'b0;
    issue_twiddle = butterfly_twiddle(butterfly_index[8:5], butterfly_index[3:0], own_bit);
    issue_pixels = 1'b0;
    case (kind)
      FORWARD, INVERSE: begin
        if (pass == PASS_FIRST) begin
          tile_read = step && slot < 10'd508 && !slot[2];
          issue_valid = step && slot >= 10'd3;
          issue_pixels = issue_valid;
          issue_twiddle = {1'b0, first_butterfly[0], first_butterfly[3:1]};
        end else begin
          read_valid = step;
        end
      end
      PRODUCT: begin
        read_valid = product_read;
        read_address = slot[9:1];
        issue_phase = slot[0];
        issue_twiddle = 5'd0;
      end
      default: begin
        read_valid = product_read;
        read_address = slot[9:1];
        issue_phase = slot[0];
        issue_twiddle = template_valid ? ramp_index : 5'd0;
      end
    endcase
  end

  assign tile_address = {tile_group[5:1], tile_word_offset, tile_group[0]};

  // TEMPLATE READS
  // The product reads T with F. The update reads T CMUL_LATENCY + 1 cycles after F,
  // so that the word reaches the blend with F's product, and its writes then fall
  // between these reads.
  localparam int TEMPLATE_DELAY = CMUL_LATENCY + 1;

  logic [TEMPLATE_DELAY-1:0] template_delay;
  logic [8:0]                update_template_address;
  logic                      update_template_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_delay <= '0;
    end else begin
      template_delay <= {template_delay[TEMPLATE_DELAY-2:0], product_read && kind == UPDATE && template_valid};
    end
  end

  assign update_template_read = template_delay[TEMPLATE_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_template_address <= '0;
    end else if (pass_start) begin
      update_template_address <= '0;
    end else if (update_template_read) begin
      update_template_address <= update_template_address + 9'd1;
    end
  end

  assign template_read = (product_read && kind == PRODUCT && template_valid) || update_template_read;
  assign template_address = (kind == UPDATE) ? update_template_address : slot[9:1];

  // READ TAGS
  logic [TAG_STAGES-1:0]  tag_valid;
  logic [STEER_STAGE:0]   tag_word;
  logic [STEER_STAGE:0]   tag_pixels;
  logic [STEER_STAGE:0]   tag_template;
  logic [STEER_STAGE:0]   tag_tile;
  logic                   tag_phase [TAG_STAGES];
  logic [4:0]             tag_twiddle [TAG_STAGES];
  logic                   tag_pair [STEER_STAGE + 1];
  logic [1:0]             tag_index [STEER_STAGE + 1];
  logic [1:0]             tag_slot [STEER_STAGE + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_word <= '0;
      tag_pixels <= '0;
      tag_template <= '0;
      tag_tile <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
      tag_word <= {tag_word[STEER_STAGE-1:0], read_valid};
      tag_pixels <= {tag_pixels[STEER_STAGE-1:0], issue_pixels};
      tag_template <= {tag_template[STEER_STAGE-1:0], template_read};
      tag_tile <= {tag_tile[STEER_STAGE-1:0], tile_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_phase[0] <= issue_phase;
    tag_twiddle[0] <= issue_twiddle;
    tag_pair[0] <= first_butterfly[0];
    tag_index[0] <= first_butterfly[2:1];
    tag_slot[0] <= slot[1:0];
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_phase[stage] <= tag_phase[stage - 1];
      tag_twiddle[stage] <= tag_twiddle[stage - 1];
    end
    for (int stage = 1; stage <= STEER_STAGE; stage++) begin
      tag_pair[stage] <= tag_pair[stage - 1];
      tag_index[stage] <= tag_index[stage - 1];
      tag_slot[stage] <= tag_slot[stage - 1];
    end
  end

  assign load_word = tag_word[STEER_STAGE];
  assign load_pixels = tag_pixels[STEER_STAGE];
  assign pixel_pair = tag_pair[STEER_STAGE];
  assign pixel_index = tag_index[STEER_STAGE];
  assign load_template = tag_template[STEER_STAGE];
  assign load_tile = tag_tile[STEER_STAGE];
  assign tile_slot = tag_slot[STEER_STAGE];

  assign slot_valid = tag_valid[TAG_STAGES-1];
  assign slot_phase = tag_phase[TAG_STAGES-1];
  assign slot_twiddle = tag_twiddle[TAG_STAGES-1];

  assign tags_busy = tag_valid != '0 || tag_word != '0 || tag_pixels != '0 || tag_template != '0 || tag_tile != '0 || template_delay != '0;

endmodule
