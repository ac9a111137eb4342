// Register ring node: forwards every byte two cycles later and serves packets for node 3.
module trk_ring_node
  import trk_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        track_enable,
  output logic        template_freeze,
  output logic [2:0]  gain_k,
  input  logic [3:0]  lane_idle,
  input  logic [3:0]  template_valid,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic        settings_loaded,
  input  logic [15:0] frame_count,
  input  logic [15:0] frame_errors
);

  logic [7:0]  in_data;
  logic        in_valid;
  logic [1:0]  in_position;             // byte number of in_data within its packet
  logic        serving;
  logic        writing;
  logic [7:0]  address;
  logic [7:0]  write_high;
  logic [7:0]  read_low;
  logic [15:0] control;
  logic [15:0] scratch;
  logic [15:0] status;
  logic [15:0] read_value;
  logic        header_ours;
  logic        complete_next;
  logic [7:0]  out_data_next;

  // INPUT STAGE
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 8'h00;
      in_valid <= 1'b0;
      in_position <= 2'd0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
      in_position <= in_valid ? in_position + 2'd1 : 2'd0;
    end
  end

  // PACKET DECODE
  // A header leaves before its packet is complete, so it is marked served as soon
  // as the byte after it is valid. The data bytes and the write wait for the last
  // byte, so only the header of a fragment cut after byte 1 or 2 differs from its input.
  assign header_ours = in_data[7:4] == RING_NODE && !in_data[2];
  assign complete_next = ring_in_valid;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      writing <= 1'b0;
    end else if (!in_valid || in_position == 2'd3) begin
      serving <= 1'b0;
    end else if (in_position == 2'd0) begin
      serving <= header_ours && complete_next;
      writing <= in_data[3];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && in_position == 2'd1) begin
      address <= in_data;
    end
    if (in_valid && in_position == 2'd2) begin
      write_high <= in_data;
      read_low <= read_value[7:0];
    end
  end

  // REGISTERS
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_k <= CONTROL_RESET[6:4];
      template_freeze <= CONTROL_RESET[1];
      track_enable <= CONTROL_RESET[0];
      scratch <= 16'h0000;
    end else if (serving && writing && in_valid && in_position == 2'd3) begin
      if (address == REG_CONTROL) begin
        gain_k <= in_data[6:4];
        template_freeze <= in_data[1];
        track_enable <= in_data[0];
      end
      if (address == REG_SCRATCH) begin
        scratch <= {write_high, in_data};
      end
    end
  end

  assign control = {9'd0, gain_k, 2'd0, template_freeze, track_enable};

  assign status = {5'd0, settings_loaded, |bist_fail, bist_done, template_valid, lane_idle};

  always_comb begin
    unique case (address)
      REG_ID:           read_value = BLOCK_ID;
      REG_CONTROL:      read_value = control;
      REG_SCRATCH:      read_value = scratch;
      REG_STATUS:       read_value = status;
      REG_FRAME_COUNT:  read_value = frame_count;
      REG_FRAME_ERRORS: read_value = frame_errors;
      REG_BIST_FAIL_LO: read_value = bist_fail[15:0];
      REG_BIST_FAIL_HI: read_value = {11'd0, bist_done, bist_fail[19:16]};
      default:          read_value = 16'h0000;
    endcase
  end

  // OUTPUT STAGE
  always_comb begin
    out_data_next = in_data;
    if (in_valid && in_position == 2'd0 && header_ours && complete_next) begin
      out_data_next[2] = 1'b1;
    end
    if (serving && !writing && in_position == 2'd2 && complete_next) begin
      out_data_next = read_value[15:8];
    end
    if (serving && !writing && in_position == 2'd3) begin
      out_data_next = read_low;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= 8'h00;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= out_data_next;
      ring_out_valid <= in_valid;
    end
  end

endmodule
