// AXI4-Stream source of pixel beats with optional gaps in valid.
`timescale 1ns/1ps

module trk_tb_pixel (
  input  logic        clk,
  output logic [47:0] pix_tdata,
  output logic        pix_tuser,
  output logic        pix_tvalid,
  input  logic        pix_tready
);

  logic [48:0] beats[$];          // {tuser, tdata} still to send
  int gap_percent = 0;            // chance of a cycle without valid
  int accepted = 0;               // beats taken
  int frames = 0;                 // beats with pix_tuser taken
  int frame_beat = 0;             // beats taken since the last pix_tuser
  int stall_run = 0;              // cycles the current beat has waited
  int longest_stall = 0;
  int refused = 0;                // cycles with valid high and ready low
  bit ready_check = 1'b1;         // pix_tready must hold within a frame
  int errors = 0;

  // A mismatch is reported at once, since the first error may end the run.
  function automatic void complain(input string text);
    errors++;
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
  endfunction

  initial begin
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tdata = '0;
  end

  // SEND
  // Values are read before the edge takes effect, as the design sees them.
  // Once a frame's first beat is in, pix_tready may be low for at most two
  // cycles before its third beat, while the port's skid buffer drains, and
  // every cycle from then to its last beat must find it high. In the cycle
  // after the last beat the port must be closed, because the four tile buffers
  // then hold the frame that no lane has read.
  bit last_taken = 1'b0;          // the beat taken at the edge before was a frame's 1024th
  int start_low = 0;              // cycles with pix_tready low since the frame's first beat

  always @(posedge clk) begin
    if (ready_check && frame_beat >= 1 && frame_beat < 1024 && pix_tready !== 1'b1) begin
      start_low++;
      if (frame_beat >= 3 || start_low > 2) begin
        complain($sformatf("pix_tready %b after beat %0d of frame %0d, %0d cycles low since its first beat", pix_tready,
                           frame_beat, frames, start_low));
      end
    end
    if (ready_check && last_taken && pix_tready !== 1'b0) begin
      complain($sformatf("pix_tready %b in the cycle after the last beat of frame %0d", pix_tready, frames));
    end
    last_taken = 1'b0;

    if (pix_tvalid && pix_tready === 1'b1) begin
      void'(beats.pop_front());
      accepted++;
      frame_beat = pix_tuser ? 1 : frame_beat + 1;
      last_taken = ready_check && frame_beat == 1024;
      if (pix_tuser) begin
        frames++;
        start_low = 0;
      end
      stall_run = 0;
    end else if (pix_tvalid) begin
      refused++;
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end

    // A beat on offer stays until it is taken.
    if (pix_tvalid && pix_tready !== 1'b1) begin
      pix_tvalid <= 1'b1;
    end else if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
      pix_tvalid <= 1'b1;
      {pix_tuser, pix_tdata} <= beats[0];
    end else begin
      pix_tvalid <= 1'b0;
      pix_tuser <= 1'b0;
    end
  end

  // CONTROL
  task automatic send(input logic [48:0] more[$]);
    foreach (more[i]) begin
      beats.push_back(more[i]);
    end
  endtask

  // Called away from a clock edge, for a reset of the design.
  task automatic flush();
    beats.delete();
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    frame_beat = 0;
    last_taken = 1'b0;
    start_low = 0;
    stall_run = 0;
  endtask

  function automatic bit idle();
    return beats.size() == 0 && !pix_tvalid;
  endfunction

endmodule
