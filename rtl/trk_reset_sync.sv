// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module trk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In scan the pin drives the reset directly, so no shift pattern can reset logic.
  // A kit mux keeps synthesis from adding a consensus term that lets the raw
  // pin past the synchronizer in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
