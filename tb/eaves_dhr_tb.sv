// Self-checking top-level testbench of eaves_dhr
//
// Runs (plusargs: purpose):
// +test=workload: a pixel on every pixel_phase and heights always taken over eight tiles; throughput figures and power activity
// +test=sensor +seed=2: sensor pace with line and frame blanking, stray pixels before a tile and pixel_first inside tiles
// +test=source_hold +seed=3: 50 MHz source that holds every pixel for two core cycles
// +test=backpressure +seed=4: random height_ready with long stalls, then ten tiles from a core reset with a set-up change after tile 3 and heights stalled from 11 beats before the end of tile 0 until tile 8 opens or is refused
// +test=setup +seed=5: register map, refused accesses, hold and idle, reconfiguration between tiles
// +test=mbist +seed=6 +sram_fault=...: memory BIST through the test port, refused requests, kernels reloaded, a run with a stuck-at cell in one bank, core reset during a run, BIST starts 16 to 100 ns after the address phase of a write that clears hold, a tile waiting
// +test=tap +seed=7: test port instructions, register lengths and captures
// +test=reset_core +seed=8: core reset alone in mid-traffic, after pixel 1,000 of a tile with the stream going on, with the fabric clock or TCK stopped, and before every fabric edge of a kernel and a RATIO write
// +test=reset_fabric +seed=9: fabric reset in every cycle of a transfer and before every core edge of a kernel and a carrier write, test port reset mid-shift and around a BIST request with TCK running and stopped, both during traffic
// +test=reset_all +seed=10: all three resets together in mid-traffic, then each reset twice in quick succession with a clock stopped between the two
// +test=corners +seed=11: corners case
// +test=stall_reset +seed=12: heights stalled until a copy waits on its own crop, then a core reset with the core clock stopped during a readout, then heights stalled over eight tiles and a core reset with a tile loaded behind each copy's readout
`timescale 1ns / 1ps

module eaves_dhr_tb;

  import eaves_dhr_tb_pkg::*;

  // Register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SETUP = 16'h0008;
  localparam logic [15:0] RATIO = 16'h000C;
  localparam logic [15:0] CARRIER0 = 16'h0010;
  localparam logic [15:0] CARRIER1 = 16'h0014;
  localparam logic [15:0] KERNEL0 = 16'h1000;
  localparam logic [15:0] KERNEL1 = 16'h2000;

  localparam logic [31:0] SETUP_MASK = 32'h0000_0001;
  localparam logic [31:0] RATIO_MASK = 32'h0000_7FFF;
  localparam logic [31:0] CARRIER_MASK = 32'h0000_1F3F;

  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST = 4;

  // Test port instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] SCAN_STATUS = 4'b1010;
  localparam logic [3:0] SCAN_SELECT = 4'b1011;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D4E_5001;

  localparam int OKAY = RESP_OKAY;
  localparam int ERROR = RESP_ERROR;
  localparam int DROPPED = RESP_DROPPED;

  localparam int MAX_TILES = 8;

  // Clocks
  real         period_ns = 10.0;
  real         hclk_period_ns = 20.014;
  real         tck_period_ns = 49.963;
  logic        clk_core = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        core_clock_stopped = 1'b0;
  logic        fabric_clock_stopped = 1'b0;
  logic        test_clock_stopped = 1'b0;
  int unsigned cycle = 0;
  realtime     last_core_edge = 0.0;

  // A stopped clock stays low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || !core_clock_stopped)
        clk_core = !clk_core;
    end
  end

  initial begin
    #3.37;
    forever begin
      #(hclk_period_ns / 2.0);
      if (ahb_hclk || !fabric_clock_stopped)
        ahb_hclk = !ahb_hclk;
    end
  end

  initial begin
    #7.71;
    forever begin
      #(tck_period_ns / 2.0);
      if (jtag_tck || !test_clock_stopped)
        jtag_tck = !jtag_tck;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    last_core_edge = $realtime;
  end

  // Design
  logic        rst_core_n = 1'b1;
  logic        pixel_phase;
  logic        pixel_valid;
  logic        pixel_first;
  logic [11:0] pixel_data;
  logic        pixel_ready;
  logic        height_valid;
  logic        height_last;
  logic [31:0] height_data;
  logic        height_ready;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        jtag_trst_n = 1'b1;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        scan_mode = 1'b0;
  logic        scan_enable = 1'b0;
  logic [3:0]  scan_in = 4'b0000;
  logic [3:0]  scan_out;

  eaves_dhr dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pixel_phase   (pixel_phase),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_data    (pixel_data),
    .pixel_ready   (pixel_ready),
    .height_valid  (height_valid),
    .height_last   (height_last),
    .height_data   (height_data),
    .height_ready  (height_ready),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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

  // Bus models
  logic tile_started;
  int   tile_started_serial;

  eaves_pixel_source u_source (
    .clk                 (clk_core),
    .cycle               (cycle),
    .pixel_phase         (pixel_phase),
    .pixel_valid         (pixel_valid),
    .pixel_first         (pixel_first),
    .pixel_data          (pixel_data),
    .pixel_ready         (pixel_ready),
    .tile_started        (tile_started),
    .tile_started_serial (tile_started_serial)
  );

  eaves_height_sink u_sink (
    .clk          (clk_core),
    .cycle        (cycle),
    .core_reset_n (rst_core_n),
    .height_valid (height_valid),
    .height_last  (height_last),
    .height_data  (height_data),
    .height_ready (height_ready)
  );

  eaves_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  eaves_jtag_driver u_jtag (
    .tck    (jtag_tck),
    .trst_n (jtag_trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo)
  );

  // Failure reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string response_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      DROPPED: return "DROPPED";
      default: return "TIMEOUT";
    endcase
  endfunction

  function automatic int total_errors();
    return errors + u_ahb.errors + u_jtag.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("pixels taken %0d, height beats %0d, tiles checked %0d, tiles lost in resets %0d",
             u_source.taken, u_sink.beats, u_sink.tiles_done, u_sink.tiles_flushed);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Vectors from the reference model
  logic [31:0] case_setup [2][5];
  logic [31:0] case_kernel [2][2][1024];
  logic [11:0] case_pixels [2][MAX_TILES * 4096];
  logic [15:0] case_heights [2][MAX_TILES * 1024];
  int          case_tiles [2];

  logic [32:0] file_setup [5];
  logic [32:0] file_kernel [1024];
  logic [15:0] file_pixels [MAX_TILES * 4096];
  logic [19:0] file_heights [MAX_TILES * 1024];

  // Unread entries keep an out-of-range value, so a short file is caught.
  task automatic load_case(input int slot, input string name);
    string path;
    int    tiles;
    path = {"tests/cases/", name, "/"};

    foreach (file_setup[i])
      file_setup[i] = {1'b1, 32'h0};
    $readmemh({path, "setup.hex"}, file_setup);
    foreach (file_setup[i]) begin
      if (file_setup[i][32])
        fail($sformatf("%ssetup.hex has fewer than 5 entries", path));
      case_setup[slot][i] = file_setup[i][31:0];
    end
    tiles = int'(file_setup[4][31:0]);
    if (tiles < 1 || tiles > MAX_TILES) begin
      fail($sformatf("%ssetup.hex gives %0d tiles", path, tiles));
      tiles = 1;
    end
    case_tiles[slot] = tiles;

    for (int k = 0; k < 2; k++) begin
      foreach (file_kernel[i])
        file_kernel[i] = {1'b1, 32'h0};
      $readmemh({path, $sformatf("kernel%0d.hex", k)}, file_kernel);
      foreach (file_kernel[i]) begin
        if (file_kernel[i][32]) begin
          fail($sformatf("%skernel%0d.hex ends at entry %0d", path, k, i));
          break;
        end
        case_kernel[slot][k][i] = file_kernel[i][31:0];
      end
    end

    foreach (file_pixels[i])
      file_pixels[i] = 16'hFFFF;
    $readmemh({path, "pixels.hex"}, file_pixels);
    for (int i = 0; i < tiles * 4096; i++) begin
      if (file_pixels[i][15:12] != 4'h0) begin
        fail($sformatf("%spixels.hex ends at entry %0d", path, i));
        break;
      end
      case_pixels[slot][i] = file_pixels[i][11:0];
    end

    foreach (file_heights[i])
      file_heights[i] = 20'hFFFFF;
    $readmemh({path, "heights.hex"}, file_heights);
    for (int i = 0; i < tiles * 1024; i++) begin
      if (file_heights[i][19:16] != 4'h0) begin
        fail($sformatf("%sheights.hex ends at entry %0d", path, i));
        break;
      end
      case_heights[slot][i] = file_heights[i][15:0];
    end

    $display("case %s: %0d tiles, setup %08h ratio %08h carriers %08h %08h", name, tiles,
             case_setup[slot][0], case_setup[slot][1], case_setup[slot][2], case_setup[slot][3]);
  endtask

  // Tiles sent, in order
  int   serial_slot[int];
  int   serial_tile[int];
  logic serial_check[int];
  int   next_serial = 0;
  int   tiles_started = 0;
  realtime hold_since = -1.0;

  // Queues one tile; inner_first marks one more pixel inside it with pixel_first
  function automatic void queue_tile(int slot, int tile, logic check = 1'b1, int inner_first = -1);
    int serial;
    serial = next_serial++;
    serial_slot[serial] = slot;
    serial_tile[serial] = tile;
    serial_check[serial] = check;
    for (int i = 0; i < 4096; i++)
      u_source.push(i == 0 || i == inner_first, case_pixels[slot][tile * 4096 + i], serial, i == 0, i == 4095, i);
  endfunction

  function automatic void queue_stray_pixels(int count);
    for (int i = 0; i < count; i++)
      u_source.push(1'b0, 12'($urandom), -1, 1'b0, 1'b0);
  endfunction

  function automatic void expect_tile(int serial);
    int slot;
    int base;
    slot = serial_slot[serial];
    base = serial_tile[serial] * 1024;
    if (hold_since >= 0.0 && u_source.first_take_time[serial] > hold_since)
      fail($sformatf("tile %0d was dispatched while the engine was held or in BIST", serial));
    for (int b = 0; b < 512; b++)
      u_sink.expect_beat({case_heights[slot][base + 2 * b + 1], case_heights[slot][base + 2 * b]},
                         serial_check[serial], serial, b);
    tiles_started++;
  endfunction

  // A tile whose first pixel was taken just before a core reset is lost with it
  always @(posedge clk_core)
    if (tile_started && rst_core_n)
      expect_tile(tile_started_serial);

  // Port rules
  logic        reset_checks_on = 1'b0;
  int unsigned edges_since_core_release = 100;
  logic        last_ready = 1'b0;
  logic        last_phase = 1'b0;
  logic        last_core_reset_n = 1'b0;

  always @(posedge clk_core) begin
    if (reset_checks_on) begin
      if (!rst_core_n || edges_since_core_release < 2) begin
        if (pixel_ready)
          fail("pixel_ready high while the core is in reset");
        if (height_valid)
          fail("height_valid high while the core is in reset");
      end
      if (rst_core_n && last_core_reset_n && pixel_ready != last_ready && !last_phase)
        fail($sformatf("pixel_ready changed to %b at an edge without pixel_phase", pixel_ready));
    end
    if (!rst_core_n)
      edges_since_core_release = 0;
    else if (edges_since_core_release < 1000)
      edges_since_core_release++;
    last_ready = pixel_ready;
    last_phase = pixel_phase;
    last_core_reset_n = rst_core_n;
  end

  // A reset with the core clock stopped is seen by no edge
  always @(negedge rst_core_n)
    last_core_reset_n = 1'b0;

  // Register access
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input int expected,
                           input string what, input logic [2:0] size = 3'd2);
    int          resp;
    logic [31:0] rdata;
    u_ahb.transfer(address, 1'b1, data, resp, rdata, size);
    if (expected >= 0 && resp != expected)
      fail($sformatf("%s: write of %08h to %04h got %s, expected %s", what, data, address,
                     response_name(resp), response_name(expected)));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output int resp,
                          input logic [2:0] size = 3'd2);
    u_ahb.transfer(address, 1'b0, 32'h0, resp, data, size);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          resp;
    ahb_read(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("%s: read of %04h got %s", what, address, response_name(resp)));
    else if (data != expected)
      fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic check_refused_read(input logic [15:0] address, input string what, input logic zero_data);
    logic [31:0] data;
    int          resp;
    ahb_read(address, data, resp);
    if (resp != ERROR)
      fail($sformatf("%s: read of %04h got %s, expected ERROR", what, address, response_name(resp)));
    else if (zero_data && data != 32'h0)
      fail($sformatf("%s: refused read of %04h returned %08h, expected zero", what, address, data));
  endtask

  task automatic read_status(output logic [31:0] data);
    int resp;
    ahb_read(STATUS, data, resp);
    if (resp != OKAY)
      fail($sformatf("STATUS read got %s", response_name(resp)));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                             input string what, output logic [31:0] seen);
    int unsigned start;
    start = cycle;
    forever begin
      read_status(seen);
      if ((seen & mask) == value)
        return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS still %08h after %0d cycles", what, seen, timeout_cycles));
        return;
      end
    end
  endtask

  // Waits out the fabric's view of a core reset
  task automatic wait_core_answers();
    logic [31:0] data;
    int          resp;
    repeat (100) begin
      ahb_read(CONTROL, data, resp);
      if (resp == OKAY)
        return;
    end
    fail("register reads still refused 100 transfers after the core reset");
  endtask

  task automatic check_reset_values(input string what);
    check_register(CONTROL, 32'h1, what);
    check_register(STATUS, 32'h3, what);
    check_register(SETUP, 32'h1, what);
    check_register(RATIO, 32'h0, what);
    check_register(CARRIER0, 32'h0, what);
    check_register(CARRIER1, 32'h0, what);
  endtask

  task automatic write_kernels(input int slot);
    int          ids[$];
    int          resp;
    logic [31:0] rdata;
    int          refused;
    refused = 0;
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 1024; e++)
        ids.push_back(u_ahb.post((k == 0 ? KERNEL0 : KERNEL1) + 16'(4 * e), 1'b1, case_kernel[slot][k][e],
                                 3'd2, (e % 16 == 0) ? 2'b10 : 2'b11, 1'b1, 3'b111));
    foreach (ids[i]) begin
      u_ahb.wait_done(ids[i], resp, rdata);
      if (resp != OKAY)
        refused++;
    end
    if (refused != 0)
      fail($sformatf("%0d of 2048 kernel writes refused", refused));
  endtask

  task automatic check_setup(input int slot, input int kernel_samples, input string what);
    int e;
    check_register(SETUP, case_setup[slot][0] & SETUP_MASK, what);
    check_register(RATIO, case_setup[slot][1] & RATIO_MASK, what);
    check_register(CARRIER0, case_setup[slot][2] & CARRIER_MASK, what);
    check_register(CARRIER1, case_setup[slot][3] & CARRIER_MASK, what);
    for (int i = 0; i < kernel_samples; i++) begin
      e = (i == 0) ? 0 : (i == 1) ? 1023 : int'($urandom_range(1023));
      check_register(KERNEL0 + 16'(4 * e), case_kernel[slot][0][e], what);
      check_register(KERNEL1 + 16'(4 * e), case_kernel[slot][1][e], what);
    end
  endtask

  // Hold, wait for idle, write the set-up, release
  task automatic set_up_engine(input int slot, input logic kernels, input int kernel_samples);
    logic [31:0] seen;
    ahb_write(CONTROL, 32'h1, OKAY, "set hold");
    hold_since = $realtime;
    wait_status(STATUS_IDLE, STATUS_IDLE, 60000, "waiting for idle", seen);
    ahb_write(SETUP, case_setup[slot][0], OKAY, "set-up");
    ahb_write(RATIO, case_setup[slot][1], OKAY, "set-up");
    ahb_write(CARRIER0, case_setup[slot][2], OKAY, "set-up");
    ahb_write(CARRIER1, case_setup[slot][3], OKAY, "set-up");
    if (kernels)
      write_kernels(slot);
    check_setup(slot, kernel_samples, "set-up read back");
    hold_since = -1.0;
    ahb_write(CONTROL, 32'h0, OKAY, "clear hold");
  endtask

  // Test port access
  task automatic tap_instruction(input logic [3:0] code);
    logic [15:0] captured;
    u_jtag.shift_ir({12'h000, code}, captured);
    if (!u_jtag.aborted && captured[3:0] != 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(input logic [3:0] code, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    tap_instruction(code);
    u_jtag.shift_dr(length, data_in, data_out);
  endtask

  task automatic check_tap_register(input logic [3:0] code, input int length, input logic [63:0] data_in,
                                    input logic [63:0] expected, input string what);
    logic [63:0] data_out;
    logic [63:0] mask;
    mask = (length == 64) ? '1 : ((64'd1 << length) - 1);
    tap_data(code, length, data_in, data_out);
    if ((data_out & mask) != (expected & mask))
      fail($sformatf("%s: instruction %b captured %0h, expected %0h", what, code, data_out & mask, expected & mask));
  endtask

  task automatic check_idcode_from_reset(input string what);
    logic [63:0] data_out;
    u_jtag.shift_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %08h", what, data_out[31:0]));
  endtask

  task automatic bist_request(output logic active_before);
    logic [63:0] data_out;
    tap_data(MBIST_CONTROL, 1, 64'h1, data_out);
    active_before = data_out[0];
  endtask

  // Resets at their minimum lengths
  // Kept clear of clock edges, since the monitors sample rst_core_n there
  task automatic core_reset_assert();
    #0.37;
    rst_core_n = 1'b0;
    u_sink.flush();
    hold_since = $realtime;
  endtask

  // jtag_trst_n is released while TCK is low, with TMS low for the first edge
  task automatic tap_reset_release();
    if (jtag_tck || $realtime - u_jtag.last_fall_time > tck_period_ns / 2.0 - 3.0) begin
      @(negedge jtag_tck);
      #2.0;
    end
    u_jtag.prime(1'b0);
    jtag_trst_n = 1'b1;
  endtask

  realtime trst_at = 0.0;

  task automatic tap_reset_assert();
    jtag_trst_n = 1'b0;
    trst_at = $realtime;
  endtask

  task automatic tap_reset_finish();
    if ($realtime - trst_at < 200.0)
      #(200.0 - ($realtime - trst_at));
    tap_reset_release();
    @(posedge jtag_tck);
  endtask

  // Asserted 0.1 ns after a rising edge, so the edge itself still saw the
  // bus out of reset.
  task automatic fabric_reset_assert(input logic mid_cycle);
    @(posedge ahb_hclk);
    if (mid_cycle)
      #(hclk_period_ns / 2.0);
    else
      #0.1;
    ahb_hresetn = 1'b0;
    u_ahb.drop_in_flight();
  endtask

  task automatic fabric_reset_release(input realtime asserted_at);
    while ($realtime - asserted_at < 80.0 - 0.2)
      @(posedge ahb_hclk);
    #0.1;
    ahb_hresetn = 1'b1;
  endtask

  // Random inputs with the resets released, then all three resets together
  task automatic power_on();
    realtime     asserted_at;
    int          first_id;
    int          resp;
    logic [31:0] data;

    u_source.pace = PACE_SCRAMBLE;
    u_sink.mode = READY_SCRAMBLE;
    u_ahb.scramble_active = 1'b1;
    u_jtag.scramble_active = 1'b1;
    repeat ($urandom_range(80, 20)) begin
      @(posedge clk_core);
      #1.0;
      scan_in = 4'($urandom);
    end

    @(negedge jtag_tck);
    #(2.0 + $urandom_range(1000) / 100.0);
    u_ahb.scramble_active = 1'b0;
    u_jtag.scramble_active = 1'b0;
    u_jtag.prime(1'b1);
    u_source.pace = PACE_PHASE;
    u_sink.mode = READY_ALWAYS;
    scan_in = 4'b0000;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    jtag_trst_n = 1'b0;
    asserted_at = $realtime;
    u_ahb.drop_in_flight();
    core_reset_assert();
    u_sink.armed = 1'b1;
    u_jtag.tdo_checking = 1'b1;
    u_ahb.hrdata_checking = 1'b1;
    reset_checks_on = 1'b1;

    first_id = u_ahb.post(CONTROL, 1'b0, 32'h0);
    fork
      begin
        fabric_reset_release(asserted_at);
        u_ahb.wait_done(first_id, resp, data);
        if (resp != ERROR)
          fail($sformatf("transfer in the first cycle after ahb_hresetn, core still in reset: %s",
                         response_name(resp)));
      end
      begin
        #200.0;
        rst_core_n = 1'b1;
      end
      begin
        #200.0;
        tap_reset_release();
        @(posedge jtag_tck);
        check_idcode_from_reset("first TCK edge after power-on reset");
      end
    join

    wait_core_answers();
    check_reset_values("after power-on reset");
  endtask

  // Waits until every queued pixel is taken and every started tile is out
  task automatic wait_drained(input int timeout_cycles, input string what);
    int unsigned start;
    start = cycle;
    while (cycle - start < timeout_cycles) begin
      if (u_source.pending() == 0 && u_sink.expected.size() == 0
          && tiles_started == u_sink.tiles_done + u_sink.tiles_flushed)
        return;
      @(posedge clk_core);
    end
    fail($sformatf("%s: %0d pixels unsent, %0d beats outstanding after %0d cycles", what,
                   u_source.pending(), u_sink.expected.size(), timeout_cycles));
  endtask

  task automatic wait_pixels(input int unsigned count, input int timeout_cycles, input string what);
    int unsigned start;
    start = cycle;
    while (u_source.taken < count) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: only %0d of %0d pixels taken", what, u_source.taken, count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_beats(input int count, input int timeout_cycles, input string what);
    int unsigned start;
    start = cycle;
    while (u_sink.beats < count) begin
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s: only %0d of %0d beats out", what, u_sink.beats, count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // Streams every tile of a case
  task automatic stream_case(input int slot, input int tiles);
    for (int t = 0; t < tiles; t++)
      queue_tile(slot, t);
    wait_drained(tiles * 9000 + 60000, "streaming");
  endtask

  // Kernel words and registers as the bench last left them
  logic [31:0] kernel_shadow [2][1024];
  logic [31:0] register_shadow [logic [15:0]];

  function automatic logic [15:0] kernel_address(int kernel, int element);
    return ((kernel == 0) ? KERNEL0 : KERNEL1) + 16'(4 * element);
  endfunction

  function automatic logic [31:0] random_carrier();
    return {19'h0, 5'($urandom_range(16)), 2'b00, 6'($urandom)};
  endfunction

  task automatic write_shadowed(input logic [15:0] address, input logic [31:0] data, input string what);
    ahb_write(address, data, OKAY, what);
    if (address >= KERNEL0)
      kernel_shadow[address[13]][address[11:2]] = data;
    else
      register_shadow[address] = data;
  endtask

  task automatic check_shadowed_registers(input string what);
    foreach (register_shadow[address])
      check_register(address, register_shadow[address], what);
  endtask

  // Every kernel word, read back with the transfers queued back to back
  task automatic check_all_kernels(input string what);
    int          ids[$];
    int          resp;
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int k = 0; k < 2; k++)
      for (int e = 0; e < 1024; e++)
        ids.push_back(u_ahb.post(kernel_address(k, e), 1'b0, 32'h0));
    foreach (ids[i]) begin
      u_ahb.wait_done(ids[i], resp, data);
      if (resp != OKAY || data != kernel_shadow[i / 1024][i % 1024]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: KERNEL%0d element %0d reads %08h (%s), expected %08h", what, i / 1024, i % 1024,
                         data, response_name(resp), kernel_shadow[i / 1024][i % 1024]));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d kernel words wrong in all", what, wrong));
  endtask

  // The words that one wrong address bit would reach, and the same element
  // of the other kernel
  task automatic check_kernels_near(input int kernel, input int element, input string what);
    check_register(kernel_address(1 - kernel, element), kernel_shadow[1 - kernel][element], what);
    for (int b = 0; b < 10; b++)
      check_register(kernel_address(kernel, element ^ (1 << b)), kernel_shadow[kernel][element ^ (1 << b)], what);
  endtask

  // Address phase of a posted transfer, seen within half a nanosecond
  task automatic wait_address_phase(input int id, output realtime taken_at);
    while (!u_ahb.taken_time.exists(id) && !u_ahb.result_resp.exists(id))
      #0.5;
    taken_at = u_ahb.taken_time.exists(id) ? u_ahb.taken_time[id] : $realtime;
  endtask

  // Fabric reset alone, 0.3 ns before each core edge from the address phase
  // of a kernel or carrier write until just after its answer. The cut write
  // lands whole or not at all, nothing else changes, and the first write
  // after the reset is not overtaken by a late copy of the cut one.
  task automatic sweep_fabric_reset(input logic kernel_target);
    int          id;
    int          resp;
    logic [31:0] data;
    realtime     taken_at;
    realtime     reset_at;
    realtime     asserted_at;
    int          span;
    int          landed;
    int          kernel;
    int          element;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after_value;
    logic [31:0] mask;
    string       what;

    what = kernel_target ? "kernel" : "carrier";
    mask = kernel_target ? 32'hFFFF_FFFF : CARRIER_MASK;
    target = kernel_target ? kernel_address(1, 700) : CARRIER0;
    new_value = kernel_target ? $urandom : random_carrier();
    id = u_ahb.post(target, 1'b1, new_value);
    wait_address_phase(id, taken_at);
    u_ahb.wait_done(id, resp, data);
    if (resp != OKAY)
      fail($sformatf("uncut %s write got %s", what, response_name(resp)));
    write_shadowed(target, new_value, "uncut write");
    span = int'($ceil((u_ahb.result_time[id] - taken_at) / period_ns));

    landed = 0;
    for (int offset = 0; offset <= span + 1; offset++) begin
      kernel = offset % 2;
      element = 720 + 3 * offset;
      target = kernel_target ? kernel_address(kernel, element) : ((offset % 2 == 0) ? CARRIER0 : CARRIER1);
      old_value = kernel_target ? $urandom : random_carrier();
      new_value = kernel_target ? ~old_value : {19'h0, 5'((old_value[12:8] + 5'd9) % 17), 2'b00, ~old_value[5:0]};
      write_shadowed(target, old_value, "value before the fabric reset");
      id = u_ahb.post(target, 1'b1, new_value);
      wait_address_phase(id, taken_at);
      reset_at = last_core_edge + period_ns * (offset + 1) - 0.3;
      if (last_core_edge > taken_at)
        reset_at -= period_ns;
      if (reset_at < $realtime)
        reset_at += period_ns;
      #(reset_at - $realtime);
      ahb_hresetn = 1'b0;
      u_ahb.drop_in_flight();
      asserted_at = $realtime;
      u_ahb.wait_done(id, resp, data);
      if (resp == ERROR || resp > DROPPED)
        fail($sformatf("%s write cut by the fabric reset got %s", what, response_name(resp)));
      fabric_reset_release(asserted_at);

      ahb_read(target, data, resp);
      if (resp != OKAY)
        fail($sformatf("first read after a fabric reset %0d core edges into a %s write got %s", offset, what,
                       response_name(resp)));
      else if ((data & mask) != old_value && (data & mask) != new_value)
        fail($sformatf("%04h reads %08h after a fabric reset %0d core edges into its write, expected %08h or %08h",
                       target, data, offset, old_value, new_value));
      if ((data & mask) == new_value)
        landed++;
      repeat (20) @(posedge ahb_hclk);
      check_register(target, data & mask, "cut write settled");
      after_value = kernel_target ? $urandom : random_carrier();
      write_shadowed(target, after_value, "write after the fabric reset");
      check_register(target, after_value, "write after the fabric reset, not overtaken");
      check_shadowed_registers($sformatf("registers after a fabric reset %0d core edges into a %s write", offset, what));
      if (kernel_target)
        check_kernels_near(kernel, element, $sformatf("kernel words near a write cut %0d core edges in", offset));
    end
    $display("fabric reset before each of %0d core edges of a %s write: %0d cut writes landed, %0d did not",
             span + 2, what, landed, span + 2 - landed);
    if (landed == 0 || landed == span + 2)
      fail($sformatf("the fabric reset sweep over a %s write saw only one outcome", what));
  endtask

  // Core reset alone, 0.3 ns before each fabric edge from the address phase
  // of a kernel or RATIO write until just after its answer. The transfer
  // ends, the kernel word is the old or the new one, and nothing from before
  // the reset is done again after it.
  task automatic sweep_core_reset(input logic kernel_target);
    int          id;
    int          resp;
    logic [31:0] data;
    realtime     taken_at;
    realtime     reset_at;
    realtime     core_edge;
    int          span;
    int          landed;
    int          kernel;
    int          element;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string       what;

    what = kernel_target ? "kernel" : "RATIO";
    target = kernel_target ? kernel_address(0, 810) : RATIO;
    new_value = $urandom_range(32767, 1);
    id = u_ahb.post(target, 1'b1, new_value);
    wait_address_phase(id, taken_at);
    u_ahb.wait_done(id, resp, data);
    if (resp != OKAY)
      fail($sformatf("uncut %s write got %s", what, response_name(resp)));
    if (kernel_target)
      kernel_shadow[0][810] = new_value;
    span = int'($ceil((u_ahb.result_time[id] - taken_at) / hclk_period_ns));

    landed = 0;
    for (int offset = 0; offset <= span; offset++) begin
      kernel = offset % 2;
      element = 820 + 3 * offset;
      target = kernel_target ? kernel_address(kernel, element) : RATIO;
      old_value = kernel_target ? $urandom : 32'h0;
      new_value = kernel_target ? ~old_value : 32'($urandom_range(32767, 1));
      if (kernel_target)
        write_shadowed(target, old_value, "value before the core reset");
      id = u_ahb.post(target, 1'b1, new_value);
      wait_address_phase(id, taken_at);

      // 0.3 ns before a fabric edge, and kept clear of the core edges
      reset_at = taken_at + hclk_period_ns * (offset + 1) - 0.3;
      core_edge = last_core_edge + period_ns * $ceil((reset_at - last_core_edge) / period_ns);
      if (core_edge - reset_at < 0.2 || reset_at - (core_edge - period_ns) < 0.2)
        reset_at -= 0.5;
      #(reset_at - $realtime);
      rst_core_n = 1'b0;
      u_sink.flush();
      hold_since = $realtime;
      #200.0;
      rst_core_n = 1'b1;

      u_ahb.wait_done(id, resp, data);
      if (resp != OKAY && resp != ERROR)
        fail($sformatf("%s write cut by a core reset %0d fabric edges in got %s", what, offset, response_name(resp)));
      wait_core_answers();
      check_reset_values($sformatf("after a core reset %0d fabric edges into a %s write", offset, what));
      if (kernel_target) begin
        ahb_read(target, data, resp);
        if (resp != OKAY || (data != old_value && data != new_value))
          fail($sformatf("%04h reads %08h (%s) after a core reset %0d fabric edges into its write, expected %08h or %08h",
                         target, data, response_name(resp), offset, old_value, new_value));
        if (data == new_value)
          landed++;
        kernel_shadow[kernel][element] = data;
        check_kernels_near(kernel, element, $sformatf("kernel words near a write cut by a core reset %0d fabric edges in", offset));
      end
    end
    if (kernel_target) begin
      $display("core reset before each of %0d fabric edges of a kernel write: %0d cut writes landed, %0d did not",
               span + 1, landed, span + 1 - landed);
      if (landed == 0 || landed == span + 1)
        fail("the core reset sweep over a kernel write saw only one outcome");
    end
  endtask

  // Test port reset near an MBIST start: a negative offset resets within
  // Update-DR, before the toggle moves, and any other offset that many core
  // edges after the edge that moves it. With the clock stopped, TCK stays low
  // from that edge through the reset and two microseconds more. A run starts
  // at most once, and none starts later.
  task automatic tap_reset_near_bist_start(input int offset, input logic clock_stopped, output logic started);
    logic [31:0] seen;
    logic [63:0] data_out;
    string       where;

    if (offset < 0)
      where = "a test port reset within Update-DR of a BIST request";
    else
      where = $sformatf("a test port reset %0d core edges after the update of a BIST request", offset);
    if (clock_stopped)
      where = {where, ", TCK stopped"};
    wait_status(32'h7, 32'h3, 1000, "idle and empty", seen);
    tap_instruction(MBIST_CONTROL);
    started = 1'b0;
    fork
      u_jtag.shift_dr(1, 64'h1, data_out);
      begin
        wait (u_jtag.in_update_dr);
        if (offset < 0) begin
          @(negedge jtag_tck);
          #2.0;
        end else begin
          @(posedge jtag_tck);
          test_clock_stopped = clock_stopped;
          repeat (offset) @(posedge clk_core);
          #1.0;
        end
        tap_reset_assert();
      end
    join
    if (clock_stopped) begin
      #200.0;
      u_jtag.prime(1'b0);
      jtag_trst_n = 1'b1;
      repeat (8) begin
        read_status(seen);
        started |= seen[2];
      end
      #2000.0;
      test_clock_stopped = 1'b0;
      @(posedge jtag_tck);
    end else begin
      tap_reset_finish();
    end
    check_idcode_from_reset($sformatf("first TCK edges after %s", where));
    repeat (4) begin
      read_status(seen);
      started |= seen[2];
    end
    if (started) begin
      wait_status(STATUS_BIST, 32'h0, 20000, "BIST end", seen);
      check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h1, $sformatf("MBIST_STATUS after the run before %s", where));
    end
    repeat (200) @(posedge clk_core);
    repeat (4) begin
      read_status(seen);
      if (seen[2])
        fail($sformatf("BIST run started again after %s", where));
    end
    $display("%0s: %0s", where, started ? "the run started" : "no run");
  endtask

  // A BIST request refused while the engine runs leaves the TAP's toggle
  // moved. A test port reset, with TCK running or stopped, then must not
  // start a run once the engine is quiet.
  task automatic tap_reset_after_refused_request(input logic clock_stopped);
    logic [31:0] seen;
    logic        active;

    ahb_write(CONTROL, 32'h0, OKAY, "clear hold for a refused BIST request");
    bist_request(active);
    ahb_write(CONTROL, 32'h1, OKAY, "hold after a refused BIST request");
    wait_status(32'h7, 32'h3, 1000, "idle and empty after a refused BIST request", seen);
    if (clock_stopped) begin
      @(negedge jtag_tck);
      test_clock_stopped = 1'b1;
    end
    tap_reset_assert();
    if (clock_stopped) begin
      #200.0;
      u_jtag.prime(1'b0);
      jtag_trst_n = 1'b1;
      repeat (8) begin
        read_status(seen);
        if (seen[2])
          fail("BIST run started by a test port reset with TCK stopped");
      end
      #2000.0;
      test_clock_stopped = 1'b0;
      @(posedge jtag_tck);
    end else begin
      tap_reset_finish();
    end
    check_idcode_from_reset("first TCK edges after a test port reset behind a refused request");
    repeat (200) @(posedge clk_core);
    repeat (4) begin
      read_status(seen);
      if (seen[2])
        fail(clock_stopped ? "BIST run started by a test port reset with TCK stopped behind a refused request"
                           : "BIST run started by a test port reset behind a refused request");
    end
  endtask

  // Core reset with the fabric clock stopped, after a finished RATIO write or
  // with one whose request toggle has just moved. The core must not take that
  // toggle again before the fabric has cleared it.
  task automatic core_reset_fabric_clock_stopped(input logic in_flight);
    int          id;
    int          resp;
    logic [31:0] data;
    realtime     taken_at;

    id = u_ahb.post(RATIO, 1'b1, 32'h1357);
    if (in_flight) begin
      wait_address_phase(id, taken_at);
      @(posedge ahb_hclk);
    end else begin
      u_ahb.wait_done(id, resp, data);
      @(negedge ahb_hclk);
    end
    fabric_clock_stopped = 1'b1;
    repeat (2) @(posedge clk_core);
    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    #2000.0;
    fabric_clock_stopped = 1'b0;
    if (in_flight) begin
      u_ahb.wait_done(id, resp, data);
      if (resp != OKAY && resp != ERROR)
        fail($sformatf("write in flight at a core reset with the fabric clock stopped got %s", response_name(resp)));
    end
    wait_core_answers();
    check_reset_values(in_flight ? "after a core reset with the fabric clock stopped, a write in flight"
                                 : "after a core reset with the fabric clock stopped");
  endtask

  // A BIST request refused while the engine runs leaves the TAP's toggle
  // moved. A core reset with TCK stopped then makes the engine quiet, and the
  // core must not take that toggle, before or after TCK comes back.
  task automatic core_reset_test_clock_stopped();
    logic [31:0] seen;
    logic        active;

    ahb_write(CONTROL, 32'h0, OKAY, "clear hold for a refused BIST request");
    bist_request(active);
    repeat (3) begin
      read_status(seen);
      if (seen[2])
        fail("BIST started while the engine was not held");
    end
    @(negedge jtag_tck);
    test_clock_stopped = 1'b1;
    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    check_reset_values("after a core reset with TCK stopped");
    repeat (300) @(posedge clk_core);
    repeat (4) begin
      read_status(seen);
      if (seen[2])
        fail("BIST run started after a core reset with TCK stopped");
    end
    test_clock_stopped = 1'b0;
    repeat (20) @(posedge jtag_tck);
    repeat (4) begin
      read_status(seen);
      if (seen[2])
        fail("BIST run started once TCK came back after a core reset");
    end

    // The test port still starts a run, which a core reset ends
    bist_request(active);
    wait_status(STATUS_BIST, STATUS_BIST, 300, "BIST run after a core reset with TCK stopped", seen);
    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    check_reset_values("after a core reset during a BIST run");
  endtask

  // Core reset after pixel 1,000 of a tile while the source goes on with the
  // rest of it. Those pixels come without pixel_first and are dropped, the
  // next tile goes to copy 0, and every later tile comes out whole, one of
  // them with pixel_first on an inner pixel.
  task automatic core_reset_mid_tile();
    int          cut;
    int unsigned start;

    cut = next_serial;
    queue_tile(0, 1);
    for (int t = 2; t < 6; t++)
      queue_tile(0, t % case_tiles[0], 1'b1, (t == 3) ? 1500 : -1);
    start = cycle;
    while (!(u_source.taken_serial == cut && u_source.taken_position == 999)) begin
      if (cycle - start > 40000) begin
        fail("pixel 1,000 of the tile to cut was never taken");
        break;
      end
      @(posedge clk_core);
    end
    core_reset_assert();
    $display("core reset after pixel 1,000 of tile %0d, at cycle %0d", cut, cycle);
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    check_reset_values("after a core reset in mid-tile");
    set_up_engine(0, 1'b0, 8);
    wait_drained(80000, "tiles after a core reset in mid-tile");
  endtask

  // Ten tiles from a core reset, workload tiles for 0 to 3 and the corners
  // set-up (RATIO 0x7FFF) for 4 to 9. Heights stop with about 11 beats of
  // tile 0 left and stay stopped until tile 8 opens, so copy 0 can hold the
  // end of tile 0, tile 4 and tile 8 at once. The engine may instead refuse
  // tile 8 until the heights move, so the stall also ends 2,000 cycles after
  // tile 7 is in.
  task automatic stall_across_set_up_change();
    int          first;
    int          beats_before;
    int unsigned taken_before;
    int unsigned start;
    int unsigned tile7_in;

    load_case(1, "corners");
    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    set_up_engine(0, 1'b0, 2);
    u_sink.mode = READY_ALWAYS;

    first = next_serial;
    beats_before = u_sink.beats;
    taken_before = u_source.taken;
    for (int t = 0; t < 4; t++)
      queue_tile(0, t);

    fork
      begin
        wait_pixels(taken_before + 3 * 4096 + 1, 40000, "first pixel of tile 3");
        set_up_engine(1, 1'b1, 2);
        for (int t = 0; t < 6; t++)
          queue_tile(1, t);
      end
      begin
        // Sampled between edges, so the stall starts at a known beat
        start = cycle;
        while (u_sink.beats - beats_before < 501) begin
          if (cycle - start > 60000) begin
            fail("tile 0 never reached beat 501");
            break;
          end
          @(negedge clk_core);
        end
        u_sink.mode = READY_STALLED;
        @(negedge clk_core);
        $display("heights stalled at cycle %0d with %0d beats of tile 0 left", cycle,
                 512 - (u_sink.beats - beats_before));

        wait_pixels(taken_before + 8 * 4096, 150000, "tiles 4 to 7 behind stalled heights");
        tile7_in = cycle;
        while (!u_source.first_take_cycle.exists(first + 8) && cycle - tile7_in < 2000)
          @(posedge clk_core);
        if (u_source.first_take_cycle.exists(first + 8))
          $display("heights released at cycle %0d, tile 8 opened behind them", cycle);
        else
          $display("heights released at cycle %0d, tile 8 refused since cycle %0d", cycle, tile7_in);
        u_sink.mode = READY_ALWAYS;
      end
    join

    wait_drained(100000, "ten tiles across a set-up change under stalled heights");
    repeat (100) @(posedge clk_core);
    if (u_sink.beats - beats_before != 10 * 512)
      fail($sformatf("%0d beats for ten tiles, expected 5120", u_sink.beats - beats_before));
    if (u_source.taken - taken_before != 10 * 4096)
      fail($sformatf("%0d pixels taken for ten tiles, expected 40960", u_source.taken - taken_before));
  endtask

  // Runs

  task automatic test_workload();
    int unsigned longest;
    int unsigned span;
    real         rate;
    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    stream_case(0, case_tiles[0]);

    if (case_tiles[0] < 8) begin
      fail("the workload case needs eight tiles for its figures");
    end else begin
      // Tiles n and n+4 go to the same copy, so the gap between their last
      // pixels is the time that copy spends on one tile.
      longest = 0;
      for (int n = 0; n < 4; n++) begin
        span = u_source.last_take_cycle[n + 4] - u_source.last_take_cycle[n];
        if (span > longest)
          longest = span;
      end
      $display("FIGURE tile_cycles %0d", longest);

      // Sustained window: first pixel of tile 4 to the last pixel of tile 7
      span = u_source.last_take_cycle[7] - u_source.first_take_cycle[4];
      rate = real'(4 * 4096 - 1) / real'(span);
      $display("FIGURE pixels_per_cycle %0.4f", rate);
    end
  endtask

  task automatic test_sensor();
    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_SENSOR;
    u_source.line_blank = 4;
    u_source.frame_blank = 200;

    // Stray pixels from the end of an earlier frame come first and are dropped.
    queue_stray_pixels(150);
    for (int t = 0; t < 5 && t < case_tiles[0]; t++)
      queue_tile(0, t, 1'b1, (t == 1) ? 1000 : (t == 2) ? 4095 : -1);
    wait_drained(5 * 10000 + 60000, "sensor pace");
  endtask

  task automatic test_source_hold();
    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_HOLD;
    stream_case(0, 2);
  endtask

  task automatic test_backpressure();
    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    u_sink.mode = READY_RANDOM;
    u_sink.ready_percent = 45;
    u_sink.stall_per_million = 300;
    u_sink.stall_max = 4000;
    for (int t = 0; t < 5 && t < case_tiles[0]; t++)
      queue_tile(0, t);
    wait_drained(5 * 9000 + 90000, "back-pressure");
    stall_across_set_up_change();
  endtask

  task automatic test_corners();
    load_case(0, "corners");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    stream_case(0, case_tiles[0]);
  endtask

  task automatic test_setup();
    logic [31:0] seen;
    logic [15:0] unmapped [8];

    load_case(0, "workload");
    load_case(1, "reconfigure");
    power_on();

    // Fields and unwritten bits
    ahb_write(SETUP, 32'h0, OKAY, "SETUP");
    check_register(SETUP, 32'h0, "SETUP");
    ahb_write(SETUP, 32'hFFFF_FFFF, OKAY, "SETUP");
    check_register(SETUP, 32'h1, "SETUP unwritten bits");
    ahb_write(RATIO, 32'hFFFF_FFFF, OKAY, "RATIO");
    check_register(RATIO, 32'h7FFF, "RATIO unwritten bits");
    ahb_write(RATIO, 32'h1234, OKAY, "RATIO");
    check_register(RATIO, 32'h1234, "RATIO");
    ahb_write(CARRIER0, 32'hFFFF_F0FF, OKAY, "CARRIER0 column 16");
    check_register(CARRIER0, 32'h103F, "CARRIER0 unwritten bits");
    ahb_write(CARRIER0, 32'h0000_1100, ERROR, "CARRIER0 column 17");
    check_register(CARRIER0, 32'h103F, "CARRIER0 after a refused write");
    ahb_write(CARRIER1, 32'h0000_1F00, ERROR, "CARRIER1 column 31");
    check_register(CARRIER1, 32'h0, "CARRIER1 after a refused write");
    ahb_write(CARRIER1, 32'h0000_0A15, OKAY, "CARRIER1");
    check_register(CARRIER1, 32'h0A15, "CARRIER1");
    ahb_write(KERNEL0 + 16'h14, 32'h1234_5678, OKAY, "KERNEL0 element 5");
    ahb_write(KERNEL1 + 16'hFFC, 32'h89AB_CDEF, OKAY, "KERNEL1 element 1023");
    check_register(KERNEL0 + 16'h14, 32'h1234_5678, "KERNEL0 element 5");
    check_register(KERNEL1 + 16'hFFC, 32'h89AB_CDEF, "KERNEL1 element 1023");
    ahb_write(CONTROL, 32'h0, OKAY, "CONTROL");
    check_register(CONTROL, 32'h0, "CONTROL");
    ahb_write(CONTROL, 32'hFFFF_FFFF, OKAY, "CONTROL");
    check_register(CONTROL, 32'h1, "CONTROL unwritten bits");

    // Refused transfers
    ahb_write(STATUS, 32'h0, ERROR, "STATUS write");
    check_register(STATUS, 32'h3, "STATUS after a write");
    unmapped = '{16'h0018, 16'h001C, 16'h0100, 16'h0FFC, 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF, ERROR, "unmapped address");
      check_refused_read(unmapped[i], "unmapped address", 1'b0);
    end
    ahb_write(RATIO + 16'h2, 32'h0, ERROR, "unaligned address");
    ahb_write(KERNEL0 + 16'h15, 32'h0, ERROR, "unaligned address");
    ahb_write(RATIO, 32'h0, ERROR, "byte write", 3'd0);
    ahb_write(RATIO, 32'h0, ERROR, "halfword write", 3'd1);
    ahb_write(RATIO, 32'h0, ERROR, "doubleword write", 3'd3);
    begin
      int          resp;
      logic [31:0] data;
      ahb_read(RATIO, data, resp, 3'd0);
      if (resp != ERROR)
        fail($sformatf("byte read got %s", response_name(resp)));
      u_ahb.transfer(RATIO, 1'b1, 32'h0, resp, data, 3'd2, 2'b00);
      u_ahb.transfer(RATIO, 1'b1, 32'h0, resp, data, 3'd2, 2'b01);
      u_ahb.transfer(RATIO, 1'b1, 32'h0, resp, data, 3'd2, 2'b10, 1'b0);
    end
    check_register(RATIO, 32'h1234, "RATIO after refused, idle, busy and unselected transfers");
    check_register(KERNEL0 + 16'h14, 32'h1234_5678, "KERNEL0 after an unaligned write");

    // One workload tile, then refused set-up writes while it is in flight
    set_up_engine(0, 1'b1, 32);
    u_source.pace = PACE_PHASE;
    queue_tile(0, 0);
    wait_pixels(800, 20000, "first tile entering");
    ahb_write(SETUP, ~case_setup[0][0], ERROR, "SETUP while running");
    ahb_write(RATIO, 32'h0555, ERROR, "RATIO while running");
    ahb_write(CARRIER0, 32'h0000_0101, ERROR, "CARRIER0 while running");
    ahb_write(CARRIER1, 32'h0000_0202, ERROR, "CARRIER1 while running");
    ahb_write(KERNEL0 + 16'h1C, 32'h0, ERROR, "KERNEL0 while running");
    ahb_write(KERNEL1 + 16'hE10, 32'h7FFF_7FFF, ERROR, "KERNEL1 while running");
    check_refused_read(KERNEL0 + 16'h1C, "KERNEL0 read while running", 1'b1);
    check_refused_read(KERNEL1 + 16'hE10, "KERNEL1 read while running", 1'b1);
    read_status(seen);
    if (seen[1:0] != 2'b00)
      fail($sformatf("STATUS %08h while a tile enters, expected idle and empty low", seen));

    // Hold while the tile enters: it completes and the next one waits
    if (u_source.taken >= 4096)
      fail("the first tile had fully entered before hold was set");
    ahb_write(CONTROL, 32'h1, OKAY, "hold during a tile");
    hold_since = $realtime;
    queue_tile(1, 0);
    ahb_write(CARRIER1, 32'h0000_0303, ERROR, "CARRIER1 while held, not idle");
    ahb_write(KERNEL1 + 16'h00C, 32'h0, ERROR, "KERNEL1 while held, not idle");
    check_refused_read(KERNEL0, "KERNEL0 read while held, not idle", 1'b1);
    wait_pixels(4096, 20000, "held tile completes");
    wait_status(STATUS_IDLE, STATUS_IDLE, 40000, "idle after the crop", seen);
    if (seen[2:0] != 3'b001)
      fail($sformatf("STATUS %08h at idle with a tile in flight, expected 00000001", seen));
    check_setup(0, 4, "set-up after refused writes");

    // Full reconfiguration while the first tile is still transformed
    ahb_write(SETUP, case_setup[1][0], OKAY, "reconfigure");
    ahb_write(RATIO, case_setup[1][1], OKAY, "reconfigure");
    ahb_write(CARRIER0, case_setup[1][2], OKAY, "reconfigure");
    ahb_write(CARRIER1, case_setup[1][3], OKAY, "reconfigure");
    write_kernels(1);
    check_setup(1, 32, "reconfigured set-up read back");
    if (u_source.taken != 4096)
      fail($sformatf("%0d pixels taken while held, expected 4096", u_source.taken));
    hold_since = -1.0;
    ahb_write(CONTROL, 32'h0, OKAY, "clear hold");
    for (int t = 1; t < case_tiles[1]; t++)
      queue_tile(1, t);
    wait_drained(case_tiles[1] * 9000 + 60000, "reconfigured tiles");

    ahb_write(CONTROL, 32'h1, OKAY, "hold at the end");
    wait_status(32'h7, 32'h3, 2000, "idle and empty at the end", seen);
  endtask

  task automatic test_mbist();
    logic [31:0] seen;
    logic        active;
    realtime     started_at;
    realtime     stopped_at;
    int unsigned taken_before;
    string       fault_path;
    int          fault_copy;
    int          fault_bank;
    int          fault_run;
    logic [63:0] fault_status;

    load_case(0, "workload");
    fault_status = 64'h1;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      if ($sscanf(fault_path, "u_recon%d.u_bank%d", fault_copy, fault_bank) == 2
          && $value$plusargs("sram_fault_run=%d", fault_run) && fault_run == 2)
        fault_status[4 * fault_copy + fault_bank + 1] = 1'b1;
      else
        fail($sformatf("+sram_fault=%s needs the form u_reconK.u_bankB and +sram_fault_run=2", fault_path));
    end
    power_on();
    check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h0, "MBIST_STATUS after reset");
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h0, "MBIST_CONTROL after reset");

    // Requests while busy are ignored
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    queue_tile(0, 0);
    wait_pixels(500, 20000, "tile entering");
    bist_request(active);
    repeat (3) begin
      read_status(seen);
      if (seen[2])
        fail("BIST started while the engine was running");
    end
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h0, "MBIST_CONTROL after a request while running");
    check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h0, "MBIST_STATUS after a request while running");

    ahb_write(CONTROL, 32'h1, OKAY, "hold");
    hold_since = $realtime;
    wait_pixels(4096, 20000, "tile completes");
    wait_status(STATUS_IDLE, STATUS_IDLE, 40000, "idle", seen);
    if (seen[1])
      fail("STATUS empty while a tile is still transformed");
    bist_request(active);
    repeat (3) begin
      read_status(seen);
      if (seen[2])
        fail("BIST started while a tile was in flight");
    end
    check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h0, "MBIST_STATUS after a request while not empty");
    wait_drained(60000, "tile before BIST");
    wait_status(32'h7, 32'h3, 40000, "idle and empty before BIST", seen);

    // A run while held, idle and empty
    bist_request(active);
    started_at = u_jtag.update_dr_time;
    wait_status(STATUS_BIST, STATUS_BIST, 300, "BIST active after the request", seen);
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h1, "MBIST_CONTROL during a run");
    ahb_write(KERNEL0 + 16'h40, 32'h0, ERROR, "KERNEL0 write during BIST");
    ahb_write(KERNEL1 + 16'h40, 32'h0, ERROR, "KERNEL1 write during BIST");
    check_refused_read(KERNEL0 + 16'h40, "KERNEL0 read during BIST", 1'b1);
    ahb_write(SETUP, case_setup[0][0], ERROR, "SETUP during BIST");
    ahb_write(RATIO, case_setup[0][1], ERROR, "RATIO during BIST");
    bist_request(active);
    if (!active)
      fail("MBIST_CONTROL captured no active run during the run");

    // Hold cleared during the run: dispatch stays stopped
    taken_before = u_source.taken;
    ahb_write(CONTROL, 32'h0, OKAY, "clear hold during BIST");
    queue_tile(0, 1);
    repeat (1500) @(posedge clk_core);
    if (u_source.taken != taken_before)
      fail("a tile was taken while BIST ran with hold cleared");
    ahb_write(CONTROL, 32'h1, OKAY, "hold again during BIST");
    read_status(seen);
    if (!seen[2])
      fail("the BIST run ended before the dispatch check finished");

    wait_status(STATUS_BIST, 32'h0, 20000, "BIST end", seen);
    stopped_at = $realtime;
    // From the falling TCK edge in Update-DR to the first STATUS read that
    // shows the run over; the read adds about 20 core cycles.
    $display("FIGURE mbist_cycles %0d", int'($ceil((stopped_at - started_at) / period_ns)));
    check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h1, "MBIST_STATUS after a clean run");
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h0, "MBIST_CONTROL after the run");
    repeat (3) begin
      read_status(seen);
      if (seen[2])
        fail("a second BIST run started");
    end
    if (u_source.taken != taken_before)
      fail("a tile was taken after BIST while held");

    // Kernels reloaded, then the waiting tile
    set_up_engine(0, 1'b1, 8);
    wait_drained(60000, "tile after BIST");

    // A run with one faulty bank. The bank model plants its stuck-at cell as
    // its second BIST run starts, so every tile of this test has been checked
    // on sound banks by then and none follows. The fail flag must be exactly
    // that of the faulty bank.
    ahb_write(CONTROL, 32'h1, OKAY, "hold");
    hold_since = $realtime;
    wait_status(32'h7, 32'h3, 40000, "idle and empty", seen);
    bist_request(active);
    wait_status(STATUS_BIST, STATUS_BIST, 300, "BIST run with a faulty bank", seen);
    wait_status(STATUS_BIST, 32'h0, 20000, "end of the BIST run with a faulty bank", seen);
    check_tap_register(MBIST_STATUS, 19, 64'h0, fault_status, "MBIST_STATUS after a run with a faulty bank");

    // Core reset during a run clears it
    ahb_write(CONTROL, 32'h1, OKAY, "hold");
    hold_since = $realtime;
    wait_status(32'h7, 32'h3, 40000, "idle and empty", seen);
    bist_request(active);
    wait_status(STATUS_BIST, STATUS_BIST, 300, "second BIST run", seen);
    repeat (2000) @(posedge clk_core);
    core_reset_assert();
    $display("core reset during the BIST run at %0.1f ns", $realtime);
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    check_reset_values("after a core reset during BIST");
    check_tap_register(MBIST_STATUS, 19, 64'h0, 64'h0, "MBIST_STATUS after a core reset during BIST");
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h0, "MBIST_CONTROL after a core reset during BIST");
  endtask

  // BIST start against a hold clear

  localparam int HOLD_CLEAR_FIRST_OFFSET = 16;
  localparam int HOLD_CLEAR_LAST_OFFSET = 100;

  realtime fabric_edge_at;
  realtime fabric_edge_period;
  realtime test_edge_at;
  realtime test_edge_period;

  // From Run-Test/Idle: capture MBIST_CONTROL, shift in 1 and stop in Pause-DR
  task automatic park_bist_request(output logic active);
    logic sampled;
    u_jtag.step(1'b1, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b0, 1'b0, sampled);
    u_jtag.step(1'b1, 1'b1, active);
    u_jtag.step(1'b0, 1'b0, sampled);
  endtask

  // A tile that waits at the port with its first pixel alone. The rest never
  // comes, since every case ends in a core reset that loses the tile.
  function automatic int queue_waiting_tile();
    int serial;
    serial = next_serial++;
    serial_slot[serial] = 0;
    serial_tile[serial] = 0;
    serial_check[serial] = 1'b0;
    u_source.push(1'b1, case_pixels[0][0], serial, 1'b1, 1'b0, 0);
    return serial;
  endfunction

  // The first TCK edge, at least three ahead and past the given time, that
  // leaves Update-DR with a fabric edge the given offset before it, within
  // half a nanosecond. Only offsets not yet done are looked for.
  task automatic find_hold_clear_case(input logic done [int], input realtime not_before, output int offset,
                                      output int steps, output realtime update_at, output realtime address_at);
    int   current;
    int   cycles;
    real  miss;
    current = int'($floor(($realtime - test_edge_at) / test_edge_period + 0.5));
    offset = -1;
    for (int n = current + 3; n < current + 1000 && offset < 0; n++) begin
      update_at = test_edge_at + n * test_edge_period;
      if (update_at < not_before)
        continue;
      for (int candidate = HOLD_CLEAR_FIRST_OFFSET; candidate <= HOLD_CLEAR_LAST_OFFSET; candidate++) begin
        if (done[candidate])
          continue;
        cycles = int'($floor((update_at - candidate - fabric_edge_at) / fabric_edge_period + 0.5));
        address_at = fabric_edge_at + cycles * fabric_edge_period;
        miss = update_at - candidate - address_at;
        if (miss <= 0.5 && miss >= -0.5 && address_at - 1.5 * fabric_edge_period > $realtime + 1.0) begin
          offset = candidate;
          steps = n - current;
          break;
        end
      end
    end
  endtask

  // A BIST request parked in Pause-DR leaves it while a write of CONTROL = 0
  // clears hold, with a tile waiting. The run starts and the tile waits, or
  // the request is ignored and the tile enters, never both. A run that
  // started is ended by a core reset, which also loses a tile that entered.
  task automatic test_bist_against_hold_clear();
    logic [31:0] seen;
    logic [31:0] data;
    logic        sampled;
    logic        active;
    logic        run;
    logic        taken;
    logic        done [int];
    string       order [int];
    string       summary;
    int          serial;
    int          offset;
    int          steps;
    int          id;
    int          resp;
    int          runs;
    realtime     update_at;
    realtime     address_at;
    realtime     updated_at;
    realtime     released_at;
    realtime     taken_after;

    // Held, idle and empty after the core reset, kernels loaded
    wait_status(32'h7, 32'h3, 1000, "idle and empty before the BIST starts against a hold clear", seen);
    write_kernels(0);
    @(posedge ahb_hclk);
    fabric_edge_at = $realtime;
    @(posedge ahb_hclk);
    fabric_edge_period = $realtime - fabric_edge_at;
    @(posedge jtag_tck);
    test_edge_at = $realtime;
    @(posedge jtag_tck);
    test_edge_period = $realtime - test_edge_at;

    tap_instruction(MBIST_CONTROL);
    park_bist_request(active);
    if (active)
      fail("MBIST_CONTROL captured an active run before the BIST starts against a hold clear");
    serial = queue_waiting_tile();
    for (int candidate = HOLD_CLEAR_FIRST_OFFSET; candidate <= HOLD_CLEAR_LAST_OFFSET; candidate++)
      done[candidate] = 1'b0;
    released_at = 0.0;
    runs = 0;

    repeat (HOLD_CLEAR_LAST_OFFSET - HOLD_CLEAR_FIRST_OFFSET + 1) begin
      // A start request in the notice of the last core reset would be ignored
      find_hold_clear_case(done, released_at + 16.0 * test_edge_period, offset, steps, update_at, address_at);
      if (offset < 0) begin
        fail("no TCK edge within 1,000 cycles places the hold clear at an offset still to do");
        break;
      end
      done[offset] = 1'b1;

      fork
        begin
          repeat (steps - 3)
            u_jtag.step(1'b0, 1'b0, sampled);
          u_jtag.step(1'b1, 1'b0, sampled);
          u_jtag.step(1'b1, 1'b0, sampled);
          u_jtag.step(1'b0, 1'b0, sampled);
          updated_at = $realtime;
          repeat (8)
            u_jtag.step(1'b0, 1'b0, sampled);
          park_bist_request(active);
        end
        begin
          #(address_at - 1.5 * fabric_edge_period - $realtime);
          hold_since = -1.0;
          id = u_ahb.post(CONTROL, 1'b1, 32'h0);
          u_ahb.wait_done(id, resp, data);
        end
      join
      if (resp != OKAY)
        fail($sformatf("hold clear %0d ns before a BIST start got %s", offset, response_name(resp)));
      if (updated_at - update_at > 0.01 || update_at - updated_at > 0.01
          || u_ahb.taken_time[id] - address_at > 0.01 || address_at - u_ahb.taken_time[id] > 0.01)
        fail($sformatf("hold clear %0d ns before a BIST start: update at %0.3f ns and address phase at %0.3f ns, expected %0.3f and %0.3f",
                       offset, updated_at, u_ahb.taken_time[id], update_at, address_at));

      // Outcome at the ports
      read_status(seen);
      run = seen[2];
      taken = u_source.first_take_time.exists(serial);
      taken_after = taken ? u_source.first_take_time[serial] - updated_at : 0.0;
      if (run != active)
        fail($sformatf("hold clear %0d ns before a BIST start: STATUS[2] reads %b, MBIST_CONTROL captured %b",
                       offset, run, active));
      if (run && taken)
        fail($sformatf("hold clear %0d ns before a BIST start: the run started and the waiting tile's first pixel was taken %0.1f ns after the update",
                       offset, taken_after));
      else if (!run && !taken)
        fail($sformatf("hold clear %0d ns before a BIST start: no run started and the waiting tile was not taken", offset));
      else if (run && seen[1:0] != 2'b11)
        fail($sformatf("hold clear %0d ns before a BIST start: STATUS %08h during the run, expected idle and empty",
                       offset, seen));
      order[offset] = run ? (taken ? "both" : "run first") : (taken ? "write first" : "neither");
      runs += run;
      $display("hold clear %0d ns before a BIST start (address phase %0.1f ns, update %0.1f ns): %0s", offset,
               address_at, updated_at, order[offset]);

      core_reset_assert();
      #200.0;
      rst_core_n = 1'b1;
      released_at = $realtime;
      wait_core_answers();
      read_status(seen);
      if (seen[2:0] != 3'b011)
        fail($sformatf("STATUS %08h after the core reset behind a hold clear %0d ns before a BIST start", seen, offset));
      if (taken)
        serial = queue_waiting_tile();
    end

    summary = "";
    for (int candidate = HOLD_CLEAR_FIRST_OFFSET; candidate <= HOLD_CLEAR_LAST_OFFSET; candidate++)
      if (order.exists(candidate))
        summary = {summary, (order[candidate] == "run first") ? "R" : (order[candidate] == "write first") ? "W" : "X"};
    $display("hold clear %0d to %0d ns before a BIST start, R run first, W write first, X neither or both: %0s",
             HOLD_CLEAR_FIRST_OFFSET, HOLD_CLEAR_LAST_OFFSET, summary);
    if (runs == 0 || runs == order.num())
      fail($sformatf("%0d of %0d BIST starts against a hold clear started a run, expected some but not all", runs,
                     order.num()));
  endtask

  task automatic test_tap();
    logic [63:0] pattern;
    logic [63:0] data_out;
    logic [15:0] captured;
    logic [3:0]  unlisted [10];

    power_on();

    // Instruction register length and capture
    u_jtag.shift_ir({8'h00, 4'b1011, 4'b1111}, captured, 8);
    if (captured[7:0] != {4'b1111, 4'b0101})
      fail($sformatf("instruction register shifted out %b, expected 1111 0101", captured[7:0]));

    // IDCODE, explicit and after Test-Logic-Reset by TMS
    pattern = {$urandom, $urandom};
    tap_data(IDCODE, 40, pattern, data_out);
    if (data_out[39:0] != {pattern[7:0], IDCODE_VALUE})
      fail($sformatf("IDCODE shifted out %010h", data_out[39:0]));
    tap_data(SCAN_SELECT, 4, 64'hD, data_out);
    u_jtag.reset_by_tms();
    check_idcode_from_reset("IDCODE after Test-Logic-Reset by TMS");
    check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h0, "SCAN_SELECT after Test-Logic-Reset");

    // BYPASS and every unlisted code
    pattern = {$urandom, $urandom};
    tap_data(BYPASS, 16, pattern, data_out);
    if (data_out[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("BYPASS shifted out %04h for %04h", data_out[15:0], pattern[15:0]));
    unlisted = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1100, 4'b1101, 4'b1110};
    foreach (unlisted[i]) begin
      pattern = {$urandom, $urandom};
      tap_data(unlisted[i], 12, pattern, data_out);
      if (data_out[11:0] != {pattern[10:0], 1'b0})
        fail($sformatf("code %b shifted out %03h for %03h, expected BYPASS", unlisted[i], data_out[11:0],
                       pattern[11:0]));
    end

    // SCAN_SELECT write and read back, with a length check
    check_tap_register(SCAN_SELECT, 4, 64'hD, 64'h0, "SCAN_SELECT after reset");
    check_tap_register(SCAN_SELECT, 4, 64'h3, 64'hD, "SCAN_SELECT read back");
    tap_data(SCAN_SELECT, 12, 64'h6_A5, data_out);
    if (data_out[11:0] != {8'hA5, 4'h3})
      fail($sformatf("SCAN_SELECT shifted out %03h, expected a 4-bit register holding 3", data_out[11:0]));
    check_tap_register(SCAN_SELECT, 4, 64'h8, 64'h6, "SCAN_SELECT after the length check");
    check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h8, "SCAN_SELECT with the port capture alone");
    check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h0, "SCAN_SELECT cleared");

    // SCAN_STATUS capture and clear
    check_tap_register(SCAN_STATUS, 4, 64'hF, 64'h0, "SCAN_STATUS without scan traffic");
    tap_data(SCAN_STATUS, 12, 64'hABC, data_out);
    if (data_out[11:0] != {8'hBC, 4'h0})
      fail($sformatf("SCAN_STATUS shifted out %03h, expected a 4-bit register", data_out[11:0]));
    check_tap_register(SCAN_STATUS, 4, 64'h0, 64'h0, "SCAN_STATUS after update");

    // BIST registers at rest, and their lengths
    tap_data(MBIST_STATUS, 27, 64'h5A_7FFFF, data_out);
    if (data_out[26:0] != {8'hFF, 19'h0})
      fail($sformatf("MBIST_STATUS shifted out %07h, expected a 19-bit register holding zero", data_out[26:0]));
    check_tap_register(MBIST_STATUS, 19, 64'h7FFFF, 64'h0, "MBIST_STATUS is capture only");
    tap_data(MBIST_CONTROL, 9, 64'h0AA, data_out);
    if (data_out[8:0] != {8'hAA, 1'b0})
      fail($sformatf("MBIST_CONTROL shifted out %03h, expected a 1-bit register", data_out[8:0]));
    check_tap_register(MBIST_CONTROL, 1, 64'h0, 64'h0, "MBIST_CONTROL with no run");
  endtask

  // Reads issued inside a core reset must all be refused at once, with no
  // wait state before the ERROR. The fabric may need a few of its cycles to
  // see the reset, so reads start three edges in.
  task automatic reads_during_core_reset(input realtime asserted_at, output int count);
    int          id;
    int          resp;
    logic [31:0] data;
    count = 0;
    while ($realtime < asserted_at + 3.0 * hclk_period_ns)
      @(posedge ahb_hclk);
    while ($realtime < asserted_at + 200.0 - 4.0 * hclk_period_ns) begin
      id = u_ahb.post(STATUS, 1'b0, 32'h0);
      u_ahb.wait_done(id, resp, data);
      if ($realtime < asserted_at + 200.0) begin
        count++;
        if (resp != ERROR)
          fail($sformatf("transfer during the core reset got %s", response_name(resp)));
        else if (u_ahb.result_waits[id] != 1)
          fail($sformatf("transfer during the core reset got its ERROR after %0d wait states",
                         u_ahb.result_waits[id]));
      end
    end
  endtask

  // Core reset while pixels, heights and a register write are in flight
  task automatic test_reset_core();
    logic [31:0] seen;
    int          id;
    int          first_id;
    int          resp;
    logic [31:0] data;
    realtime     asserted_at;
    int          refused_in_reset;

    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    check_tap_register(SCAN_SELECT, 4, 64'h2, 64'h0, "SCAN_SELECT set");
    u_source.pace = PACE_PHASE;
    for (int t = 0; t < 5; t++)
      queue_tile(0, t);
    wait_beats(150 + $urandom_range(200), 60000, "heights of the first tile");
    if (u_source.pending() == 0)
      fail("no pixels left in flight for the core reset");

    id = u_ahb.post(CONTROL, 1'b1, 32'h0);
    u_ahb.wait_taken(id);
    repeat ($urandom_range(4)) @(posedge ahb_hclk);
    #($urandom_range(1900) / 100.0);
    core_reset_assert();
    asserted_at = $realtime;
    queue_tile(0, 5);

    refused_in_reset = 0;
    fork
      begin
        #200.0;
        rst_core_n = 1'b1;
        first_id = u_ahb.post(RATIO, 1'b1, 32'h0ABC);
      end
      begin
        u_ahb.wait_done(id, resp, data);
        if (resp != OKAY && resp != ERROR)
          fail($sformatf("write in flight at the core reset got %s", response_name(resp)));
        reads_during_core_reset(asserted_at, refused_in_reset);
      end
    join

    // Nothing repeated: the write after release lands or is refused, never the one before
    u_ahb.wait_done(first_id, resp, data);
    wait_core_answers();
    check_register(CONTROL, 32'h1, "CONTROL after the core reset");
    check_register(STATUS, 32'h3, "STATUS after the core reset");
    check_register(SETUP, 32'h1, "SETUP after the core reset");
    check_register(RATIO, (resp == OKAY) ? 32'h0ABC : 32'h0, "RATIO written in the first cycle after the core reset");
    check_register(CARRIER0, 32'h0, "CARRIER0 after the core reset");
    check_register(CARRIER1, 32'h0, "CARRIER1 after the core reset");
    check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h2, "SCAN_SELECT across a core reset");

    // Set up again; kernels survive the reset
    set_up_engine(0, 1'b0, 32);
    wait_drained(100000, "tiles after the core reset");
    core_reset_mid_tile();

    // Core resets while idle, after an even and an odd number of writes
    for (int parity = 0; parity < 2; parity++) begin
      ahb_write(CONTROL, 32'h1, OKAY, "hold");
      hold_since = $realtime;
      wait_status(32'h7, 32'h3, 40000, "idle", seen);
      for (int i = 0; i < 2 + parity; i++)
        ahb_write(RATIO, 32'h0100 + i, OKAY, "RATIO");
      id = u_ahb.post(RATIO, 1'b1, 32'h2222);
      u_ahb.wait_taken(id);
      repeat ($urandom_range(5)) @(posedge ahb_hclk);
      #($urandom_range(1900) / 100.0);
      core_reset_assert();
      #200.0;
      rst_core_n = 1'b1;
      u_ahb.wait_done(id, resp, data);
      wait_core_answers();
      repeat (20) @(posedge ahb_hclk);
      check_register(RATIO, 32'h0, "RATIO after a core reset during its write");
      check_register(CONTROL, 32'h1, "CONTROL after a core reset during a write");
    end

    // Reads with the bus quiet when the core reset starts
    core_reset_assert();
    asserted_at = $realtime;
    fork
      begin
        #200.0;
        rst_core_n = 1'b1;
      end
      reads_during_core_reset(asserted_at, refused_in_reset);
    join
    if (refused_in_reset == 0)
      fail("no transfer fitted inside the core reset");
    wait_core_answers();
    check_reset_values("after a core reset with reads");

    // Core reset before every fabric edge of a kernel write and of a RATIO
    // write, then every kernel word read back
    foreach (kernel_shadow[k, e])
      kernel_shadow[k][e] = case_kernel[0][k][e];
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    check_all_kernels("kernels after the core reset sweeps");

    // Core resets with the fabric clock or TCK stopped
    core_reset_fabric_clock_stopped(1'b0);
    ahb_read(CONTROL, data, resp);
    core_reset_fabric_clock_stopped(1'b0);
    core_reset_fabric_clock_stopped(1'b1);
    core_reset_test_clock_stopped();
  endtask

  // Fabric reset in every cycle of a register write, then test port resets
  task automatic test_reset_fabric();
    logic [31:0] seen;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after_value;
    logic [63:0] data_out;
    logic        active;
    int          waits;
    int          id;
    int          first_id;
    int          resp;
    realtime     asserted_at;
    logic [15:0] target;
    logic [31:0] ratio_value;
    int          runs;
    int          offsets [5];

    load_case(0, "workload");
    power_on();

    // Known contents to watch for invented writes
    ahb_write(SETUP, 32'h0, OKAY, "SETUP");
    ahb_write(CARRIER0, 32'h0C21, OKAY, "CARRIER0");
    ahb_write(CARRIER1, 32'h0512, OKAY, "CARRIER1");
    ahb_write(KERNEL0, 32'h1357_9BDF, OKAY, "KERNEL0");
    id = u_ahb.post(RATIO, 1'b1, 32'h0001);
    u_ahb.wait_done(id, resp, data);
    waits = u_ahb.result_waits[id];
    ratio_value = 32'h0001;
    $display("a register write takes %0d wait states", waits);

    for (int offset = 0; offset <= waits + 2; offset++) begin
      for (int mid_cycle = 0; mid_cycle < 2; mid_cycle++) begin
        target = (offset % 2 == 0) ? RATIO : KERNEL1 + 16'(4 * offset);
        old_value = 32'($urandom_range(32767));
        new_value = old_value ^ 32'h0000_2A55;
        after_value = old_value ^ 32'h0000_1111;
        ahb_write(target, old_value, OKAY, "value before the fabric reset");
        id = u_ahb.post(target, 1'b1, new_value);
        u_ahb.wait_taken(id);
        repeat (offset) @(posedge ahb_hclk);
        fabric_reset_assert(mid_cycle[0]);
        asserted_at = $realtime;
        $display("fabric reset at %0.1f ns, %0d hclk edges after the address phase of %04h%0s", asserted_at,
                 offset, target, (mid_cycle != 0) ? ", mid-cycle" : "");
        u_ahb.wait_done(id, resp, data);
        if (resp == ERROR || resp > DROPPED)
          fail($sformatf("write cut by the fabric reset got %s", response_name(resp)));
        if (mid_cycle == 0)
          first_id = u_ahb.post(target, 1'b1, after_value);
        else
          first_id = u_ahb.post(target, 1'b0, 32'h0);
        fabric_reset_release(asserted_at);
        u_ahb.wait_done(first_id, resp, data);
        if (resp != OKAY)
          fail($sformatf("transfer in the first cycle after the fabric reset got %s", response_name(resp)));
        if (mid_cycle == 0) begin
          check_register(target, after_value, "write in the first cycle after the fabric reset");
          data = after_value;
        end else begin
          if (data != old_value && data != new_value)
            fail($sformatf("%04h reads %08h after the fabric reset, expected %08h or %08h",
                           target, data, old_value, new_value));
          repeat (10) @(posedge ahb_hclk);
          check_register(target, data, "register settled after the fabric reset");
        end
        check_register(CONTROL, 32'h1, "CONTROL after the fabric reset");
        check_register(SETUP, 32'h0, "SETUP after the fabric reset");
        check_register(CARRIER0, 32'h0C21, "CARRIER0 after the fabric reset");
        check_register(CARRIER1, 32'h0512, "CARRIER1 after the fabric reset");
        check_register(KERNEL0, 32'h1357_9BDF, "KERNEL0 after the fabric reset");
        if (target == RATIO)
          ratio_value = data;
        else
          check_register(RATIO, ratio_value, "RATIO after the fabric reset");
      end
    end

    // Fabric reset before every core edge of a kernel write and of a carrier
    // write, then every kernel word read back
    write_kernels(0);
    foreach (kernel_shadow[k, e])
      kernel_shadow[k][e] = case_kernel[0][k][e];
    register_shadow.delete();
    register_shadow[CONTROL] = 32'h1;
    register_shadow[SETUP] = 32'h0;
    register_shadow[RATIO] = ratio_value;
    register_shadow[CARRIER0] = 32'h0C21;
    register_shadow[CARRIER1] = 32'h0512;
    sweep_fabric_reset(1'b1);
    sweep_fabric_reset(1'b0);
    check_all_kernels("kernels after the fabric reset sweeps");

    // Test port reset in every cycle of a SCAN_SELECT shift, and right after its update
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      for (int low_phase = 0; low_phase < 2; low_phase++) begin
        tap_instruction(SCAN_SELECT);
        @(posedge jtag_tck);
        #1.0;
        fork
          u_jtag.shift_dr(3, 64'h7, data_out);
          begin
            repeat (edge_count) @(posedge jtag_tck);
            #((low_phase != 0) ? tck_period_ns / 2.0 + 3.0 : 5.0);
            tap_reset_assert();
          end
        join
        tap_reset_finish();
        check_idcode_from_reset($sformatf("first TCK edge after a test port reset at edge %0d", edge_count));
        check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h0, "SCAN_SELECT after a test port reset");
      end
    end

    // Test port reset around a BIST request, with TCK running and stopped:
    // one run at most, and both outcomes seen
    runs = 0;
    offsets = '{-1, 0, 1, 2, 4};
    foreach (offsets[i]) begin
      tap_reset_near_bist_start(offsets[i], 1'b0, active);
      runs += active;
    end
    tap_reset_near_bist_start(1, 1'b1, active);
    runs += active;
    tap_reset_near_bist_start(3, 1'b1, active);
    runs += active;
    if (runs == 0 || runs == 7)
      fail($sformatf("%0d of 7 BIST requests cut by a test port reset started a run, expected some but not all", runs));
    tap_reset_after_refused_request(1'b0);
    tap_reset_after_refused_request(1'b1);

    // Both resets during traffic leave the core undisturbed
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    queue_tile(0, 0);
    queue_tile(0, 1);
    wait_pixels(1000 + $urandom_range(2000), 20000, "first tile entering");
    id = u_ahb.post(STATUS, 1'b0, 32'h0);
    u_ahb.wait_taken(id);
    repeat ($urandom_range(waits)) @(posedge ahb_hclk);
    fabric_reset_assert(1'($urandom));
    asserted_at = $realtime;
    first_id = u_ahb.post(CONTROL, 1'b0, 32'h0);
    fabric_reset_release(asserted_at);
    u_ahb.wait_done(first_id, resp, data);
    if (resp != OKAY || data != 32'h0)
      fail($sformatf("CONTROL read in the first cycle after the fabric reset: %s %08h", response_name(resp), data));
    check_setup(0, 0, "set-up after a fabric reset during traffic");

    wait_pixels(5000 + $urandom_range(2000), 20000, "second tile entering");
    tap_instruction(SCAN_SELECT);
    fork
      u_jtag.shift_dr(3, 64'h6, data_out);
      begin
        repeat (4) @(posedge jtag_tck);
        #3.0;
        tap_reset_assert();
      end
    join
    tap_reset_finish();
    check_idcode_from_reset("first TCK edge after a test port reset during traffic");
    wait_drained(80000, "tiles through fabric and test port resets");
  endtask

  // All three resets together while everything is moving
  task automatic test_reset_all();
    logic [63:0] data_out;
    int          id;
    int          first_id;
    int          resp;
    logic [31:0] data;
    realtime     asserted_at;

    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    for (int t = 0; t < 5; t++)
      queue_tile(0, t);
    wait_beats(100 + $urandom_range(300), 60000, "heights of the first tile");

    tap_instruction(SCAN_SELECT);
    fork
      u_jtag.shift_dr(40, 64'h6, data_out);
      begin
        wait (u_jtag.in_shift_dr);
        id = u_ahb.post(CONTROL, 1'b1, 32'h0);
        u_ahb.wait_taken(id);
        repeat ($urandom_range(3)) @(posedge ahb_hclk);
        #($urandom_range(1900) / 100.0);
        core_reset_assert();
        ahb_hresetn = 1'b0;
        tap_reset_assert();
        asserted_at = $realtime;
        u_ahb.drop_in_flight();
      end
    join
    queue_tile(0, 5);

    u_ahb.wait_done(id, resp, data);
    if (resp != DROPPED)
      fail($sformatf("write in flight at the fabric reset got %s", response_name(resp)));
    first_id = u_ahb.post(CONTROL, 1'b0, 32'h0);
    fork
      begin
        fabric_reset_release(asserted_at);
        u_ahb.wait_done(first_id, resp, data);
        if (resp != ERROR)
          fail($sformatf("transfer in the first cycle after ahb_hresetn, core still in reset: %s",
                         response_name(resp)));
      end
      begin
        #(200.0 - ($realtime - asserted_at));
        rst_core_n = 1'b1;
      end
      begin
        tap_reset_finish();
        check_idcode_from_reset("first TCK edge after all resets");
        check_tap_register(SCAN_SELECT, 4, 64'h0, 64'h0, "SCAN_SELECT after all resets");
      end
    join

    wait_core_answers();
    check_reset_values("after all resets together");
    set_up_engine(0, 1'b0, 16);
    wait_drained(100000, "tiles after all resets");
  endtask

  // Two resets of one domain in quick succession

  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_FABRIC = 1;
  localparam int CLOCK_TEST = 2;
  localparam int WINDOW_CYCLES = 12;
  localparam int RESTART_CYCLES = 12;
  localparam int FIRST_DELAYS = 8;

  function automatic string clock_name(int clock);
    case (clock)
      CLOCK_CORE: return "core clock";
      CLOCK_FABRIC: return "fabric clock";
      default: return "TCK";
    endcase
  endfunction

  function automatic real clock_period(int clock);
    case (clock)
      CLOCK_CORE: return period_ns;
      CLOCK_FABRIC: return hclk_period_ns;
      default: return tck_period_ns;
    endcase
  endfunction

  function automatic void stop_clock(int clock, logic stopped);
    case (clock)
      CLOCK_CORE: core_clock_stopped = stopped;
      CLOCK_FABRIC: fabric_clock_stopped = stopped;
      default: test_clock_stopped = stopped;
    endcase
  endfunction

  task automatic wait_rising_edge(input int clock);
    case (clock)
      CLOCK_CORE: @(posedge clk_core);
      CLOCK_FABRIC: @(posedge ahb_hclk);
      default: @(posedge jtag_tck);
    endcase
  endtask

  // Stops a clock after its last rising edge before the given time. With
  // skip set, the clock also leaves out the edge before that one, as if the
  // first stage of each of its synchronizers had resolved a cycle late.
  task automatic stop_clock_before(input int clock, input realtime at, input logic skip);
    real period;
    period = clock_period(clock);
    forever begin
      wait_rising_edge(clock);
      if ($realtime + period >= at) begin
        stop_clock(clock, 1'b1);
        return;
      end
      if (skip && $realtime + 2.0 * period < at && $realtime + 3.0 * period >= at) begin
        stop_clock(clock, 1'b1);
        #(1.5 * period + 0.01);
        stop_clock(clock, 1'b0);
        wait_rising_edge(clock);
        stop_clock(clock, 1'b1);
        return;
      end
    end
  endtask

  function automatic string twice_case(string reset_name, int stopped, int window_cycle, logic mid_cycle,
                                       logic skip);
    string what;
    what = $sformatf("%0s twice, the second in cycle %0d.%0d of the first's window, %0s stopped before it",
                     reset_name, window_cycle, mid_cycle ? 5 : 0, clock_name(stopped));
    if (skip)
      what = {what, " with one edge left out"};
    return what;
  endfunction

  // A BIST request while the engine runs is refused and leaves the TAP's
  // toggle moved. The engine is then held, so a request that the core took
  // wrongly would start a run.
  task automatic arm_refused_request(input string what);
    logic [31:0] seen;
    logic        active;
    ahb_write(CONTROL, 32'h0, OKAY, what);
    bist_request(active);
    ahb_write(CONTROL, 32'h1, OKAY, what);
    wait_status(32'h7, 32'h3, 1000, what, seen);
  endtask

  task automatic check_no_bist_run(input string what);
    logic [31:0] seen;
    repeat (4) begin
      read_status(seen);
      if (seen[2])
        fail($sformatf("BIST run started after %0s", what));
    end
  endtask

  // The first request after the resets starts one run, which a core reset
  // then ends.
  task automatic check_first_bist_run(input string what);
    logic [31:0] seen;
    logic        active;
    bist_request(active);
    wait_status(STATUS_BIST, STATUS_BIST, 300, $sformatf("first BIST request after %0s", what), seen);
    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    wait_core_answers();
    check_reset_values($sformatf("after the core reset that ends the run, %0s", what));
  endtask

  // Fabric reset twice. A RATIO write waits in the first cycle after the
  // first release, so its request crosses as soon as the notice lets it. The
  // cut write lands once or not at all, the first read after the resets
  // returns its register, and nothing changes later.
  task automatic fabric_reset_twice(input int stopped, input int window_cycle, input logic mid_cycle,
                                    input logic skip, input int first_delay);
    int          cut_id;
    int          first_id;
    int          resp;
    logic [31:0] data;
    realtime     asserted_at;
    realtime     released_at;
    realtime     second_at;
    logic [31:0] ratio_before;
    logic [31:0] ratio_cut;
    logic [31:0] ratio_after;
    logic [31:0] carrier;
    logic        cut_done;
    string       what;

    what = $sformatf("%0s, first read %0d core edges after the restart",
                     twice_case("fabric reset", stopped, window_cycle, mid_cycle, skip), first_delay);
    ratio_before = 32'($urandom_range(32767));
    ratio_cut = ratio_before ^ 32'h0000_2A55;
    ratio_after = ratio_before ^ 32'h0000_1111;
    carrier = random_carrier();
    ahb_write(RATIO, ratio_before, OKAY, what);
    ahb_write(CARRIER0, carrier, OKAY, what);

    fabric_reset_assert(1'b0);
    asserted_at = $realtime;
    cut_id = u_ahb.post(RATIO, 1'b1, ratio_cut);
    fabric_reset_release(asserted_at);
    released_at = $realtime;

    second_at = released_at + hclk_period_ns * (window_cycle + (mid_cycle ? 0.5 : 0.0));
    fork
      stop_clock_before(stopped, second_at, skip);
      begin
        #(second_at - $realtime);
        ahb_hresetn = 1'b0;
        u_ahb.drop_in_flight();
        asserted_at = $realtime;
      end
    join
    if (stopped == CLOCK_FABRIC) begin
      #80.0;
      ahb_hresetn = 1'b1;
    end else begin
      fabric_reset_release(asserted_at);
    end
    #(RESTART_CYCLES * hclk_period_ns);
    stop_clock(stopped, 1'b0);
    repeat (first_delay) @(posedge clk_core);

    first_id = u_ahb.post(CARRIER0, 1'b0, 32'h0);
    u_ahb.wait_done(cut_id, resp, data);
    if (resp != OKAY && resp != DROPPED)
      fail($sformatf("%0s: RATIO write cut by the second reset got %0s", what, response_name(resp)));
    cut_done = (resp == OKAY);
    u_ahb.wait_done(first_id, resp, data);
    if (resp != OKAY || data != carrier)
      fail($sformatf("%0s: first read after the resets got %0s %08h, expected OKAY %08h", what,
                     response_name(resp), data, carrier));

    ahb_read(RATIO, data, resp);
    if (resp != OKAY)
      fail($sformatf("%0s: RATIO read got %0s", what, response_name(resp)));
    else if (data != ratio_cut && (cut_done || data != ratio_before))
      fail($sformatf("%0s: RATIO reads %08h, expected %08h%0s", what, data, ratio_cut,
                     cut_done ? "" : $sformatf(" or %08h", ratio_before)));
    ahb_write(RATIO, ratio_after, OKAY, what);
    check_register(RATIO, ratio_after, what);
    repeat (40) @(posedge clk_core);
    check_register(RATIO, ratio_after, $sformatf("%0s, later", what));
    check_register(CARRIER0, carrier, $sformatf("%0s, later", what));
  endtask

  // Core reset twice. Both notices of the core reset are running, one of
  // them towards the stopped clock when that is the fabric clock or TCK. A
  // RATIO write is posted as the first reset ends and a refused BIST request
  // has left the TAP's toggle moved, so neither may act after the second reset.
  task automatic core_reset_twice(input int stopped, input int window_cycle, input logic mid_cycle,
                                  input logic skip);
    int          cut_id;
    int          first_id;
    int          resp;
    logic [31:0] data;
    realtime     released_at;
    realtime     second_at;
    real         unit;
    string       what;

    what = twice_case("core reset", stopped, window_cycle, mid_cycle, skip);
    unit = (stopped == CLOCK_FABRIC) ? hclk_period_ns : tck_period_ns;
    arm_refused_request(what);
    ahb_write(RATIO, 32'h0000_0555, OKAY, what);

    core_reset_assert();
    #200.0;
    rst_core_n = 1'b1;
    released_at = $realtime;
    cut_id = u_ahb.post(RATIO, 1'b1, 32'h0000_1357);

    second_at = released_at + unit * (window_cycle + (mid_cycle ? 0.5 : 0.0));
    fork
      stop_clock_before(stopped, second_at, skip);
      begin
        #(second_at - $realtime);
        core_reset_assert();
      end
    join
    #200.0;
    rst_core_n = 1'b1;
    #(RESTART_CYCLES * unit);
    stop_clock(stopped, 1'b0);

    first_id = u_ahb.post(CARRIER0, 1'b0, 32'h0);
    u_ahb.wait_done(cut_id, resp, data);
    if (resp != OKAY && resp != ERROR)
      fail($sformatf("%0s: RATIO write around the resets got %0s", what, response_name(resp)));
    u_ahb.wait_done(first_id, resp, data);
    if (resp != ERROR && (resp != OKAY || data != 32'h0))
      fail($sformatf("%0s: first read after the resets got %0s %08h, expected OKAY 00000000 or ERROR", what,
                     response_name(resp), data));
    wait_core_answers();
    check_reset_values(what);
    repeat (20) @(posedge jtag_tck);
    check_no_bist_run(what);
    check_register(RATIO, 32'h0, $sformatf("%0s, later", what));
    check_first_bist_run(what);
  endtask

  // Test port reset twice, after a refused BIST request. Neither reset may
  // start a run, and the first request after them starts one.
  task automatic test_reset_twice(input int stopped, input int window_cycle, input logic mid_cycle,
                                  input logic skip);
    realtime released_at;
    realtime second_at;
    string   what;

    what = twice_case("test port reset", stopped, window_cycle, mid_cycle, skip);
    arm_refused_request(what);

    @(negedge jtag_tck);
    #2.0;
    tap_reset_assert();
    #200.0;
    tap_reset_release();
    released_at = $realtime;

    second_at = released_at + tck_period_ns * (window_cycle + (mid_cycle ? 0.5 : 0.0));
    fork
      stop_clock_before(stopped, second_at, skip);
      begin
        #(second_at - $realtime);
        tap_reset_assert();
      end
    join
    #200.0;
    if (stopped == CLOCK_TEST) begin
      u_jtag.prime(1'b0);
      jtag_trst_n = 1'b1;
    end else begin
      tap_reset_release();
    end
    if (stopped == CLOCK_TEST)
      check_no_bist_run(what);
    #(RESTART_CYCLES * tck_period_ns);
    stop_clock(stopped, 1'b0);
    @(posedge jtag_tck);

    check_idcode_from_reset(what);
    repeat (100) @(posedge clk_core);
    check_no_bist_run(what);
    check_first_bist_run(what);
  endtask

  // Each reset twice, the second starting in each half cycle of the slower
  // clock over the first one's notice, with either clock of that notice
  // stopped from the last edge before it. Where the core clock restarts
  // behind a fabric reset, the first read goes out in each of its first
  // eight cycles, since an answer that the core owes to nobody lands there.
  task automatic test_resets_twice();
    logic [31:0] seen;
    realtime     started_at;

    ahb_write(CONTROL, 32'h1, OKAY, "hold before the quick resets");
    wait_status(32'h7, 32'h3, 60000, "idle and empty before the quick resets", seen);

    started_at = $realtime;
    for (int window_cycle = 0; window_cycle < WINDOW_CYCLES; window_cycle++)
      for (int variant = 0; variant < 4; variant++) begin
        for (int first_delay = 0; first_delay < FIRST_DELAYS; first_delay++)
          fabric_reset_twice(CLOCK_CORE, window_cycle, variant[0], variant[1], first_delay);
        fabric_reset_twice(CLOCK_FABRIC, window_cycle, variant[0], variant[1], 0);
      end
    $display("fabric reset twice: %0d cases in %0.1f us", 4 * WINDOW_CYCLES * (FIRST_DELAYS + 1),
             ($realtime - started_at) / 1000.0);

    started_at = $realtime;
    for (int window_cycle = 0; window_cycle < WINDOW_CYCLES; window_cycle++)
      for (int variant = 0; variant < 4; variant++) begin
        core_reset_twice(CLOCK_FABRIC, window_cycle, variant[0], variant[1]);
        core_reset_twice(CLOCK_TEST, window_cycle, variant[0], variant[1]);
        core_reset_twice(CLOCK_CORE, window_cycle, variant[0], variant[1]);
      end
    $display("core reset twice: %0d cases in %0.1f us", 12 * WINDOW_CYCLES, ($realtime - started_at) / 1000.0);

    started_at = $realtime;
    for (int window_cycle = 0; window_cycle < WINDOW_CYCLES; window_cycle++)
      for (int variant = 0; variant < 4; variant++) begin
        test_reset_twice(CLOCK_CORE, window_cycle, variant[0], variant[1]);
        test_reset_twice(CLOCK_TEST, window_cycle, variant[0], variant[1]);
      end
    $display("test port reset twice: %0d cases in %0.1f us", 8 * WINDOW_CYCLES, ($realtime - started_at) / 1000.0);
  endtask

  // Copy 2 gets tile 6 while tile 2 waits for the stalled heights, so tile 6
  // starts late and tile 10, offered behind tiles 7 to 9, loads during tile
  // 6's inverse transform. The core reset then lands with the core clock
  // stopped while copy 2 reads out tile 10, so only the two release edges of
  // the reset synchronizer clock the engine in reset.
  task automatic test_stall_reset();
    logic [31:0] seen;

    load_case(0, "workload");
    power_on();
    set_up_engine(0, 1'b1, 8);
    u_source.pace = PACE_PHASE;
    for (int t = 0; t < 11; t++)
      queue_tile(0, t % case_tiles[0]);

    // Heights stalled from tile 2 until tiles 3 to 9 are in
    while (u_sink.tiles_done < 2)
      @(posedge clk_core);
    u_sink.mode = READY_STALLED;
    wait_pixels(10 * 4096, 150000, "tiles 3 to 9 behind stalled heights");
    repeat (4000) @(posedge clk_core);
    $display("heights stalled at beat %0d, %0d pixels taken, released at cycle %0d", u_sink.beats,
             u_source.taken, cycle);
    u_sink.mode = READY_ALWAYS;

    // Core reset in mid-readout of copy 2, with the core clock stopped
    wait_beats(10 * 512 + 100 + $urandom_range(200), 120000, "heights of tile 10");
    @(negedge clk_core);
    core_clock_stopped = 1'b1;
    #(period_ns);
    core_reset_assert();
    $display("core reset with the core clock stopped at %0.1f ns, beat %0d", $realtime, u_sink.beats);
    #200.0;
    rst_core_n = 1'b1;
    #(period_ns);
    core_clock_stopped = 1'b0;

    // Set up again and send one tile to each copy
    wait_core_answers();
    check_reset_values("after a core reset with the core clock stopped");
    set_up_engine(0, 1'b0, 8);
    for (int t = 0; t < 4; t++)
      queue_tile(0, t);
    wait_drained(100000, "tiles after the core reset with the core clock stopped");
    ahb_write(CONTROL, 32'h1, OKAY, "hold at the end");
    wait_status(32'h7, 32'h3, 2000, "idle and empty at the end", seen);
    core_reset_tiles_loaded();
  endtask

  // Heights stalled from the first beat while tiles 0 to 7 go in, so each
  // copy loads its second tile while its first waits on the combiner. The
  // core reset must clear both. The four tiles after it differ from the ones
  // left in the banks, and no beat may follow theirs.
  task automatic core_reset_tiles_loaded();
    logic [31:0] seen;
    int unsigned taken_before;
    int          beats_before;

    set_up_engine(0, 1'b0, 2);
    u_sink.mode = READY_STALLED;
    taken_before = u_source.taken;
    for (int t = 0; t < 8; t++)
      queue_tile(0, t % case_tiles[0]);
    wait_pixels(taken_before + 8 * 4096, 100000, "tiles 0 to 7 behind stalled heights");
    repeat (200) @(posedge clk_core);

    core_reset_assert();
    $display("core reset with a tile loaded in every copy at %0.1f ns, beat %0d", $realtime, u_sink.beats);
    #200.0;
    rst_core_n = 1'b1;
    u_sink.mode = READY_ALWAYS;

    wait_core_answers();
    check_reset_values("after a core reset with a tile loaded in every copy");
    set_up_engine(0, 1'b0, 2);
    beats_before = u_sink.beats;
    for (int t = 0; t < 4; t++)
      queue_tile(0, t);
    wait_drained(100000, "tiles after a core reset with a tile loaded in every copy");

    // Nothing queued for about a tile's time, and no beat
    repeat (34000) @(posedge clk_core);
    if (u_sink.beats - beats_before != 4 * 512)
      fail($sformatf("%0d beats for the four tiles after a core reset with a tile loaded in every copy, expected 2048",
                     u_sink.beats - beats_before));
    ahb_write(CONTROL, 32'h1, OKAY, "hold after the tiles loaded before a core reset");
    wait_status(32'h7, 32'h3, 2000, "idle and empty after the tiles loaded before a core reset", seen);
  endtask

  // Watchdog
  real watchdog_ns = 8.0e6;

  initial begin
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog expired", $realtime);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Main
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);

    case (test)
      "workload": test_workload();
      "sensor": test_sensor();
      "source_hold": test_source_hold();
      "backpressure": test_backpressure();
      "setup": test_setup();
      "mbist": begin
        test_mbist();
        test_bist_against_hold_clear();
      end
      "tap": test_tap();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_all": begin
        test_reset_all();
        test_resets_twice();
      end
      "corners": test_corners();
      "stall_reset": test_stall_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge clk_core);
    finish_run();
  end

endmodule
