// Tracking result sink with programmable ready and an in-order comparison.
`timescale 1ns/1ps

module trk_tb_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] trk_data,
  input  logic        trk_valid,
  output logic        trk_ready
);

  int ready_percent = 100;        // chance of trk_ready high in a cycle
  longint cycle = 0;              // clk edges since time zero

  logic [63:0] expected[$];
  bit ignore = 1'b0;              // take results without comparing them
  int received = 0;               // results taken since the last arm
  int errors = 0;
  longint taken_cycle[$];         // edge of every compared result

  logic        waiting = 1'b0;    // a result was offered and not taken
  logic [63:0] waiting_data;
  bit          reset_seen = 1'b0;

  // A mismatch is reported at once, since the first error may end the run.
  function automatic void complain(input string text);
    errors++;
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
  endfunction

  initial begin
    trk_ready = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // TAKE AND COMPARE
  always @(posedge clk) begin
    cycle++;

    // An offered result must stay, unchanged, until it is taken.
    if (waiting && !reset_seen && rst_n) begin
      if (trk_valid !== 1'b1) begin
        complain($sformatf("result %0d withdrawn before trk_ready", received));
      end else if (trk_data !== waiting_data) begin
        complain($sformatf("result %0d changed from %016h to %016h while waiting", received, waiting_data, trk_data));
      end
    end
    reset_seen = !rst_n;

    if (trk_valid === 1'b1 && trk_ready) begin
      if (!ignore) begin
        if (received >= expected.size()) begin
          complain($sformatf("unexpected result %0d: %016h", received, trk_data));
        end else if (trk_data !== expected[received]) begin
          complain($sformatf("result %0d: got %016h (dx %0d dy %0d confidence %0d), expected %016h (dx %0d dy %0d confidence %0d)",
                 received, trk_data, $signed(trk_data[63:44]), $signed(trk_data[43:24]), trk_data[23:0],
                 expected[received], $signed(expected[received][63:44]), $signed(expected[received][43:24]),
                 expected[received][23:0]));
        end
        taken_cycle.push_back(cycle);
      end
      received++;
    end
    waiting = trk_valid === 1'b1 && !trk_ready;
    waiting_data = trk_data;

    trk_ready <= $urandom_range(99) < ready_percent;
  end

  // CONTROL
  task automatic arm(input logic [63:0] results[$]);
    expected = results;
    received = 0;
    ignore = 1'b0;
    taken_cycle.delete();
  endtask

  task automatic disarm();
    expected.delete();
    received = 0;
    ignore = 1'b1;
  endtask

  function automatic bit complete();
    return received >= expected.size();
  endfunction

endmodule
