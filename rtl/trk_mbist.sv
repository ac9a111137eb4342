// March C- sequencer that drives the memory BIST ports of all four lanes at once.
module trk_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,                // TAP level, tck domain
  input  logic            port_idle,
  input  logic [3:0]      lane_idle,
  output logic            request,            // pending or running, stops the pixel port
  output logic            done,
  output logic [3:0]      bist_en,
  output logic [3:0]      bist_men,
  output logic [3:0]      bist_wen,
  output logic [3:0]      bist_ren,
  output logic [3:0][8:0] bist_addr,
  output logic [3:0]      bist_wdata,
  output logic [3:0]      bist_check,
  output logic [3:0]      bist_expect,
  output logic [3:0]      bist_clear
);

  localparam int IDLE_CYCLES = 8;        // lanes and port idle this long before the March starts
  localparam int DRAIN_CYCLES = 32;      // covers the lanes' read compare after the last read

  typedef enum logic [2:0] {
    STANDBY,
    WAIT_IDLE,
    ENABLE_LOW,
    ENABLE_HIGH,
    MARCH,
    DISABLE_HIGH,
    DISABLE_LOW,
    DRAIN
  } state_t;

  state_t     state;
  logic       run_sync;
  logic       run_previous;
  logic       start;
  logic [5:0] count;
  logic [2:0] element;
  logic       second_operation;
  logic [8:0] address;
  logic       element_two_operations;
  logic       element_down;
  logic       operation_read;
  logic       operation_value;
  logic       element_last_address;
  logic       all_idle;

  // START
  // The synchronizer and the edge detector start at one. A request that is
  // already high when the core reset ends is therefore not taken, because a
  // core reset aborts BIST.
  trk_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run_sync;
    end
  end

  assign start = run_sync && !run_previous && state == STANDBY;

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_two_operations = element != 3'd0 && element != 3'd5;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign operation_read = element != 3'd0 && !second_operation;
  assign operation_value = element == 3'd2 || element == 3'd4 ? !second_operation : second_operation;
  assign element_last_address = element_down ? address == 9'd0 : address == 9'd511;

  // SEQUENCE
  assign all_idle = port_idle && lane_idle == 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STANDBY;
      request <= 1'b0;
      done <= 1'b0;
      count <= 6'd0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 9'd0;
    end else begin
      unique case (state)
        STANDBY: begin
          count <= 6'd0;
          if (start) begin
            state <= WAIT_IDLE;
            request <= 1'b1;
            done <= 1'b0;
          end
        end
        WAIT_IDLE: begin
          count <= all_idle ? count + 6'd1 : 6'd0;
          if (count == 6'(IDLE_CYCLES - 1) && all_idle) begin
            state <= ENABLE_LOW;
          end
        end
        ENABLE_LOW: begin
          state <= ENABLE_HIGH;
          element <= 3'd0;
          second_operation <= 1'b0;
          address <= 9'd0;
        end
        ENABLE_HIGH: begin
          state <= MARCH;
        end
        MARCH: begin
          if (element_two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (element_last_address) begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
              if (element == 3'd5) begin
                state <= DISABLE_HIGH;
              end
            end else begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end
          end
        end
        DISABLE_HIGH: begin
          state <= DISABLE_LOW;
        end
        DISABLE_LOW: begin
          state <= DRAIN;
          count <= 6'd0;
        end
        DRAIN: begin
          count <= count + 6'd1;
          if (count == 6'(DRAIN_CYCLES - 1)) begin
            state <= STANDBY;
            request <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= STANDBY;
        end
      endcase
    end
  end

  // LANE COMMAND REGISTERS
  // One copy for each lane, placed at its pins. A_MEN and A_BIST_MEN stay low for
  // a cycle on both sides of every change of A_BIST_EN, as the macro asks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 4'd0;
      bist_men <= 4'd0;
      bist_wen <= 4'd0;
      bist_ren <= 4'd0;
      bist_check <= 4'd0;
      bist_clear <= 4'd0;
    end else begin
      bist_en <= {4{state == ENABLE_HIGH || state == MARCH || state == DISABLE_HIGH}};
      bist_men <= {4{state == MARCH}};
      bist_wen <= {4{state == MARCH && !operation_read}};
      bist_ren <= {4{state == MARCH && operation_read}};
      bist_check <= {4{state == MARCH && operation_read}};
      bist_clear <= {4{state == ENABLE_LOW}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      bist_addr[lane] <= address;
      bist_wdata[lane] <= operation_value;
      bist_expect[lane] <= operation_value;
    end
  end

endmodule
