// One correlation lane: tile buffer, frequency-domain correlation and template.
module trk_lane
  import trk_pkg::*;
  import trk_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pix_valid,
  input  logic [TILE_ADDR_BITS-1:0] pix_addr,
  input  logic [TILE_BITS-1:0]      pix_data,
  input  logic                      pix_commit,
  input  logic [FRAME_BITS-1:0]     pix_frame,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [FRAME_BITS-1:0]     res_frame,
  output logic [OFFSET_BITS-1:0]    res_dx,
  output logic [OFFSET_BITS-1:0]    res_dy,
  output logic [CORR_BITS-1:0]      res_peak,
  input  logic [2:0]                cfg_gain,
  input  logic                      cfg_freeze,
  output logic                      sts_idle,
  output logic                      sts_tile_free,
  output logic                      sts_template,
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [BANK_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_wdata,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic [LANE_MACROS-1:0]    bist_fail,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode, // no use inside the lane
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0]    scan_in,
  output logic [LANE_CHAINS-1:0]    scan_out
);

  // INPUT REGISTERS
  logic                      pix_valid_q;
  logic [TILE_ADDR_BITS-1:0] pix_addr_q;
  logic [TILE_BITS-1:0]      pix_data_q;
  logic                      pix_commit_q;
  logic [FRAME_BITS-1:0]     pix_frame_q;
  logic                      res_ready_q;
  logic [2:0]                cfg_gain_q;
  logic                      cfg_freeze_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_commit_q <= 1'b0;
      res_ready_q <= 1'b0;
      cfg_gain_q <= '0;
      cfg_freeze_q <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_commit_q <= pix_commit;
      res_ready_q <= res_ready;
      cfg_gain_q <= cfg_gain;
      cfg_freeze_q <= cfg_freeze;
    end
  end

  always_ff @(posedge clk) begin
    pix_addr_q <= pix_addr;
    pix_data_q <= pix_data;
    pix_frame_q <= pix_frame;
  end

  // MEMORY BIST
  logic                      bist_active;
  logic                      mem_bist_en;
  logic [LANE_MACROS-1:0]    mem_bist_men;
  logic                      mem_bist_wen;
  logic                      mem_bist_ren;
  logic [BANK_ADDR_BITS-1:0] mem_bist_addr;
  logic [BANK_BITS-1:0]      mem_bist_din64;
  logic [TILE_BITS-1:0]      mem_bist_din48;
  logic [BANK_BITS-1:0]      dout_w0;
  logic [BANK_BITS-1:0]      dout_w1;
  logic [BANK_BITS-1:0]      dout_w2;
  logic [BANK_BITS-1:0]      dout_t;
  logic [TILE_BITS-1:0]      dout_p;

  trk_lane_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_men   (mem_bist_men),
    .mem_bist_wen   (mem_bist_wen),
    .mem_bist_ren   (mem_bist_ren),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_din64 (mem_bist_din64),
    .mem_bist_din48 (mem_bist_din48),
    .dout_w0        (dout_w0),
    .dout_w1        (dout_w1),
    .dout_w2        (dout_w2),
    .dout_t         (dout_t),
    .dout_p         (dout_p),
    .bist_fail      (bist_fail),
    .bist_active    (bist_active)
  );

  // FRAME CONTROL
  logic                  tile_pending;       // the tile buffer holds a committed, unread tile
  logic [FRAME_BITS-1:0] tile_frame;
  logic                  frame_start;
  logic                  frame_busy;
  logic [FRAME_BITS-1:0] frame_number;
  logic [2:0]            frame_gain;
  logic                  frame_freeze;
  logic                  frame_template_valid;
  logic                  template_valid;
  logic                  template_write;
  logic [15:0]           dither_state;
  logic                  running;
  logic [4:0]            pass;
  logic                  pass_start;
  logic                  pass_end;
  logic                  frame_end;
  logic                  fetch_busy;
  logic                  fit_busy;

  assign frame_busy = running || fetch_busy || fit_busy;
  assign frame_start = tile_pending && !res_valid && !bist_active && !frame_busy;
  assign template_write = !frame_template_valid || !frame_freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_pending <= 1'b0;
    end else if (pix_commit_q) begin
      tile_pending <= 1'b1;
    end else if (pass_end && pass == PASS_FIRST) begin
      tile_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_commit_q) begin
      tile_frame <= pix_frame_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_gain <= '0;
      frame_freeze <= 1'b0;
      frame_template_valid <= 1'b0;
    end else if (frame_start) begin
      frame_number <= tile_frame;
      frame_gain <= cfg_gain_q;
      frame_freeze <= cfg_freeze_q;
      frame_template_valid <= template_valid;
    end
  end

  // Memory BIST overwrites T, so it clears the flag like a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
    end else if (bist_active) begin
      template_valid <= 1'b0;
    end else if (frame_end) begin
      template_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_state <= LFSR_SEED;
    end else if (frame_end) begin
      dither_state <= {dither_state[14:0], dither_state[15] ^ dither_state[13] ^ dither_state[12] ^ dither_state[10]};
    end
  end

  // DATAPATH CLOCK
  // Registers that only carry a running frame's data take a gated clock. It
  // also runs in reset, so that the gated valid flags are cleared on a clock
  // edge even where the reset starts low and never falls.
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = running || !rst_n;

  trk_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // SEQUENCER
  logic                      read_valid;
  logic [BANK_ADDR_BITS-1:0] read_address;
  logic                      template_read;
  logic [BANK_ADDR_BITS-1:0] template_address;
  logic                      tile_read;
  logic [TILE_ADDR_BITS-1:0] tile_address;
  logic                      load_word;
  logic                      load_pixels;
  logic                      pixel_pair;
  logic [1:0]                pixel_index;
  logic                      load_template;
  logic                      load_tile;
  logic [1:0]                tile_slot;
  logic                      slot_valid;
  logic                      slot_phase;
  logic [4:0]                slot_twiddle;
  logic                      datapath_busy;
  logic [9:0]                peak_index;

  trk_lane_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (frame_start),
    .template_valid   (frame_template_valid),
    .peak_index       (peak_index),
    .datapath_busy    (datapath_busy),
    .running          (running),
    .pass             (pass),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .frame_end        (frame_end),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .template_read    (template_read),
    .template_address (template_address),
    .tile_read        (tile_read),
    .tile_address     (tile_address),
    .load_word        (load_word),
    .load_pixels      (load_pixels),
    .pixel_pair       (pixel_pair),
    .pixel_index      (pixel_index),
    .load_template    (load_template),
    .load_tile        (load_tile),
    .tile_slot        (tile_slot),
    .slot_valid       (slot_valid),
    .slot_phase       (slot_phase),
    .slot_twiddle     (slot_twiddle)
  );

  // READ DATA
  logic [PIXEL_BITS-1:0] tile_mean;          // latched at the commit
  logic [BANK_BITS-1:0] pixel_word;
  logic [BANK_BITS-1:0] bank_word;
  logic [BANK_BITS-1:0] read_word;
  logic [BANK_BITS-1:0] template_word;

  trk_lane_pixels u_pixels (
    .clk       (datapath_clk),
    .load      (load_tile),
    .slot      (tile_slot),
    .tile_word (dout_p),
    .mean      (tile_mean),
    .pair      (pixel_pair),
    .index     (pixel_index),
    .word      (pixel_word)
  );

  always_comb begin
    case (read_bank(pass))
      BANK_W0: bank_word = dout_w0;
      BANK_W1: bank_word = dout_w1;
      default: bank_word = dout_w2;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (load_word) begin
      read_word <= bank_word;
    end else if (load_pixels) begin
      read_word <= pixel_word;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (load_template) begin
      template_word <= dout_t;
    end
  end

  // ARITHMETIC
  logic [1:0]        inverse_shift;
  logic [5:0]        product_shift;
  logic signed [6:0] surface_exponent;
  logic              result_valid;
  logic              result_pair;
  logic [31:0]       result_low;
  logic [31:0]       result_high;
  logic              butterfly_busy;
  logic              writer_busy;
  logic              exponent_busy;

  trk_butterfly u_butterfly (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .kind           (pass_kind(pass)),
    .template_valid (frame_template_valid),
    .inverse_shift  (inverse_shift),
    .product_shift  (product_shift),
    .gain           (frame_gain),
    .dither_state   (dither_state),
    .clear          (pass_start),
    .in_valid       (slot_valid),
    .in_phase       (slot_phase),
    .in_twiddle     (slot_twiddle),
    .word           (read_word),
    .template_word  (template_word),
    .out_valid      (result_valid),
    .out_pair       (result_pair),
    .out_low        (result_low),
    .out_high       (result_high),
    .busy           (butterfly_busy)
  );

  trk_lane_exponent u_exponent (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass             (pass),
    .pass_end         (pass_end),
    .template_valid   (frame_template_valid),
    .template_write   (template_write),
    .in_valid         (result_valid),
    .in_pair          (result_pair),
    .in_low           (result_low),
    .in_high          (result_high),
    .inverse_shift    (inverse_shift),
    .product_shift    (product_shift),
    .surface_exponent (surface_exponent),
    .busy             (exponent_busy)
  );

  // WRITES
  logic                      write_valid;
  logic [BANK_ADDR_BITS-1:0] write_address;
  logic [BANK_BITS-1:0]      write_word;
  logic [BANK_ADDR_BITS-1:0] write_count;
  logic [BANK_BITS-1:0]      bank_din;

  trk_lane_writer u_writer (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .mode            (write_mode(pass)),
    .insert_position (squeezed(pair_bit(pass), pair_bit(pass + 5'd1))),
    .clear           (pass_start),
    .in_valid        (result_valid),
    .in_low          (result_low),
    .in_high         (result_high),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_word      (write_word),
    .write_count     (write_count),
    .busy            (writer_busy)
  );

  assign datapath_busy = butterfly_busy || writer_busy || exponent_busy;

  // One write data register serves W0, W1, W2 and T, since a cycle writes one bank.
  always_ff @(posedge datapath_clk) begin
    if (write_valid) begin
      bank_din <= write_word;
    end
  end

  // PEAK SEARCH
  // The last inverse pass writes word w with the points 32 row + column whose
  // index without bit 4 is w.
  logic                        peak_search;

  assign peak_search = pass == PASS_INVERSE_LAST;

  trk_peak u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (pass_start && peak_search),
    .valid      (result_valid && peak_search),
    .index0     ({write_count[8:4], 1'b0, write_count[3:0]}),
    .index1     ({write_count[8:4], 1'b1, write_count[3:0]}),
    .value0     (24'($signed(result_low[15:0]))),
    .value1     (24'($signed(result_high[15:0]))),
    .peak_index (peak_index),
    /* verilator lint_off PINCONNECTEMPTY */
    .peak_value ()                       // the fit reads the peak again from the bank
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // PARABOLIC FIT
  logic                          fetch_read_valid;
  logic [BANK_ADDR_BITS-1:0]     fetch_read_address;
  logic                          fit_start;
  logic signed [CORR_BITS-1:0]   fit_peak;
  logic signed [CORR_BITS-1:0]   fit_left;
  logic signed [CORR_BITS-1:0]   fit_right;
  logic signed [CORR_BITS-1:0]   fit_up;
  logic signed [CORR_BITS-1:0]   fit_down;
  logic                          fit_done;
  logic signed [OFFSET_BITS-1:0] fit_dx;
  logic signed [OFFSET_BITS-1:0] fit_dy;
  logic [CORR_BITS-1:0]          fit_peak_scaled;

  trk_lane_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pass_start && pass == PASS_UPDATE),
    .peak_index    (peak_index),
    .read_valid    (fetch_read_valid),
    .read_address  (fetch_read_address),
    .surface_reals ({dout_w0[47:32], dout_w0[15:0]}),
    .fit_start     (fit_start),
    .peak          (fit_peak),
    .left          (fit_left),
    .right         (fit_right),
    .up            (fit_up),
    .down          (fit_down),
    .busy          (fetch_busy)
  );

  trk_fit u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (fit_start),
    .peak           (fit_peak),
    .left           (fit_left),
    .right          (fit_right),
    .up             (fit_up),
    .down           (fit_down),
    .peak_index     (peak_index),
    .exponent       (surface_exponent),
    .template_valid (frame_template_valid),
    .busy           (fit_busy),
    .done           (fit_done),
    .dx             (fit_dx),
    .dy             (fit_dy),
    .peak_scaled    (fit_peak_scaled)
  );

  // RESULT
  // A result is taken in a cycle with res_valid and res_ready both high. The
  // lane sees that cycle an edge later through its input register, so res_valid
  // falls on the second edge after it and the spine must not take it again in
  // the cycle between.
  logic res_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_frame <= '0;
      res_dx <= '0;
      res_dy <= '0;
      res_peak <= '0;
    end else if (fit_done) begin
      res_valid <= 1'b1;
      res_frame <= frame_number;
      res_dx <= fit_dx;
      res_dy <= fit_dy;
      res_peak <= fit_peak_scaled;
    end else if (res_valid_q && res_ready_q) begin
      res_valid <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_tile_free <= 1'b0;
      sts_template <= 1'b0;
    end else begin
      sts_idle <= !frame_busy && !tile_pending && !res_valid;
      sts_tile_free <= !tile_pending;
      sts_template <= template_valid;
    end
  end

  // BANK PORTS
  // Every functional macro input comes straight from one of these registers,
  // because the macro clock is early. The enables stay low in BIST and between
  // frames, apart from tile writes.
  logic                      write_w0;
  logic                      write_w1;
  logic                      write_w2;
  logic                      write_t;
  logic                      read_w0;
  logic                      read_w1;
  logic                      read_w2;
  bank_t                     source_bank;
  bank_t                     target_bank;

  assign source_bank = read_bank(pass);
  assign target_bank = write_bank(pass);
  assign write_w0 = write_valid && target_bank == BANK_W0;
  assign write_w1 = write_valid && target_bank == BANK_W1;
  assign write_w2 = write_valid && target_bank == BANK_W2;
  assign write_t = write_valid && target_bank == BANK_T && template_write;
  assign read_w0 = (read_valid && source_bank == BANK_W0) || fetch_read_valid;
  assign read_w1 = read_valid && source_bank == BANK_W1;
  assign read_w2 = read_valid && source_bank == BANK_W2;

  logic                      w0_men;
  logic                      w0_wen;
  logic                      w0_ren;
  logic [BANK_ADDR_BITS-1:0] w0_addr;
  logic                      w1_men;
  logic                      w1_wen;
  logic                      w1_ren;
  logic [BANK_ADDR_BITS-1:0] w1_addr;
  logic                      w2_men;
  logic                      w2_wen;
  logic                      w2_ren;
  logic [BANK_ADDR_BITS-1:0] w2_addr;
  logic                      t_men;
  logic                      t_wen;
  logic                      t_ren;
  logic [BANK_ADDR_BITS-1:0] t_addr;
  logic                      p_men;
  logic                      p_wen;
  logic                      p_ren;
  logic [TILE_ADDR_BITS-1:0] p_addr;
  logic [TILE_BITS-1:0]      p_din;
  logic                      tile_write;

  assign tile_write = pix_valid_q && !tile_read;

  // TILE MEAN
  // The sum runs over the words as they are written, and a write to address 0
  // starts it again, so the pixels of a discarded partial frame drop out. The
  // last word may arrive with the commit.
  logic [PIXEL_BITS+1:0]  word_sum;
  logic [PIXEL_BITS+9:0]  tile_sum;
  logic [PIXEL_BITS+9:0]  tile_sum_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIXEL_BITS+10:0] tile_sum_rounded;  // bits 21:10 give the mean
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_sum = (PIXEL_BITS+2)'(pix_data_q[0 +: PIXEL_BITS])
                  + (PIXEL_BITS+2)'(pix_data_q[PIXEL_BITS +: PIXEL_BITS])
                  + (PIXEL_BITS+2)'(pix_data_q[2 * PIXEL_BITS +: PIXEL_BITS])
                  + (PIXEL_BITS+2)'(pix_data_q[3 * PIXEL_BITS +: PIXEL_BITS]);

  always_comb begin
    tile_sum_next = tile_sum;
    if (tile_write) begin
      tile_sum_next = (pix_addr_q == '0 ? '0 : tile_sum) + (PIXEL_BITS+10)'(word_sum);
    end
  end

  assign tile_sum_rounded = (PIXEL_BITS+11)'(tile_sum_next) + (PIXEL_BITS+11)'(512);

  always_ff @(posedge clk) begin
    tile_sum <= tile_sum_next;
    if (pix_commit_q) begin
      tile_mean <= tile_sum_rounded[10 +: PIXEL_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_men <= 1'b0;
      w0_wen <= 1'b0;
      w0_ren <= 1'b0;
      w1_men <= 1'b0;
      w1_wen <= 1'b0;
      w1_ren <= 1'b0;
      w2_men <= 1'b0;
      w2_wen <= 1'b0;
      w2_ren <= 1'b0;
      t_men <= 1'b0;
      t_wen <= 1'b0;
      t_ren <= 1'b0;
      p_men <= 1'b0;
      p_wen <= 1'b0;
      p_ren <= 1'b0;
    end else begin
      w0_men <= !bist_active && (write_w0 || read_w0);
      w0_wen <= !bist_active && write_w0;
      w0_ren <= !bist_active && read_w0;
      w1_men <= !bist_active && (write_w1 || read_w1);
      w1_wen <= !bist_active && write_w1;
      w1_ren <= !bist_active && read_w1;
      w2_men <= !bist_active && (write_w2 || read_w2);
      w2_wen <= !bist_active && write_w2;
      w2_ren <= !bist_active && read_w2;
      t_men <= !bist_active && (write_t || template_read);
      t_wen <= !bist_active && write_t;
      t_ren <= !bist_active && template_read;
      p_men <= !bist_active && (tile_write || tile_read);
      p_wen <= !bist_active && tile_write;
      p_ren <= !bist_active && tile_read;
    end
  end

  always_ff @(posedge clk) begin
    if (write_w0 || read_w0) begin
      w0_addr <= write_w0 ? write_address : fetch_read_valid ? fetch_read_address : read_address;
    end
    if (write_w1 || read_w1) begin
      w1_addr <= write_w1 ? write_address : read_address;
    end
    if (write_w2 || read_w2) begin
      w2_addr <= write_w2 ? write_address : read_address;
    end
    if (write_t || template_read) begin
      t_addr <= write_t ? write_address : template_address;
    end
    if (tile_write || tile_read) begin
      p_addr <= tile_read ? tile_address : pix_addr_q;
    end
    if (tile_write) begin
      p_din <= pix_data_q;
    end
  end

  // MEMORIES
  trk_sram_512x64 u_w0 (
    .clk       (clk),
    .men       (w0_men),
    .wen       (w0_wen),
    .ren       (w0_ren),
    .addr      (w0_addr),
    .din       (bank_din),
    .dout      (dout_w0),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[0]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din64)
  );

  trk_sram_512x64 u_w1 (
    .clk       (clk),
    .men       (w1_men),
    .wen       (w1_wen),
    .ren       (w1_ren),
    .addr      (w1_addr),
    .din       (bank_din),
    .dout      (dout_w1),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[1]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din64)
  );

  trk_sram_512x64 u_w2 (
    .clk       (clk),
    .men       (w2_men),
    .wen       (w2_wen),
    .ren       (w2_ren),
    .addr      (w2_addr),
    .din       (bank_din),
    .dout      (dout_w2),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[2]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din64)
  );

  trk_sram_512x64 u_t (
    .clk       (clk),
    .men       (t_men),
    .wen       (t_wen),
    .ren       (t_ren),
    .addr      (t_addr),
    .din       (bank_din),
    .dout      (dout_t),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[3]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din64)
  );

  trk_sram_256x48 u_p (
    .clk       (clk),
    .men       (p_men),
    .wen       (p_wen),
    .ren       (p_ren),
    .addr      (p_addr),
    .din       (p_din),
    .dout      (dout_p),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men[4]),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr[TILE_ADDR_BITS-1:0]),
    .bist_din  (mem_bist_din48)
  );

  // SCAN
  // Scan insertion puts each chain's flip-flops between its input and its latch.
  for (genvar chain = 0; chain < LANE_CHAINS; chain++) begin : g_chain
    trk_lockup u_lockup (
      .clk (clk),
      .d   (scan_in[chain]),
      .q   (scan_out[chain])
    );
  end

endmodule
