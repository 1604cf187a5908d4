// Four-state reset bench for Icarus: eaves_dhr starts with every flop and
// memory at X, the three resets are asserted for their minimum lengths and
// released, and no control output may be X or Z from then on.
`timescale 1ns / 1ps

module eaves_reset_x_tb;

  // clocks
  logic clk_core = 1'b0;
  logic ahb_hclk = 1'b0;
  logic jtag_tck = 1'b0;
  logic shift_clocks = 1'b0;

  always begin
    #5;
    if (!shift_clocks) clk_core = !clk_core;
  end

  always begin
    #10;
    if (!shift_clocks) ahb_hclk = !ahb_hclk;
  end

  always #25 jtag_tck = !jtag_tck;

  // In shift mode the tester drives clk_core and ahb_hclk from one 25 MHz source.
  always begin
    #20;
    if (shift_clocks) begin
      clk_core = !clk_core;
      ahb_hclk = clk_core;
    end
  end

  // ports
  logic        rst_core_n = 1'bx;
  logic        ahb_hresetn = 1'bx;
  logic        jtag_trst_n = 1'bx;
  logic        pixel_phase = 1'b0;
  logic        pixel_valid = 1'b0;
  logic        pixel_first = 1'b0;
  logic [11:0] pixel_data = 12'd0;
  logic        pixel_ready;
  logic        height_valid;
  logic        height_last;
  logic [31:0] height_data;
  logic        height_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;

  eaves_dhr dut (.*);

  always @(posedge clk_core) pixel_phase <= !pixel_phase;

  // options
  string skip_reset = "";
  int    flush_cycles = 64;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset)) skip_reset = "";
    if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 64;
  end

  // X and Z watch
  // Control outputs are watched from the time the resets have acted until
  // scan mode, and scan_out once the chains have been flushed. While
  // shifting, the other outputs follow whatever the chains carry.
  logic watch_function = 1'b0;
  logic watch_scan = 1'b0;
  wire [5:0] control = {pixel_ready, height_valid, height_last, ahb_hreadyout, ahb_hresp, jtag_tdo};

  task automatic report_unknown(input string where);
    errors++;
    if (errors <= 20) begin
      $display("RESETX FAIL %0t ns %s: pixel_ready=%b height_valid=%b height_last=%b ahb_hreadyout=%b ahb_hresp=%b jtag_tdo=%b scan_out=%b",
               $time, where, pixel_ready, height_valid, height_last, ahb_hreadyout, ahb_hresp, jtag_tdo, scan_out);
    end
  endtask

  always @(control or watch_function) begin
    if (watch_function && (^control) === 1'bx) report_unknown("control output");
  end

  always @(scan_out or watch_scan) begin
    if (watch_scan && (^scan_out) === 1'bx) report_unknown("scan output");
  end

  // bus helpers
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(posedge ahb_hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge ahb_hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int wait_cycles = 0; ahb_hreadyout !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 64) begin
        errors++;
        $display("RESETX FAIL %0t ns AHB transfer not done after 64 cycles", $time);
        break;
      end
      @(posedge ahb_hclk);
      #1;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // TMS and TDI change after the falling edge, the TAP samples on the rising one.
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge jtag_tck);
    #1;
    jtag_tms = mode;
    jtag_tdi = data_in;
    @(posedge jtag_tck);
    data_out = jtag_tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] idcode);
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, bit_out);
      idcode[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // resets
  realtime reset_start;

  initial begin : core_reset
    #3;
    reset_start = $realtime;
    rst_core_n = skip_reset == "core" ? 1'b1 : 1'b0;
    #200;
    #3;
    rst_core_n = 1'b1;
  end

  // ahb_hresetn is released just after a rising edge, as AMBA requires.
  initial begin : fabric_reset
    #3;
    ahb_hresetn = skip_reset == "fabric" ? 1'b1 : 1'b0;
    #80;
    @(posedge ahb_hclk);
    #1;
    ahb_hresetn = 1'b1;
  end

  // jtag_trst_n is released with TCK low.
  initial begin : test_reset
    #3;
    jtag_trst_n = skip_reset == "test" ? 1'b1 : 1'b0;
    #200;
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b1;
  end

  // sequence
  logic [31:0] status;
  logic        status_error;
  logic [31:0] idcode;

  initial begin
    $timeformat(-9, 0, "", 0);

    // every reset held for its minimum: the longest is 200 ns
    #203;
    watch_function = 1'b1;
    $display("RESETX watch from %0t ns", $time);

    repeat (40) @(posedge clk_core);

    ahb_read(16'h0004, status, status_error);
    $display("RESETX STATUS read 0x%08h hresp %b", status, status_error);
    if ((^{status, status_error}) === 1'bx) begin
      errors++;
      $display("RESETX FAIL STATUS read returned unknown bits");
    end

    tap_read_idcode(idcode);
    $display("RESETX IDCODE 0x%08h", idcode);
    if (idcode !== 32'h1D4E5001) begin
      errors++;
      $display("RESETX FAIL IDCODE read as 0x%08h", idcode);
    end

    repeat (200) @(posedge clk_core);

    // scan mode: resets come from their ports, which stay released
    watch_function = 1'b0;
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    shift_clocks = 1'b1;
    for (int cycle = 0; cycle < flush_cycles; cycle++) begin
      @(negedge clk_core);
      scan_in = {cycle[0], !cycle[0], cycle[1], !cycle[1]};
    end
    watch_scan = 1'b1;
    $display("RESETX scan watch from %0t ns after %0d shift cycles", $time, flush_cycles);
    repeat (64) @(negedge clk_core) scan_in = $urandom;
    watch_scan = 1'b0;

    if (errors == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL %0d unknown events", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("RESETX FAIL watchdog");
    $finish;
  end

endmodule
