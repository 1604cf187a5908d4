// IEEE 1149.1 test access port with the BIST and scan-compare registers.
// All data registers share one 32-bit shift register, and TDI enters it at the
// top bit of the selected register. Start and clear requests leave as toggles
// for the core to synchronize, and the core's status is synchronized into TCK
// before it is captured. The test and core resets reach each other's side of
// the toggles only as notices, which are synchronized and held until acted on.
module eaves_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        clk_core,
  input  logic        core_reset_n,
  output logic        requests_blocked,
  output logic        mbist_start_toggle,
  output logic [1:0]  scan_copy_select,
  output logic        scan_compare_enable,
  output logic        scan_capture_ports,
  output logic        scan_clear_toggle,

  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic [17:0] mbist_fail,
  input  logic [3:0]  scan_mismatch
);

  // state codes
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // instructions
  localparam logic [3:0]  IR_CAPTURE                = 4'b0101;
  localparam logic [3:0]  INSTRUCTION_IDCODE        = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_SCAN_STATUS   = 4'b1010;
  localparam logic [3:0]  INSTRUCTION_SCAN_SELECT   = 4'b1011;
  localparam logic [31:0] IDCODE_VALUE              = 32'h1D4E5001;

  logic [3:0]  tap_state;
  logic [3:0]  tap_state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic [31:0] data_capture;
  logic        select_idcode;
  logic        select_mbist_control;
  logic        select_mbist_status;
  logic        select_scan_status;
  logic        select_scan_select;

  // state machine
  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   tap_state_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       tap_state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         tap_state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         tap_state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         tap_state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         tap_state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        tap_state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   tap_state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         tap_state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         tap_state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         tap_state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         tap_state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        tap_state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          tap_state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (tap_state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (tap_state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Codes that are not listed fall through to BYPASS.
  assign select_idcode        = (instruction == INSTRUCTION_IDCODE);
  assign select_mbist_control = (instruction == INSTRUCTION_MBIST_CONTROL);
  assign select_mbist_status  = (instruction == INSTRUCTION_MBIST_STATUS);
  assign select_scan_status   = (instruction == INSTRUCTION_SCAN_STATUS);
  assign select_scan_select   = (instruction == INSTRUCTION_SCAN_SELECT);

  // core status into TCK
  logic        mbist_active_sync;
  logic        mbist_done_sync;
  logic [17:0] mbist_fail_sync;
  logic [3:0]  scan_mismatch_sync;

  eaves_synchronizer u_mbist_active_sync (
    .clk      (jtag_tck),
    .reset_n  (jtag_trst_n),
    .data_in  (mbist_active),
    .data_out (mbist_active_sync)
  );

  eaves_synchronizer u_mbist_done_sync (
    .clk      (jtag_tck),
    .reset_n  (jtag_trst_n),
    .data_in  (mbist_done),
    .data_out (mbist_done_sync)
  );

  for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : g_mbist_fail_sync
    eaves_synchronizer u_sync (
      .clk      (jtag_tck),
      .reset_n  (jtag_trst_n),
      .data_in  (mbist_fail[bit_index]),
      .data_out (mbist_fail_sync[bit_index])
    );
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_scan_mismatch_sync
    eaves_synchronizer u_sync (
      .clk      (jtag_tck),
      .reset_n  (jtag_trst_n),
      .data_in  (scan_mismatch[copy]),
      .data_out (scan_mismatch_sync[copy])
    );
  end

  // data register capture
  always_comb begin
    data_capture = '0;
    if (select_idcode) begin
      data_capture = IDCODE_VALUE;
    end else if (select_mbist_control) begin
      data_capture[0] = mbist_active_sync;
    end else if (select_mbist_status) begin
      data_capture[18:0] = {mbist_fail_sync, mbist_done_sync};
    end else if (select_scan_status) begin
      data_capture[3:0] = scan_mismatch_sync;
    end else if (select_scan_select) begin
      data_capture[3:0] = {scan_capture_ports, scan_compare_enable, scan_copy_select};
    end
  end

  // data register shift, TDI entering at the selected length
  always_comb begin
    data_shift_next = {jtag_tdi, data_shift[31:1]};
    if (select_mbist_status) begin
      data_shift_next[18] = jtag_tdi;
    end else if (select_scan_status || select_scan_select) begin
      data_shift_next[3] = jtag_tdi;
    end else if (!select_idcode) begin
      data_shift_next[0] = jtag_tdi;
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (tap_state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (tap_state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  // scan select register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      scan_copy_select    <= 2'd0;
      scan_compare_enable <= 1'b0;
      scan_capture_ports  <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      scan_copy_select    <= 2'd0;
      scan_compare_enable <= 1'b0;
      scan_capture_ports  <= 1'b0;
    end else if (tap_state == UPDATE_DR && select_scan_select) begin
      scan_copy_select    <= data_shift[1:0];
      scan_compare_enable <= data_shift[2];
      scan_capture_ports  <= data_shift[3];
    end
  end

  // reset notices between TCK and the core
  logic tap_waiting;
  logic tap_clear;
  logic core_waiting;
  logic core_clear;
  logic toggles_free;

  eaves_reset_notice u_tap_notice (
    .source_clk     (jtag_tck),
    .source_reset_n (jtag_trst_n),
    .source_waiting (tap_waiting),
    .target_clk     (clk_core),
    .target_reset_n (core_reset_n),
    .target_clear   (tap_clear)
  );

  eaves_reset_notice u_core_notice (
    .source_clk     (clk_core),
    .source_reset_n (core_reset_n),
    .source_waiting (core_waiting),
    .target_clk     (jtag_tck),
    .target_reset_n (jtag_trst_n),
    .target_clear   (core_clear)
  );

  // The core takes no request from either toggle until each side has seen
  // the other's last reset.
  assign requests_blocked = tap_clear || core_waiting;
  assign toggles_free     = !tap_waiting && !core_clear;

  // toggles to the core
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_start_toggle <= 1'b0;
    end else if (core_clear) begin
      mbist_start_toggle <= 1'b0;
    end else if (tap_state == UPDATE_DR && select_mbist_control && data_shift[0] && toggles_free) begin
      mbist_start_toggle <= !mbist_start_toggle;
    end
  end

  // Test-Logic-Reset must leave the mismatch flags, so the move that a test
  // reset gives this toggle reaches the core while it is blocked.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      scan_clear_toggle <= 1'b0;
    end else if (core_clear) begin
      scan_clear_toggle <= 1'b0;
    end else if (tap_state == UPDATE_DR && select_scan_status && toggles_free) begin
      scan_clear_toggle <= !scan_clear_toggle;
    end
  end

  // test data out, launched on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
