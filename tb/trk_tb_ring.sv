// Register ring driver and forwarding monitor for one node.
`timescale 1ns/1ps

module trk_tb_ring
  import trk_pkg::RING_NODE;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam logic [3:0] NODE = RING_NODE;
  localparam int DEPTH = 1024;    // edges of history kept

  longint edges = 0;
  logic [8:0] sent[DEPTH];        // {valid, data} at the input, at each edge
  logic [8:0] seen[DEPTH];        // {valid, data} at the output, at each edge
  bit         held[DEPTH];        // node in reset at that edge
  int         position[DEPTH];    // byte of its packet, -1 for no byte
  longint     header_edge[DEPTH]; // edge of its packet's header

  logic [8:0] drive[$];
  bit         busy = 1'b0;
  int         errors = 0;
  int         sync_edges = 2;     // edges the node stays in reset after the pin, 0 in test mode
  int         reset_hold = 0;
  bit         reset_seen = 1'b0;
  int         packet_position = -1;
  longint     packet_header = 0;
  event       stepped;

  // A mismatch is reported at once, since the first error may end the run.
  function automatic void complain(input string text);
    errors++;
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(negedge ring_rst_n) begin
    reset_seen = 1'b1;
  end

  // SAMPLE AND DRIVE
  always @(posedge ring_clk) begin
    int index;
    edges++;
    index = int'(edges % DEPTH);
    sent[index] = {ring_in_valid, ring_in_data};
    seen[index] = {ring_out_valid, ring_out_data};

    // The node leaves reset two edges after the pin, through its synchronizer,
    // or with the pin in test mode.
    if (!ring_rst_n || reset_seen) begin
      reset_hold = sync_edges;
      held[index] = 1'b1;
    end else if (reset_hold > 0) begin
      reset_hold--;
      held[index] = 1'b1;
    end else begin
      held[index] = 1'b0;
    end
    reset_seen = 1'b0;

    // Packets are four valid bytes in a row, and a gap or reset ends one early.
    if (ring_in_valid && !held[index]) begin
      packet_position = (packet_position + 1) % 4;
      if (packet_position == 0) begin
        packet_header = edges;
      end
      position[index] = packet_position;
      header_edge[index] = packet_header;
    end else begin
      packet_position = -1;
      position[index] = -1;
    end

    if (edges > 8) begin
      check(edges - 4);
    end

    if (drive.size() > 0) begin
      {ring_in_valid, ring_in_data} <= drive.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
    ->stepped;
  end

  function automatic logic [8:0] sent_at(longint edge_number);
    return sent[int'(edge_number % DEPTH)];
  endfunction

  function automatic logic [8:0] seen_at(longint edge_number);
    return seen[int'(edge_number % DEPTH)];
  endfunction

  // FORWARDING CHECK
  // The output at edge n carries the input of edge n - 2. A header to this
  // node that is followed by another byte leaves with the served bit before
  // the node can know whether its packet will be complete. Read data replaces
  // the data bytes of complete packets only.
  function automatic void check(longint output_edge);
    longint input_edge = output_edge - 2;
    int in_index = int'(input_edge % DEPTH);
    logic [8:0] in_byte = sent[in_index];
    logic [8:0] out_byte = seen_at(output_edge);
    bit dropped = held[in_index] || held[int'((input_edge + 1) % DEPTH)] || held[int'(output_edge % DEPTH)];
    logic [7:0] header;
    bit ours;
    bit followed;
    bit complete;
    bit is_read;

    if (dropped || position[in_index] < 0) begin
      if (out_byte[8] !== 1'b0) begin
        complain($sformatf("ring output valid at edge %0d without a forwarded byte", output_edge));
      end
      return;
    end
    if (out_byte[8] !== 1'b1) begin
      complain($sformatf("ring byte of edge %0d not forwarded two cycles later", input_edge));
      return;
    end

    header = sent_at(header_edge[in_index])[7:0];
    ours = header[7:4] == NODE && !header[2];
    followed = position[int'((header_edge[in_index] + 1) % DEPTH)] == 1
               && header_edge[int'((header_edge[in_index] + 1) % DEPTH)] == header_edge[in_index];
    complete = position[int'((header_edge[in_index] + 3) % DEPTH)] == 3
               && header_edge[int'((header_edge[in_index] + 3) % DEPTH)] == header_edge[in_index];
    is_read = !header[3];

    case (position[in_index])
      0: begin
        if (ours && followed && out_byte[7:0] !== (in_byte[7:0] | 8'h04)) begin
          complain($sformatf("header of edge %0d with a %0s left as %02h, expected %02h", input_edge,
                             complete ? "complete packet" : "fragment", out_byte[7:0], in_byte[7:0] | 8'h04));
        end else if (ours && !followed && out_byte[7:0] !== in_byte[7:0]) begin
          complain($sformatf("lone header of edge %0d changed from %02h to %02h", input_edge, in_byte[7:0], out_byte[7:0]));
        end else if (!ours && out_byte[7:0] !== in_byte[7:0]) begin
          complain($sformatf("header of edge %0d for another node changed from %02h to %02h", input_edge, in_byte[7:0], out_byte[7:0]));
        end
      end
      1: begin
        if (out_byte[7:0] !== in_byte[7:0]) begin
          complain($sformatf("address byte of edge %0d changed from %02h to %02h", input_edge, in_byte[7:0], out_byte[7:0]));
        end
      end
      default: begin
        // Read data of this node is checked by the caller, which knows the register.
        if (!(ours && is_read && complete) && out_byte[7:0] !== in_byte[7:0]) begin
          complain($sformatf("data byte of edge %0d changed from %02h to %02h", input_edge, in_byte[7:0], out_byte[7:0]));
        end
      end
    endcase
  endfunction

  // EXCHANGE
  // Sends a run of {valid, data} bytes, one a cycle, and returns what the node
  // forwarded for each of them.
  task automatic exchange(input logic [8:0] bytes[$], output logic [8:0] forwarded[$]);
    longint first;
    if (busy) begin
      complain("two ring exchanges at once");
    end
    busy = 1'b1;
    drive = bytes;
    @(stepped);
    first = edges + 1;
    while (edges < first + bytes.size() + 1) begin
      @(stepped);
    end
    forwarded.delete();
    foreach (bytes[i]) begin
      forwarded.push_back(seen_at(first + i + 2));
    end
    busy = 1'b0;
  endtask

  task automatic transfer(input logic [3:0] node, input bit write, input bit served, input logic [7:0] address,
                          input logic [15:0] data, output logic [31:0] forwarded, output bit all_valid);
    logic [8:0] bytes[$];
    logic [8:0] back[$];
    bytes = '{{1'b1, node, write, served, 2'b00}, {1'b1, address}, {1'b1, data[15:8]}, {1'b1, data[7:0]}};
    exchange(bytes, back);
    all_valid = back[0][8] && back[1][8] && back[2][8] && back[3][8];
    forwarded = {back[0][7:0], back[1][7:0], back[2][7:0], back[3][7:0]};
  endtask

  // REGISTER ACCESS
  task automatic read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] forwarded;
    bit all_valid;
    transfer(NODE, 1'b0, 1'b0, address, 16'h0000, forwarded, all_valid);
    data = forwarded[15:0];
    if (!all_valid || forwarded[31:16] !== {NODE, 4'b0100, address}) begin
      complain($sformatf("read of register %02h came back as %08h", address, forwarded));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] forwarded;
    bit all_valid;
    transfer(NODE, 1'b1, 1'b0, address, data, forwarded, all_valid);
    if (!all_valid || forwarded !== {NODE, 4'b1100, address, data}) begin
      complain($sformatf("write of %04h to register %02h came back as %08h", data, address, forwarded));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask);
    logic [15:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      complain($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, data, value, mask));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(stepped);
  endtask

endmodule
