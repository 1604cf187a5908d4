// eaves-dhr top level: distributor, kernel store, combiner, front end, test
// logic and the four reconstruction copies. The far copies u_recon0 and
// u_recon2 are reached through one strip register stage each way.
module eaves_dhr (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        pixel_phase,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [11:0] pixel_data,
  output logic        pixel_ready,

  output logic        height_valid,
  output logic        height_last,
  output logic [31:0] height_data,
  input  logic        height_ready,

  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // core reset
  logic core_reset_n;

  eaves_reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  // register access from the fabric
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_done;
  logic        register_error;
  logic [31:0] register_read_data;

  eaves_ahb_bridge u_ahb_bridge (
    .ahb_hclk            (ahb_hclk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_error      (register_error),
    .register_read_data  (register_read_data)
  );

  // test port
  logic        mbist_start_toggle;
  logic [1:0]  scan_copy_select;
  logic        scan_compare_enable;
  logic        scan_capture_ports;
  logic        scan_clear_toggle;
  logic        mbist_active;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic [3:0]  scan_mismatch;
  logic        test_requests_blocked;

  eaves_tap u_tap (
    .jtag_tck            (jtag_tck),
    .jtag_trst_n         (jtag_trst_n),
    .jtag_tms            (jtag_tms),
    .jtag_tdi            (jtag_tdi),
    .jtag_tdo            (jtag_tdo),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .requests_blocked    (test_requests_blocked),
    .mbist_start_toggle  (mbist_start_toggle),
    .scan_copy_select    (scan_copy_select),
    .scan_compare_enable (scan_compare_enable),
    .scan_capture_ports  (scan_capture_ports),
    .scan_clear_toggle   (scan_clear_toggle),
    .mbist_active        (mbist_active),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .scan_mismatch       (scan_mismatch)
  );

  // memory BIST
  logic        engine_quiet;
  logic [17:0] bist_fail_in;
  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [9:0]  bist_address;
  logic        bist_data;

  eaves_mbist_controller u_mbist_controller (
    .clk_core           (clk_core),
    .core_reset_n       (core_reset_n),
    .start_blocked      (test_requests_blocked),
    .mbist_start_toggle (mbist_start_toggle),
    .engine_quiet       (engine_quiet),
    .bist_fail_in       (bist_fail_in),
    .mbist_active       (mbist_active),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .bist_enable        (bist_enable),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data          (bist_data)
  );

  // scan comparison
  logic [7:0] copy_scan_out;

  eaves_scan_comparator u_scan_comparator (
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .scan_enable         (scan_enable),
    .copy_scan_out       (copy_scan_out),
    .scan_copy_select    (scan_copy_select),
    .scan_compare_enable (scan_compare_enable),
    .scan_clear_toggle   (scan_clear_toggle),
    .clear_blocked       (test_requests_blocked),
    .scan_out_selected   (scan_out[1:0]),
    .scan_mismatch       (scan_mismatch)
  );

  // The top's own chains are stitched by the scan flow, which drives these.
  assign scan_out[3:2] = 2'b00;

  // registers
  logic        hold;
  logic        window_enable;
  logic [14:0] ratio;
  logic [5:0]  carrier0_row;
  logic [4:0]  carrier0_column;
  logic [5:0]  carrier1_row;
  logic [4:0]  carrier1_column;
  logic        idle;
  logic        empty;
  logic        queue_full;
  logic        kernel_access_request;
  logic        kernel_access_write;
  logic        kernel_access_kernel;
  logic [9:0]  kernel_access_element;
  logic [31:0] kernel_access_write_data;
  logic        kernel_access_done;
  logic        kernel_access_error;
  logic [31:0] kernel_access_read_data;

  eaves_registers u_registers (
    .clk                      (clk_core),
    .reset_n                  (core_reset_n),
    .register_request         (register_request),
    .register_write           (register_write),
    .register_address         (register_address),
    .register_write_data      (register_write_data),
    .register_done            (register_done),
    .register_error           (register_error),
    .register_read_data       (register_read_data),
    .hold                     (hold),
    .window_enable            (window_enable),
    .ratio                    (ratio),
    .carrier0_row             (carrier0_row),
    .carrier0_column          (carrier0_column),
    .carrier1_row             (carrier1_row),
    .carrier1_column          (carrier1_column),
    .idle                     (idle),
    .empty                    (empty),
    .mbist_active             (mbist_active),
    .engine_quiet             (engine_quiet),
    .kernel_access_request    (kernel_access_request),
    .kernel_access_write      (kernel_access_write),
    .kernel_access_kernel     (kernel_access_kernel),
    .kernel_access_element    (kernel_access_element),
    .kernel_access_write_data (kernel_access_write_data),
    .kernel_access_done       (kernel_access_done),
    .kernel_access_error      (kernel_access_error),
    .kernel_access_read_data  (kernel_access_read_data)
  );

  // signals at the top's side of the copies, far copies after the strip
  logic [3:0]       tile_valid;
  logic [3:0]       tile_first;
  logic [15:0]      tile_data;
  logic [3:0]       tile_ready;
  logic [3:0]       kernel_valid;
  logic [31:0]      kernel_data;
  logic [3:0]       kernel_request;
  logic [3:0]       phase_valid;
  logic [3:0]       phase_ready;
  logic [3:0][31:0] phase_data;
  logic [3:0][3:0]  copy_bist_fail;
  logic [1:0]       kernel_bist_fail;
  logic             tile_start;

  // distributor
  eaves_distributor u_distributor (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .pixel_phase   (pixel_phase),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_data    (pixel_data),
    .pixel_ready   (pixel_ready),
    .hold          (hold),
    .mbist_active  (mbist_active),
    .queue_full    (queue_full),
    .window_enable (window_enable),
    .tile_ready    (tile_ready),
    .tile_valid    (tile_valid),
    .tile_first    (tile_first),
    .tile_data     (tile_data),
    .tile_start    (tile_start),
    .idle          (idle)
  );

  // kernel store
  eaves_kernel_store u_kernel_store (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .scan_mode         (scan_mode),
    .kernel_request    (kernel_request),
    .kernel_valid      (kernel_valid),
    .kernel_data       (kernel_data),
    .access_request    (kernel_access_request),
    .access_write      (kernel_access_write),
    .access_kernel     (kernel_access_kernel),
    .access_element    (kernel_access_element),
    .access_write_data (kernel_access_write_data),
    .access_done       (kernel_access_done),
    .access_error      (kernel_access_error),
    .access_read_data  (kernel_access_read_data),
    .mbist_active      (mbist_active),
    .bist_enable       (bist_enable),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_fail         (kernel_bist_fail)
  );

  assign bist_fail_in = {kernel_bist_fail, copy_bist_fail[3], copy_bist_fail[2], copy_bist_fail[1], copy_bist_fail[0]};

  // combiner and height output
  logic        combined_valid;
  logic        combined_ready;
  logic [15:0] combined_height;
  logic        combined_last;

  eaves_combiner u_combiner (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .tile_start   (tile_start),
    .ratio        (ratio),
    .phase_valid  (phase_valid),
    .phase_ready  (phase_ready),
    .phase_data   (phase_data),
    .height_valid (combined_valid),
    .height_ready (combined_ready),
    .height_value (combined_height),
    .height_last  (combined_last),
    .empty        (empty),
    .queue_full   (queue_full)
  );

  eaves_height_packer u_height_packer (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .in_valid     (combined_valid),
    .in_ready     (combined_ready),
    .in_height    (combined_height),
    .in_last      (combined_last),
    .height_valid (height_valid),
    .height_ready (height_ready),
    .height_data  (height_data),
    .height_last  (height_last)
  );

  // copies
  // Near copies 1 and 3 connect straight to the top's registers. Far copies
  // 0 and 2 connect to their strip stage, whose top side drives these nets.
  logic [3:0]       copy_tile_valid;
  logic [3:0]       copy_tile_first;
  logic [3:0][15:0] copy_tile_data;
  logic [3:0]       copy_tile_ready;
  logic [3:0]       copy_kernel_request;
  logic [3:0]       copy_kernel_valid;
  logic [3:0][31:0] copy_kernel_data;
  logic [3:0]       copy_phase_valid;
  logic [3:0]       copy_phase_ready;
  logic [3:0][31:0] copy_phase_data;
  logic [3:0][5:0]  copy_carrier0_row;
  logic [3:0][4:0]  copy_carrier0_column;
  logic [3:0][5:0]  copy_carrier1_row;
  logic [3:0][4:0]  copy_carrier1_column;
  logic [3:0]       copy_bist_enable;
  logic [3:0]       copy_bist_read;
  logic [3:0]       copy_bist_write;
  logic [3:0][9:0]  copy_bist_address;
  logic [3:0]       copy_bist_data;
  logic [3:0][3:0]  copy_bist_fail_port;
  logic [3:0][1:0]  copy_scan_out_port;

  for (genvar copy = 1; copy < 4; copy += 2) begin : g_near
    assign copy_tile_valid[copy]      = tile_valid[copy];
    assign copy_tile_first[copy]      = tile_first[copy];
    assign copy_tile_data[copy]       = tile_data;
    assign tile_ready[copy]           = copy_tile_ready[copy];
    assign kernel_request[copy]       = copy_kernel_request[copy];
    assign copy_kernel_valid[copy]    = kernel_valid[copy];
    assign copy_kernel_data[copy]     = kernel_data;
    assign phase_valid[copy]          = copy_phase_valid[copy];
    assign copy_phase_ready[copy]     = phase_ready[copy];
    assign phase_data[copy]           = copy_phase_data[copy];
    assign copy_carrier0_row[copy]    = carrier0_row;
    assign copy_carrier0_column[copy] = carrier0_column;
    assign copy_carrier1_row[copy]    = carrier1_row;
    assign copy_carrier1_column[copy] = carrier1_column;
    assign copy_bist_enable[copy]     = bist_enable;
    assign copy_bist_read[copy]       = bist_read;
    assign copy_bist_write[copy]      = bist_write;
    assign copy_bist_address[copy]    = bist_address;
    assign copy_bist_data[copy]       = bist_data;
    assign copy_bist_fail[copy]       = copy_bist_fail_port[copy];
  end

  for (genvar copy = 0; copy < 4; copy += 2) begin : g_far
    eaves_strip_stage u_strip_stage (
      .clk                 (clk_core),
      .reset_n             (core_reset_n),
      .tile_valid_in       (tile_valid[copy]),
      .tile_first_in       (tile_first[copy]),
      .tile_data_in        (tile_data),
      .tile_valid_out      (copy_tile_valid[copy]),
      .tile_first_out      (copy_tile_first[copy]),
      .tile_data_out       (copy_tile_data[copy]),
      .kernel_valid_in     (kernel_valid[copy]),
      .kernel_data_in      (kernel_data),
      .kernel_valid_out    (copy_kernel_valid[copy]),
      .kernel_data_out     (copy_kernel_data[copy]),
      .carrier0_row_in     (carrier0_row),
      .carrier0_column_in  (carrier0_column),
      .carrier1_row_in     (carrier1_row),
      .carrier1_column_in  (carrier1_column),
      .carrier0_row_out    (copy_carrier0_row[copy]),
      .carrier0_column_out (copy_carrier0_column[copy]),
      .carrier1_row_out    (copy_carrier1_row[copy]),
      .carrier1_column_out (copy_carrier1_column[copy]),
      .bist_enable_in      (bist_enable),
      .bist_read_in        (bist_read),
      .bist_write_in       (bist_write),
      .bist_address_in     (bist_address),
      .bist_data_in        (bist_data),
      .bist_enable_out     (copy_bist_enable[copy]),
      .bist_read_out       (copy_bist_read[copy]),
      .bist_write_out      (copy_bist_write[copy]),
      .bist_address_out    (copy_bist_address[copy]),
      .bist_data_out       (copy_bist_data[copy]),
      .tile_ready_in       (copy_tile_ready[copy]),
      .tile_ready_out      (tile_ready[copy]),
      .kernel_request_in   (copy_kernel_request[copy]),
      .kernel_request_out  (kernel_request[copy]),
      .bist_fail_in        (copy_bist_fail_port[copy]),
      .bist_fail_out       (copy_bist_fail[copy]),
      .phase_valid_in      (copy_phase_valid[copy]),
      .phase_ready_out     (copy_phase_ready[copy]),
      .phase_data_in       (copy_phase_data[copy]),
      .phase_valid_out     (phase_valid[copy]),
      .phase_ready_in      (phase_ready[copy]),
      .phase_data_out      (phase_data[copy])
    );
  end

  eaves_recon u_recon0 (
    .clk_core               (clk_core),
    .rst_core_n             (core_reset_n),
    .tile_valid             (copy_tile_valid[0]),
    .tile_first             (copy_tile_first[0]),
    .tile_data              (copy_tile_data[0]),
    .tile_ready             (copy_tile_ready[0]),
    .kernel_request         (copy_kernel_request[0]),
    .kernel_valid           (copy_kernel_valid[0]),
    .kernel_data            (copy_kernel_data[0]),
    .phase_valid            (copy_phase_valid[0]),
    .phase_ready            (copy_phase_ready[0]),
    .phase_data             (copy_phase_data[0]),
    .config_carrier0_row    (copy_carrier0_row[0]),
    .config_carrier0_column (copy_carrier0_column[0]),
    .config_carrier1_row    (copy_carrier1_row[0]),
    .config_carrier1_column (copy_carrier1_column[0]),
    .bist_enable            (copy_bist_enable[0]),
    .bist_read              (copy_bist_read[0]),
    .bist_write             (copy_bist_write[0]),
    .bist_address           (copy_bist_address[0]),
    .bist_data              (copy_bist_data[0]),
    .bist_fail              (copy_bist_fail_port[0]),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_enable),
    .scan_capture_ports     (scan_capture_ports),
    .scan_in                (scan_in[1:0]),
    .scan_out               (copy_scan_out_port[0])
  );

  eaves_recon u_recon1 (
    .clk_core               (clk_core),
    .rst_core_n             (core_reset_n),
    .tile_valid             (copy_tile_valid[1]),
    .tile_first             (copy_tile_first[1]),
    .tile_data              (copy_tile_data[1]),
    .tile_ready             (copy_tile_ready[1]),
    .kernel_request         (copy_kernel_request[1]),
    .kernel_valid           (copy_kernel_valid[1]),
    .kernel_data            (copy_kernel_data[1]),
    .phase_valid            (copy_phase_valid[1]),
    .phase_ready            (copy_phase_ready[1]),
    .phase_data             (copy_phase_data[1]),
    .config_carrier0_row    (copy_carrier0_row[1]),
    .config_carrier0_column (copy_carrier0_column[1]),
    .config_carrier1_row    (copy_carrier1_row[1]),
    .config_carrier1_column (copy_carrier1_column[1]),
    .bist_enable            (copy_bist_enable[1]),
    .bist_read              (copy_bist_read[1]),
    .bist_write             (copy_bist_write[1]),
    .bist_address           (copy_bist_address[1]),
    .bist_data              (copy_bist_data[1]),
    .bist_fail              (copy_bist_fail_port[1]),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_enable),
    .scan_capture_ports     (scan_capture_ports),
    .scan_in                (scan_in[1:0]),
    .scan_out               (copy_scan_out_port[1])
  );

  eaves_recon u_recon2 (
    .clk_core               (clk_core),
    .rst_core_n             (core_reset_n),
    .tile_valid             (copy_tile_valid[2]),
    .tile_first             (copy_tile_first[2]),
    .tile_data              (copy_tile_data[2]),
    .tile_ready             (copy_tile_ready[2]),
    .kernel_request         (copy_kernel_request[2]),
    .kernel_valid           (copy_kernel_valid[2]),
    .kernel_data            (copy_kernel_data[2]),
    .phase_valid            (copy_phase_valid[2]),
    .phase_ready            (copy_phase_ready[2]),
    .phase_data             (copy_phase_data[2]),
    .config_carrier0_row    (copy_carrier0_row[2]),
    .config_carrier0_column (copy_carrier0_column[2]),
    .config_carrier1_row    (copy_carrier1_row[2]),
    .config_carrier1_column (copy_carrier1_column[2]),
    .bist_enable            (copy_bist_enable[2]),
    .bist_read              (copy_bist_read[2]),
    .bist_write             (copy_bist_write[2]),
    .bist_address           (copy_bist_address[2]),
    .bist_data              (copy_bist_data[2]),
    .bist_fail              (copy_bist_fail_port[2]),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_enable),
    .scan_capture_ports     (scan_capture_ports),
    .scan_in                (scan_in[1:0]),
    .scan_out               (copy_scan_out_port[2])
  );

  eaves_recon u_recon3 (
    .clk_core               (clk_core),
    .rst_core_n             (core_reset_n),
    .tile_valid             (copy_tile_valid[3]),
    .tile_first             (copy_tile_first[3]),
    .tile_data              (copy_tile_data[3]),
    .tile_ready             (copy_tile_ready[3]),
    .kernel_request         (copy_kernel_request[3]),
    .kernel_valid           (copy_kernel_valid[3]),
    .kernel_data            (copy_kernel_data[3]),
    .phase_valid            (copy_phase_valid[3]),
    .phase_ready            (copy_phase_ready[3]),
    .phase_data             (copy_phase_data[3]),
    .config_carrier0_row    (copy_carrier0_row[3]),
    .config_carrier0_column (copy_carrier0_column[3]),
    .config_carrier1_row    (copy_carrier1_row[3]),
    .config_carrier1_column (copy_carrier1_column[3]),
    .bist_enable            (copy_bist_enable[3]),
    .bist_read              (copy_bist_read[3]),
    .bist_write             (copy_bist_write[3]),
    .bist_address           (copy_bist_address[3]),
    .bist_data              (copy_bist_data[3]),
    .bist_fail              (copy_bist_fail_port[3]),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_enable),
    .scan_capture_ports     (scan_capture_ports),
    .scan_in                (scan_in[1:0]),
    .scan_out               (copy_scan_out_port[3])
  );

  assign copy_scan_out = {copy_scan_out_port[3], copy_scan_out_port[2], copy_scan_out_port[1], copy_scan_out_port[0]};

  // Checks start after a reset held for three edges. A simulation may start
  // in any state, and the reset synchronizer alone can give a shorter one.
`ifndef SYNTHESIS
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], core_reset_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk_core) !core_reset_n || !checks_armed || $onehot0(copy_kernel_valid));
`endif

endmodule
