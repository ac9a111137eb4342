// Memory BIST command registers and read compare of one lane.
module trk_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        mem_bist_en,
  output logic [4:0]  mem_bist_men,
  output logic        mem_bist_wen,
  output logic        mem_bist_ren,
  output logic [8:0]  mem_bist_addr,
  output logic [63:0] mem_bist_din64,
  output logic [47:0] mem_bist_din48,
  input  logic [63:0] dout_w0,
  input  logic [63:0] dout_w1,
  input  logic [63:0] dout_w2,
  input  logic [63:0] dout_t,
  input  logic [47:0] dout_p,
  output logic [4:0]  bist_fail,
  output logic        bist_active
);

  localparam int P = 4;                  // macro index of the tile buffer

  // COMMAND
  // The macro pins take these registers without logic in between, because the
  // macro clock is early. The tile buffer has 256 words, so it sits out the upper half.
  logic check;
  logic expect_ones;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      mem_bist_men <= '0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      check <= 1'b0;
      clear <= 1'b0;
    end else begin
      mem_bist_en <= bist_en;
      mem_bist_men <= {bist_men && !bist_addr[8], {4{bist_men}}};
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      check <= bist_check;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    mem_bist_addr <= bist_addr;
    mem_bist_din64 <= {64{bist_wdata}};
    mem_bist_din48 <= {48{bist_wdata}};
    expect_ones <= bist_expect;
  end

  assign bist_active = mem_bist_en;

  // READ ALIGNMENT
  // A read on the pins in one cycle is on the wrappers' dout two cycles later.
  logic [1:0][4:0] check_delayed;
  logic [1:0]      expect_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delayed[0] <= '0;
      check_delayed[1] <= '0;
    end else begin
      check_delayed[0] <= {check && !mem_bist_addr[8], {4{check}}};
      check_delayed[1] <= check_delayed[0];
    end
  end

  always_ff @(posedge clk) begin
    expect_delayed[0] <= expect_ones;
    expect_delayed[1] <= expect_delayed[0];
  end

  // COMPARE
  logic [4:0] differs;
  logic [4:0] mismatch;

  assign differs[0] = dout_w0 != {64{expect_delayed[1]}};
  assign differs[1] = dout_w1 != {64{expect_delayed[1]}};
  assign differs[2] = dout_w2 != {64{expect_delayed[1]}};
  assign differs[3] = dout_t != {64{expect_delayed[1]}};
  assign differs[P] = dout_p != {48{expect_delayed[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      bist_fail <= '0;
    end else begin
      mismatch <= check_delayed[1] & differs;
      bist_fail <= clear ? '0 : bist_fail | mismatch;
    end
  end

endmodule
