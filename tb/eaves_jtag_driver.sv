// IEEE 1149.1 test port driver with its own copy of the TAP state
`timescale 1ns / 1ps

module eaves_jtag_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  int         errors = 0;
  logic       aborted = 1'b0;
  logic       tdo_checking = 1'b0;
  logic       scramble_active = 1'b0;
  realtime    last_fall_time = -1.0;
  realtime    last_reset_time = -1.0;
  realtime    update_dr_time = -1.0;
  logic       in_shift_dr = 1'b0;
  logic       in_update_dr = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // State tracking
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      last_reset_time = $realtime;
    end else begin
      state = next_state(state, tms);
    end
    in_shift_dr = state == SHIFT_DR;
    in_update_dr = state == UPDATE_DR;
  end

  always @(negedge tck) begin
    last_fall_time = $realtime;
    if (state == UPDATE_DR)
      update_dr_time = $realtime;
    if (scramble_active) begin
      tms = 1'($urandom);
      tdi = 1'($urandom);
    end
  end

  // TDO may move only with the falling edge of TCK or with jtag_trst_n
  always @(tdo) begin
    if (tdo_checking && trst_n && $realtime != last_fall_time && $realtime != last_reset_time) begin
      errors++;
      $display("ERROR %0.1f ns jtag: TDO changed away from a falling edge of TCK (last at %0.1f ns)",
               $realtime, last_fall_time);
    end
  end

  task automatic scramble(input int cycles);
    scramble_active = 1'b1;
    repeat (cycles) @(posedge tck);
    scramble_active = 1'b0;
    tms = 1'b1;
  endtask

  // One TCK cycle: drive after the falling edge, sample TDO at the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    sampled = 1'b0;
    if (aborted)
      return;
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (!trst_n)
      aborted = 1'b1;
  endtask

  // Sets TMS for the first rising edge after jtag_trst_n is released
  function automatic void prime(logic mode);
    tms = mode;
  endfunction

  task automatic go_to_idle();
    logic sampled;
    #1;
    if (state == RUN_TEST_IDLE)
      return;
    if (state != TEST_LOGIC_RESET)
      repeat (5) step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic reset_by_tms();
    logic sampled;
    #1;
    repeat (5) step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  // Shifts the instruction register, LSB first, and returns what it captured.
  // A length above 4 pushes the captured bits through to check the length.
  task automatic shift_ir(input logic [15:0] code, output logic [15:0] captured, input int length = 4);
    logic sampled;
    aborted = 1'b0;
    captured = '0;
    go_to_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length && !aborted; i++) begin
      step(i == length - 1, code[i], sampled);
      captured[i] = sampled;
    end
    if (!aborted)
      step(1'b1, 1'b0, sampled);
    if (!aborted)
      step(1'b0, 1'b0, sampled);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic sampled;
    aborted = 1'b0;
    data_out = '0;
    go_to_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length && !aborted; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    if (!aborted)
      step(1'b1, 1'b0, sampled);
    if (!aborted)
      step(1'b0, 1'b0, sampled);
  endtask

endmodule
