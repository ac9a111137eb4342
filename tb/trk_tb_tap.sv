// TAP driver with a controller model that checks tdo_en and the boundary strobes.
`timescale 1ns/1ps

module trk_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en,
  input  logic bsr_tdi,
  input  logic bsr_capture,
  input  logic bsr_shift,
  input  logic bsr_update,
  input  logic bsr_extest
);
  import trk_pkg::*;
  import trk_tb_pkg::*;

  tap_state_t state = TAP_RESET;  // state in the current TCK cycle
  tap_state_t previous = TAP_RESET;
  logic [3:0] ir_shift = '0;
  logic [3:0] ir = IR_IDCODE;     // current instruction
  bit         checks_on = 1'b0;
  int         errors = 0;
  realtime    last_fall = 0.0;
  realtime    update_ir_time = 0.0;   // falling edge in the last Update-IR
  realtime    capture_dr_time = 0.0;  // rising edge that left the last Capture-DR

  // A mismatch is reported at once, since the first error may end the run.
  function automatic void complain(input string text);
    errors++;
    $display("BENCH FAIL: %s", text);
    $error("%s", text);
  endfunction

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // CONTROLLER MODEL
  function automatic tap_state_t next_state(tap_state_t from, bit select);
    case (from)
      TAP_RESET:      return select ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return select ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return select ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return select ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return select ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return select ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return select ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return select ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return select ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return select ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return select ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return select ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:            return select ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  function automatic bit boundary_selected();
    return ir == IR_SAMPLE || ir == IR_EXTEST;
  endfunction

  always @(negedge trst_n) begin
    state = TAP_RESET;
    previous = TAP_RESET;
    ir = IR_IDCODE;
  end

  always @(negedge tck) begin
    last_fall = $realtime;
    if (state == TAP_UPDATE_IR) begin
      update_ir_time = $realtime;
    end
  end

  // Outputs are judged at the rising edge that ends their state's cycle.
  always @(posedge tck) begin
    if (checks_on && trst_n) begin
      if (tdo_en !== (state == TAP_SHIFT_IR || state == TAP_SHIFT_DR)) begin
        complain($sformatf("tdo_en is %b in %s", tdo_en, state.name()));
      end
      if (bsr_capture !== (state == TAP_CAPTURE_DR && boundary_selected())
          || bsr_shift !== (state == TAP_SHIFT_DR && boundary_selected())
          || bsr_update !== (state == TAP_UPDATE_DR && boundary_selected())) begin
        complain($sformatf("boundary strobes capture %b shift %b update %b in %s with instruction %b",
               bsr_capture, bsr_shift, bsr_update, state.name(), ir));
      end
      // The instruction changes within Update-IR and Test-Logic-Reset.
      if (state != TAP_UPDATE_IR && !(state == TAP_RESET && previous != TAP_RESET) && bsr_extest !== (ir == IR_EXTEST)) begin
        complain($sformatf("bsr_extest is %b with instruction %b in %s", bsr_extest, ir, state.name()));
      end
      if (state == TAP_SHIFT_DR && boundary_selected() && bsr_tdi !== tdi) begin
        complain($sformatf("bsr_tdi %b does not follow tdi %b", bsr_tdi, tdi));
      end
    end

    if (!trst_n) begin
      previous = TAP_RESET;
      state = TAP_RESET;
      ir = IR_IDCODE;
    end else begin
      case (state)
        TAP_CAPTURE_IR: ir_shift = IR_CAPTURE;
        TAP_SHIFT_IR:   ir_shift = {tdi, ir_shift[3:1]};
        TAP_UPDATE_IR:  ir = ir_shift;
        TAP_RESET:      ir = IR_IDCODE;
        TAP_CAPTURE_DR: capture_dr_time = $realtime;
        default: ;
      endcase
      previous = state;
      state = next_state(state, tms);
    end
  end

  // tdo and tdo_en come from falling-edge registers.
  always @(tdo or tdo_en) begin
    if (checks_on && trst_n === 1'b1 && $realtime != last_fall) begin
      complain($sformatf("tdo %b or tdo_en %b changed away from a falling edge of tck", tdo, tdo_en));
    end
  end

  // DRIVER
  // tms and tdi change on the falling edge, and tdo is read on the rising
  // edge. Each step ends 1 ns after that edge, once the model has moved on.
  realtime stepped_at = -1.0;

  task automatic step(input bit select, input bit data, output bit out);
    if ($realtime != stepped_at) begin
      @(posedge tck);
      #1;
    end
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    out = tdo;
    #1;
    stepped_at = $realtime;
  endtask

  task automatic move(input bit select);
    bit out;
    step(select, 1'b1, out);
  endtask

  task automatic tms_reset();
    repeat (5) move(1'b1);
  endtask

  // Shortest walk to a state, by breadth-first search over the controller.
  task automatic walk_to(input tap_state_t target);
    tap_state_t from[16];
    bit         via[16];
    bit         found[16];
    tap_state_t queue[$];
    tap_state_t path_state;
    bit         path[$];
    tap_state_t here;
    if ($realtime != stepped_at) begin
      @(posedge tck);
      #1;
      stepped_at = $realtime;
    end
    here = state;
    if (here == target) begin
      return;
    end
    found = '{default: 1'b0};
    found[here] = 1'b1;
    queue.push_back(here);
    while (queue.size() > 0) begin
      tap_state_t current = queue.pop_front();
      for (int select = 0; select < 2; select++) begin
        tap_state_t next = next_state(current, bit'(select));
        if (!found[next]) begin
          found[next] = 1'b1;
          from[next] = current;
          via[next] = bit'(select);
          queue.push_back(next);
        end
      end
    end
    path_state = target;
    while (path_state != here) begin
      path.push_front(via[path_state]);
      path_state = from[path_state];
    end
    foreach (path[i]) begin
      move(path[i]);
    end
  endtask

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    walk_to(TAP_SHIFT_IR);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Loads an instruction, with the Capture-IR value checked on the way.
  task automatic load(input logic [3:0] code);
    logic [3:0] captured;
    ir_scan(code, captured);
    if (captured !== IR_CAPTURE) begin
      complain($sformatf("Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // A scan through Shift-IR or Shift-DR that leaves the shift state after
  // pause_after bits, waits in Pause and goes on through Exit2. It ends in
  // Run-Test/Idle.
  task automatic paused_scan(input tap_state_t shift_state, input int length, input int pause_after,
                             input logic [63:0] data, output logic [63:0] captured);
    bit out;
    captured = '0;
    walk_to(shift_state);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data[i], out);
      captured[i] = out;
      if (i == pause_after - 1 && i != length - 1) begin
        repeat (3) move(1'b0);
        move(1'b1);
        move(1'b0);
        if (state != shift_state) begin
          complain($sformatf("TAP model in %s after a pause", state.name()));
        end
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Up to 64 bits, least significant first, ending in Run-Test/Idle.
  task automatic dr_scan(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit out;
    captured = '0;
    walk_to(TAP_SHIFT_DR);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

endmodule
