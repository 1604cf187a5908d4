// Scan at the top in Icarus: the top's chains and the chains of each listed
// copy through the comparator are flushed, then patterns are captured and
// unloaded with comparison on, and the mismatch flags are read through the
// TAP. The port runs capture one pattern with comparison off, with or
// without SCAN_SELECT[3], and unload each copy in turn.
`timescale 1ns / 1ps

module eaves_scan_flush_top_tb;

  // In shift mode clk_core and ahb_hclk come from one 25 MHz source, which
  // the bench stops while it works the TAP.
  logic shift_clock = 1'b0;
  logic clock_on = 1'b1;
  logic jtag_tck = 1'b0;

  always #20 shift_clock = !shift_clock;
  always #25 jtag_tck = !jtag_tck;

  wire clk_core = shift_clock & clock_on;
  wire ahb_hclk = clk_core;

  logic        rst_core_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_mode = 1'b1;
  logic        scan_enable = 1'b0;
  logic [3:0]  scan_in = 4'd0;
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
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // annotate, force_chain(copy), force_port, port_value, preset_top and
  // release_top, written by scripts/scan_flush.py
  `include "scan_flush_fault.svh"

  // options
  string  run = "clean";
  string  flush_copies = "0";
  int     longest = 0;
  int     span = 0;
  int     patterns = 1;
  int     forced_copy = 2;
  integer scan_state = 1;
  integer scan_seed = 1;

  // TAP: TMS and TDI change after the falling edge
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge jtag_tck);
    #1;
    jtag_tms = mode;
    jtag_tdi = data_in;
    @(posedge jtag_tck);
    data_out = jtag_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) tap_step(index == 3, code[index], unused);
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
    // Icarus crashes when a task's output goes straight to a bit of another output
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], data_out);
      captured[index] = data_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // stop the shift clock low, and start it at the next rising source edge
  task automatic stop_clock();
    @(negedge shift_clock);
    clock_on = 1'b0;
  endtask

  task automatic start_clock();
    @(negedge shift_clock);
    clock_on = 1'b1;
  endtask

  // Flush stream: 0011 repeated, then ones, then zeros, each run span
  // cycles long (the longest chain unless +flush_span says less); chains 1
  // and 3 take the complement
  function automatic logic flush_bit(int chain, int cycle);
    logic value;
    if (cycle < span) value = (cycle % 4) >= 2;
    else if (cycle < 2 * span) value = 1'b1;
    else value = 1'b0;
    return chain % 2 == 1 ? !value : value;
  endfunction

  function automatic int flush_cycles();
    return (3 * span > 2 * span + longest + 8) ? 3 * span : 2 * span + longest + 8;
  endfunction

  task automatic shift(input int cycles, input logic record);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(scan_state);
      @(posedge clk_core);
      if (record && (^scan_out) === 1'bx) begin
        $display("SCANTOP FAIL %s: scan_out %b unknown during unload", run, scan_out);
      end
      @(negedge clk_core);
    end
  endtask

  // Port runs. The top's chains are not stitched yet, so its flops take
  // known values in the last shift cycle before each capture, as a load of
  // its chains would give them.
  task automatic capture_for(input logic capture_ports, input logic [1:0] copy);
    logic [31:0] unused;
    tap_instruction(4'b1011);
    tap_data(4, {28'd0, capture_ports, 1'b0, copy}, unused);
    start_clock();
    preset_top();
    scan_in = $random(scan_state);
    @(posedge clk_core);
    @(negedge clk_core);
    release_top();
    scan_enable = 1'b0;
    $display("SCANTOP %s: copy %0d, port at capture %b", run, copy, port_value());
    @(posedge clk_core);
    @(negedge clk_core);
    scan_enable = 1'b1;
  endtask

  task automatic port_runs(input logic capture_ports);
    scan_state = scan_seed;
    shift(longest + 4, 1'b0);
    for (int copy = 0; copy < 4; copy++) begin
      stop_clock();
      capture_for(capture_ports, 2'(copy));
      // the unload loads the same pattern again for the next copy
      scan_state = scan_seed;
      for (int cycle = 0; cycle < longest + 4; cycle++) begin
        scan_in = $random(scan_state);
        @(posedge clk_core);
        $display("SCANTOP U %0d %0d %b%b", copy, cycle, scan_out[0], scan_out[1]);
        @(negedge clk_core);
      end
    end
  endtask

  logic [31:0] flags;
  logic [31:0] unused_word;
  logic        tap_bit;

  initial begin
    annotate();
    if (!$value$plusargs("run=%s", run)) run = "clean";
    if (!$value$plusargs("flush_copies=%s", flush_copies)) flush_copies = "0";
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 1;
    if (!$value$plusargs("forced_copy=%d", forced_copy)) forced_copy = 2;
    if (!$value$plusargs("scan_seed=%d", scan_seed)) scan_seed = 1;
    scan_state = scan_seed;
    if (!$value$plusargs("longest=%d", longest) || longest <= 0) begin
      $display("SCANTOP FAIL no +longest given");
      $finish;
    end
    if (!$value$plusargs("flush_span=%d", span) || span <= 0) span = longest + 8;

    // resets from their ports, TRST released with TCK low
    #200;
    rst_core_n = 1'b1;
    ahb_hresetn = 1'b1;
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tap_bit);
    if (run == "forced" || $test$plusargs("force_first")) begin
      force_chain(forced_copy);
      $display("SCANTOP %s: chain of copy %0d forced", run, forced_copy);
    end
    if ($test$plusargs("stuck_port")) begin
      force_port();
      $display("SCANTOP %s: port wire forced", run);
    end
    @(negedge clk_core);
    scan_enable = 1'b1;

    // SCAN_SELECT[3] set in the ports run and clear in the hold run
    if (run == "ports" || run == "hold") begin
      port_runs(run == "ports");
      $display("SCANTOP DONE");
      $finish;
    end

    // Flush of each listed copy, selected on scan_out[1:0] with comparison
    // off; the top's chains flush with every copy
    if (run == "clean") begin
      for (int index = 0; index < flush_copies.len(); index++) begin
        int copy;
        copy = flush_copies[index] - 8'd48;
        stop_clock();
        tap_instruction(4'b1011);
        tap_data(4, 32'(copy), unused_word);
        start_clock();
        for (int cycle = 0; cycle < flush_cycles(); cycle++) begin
          scan_in = {flush_bit(3, cycle), flush_bit(2, cycle), flush_bit(1, cycle), flush_bit(0, cycle)};
          @(posedge clk_core);
          $display("SCANTOP F %0d %0d %b%b%b%b %b%b%b%b", copy, cycle, scan_in[0], scan_in[1], scan_in[2],
                   scan_in[3], scan_out[0], scan_out[1], scan_out[2], scan_out[3]);
          @(negedge clk_core);
        end
      end
    end

    // first pattern, loaded before the comparison starts
    shift(longest + 4, 1'b0);

    // comparison on, copy 0 on scan_out
    stop_clock();
    tap_instruction(4'b1011);
    tap_data(4, 32'b0100, unused_word);
    start_clock();

    // capture, and unload while the next pattern loads
    for (int pattern = 0; pattern < patterns; pattern++) begin
      @(negedge clk_core);
      scan_enable = 1'b0;
      @(negedge clk_core);
      scan_enable = 1'b1;
      for (int cycle = 0; cycle < longest + 4; cycle++) begin
        scan_in = $random(scan_state);
        @(posedge clk_core);
        if ((^scan_out) === 1'bx) begin
          $display("SCANTOP FAIL %s: scan_out %b unknown during unload", run, scan_out);
        end
        $display("SCANTOP C %0d %0d %b%b%b%b", pattern, cycle, scan_out[0], scan_out[1], scan_out[2], scan_out[3]);
        @(negedge clk_core);
      end
    end
    scan_enable = 1'b0;

    // flags, after the TAP's synchronizers have settled
    stop_clock();
    repeat (4) @(posedge jtag_tck);
    tap_instruction(4'b1010);
    tap_data(4, 32'd0, flags);
    $display("SCANTOP %s: SCAN_STATUS %b", run, flags[3:0]);
    if (run == "clean" && flags[3:0] !== 4'b0000) begin
      $display("SCANTOP FAIL clean: copies flagged %b, expected none", flags[3:0]);
    end
    if (run == "forced" && flags[3:0] !== 4'(1 << forced_copy)) begin
      $display("SCANTOP FAIL forced: copies flagged %b, expected copy %0d alone", flags[3:0], forced_copy);
    end

    $display("SCANTOP DONE");
    $finish;
  end

endmodule
