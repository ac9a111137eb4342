// Shared sizes, codes and constants of the tracking correlator.
package trk_pkg;

  // LANE SIZING
  localparam int MULTIPLIERS = 3;        // real multipliers per lane: 2, 3 or 4
  localparam int POINTS = 32;            // tile side
  localparam int SAMPLE_BITS = 16;       // I and Q of a point
  localparam int PIXEL_BITS = 12;
  localparam int CORR_BITS = 24;         // correlation value and lane peak
  localparam int OFFSET_BITS = 16;       // lane dx and dy
  localparam int FRAME_BITS = 8;

  // MEMORIES
  localparam int BANK_WORDS = 512;
  localparam int BANK_ADDR_BITS = 9;
  localparam int BANK_BITS = 64;
  localparam int TILE_WORDS = 256;
  localparam int TILE_ADDR_BITS = 8;
  localparam int TILE_BITS = 48;
  localparam int LANE_MACROS = 5;        // W0, W1, W2, T, P
  localparam int MACROS = 20;

  // SCAN
  localparam int LANE_CHAINS = 4;        // three lane chains and the top chain's segment
  localparam int CHAINS = 16;

  // REGISTER RING
  localparam logic [3:0] RING_NODE = 4'h3;
  localparam logic [15:0] BLOCK_ID = 16'h4D54;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h04;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h05;
  localparam logic [7:0] REG_BIST_FAIL_LO = 8'h06;
  localparam logic [7:0] REG_BIST_FAIL_HI = 8'h07;
  localparam logic [15:0] CONTROL_RESET = 16'h0031;

  // TAP
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h14D5_4001;

  // TEMPLATE UPDATE DITHER
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
