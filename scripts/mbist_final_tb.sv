// Memory BIST of the final netlists through the test port, as a tester runs
// it: IDCODE, the instruction capture and BYPASS first, then March C- runs,
// each started through MBIST_CONTROL, polled until it ends and read out
// through MBIST_STATUS. The SRAMs are the bench's model, which plants a
// stuck cell at the start of a chosen run.
`timescale 1ns / 1ps

module eaves_mbist_final_tb;

  // functional clocks
  logic clk_core = 1'b0;
  logic ahb_hclk = 1'b0;
  logic jtag_tck = 1'b0;

  always #5 clk_core = !clk_core;
  always #10 ahb_hclk = !ahb_hclk;
  always #25 jtag_tck = !jtag_tck;

  logic        rst_core_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic [3:0]  scan_out;
  logic        pixel_ready;
  logic        height_valid;
  logic        height_last;
  logic [31:0] height_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  eaves_dhr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pixel_phase   (1'b0),
    .pixel_valid   (1'b0),
    .pixel_first   (1'b0),
    .pixel_data    (12'd0),
    .pixel_ready   (pixel_ready),
    .height_valid  (height_valid),
    .height_last   (height_last),
    .height_data   (height_data),
    .height_ready  (1'b1),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // annotate, written by scripts/mbist_final.py
  `include "mbist_final.svh"

  localparam logic [3:0] IDCODE        = 4'b0001;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] BYPASS        = 4'b1111;

  int tck_cycles = 0;
  always @(posedge jtag_tck) tck_cycles++;

  // TAP: TMS and TDI change after the falling edge, TDO is taken at the
  // rising edge
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge jtag_tck);
    #1;
    jtag_tms = mode;
    jtag_tdi = data_in;
    @(posedge jtag_tck);
    data_out = jtag_tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle; returns what the register captured
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic data_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], data_out);
      captured[index] = data_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    logic data_out;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], data_out);
      captured[index] = data_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  int          runs = 1;
  int          poll_limit = 400;
  logic [3:0]  ir_captured;
  logic [31:0] word;
  int          started;
  int          polls;
  realtime     start_time;

  initial begin
    annotate();
    if (!$value$plusargs("runs=%d", runs)) runs = 1;

    // resets at their minimum lengths, TRST released with TCK low
    #200;
    rst_core_n = 1'b1;
    ahb_hresetn = 1'b1;
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b1;

    // Test-Logic-Reset selects IDCODE: Run-Test/Idle, then a DR scan
    idle(1);
    started = tck_cycles;
    tap_data(32, 32'h0, word);
    $display("MBIST IDCODE %08h %0d", word, tck_cycles - started);

    started = tck_cycles;
    tap_instruction(BYPASS, ir_captured);
    tap_data(8, 32'hB2, word);
    $display("MBIST IR %b", ir_captured);
    $display("MBIST BYPASS %02h %02h %0d", 8'hB2, word[7:0], tck_cycles - started);

    // The bench's SRAMs count a run only after 1,000 idle cycles
    repeat (1100) @(posedge clk_core);

    for (int run = 0; run < runs; run++) begin
      tap_instruction(MBIST_STATUS, ir_captured);
      tap_data(19, 32'h0, word);
      $display("MBIST RUN %0d before %05h", run, word[18:0]);

      // start: MBIST_CONTROL updated with 1, which captured the idle state
      tap_instruction(MBIST_CONTROL, ir_captured);
      tap_data(1, 32'h1, word);
      started = tck_cycles;
      start_time = $realtime;
      $display("MBIST RUN %0d start captured %b", run, word[0]);

      // the request reaches the core and its status comes back through
      // synchronizers, so the first poll waits in Run-Test/Idle
      idle(8);
      tap_data(1, 32'h0, word);
      $display("MBIST RUN %0d active %b", run, word[0]);
      idle(2000);
      polls = 0;
      do begin
        tap_data(1, 32'h0, word);
        polls++;
      end while (word[0] && polls < poll_limit);
      $display("MBIST RUN %0d ended %0d %0d %0d", run, !word[0], tck_cycles - started, polls);

      tap_instruction(MBIST_STATUS, ir_captured);
      tap_data(19, 32'h0, word);
      $display("MBIST RUN %0d status %05h", run, word[18:0]);
      repeat (1100) @(posedge clk_core);
    end

    $display("MBIST DONE");
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("MBIST FAIL watchdog");
    $finish;
  end

endmodule
