// Reconstruction partition: transforms one tile at a time in four 1024x32
// banks and sends the wrapped phase of both fields. Every port is registered
// at the boundary. Word a of the copy lives in bank 2*(odd parity of a) +
// (even parity of a), at address a[11:2]. The control issues the reads, the
// butterfly datapath turns them into writes seven cycles later, and a small
// queue in front of each bank holds the split and crop writes that meet a read
// of their bank. The phase readout runs both fields through two CORDICs into
// the skid buffer at the phase port.
module eaves_recon #(
  parameter int CORDIC_ITERATIONS = 10
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tile_valid,
  input  logic        tile_first,
  input  logic [15:0] tile_data,
  output logic        tile_ready,
  output logic        kernel_request,
  input  logic        kernel_valid,
  input  logic [31:0] kernel_data,
  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [31:0] phase_data,
  input  logic [5:0]  config_carrier0_row,
  input  logic [4:0]  config_carrier0_column,
  input  logic [5:0]  config_carrier1_row,
  input  logic [4:0]  config_carrier1_column,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic        bist_data,
  output logic [3:0]  bist_fail,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic        scan_capture_ports,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Input registers. In scan mode they keep their scanned value, so that
  // the copies capture alike, and scan_capture_ports makes them load their
  // ports instead, to test the wires from the top.
  logic        load_ports;

  assign load_ports = !scan_mode || scan_capture_ports;

  logic        tile_valid_q;
  logic        tile_first_q;
  logic [15:0] tile_data_q;
  logic        kernel_valid_q;
  logic [31:0] kernel_data_q;
  logic [5:0]  carrier0_row_q;
  logic [4:0]  carrier0_column_q;
  logic [5:0]  carrier1_row_q;
  logic [4:0]  carrier1_column_q;
  logic        bist_enable_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [9:0]  bist_address_q;
  logic        bist_data_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tile_valid_q   <= 1'b0;
      tile_first_q   <= 1'b0;
      kernel_valid_q <= 1'b0;
      bist_enable_q  <= 1'b0;
      bist_read_q    <= 1'b0;
      bist_write_q   <= 1'b0;
    end else if (load_ports) begin
      tile_valid_q   <= tile_valid;
      tile_first_q   <= tile_first;
      kernel_valid_q <= kernel_valid;
      bist_enable_q  <= bist_enable;
      bist_read_q    <= bist_read;
      bist_write_q   <= bist_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_ports) begin
      tile_data_q       <= tile_data;
      kernel_data_q     <= kernel_data;
      carrier0_row_q    <= config_carrier0_row;
      carrier0_column_q <= config_carrier0_column;
      carrier1_row_q    <= config_carrier1_row;
      carrier1_column_q <= config_carrier1_column;
      bist_address_q    <= bist_address;
      bist_data_q       <= bist_data;
    end
  end

  // Tile load

  logic        tile_taken;
  logic        crop_done;
  logic        tile_loaded;
  logic [1:0]  tile_flags;
  logic [5:0]  carrier0_row;
  logic [4:0]  carrier0_column;
  logic [5:0]  carrier1_row;
  logic [4:0]  carrier1_column;
  logic        load_valid;
  logic [10:0] load_word;
  logic        load_odd_row;
  logic [15:0] load_data;

  eaves_recon_load u_load (
    .clk                (clk_core),
    .reset_n            (rst_core_n),
    .tile_valid         (tile_valid_q),
    .tile_first         (tile_first_q),
    .tile_data          (tile_data_q),
    .carrier0_row_in    (carrier0_row_q),
    .carrier0_column_in (carrier0_column_q),
    .carrier1_row_in    (carrier1_row_q),
    .carrier1_column_in (carrier1_column_q),
    .crop_done          (crop_done),
    .tile_taken         (tile_taken),
    .tile_ready         (tile_ready),
    .tile_loaded        (tile_loaded),
    .load_flags         (tile_flags),
    .carrier0_row       (carrier0_row),
    .carrier0_column    (carrier0_column),
    .carrier1_row       (carrier1_row),
    .carrier1_column    (carrier1_column),
    .write_valid        (load_valid),
    .write_word         (load_word),
    .write_odd_row      (load_odd_row),
    .write_data         (load_data)
  );

  // Control

  logic        cordic_hold;
  logic        pipeline_empty;
  logic        write_register_valid;
  logic        queues_empty;
  logic [1:0]  write_flags;
  logic        mode_crop;
  logic        mode_inverse;
  logic        mode_row_split;
  logic        mode_dc_split;
  logic [1:0]  pass_shift;
  logic        pipeline_enable;
  logic        front_advance;
  logic [3:0]  bank_read;
  logic [9:0]  bank_read_address [4];
  logic        operand_valid;
  logic        operand_second;
  logic        operand_readout;
  logic [1:0]  operand_select_a;
  logic [1:0]  operand_select_b;
  logic [4:0]  operand_twiddle;
  logic [31:0] operand_kernel;
  logic [11:0] operand_word0;
  logic [11:0] operand_word1;
  logic        operand_special;
  logic        operand_mirror;

  eaves_recon_control u_control (
    .clk                  (clk_core),
    .reset_n              (rst_core_n),
    .freeze               (load_valid),
    .tile_loaded          (tile_loaded),
    .tile_flags           (tile_flags),
    .carrier0_row         (carrier0_row),
    .carrier0_column      (carrier0_column),
    .carrier1_row         (carrier1_row),
    .carrier1_column      (carrier1_column),
    .kernel_valid         (kernel_valid_q),
    .kernel_data          (kernel_data_q),
    .cordic_hold          (cordic_hold),
    .pipeline_empty       (pipeline_empty),
    .write_register_valid (write_register_valid),
    .queues_empty         (queues_empty),
    .write_flags          (write_flags),
    .tile_taken           (tile_taken),
    .crop_done            (crop_done),
    .kernel_request       (kernel_request),
    .mode_crop            (mode_crop),
    .mode_inverse         (mode_inverse),
    .mode_row_split       (mode_row_split),
    .mode_dc_split        (mode_dc_split),
    .pass_shift           (pass_shift),
    .pipeline_enable      (pipeline_enable),
    .front_advance        (front_advance),
    .bank_read            (bank_read),
    .bank_read_address    (bank_read_address),
    .operand_valid        (operand_valid),
    .operand_second       (operand_second),
    .operand_readout      (operand_readout),
    .operand_select_a     (operand_select_a),
    .operand_select_b     (operand_select_b),
    .operand_twiddle      (operand_twiddle),
    .operand_kernel       (operand_kernel),
    .operand_word0        (operand_word0),
    .operand_word1        (operand_word1),
    .operand_special      (operand_special),
    .operand_mirror       (operand_mirror)
  );

  // Registers at the bank pins

  logic        read_clock;
  logic [31:0] bank_read_data [4];
  logic [31:0] bank_write_data [4];
  logic [31:0] read_register [4];
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  eaves_clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (front_advance || bist_enable_q),
    .scan_mode (scan_mode),
    .gated_clk (read_clock)
  );

  // in scan mode each register observes the write data of its own bank
  always_ff @(posedge read_clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_register[bank] <= scan_mode ? bank_write_data[bank] : bank_read_data[bank];
    end
  end

  assign operand_a = read_register[operand_select_a];
  assign operand_b = read_register[operand_select_b];

  // Butterfly datapath, edges 2 to 6

  logic        pipeline_clock;
  logic        write_valid0;
  logic        write_valid1;
  logic [11:0] write_word0;
  logic [11:0] write_word1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;

  eaves_clock_gate u_pipeline_gate (
    .clk       (clk_core),
    .enable    (pipeline_enable),
    .scan_mode (scan_mode),
    .gated_clk (pipeline_clock)
  );

  eaves_recon_butterfly u_butterfly (
    .clk             (pipeline_clock),
    .reset_n         (rst_core_n),
    .mode_crop       (mode_crop),
    .mode_inverse    (mode_inverse),
    .mode_row_split  (mode_row_split),
    .mode_dc_split   (mode_dc_split),
    .pass_shift      (pass_shift),
    .operand_valid   (operand_valid),
    .operand_second  (operand_second),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .operand_twiddle (operand_twiddle),
    .operand_kernel  (operand_kernel),
    .operand_word0   (operand_word0),
    .operand_word1   (operand_word1),
    .operand_special (operand_special),
    .operand_mirror  (operand_mirror),
    .write_flags     (write_flags),
    .write_valid0    (write_valid0),
    .write_valid1    (write_valid1),
    .write_word0     (write_word0),
    .write_word1     (write_word1),
    .write_data0     (write_data0),
    .write_data1     (write_data1),
    .pipeline_empty  (pipeline_empty)
  );

  assign write_register_valid = write_valid0 || write_valid1;

  // Bank ports

  function automatic logic [1:0] bank_of(input logic [11:0] word);
    bank_of = {^(word & 12'hAAA), ^(word & 12'h555)};
  endfunction

  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [9:0]  bist_bank_address;
  logic [31:0] bist_write_data;
  logic        memory_off;
  logic [3:0]  queue_empty;
  logic [1:0]  new_valid [4];
  logic [9:0]  new_address [4][2];
  logic [31:0] new_data [4][2];
  logic [3:0]  queue_write;
  logic [9:0]  queue_address [4];
  logic [31:0] queue_data [4];
  logic [3:0]  load_write;
  logic [3:0]  memory_enable;
  logic [3:0]  write_enable;
  logic [3:0]  read_enable;
  logic [9:0]  address [4];
  logic [31:0] bit_mask [4];

  // A_BIST_EN follows the port register one edge later and has no reset, so
  // a core reset in mid-run stops the operations first and switches the
  // banks' port only in the next cycle, as the SRAM datasheet asks. The
  // functional side stays off until both have fallen.
  logic bank_bist_enable;

  always_ff @(posedge clk_core) begin
    bank_bist_enable <= bist_enable_q;
  end

  assign memory_off   = scan_mode || bist_enable_q || bank_bist_enable;

  // Longest wait of a queued write, for the checks only: a split write is
  // queued five cycles after its first read and must reach the bank by edge
  // 7, a crop write is queued at edge 7 and waits at most seven cycles more
  logic [3:0] wait_limit;

  assign wait_limit = mode_crop ? 4'd7 : 4'd2;
  assign queues_empty = &queue_empty;

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    // the two words of the write register share a bank only in the DC split
    always_comb begin
      new_valid[bank][0]   = write_valid0 && !load_valid && bank_of(write_word0) == 2'(bank);
      new_valid[bank][1]   = write_valid1 && !load_valid && bank_of(write_word1) == 2'(bank);
      new_address[bank][0] = write_word0[11:2];
      new_address[bank][1] = write_word1[11:2];
      new_data[bank][0]    = write_data0;
      new_data[bank][1]    = write_data1;
    end

    eaves_recon_write_queue u_queue (
      .clk           (clk_core),
      .reset_n       (rst_core_n),
      .bank_read     (bank_read[bank]),
      .new_valid     (new_valid[bank]),
      .new_address   (new_address[bank]),
      .new_data      (new_data[bank]),
      .wait_limit    (wait_limit),
      .write_valid   (queue_write[bank]),
      .write_address (queue_address[bank]),
      .write_data    (queue_data[bank]),
      .empty         (queue_empty[bank])
    );

    assign load_write[bank] = load_valid && bank_of({1'b0, load_word}) == 2'(bank);

    always_comb begin
      memory_enable[bank]   = !memory_off && (load_write[bank] || bank_read[bank] || queue_write[bank]);
      write_enable[bank]    = load_write[bank] || (!bank_read[bank] && queue_write[bank]);
      read_enable[bank]     = !load_write[bank] && bank_read[bank];
      address[bank]         = queue_address[bank];
      bank_write_data[bank] = queue_data[bank];
      bit_mask[bank]        = 32'hFFFFFFFF;
      if (load_write[bank]) begin
        address[bank]         = {1'b0, load_word[10:2]};
        bank_write_data[bank] = {load_data, load_data};
        bit_mask[bank]        = load_odd_row ? 32'h0000FFFF : 32'hFFFF0000;
      end else if (bank_read[bank]) begin
        address[bank] = bank_read_address[bank];
      end
    end
  end

  eaves_sram_1024x32 u_bank0 (
    .clk                (clk_core),
    .memory_enable      (memory_enable[0]),
    .write_enable       (write_enable[0]),
    .read_enable        (read_enable[0]),
    .address            (address[0]),
    .write_data         (bank_write_data[0]),
    .bit_mask           (bit_mask[0]),
    .read_data          (bank_read_data[0]),
    .bist_enable        (bank_bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_bank_address),
    .bist_write_data    (bist_write_data)
  );

  eaves_sram_1024x32 u_bank1 (
    .clk                (clk_core),
    .memory_enable      (memory_enable[1]),
    .write_enable       (write_enable[1]),
    .read_enable        (read_enable[1]),
    .address            (address[1]),
    .write_data         (bank_write_data[1]),
    .bit_mask           (bit_mask[1]),
    .read_data          (bank_read_data[1]),
    .bist_enable        (bank_bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_bank_address),
    .bist_write_data    (bist_write_data)
  );

  eaves_sram_1024x32 u_bank2 (
    .clk                (clk_core),
    .memory_enable      (memory_enable[2]),
    .write_enable       (write_enable[2]),
    .read_enable        (read_enable[2]),
    .address            (address[2]),
    .write_data         (bank_write_data[2]),
    .bit_mask           (bit_mask[2]),
    .read_data          (bank_read_data[2]),
    .bist_enable        (bank_bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_bank_address),
    .bist_write_data    (bist_write_data)
  );

  eaves_sram_1024x32 u_bank3 (
    .clk                (clk_core),
    .memory_enable      (memory_enable[3]),
    .write_enable       (write_enable[3]),
    .read_enable        (read_enable[3]),
    .address            (address[3]),
    .write_data         (bank_write_data[3]),
    .bit_mask           (bit_mask[3]),
    .read_data          (bank_read_data[3]),
    .bist_enable        (bank_bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_bank_address),
    .bist_write_data    (bist_write_data)
  );

  // Memory BIST

  logic bist_memory_request;

  eaves_recon_bist_slice u_bist_slice (
    .clk                (clk_core),
    .reset_n            (rst_core_n),
    .bist_enable        (bist_enable_q),
    .bist_read          (bist_read_q),
    .bist_write         (bist_write_q),
    .bist_address       (bist_address_q),
    .bist_data          (bist_data_q),
    .read_data          (read_register),
    .bank_memory_enable (bist_memory_request),
    .bank_write_enable  (bist_write_enable),
    .bank_read_enable   (bist_read_enable),
    .bank_address       (bist_bank_address),
    .bank_write_data    (bist_write_data),
    .fail               (bist_fail)
  );

  assign bist_memory_enable = bist_memory_request && !scan_mode;

  // Phase readout

  logic        cordic_clock;
  logic        cordic_valid;
  logic        cordic_busy;
  logic [15:0] phase0;
  logic [15:0] phase1;
  logic        skid_ready;

  assign cordic_hold = cordic_valid && !skid_ready;

  eaves_clock_gate u_cordic_gate (
    .clk       (clk_core),
    .enable    (!cordic_hold && (operand_readout || cordic_busy)),
    .scan_mode (scan_mode),
    .gated_clk (cordic_clock)
  );

  eaves_recon_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_cordic0 (
    .clk          (cordic_clock),
    .reset_n      (rst_core_n),
    .in_valid     (operand_readout),
    .in_real      (operand_a[31:16]),
    .in_imaginary (operand_a[15:0]),
    .out_valid    (cordic_valid),
    .out_phase    (phase0),
    .busy         (cordic_busy)
  );

  eaves_recon_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS)
  ) u_cordic1 (
    .clk          (cordic_clock),
    .reset_n      (rst_core_n),
    .in_valid     (operand_readout),
    .in_real      (operand_b[31:16]),
    .in_imaginary (operand_b[15:0]),
    .out_valid    (),
    .out_phase    (phase1),
    .busy         ()
  );

  // the output stage stays still in scan mode, whatever the top drives,
  // unless the ports are captured
  eaves_skid_buffer #(
    .WIDTH (32)
  ) u_phase_output (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .in_valid  (cordic_valid),
    .in_ready  (skid_ready),
    .in_data   ({phase1, phase0}),
    .out_valid (phase_valid),
    .out_ready (phase_ready && load_ports),
    .out_data  (phase_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Checks start after a reset held for three edges. A simulation may start
  // in any state, and the reset synchronizer alone can give a shorter one.
`ifndef SYNTHESIS
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always @(posedge clk_core) begin
    reset_history <= {reset_history[1:0], rst_core_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    // one access per bank and cycle
    property single_access;
      @(posedge clk_core) disable iff (!rst_core_n || !checks_armed)
        $onehot0({load_write[bank], bank_read[bank], queue_write[bank] && !bank_read[bank]});
    endproperty

    // a butterfly pass writes at edge 7, straight past an empty queue
    property pass_write_direct;
      @(posedge clk_core) disable iff (!rst_core_n || !checks_armed)
        (new_valid[bank] != 2'b00) && !(mode_crop || mode_row_split || mode_dc_split) |-> !bank_read[bank] && queue_empty[bank];
    endproperty

    // no load write while a split or crop write is held back
    property load_after_queue;
      @(posedge clk_core) disable iff (!rst_core_n || !checks_armed)
        load_write[bank] |-> queue_empty[bank];
    endproperty

    // The datasheet forbids an access in the cycle before and the cycle
    // after A_BIST_EN changes, and no timing mode can see that rule.
    property bist_switch_quiet;
      @(posedge clk_core) disable iff (!checks_armed)
        bank_bist_enable == $past(bank_bist_enable)
          || !(memory_enable[bank] || bist_memory_enable || $past(memory_enable[bank] || bist_memory_enable));
    endproperty

    assert property (single_access);
    assert property (pass_write_direct);
    assert property (load_after_queue);
    assert property (bist_switch_quiet);
  end
`endif

endmodule
