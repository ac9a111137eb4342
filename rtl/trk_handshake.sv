// Toggle handshake that keeps copying a multi-bit value into another clock domain.
module trk_handshake #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int SETTLE_CYCLES = 8        // source cycles without a send after source reset
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_clear,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_loaded
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                   request;
  logic                   request_sync;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic [WIDTH-1:0]       held;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   send;
  logic                   capture;
  logic [1:0]             captures;

  // SOURCE
  // After a source reset the acknowledge synchronizer starts from zero, and a
  // toggle sent before the reset may still be on its way. The source sends nothing
  // for SETTLE_CYCLES, which must cover a round trip, so that it never changes the
  // held word while the destination may be capturing it.
  trk_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign send = settle_count == '0 && acknowledge_sync == request;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      if (send) begin
        request <= !request;
      end
    end
  end

  // The held word has no reset, so a source reset cannot change it under a capture.
  always_ff @(posedge source_clk) begin
    if (send) begin
      held <= source_data;
    end
  end

  // DESTINATION
  trk_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync != acknowledge;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_data <= RESET_VALUE;
      captures <= 2'd0;
    end else begin
      if (capture) begin
        acknowledge <= request_sync;
      end
      if (destination_clear) begin
        destination_data <= RESET_VALUE;
      end else if (capture) begin
        destination_data <= held;
      end
      if (capture && captures != 2'd3) begin
        captures <= captures + 2'd1;
      end
    end
  end

  // The first capture after a destination reset may carry a word that the source
  // took before the reset ended, and so may the second, which a source reset can
  // cause by clearing the request. The third sees a rising request, which only a
  // send makes, and the source sent it after the second was acknowledged.
  assign destination_loaded = captures == 2'd3;

endmodule
