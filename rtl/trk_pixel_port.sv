// Pixel stream port: frames the stream and writes each beat into its lane's tile buffer.
module trk_pixel_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [47:0]      pix_tdata,
  input  logic             pix_tuser,
  input  logic             pix_tvalid,
  output logic             pix_tready,
  input  logic             settings_loaded,
  input  logic             track_enable,
  input  logic             bist_request,
  input  logic [3:0]       lane_tile_free,
  input  logic             result_error,       // dropped lane result, counted here
  output logic             idle,
  output logic [15:0]      frame_errors,
  output logic [3:0]       lane_pix_valid,
  output logic [3:0][7:0]  lane_pix_addr,
  output logic [3:0][47:0] lane_pix_data,
  output logic [3:0]       lane_pix_commit,
  output logic [3:0][7:0]  lane_pix_frame
);

  localparam int BEAT_BITS = 49;          // pix_tuser and pix_tdata

  // PORT REGISTER
  // The input delay leaves about a third of the period, so the data pins reach
  // these flip-flops with no logic in front and are taken every cycle. Only the
  // valid bit passes one gate. Every beat taken here is framed in the next
  // cycle, under the decisions made when it was taken, so the port never holds
  // a beat back.
  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_valid;
  logic                 port_user;

  always_ff @(posedge clk) begin
    port_beat <= {pix_tuser, pix_tdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pix_tvalid && pix_tready;
    end
  end

  assign port_user = port_beat[BEAT_BITS-1];

  // FRAMING
  // A beat with pix_tuser starts a frame: pix_tready was high for it, so the
  // start was allowed when it was taken, or a frame was in progress, which it
  // cuts. A BIST request discards the frame in progress only once pix_tready is
  // low and no taken beat is still in the port register, so a frame whose last
  // beat was taken is committed.
  logic       in_frame;
  logic       dropping;                  // the beats outside a frame have been counted
  logic [9:0] beat_count;
  logic [7:0] frame_number;
  logic       commit_pending;
  logic [3:0] tile_free_seen;
  logic [3:0] awaiting;                  // committed, tile buffer not yet seen busy
  logic       start_allowed;
  logic       start;
  logic       write;
  logic       last_beat;
  logic       discard;
  logic       drop;
  logic       port_error;
  logic       in_frame_next;
  logic [9:0] beat_count_next;

  assign start_allowed = settings_loaded && track_enable && !bist_request && &tile_free_seen
                         && awaiting == 4'd0 && !commit_pending;

  always_comb begin
    start = 1'b0;
    write = 1'b0;
    discard = 1'b0;
    drop = 1'b0;
    port_error = 1'b0;
    if (port_valid) begin
      if (port_user) begin
        start = 1'b1;
        write = 1'b1;
        port_error = in_frame;
      end else if (in_frame) begin
        write = 1'b1;
      end else begin
        drop = 1'b1;
        port_error = !dropping;
      end
    end else if (in_frame && bist_request && !pix_tready) begin
      discard = 1'b1;
      port_error = 1'b1;
    end
  end

  assign last_beat = write && !start && beat_count == 10'd1023;
  assign in_frame_next = start || (in_frame && !discard && !last_beat);
  assign beat_count_next = start ? 10'd1 : write ? beat_count + 10'd1 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      beat_count <= 10'd0;
      commit_pending <= 1'b0;
      frame_number <= 8'd0;
      tile_free_seen <= 4'd0;
      awaiting <= 4'd0;
    end else begin
      in_frame <= in_frame_next;
      if (start || last_beat) begin
        dropping <= 1'b0;
      end else if (discard || drop) begin
        dropping <= 1'b1;
      end
      beat_count <= beat_count_next;
      commit_pending <= last_beat;
      if (commit_pending) begin
        frame_number <= frame_number + 8'd1;
      end
      tile_free_seen <= lane_tile_free;
      if (last_beat) begin
        awaiting <= 4'hF;
      end else begin
        awaiting <= awaiting & tile_free_seen;
      end
    end
  end

  // READY
  // The beat on the pins in this cycle is the frame's 1024th when the framing,
  // with the beat of the port register counted, has taken 1023, and it closes
  // the port at the edge that takes it. A first beat taken at that edge keeps
  // it open for its frame, whatever the start conditions have become. Between
  // frames the port opens only while a start is allowed, and never in the cycle
  // in which the framing takes a frame's last beat, since the commit has not yet
  // reached the conditions.
  logic last_slot;
  logic taken_last;
  logic taken_first;

  assign last_slot = in_frame_next && beat_count_next == 10'd1023;
  assign taken_last = pix_tvalid && pix_tready && !pix_tuser && last_slot;
  assign taken_first = pix_tvalid && pix_tready && pix_tuser;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= settings_loaded && !bist_request && !taken_last
                    && (in_frame_next || taken_first || (start_allowed && !last_beat));
    end
  end

  // FRAME ERRORS
  logic [16:0] error_sum;

  assign error_sum = {1'b0, frame_errors} + 17'(port_error) + 17'(result_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= 16'd0;
    end else begin
      frame_errors <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // CENTRE STAGE
  // Beat n of a frame is row n[9:4], column group n[3:0].
  logic        centre_valid;
  logic [1:0]  centre_lane;
  logic [7:0]  centre_addr;
  logic [47:0] centre_data;
  logic        centre_commit;
  logic [7:0]  centre_frame;
  logic [9:0]  beat_index;

  assign beat_index = start ? 10'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_commit <= 1'b0;
    end else begin
      centre_valid <= write;
      centre_commit <= commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    centre_lane <= {beat_index[9], beat_index[3]};
    centre_addr <= {beat_index[8:4], beat_index[2:0]};
    centre_data <= port_beat[47:0];
    centre_frame <= frame_number;
  end

  // LANE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pix_valid <= 4'd0;
      lane_pix_commit <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_pix_valid[lane] <= centre_valid && centre_lane == 2'(lane);
        lane_pix_commit[lane] <= centre_commit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pix_addr[lane] <= centre_addr;
      lane_pix_data[lane] <= centre_data;
      lane_pix_frame[lane] <= centre_frame;
    end
  end

  assign idle = !port_valid && !in_frame && !commit_pending && !centre_valid && !centre_commit
                && lane_pix_valid == 4'd0 && lane_pix_commit == 4'd0 && awaiting == 4'd0;

endmodule
