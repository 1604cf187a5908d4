// Kernel SRAMs and the shared kernel bus to the four copies.
// Requesting copies are served in rotation, one 1,024-word burst a turn,
// kernel 0 on a copy's first turn and kernel 1 on its second. A burst reads
// one word a cycle, and each word reaches the bus three cycles after its read
// is registered. Register accesses use the SRAM port between bursts.
module eaves_kernel_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic [3:0]  kernel_request,
  output logic [3:0]  kernel_valid,
  output logic [31:0] kernel_data,
  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_kernel,
  input  logic [9:0]  access_element,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,
  input  logic        mbist_active,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic        bist_data,
  output logic [1:0]  bist_fail
);

  // copy requests
  logic [3:0] request_seen;
  logic [3:0] copy_second;
  logic [3:0] copy_served;
  logic [3:0] eligible;

  assign eligible = request_seen & ~copy_served;

  // rotation
  logic [1:0] last_copy;
  logic [1:0] pick;
  logic       pick_found;

  always_comb begin
    pick       = last_copy;
    pick_found = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_copy + offset)]) begin
        pick       = 2'(last_copy + offset);
        pick_found = 1'b1;
      end
    end
  end

  // register access
  logic        access_pending;
  logic        access_write_held;
  logic        access_kernel_held;
  logic [9:0]  access_element_held;
  logic [31:0] access_write_data_held;

  // burst and port sequencing
  logic       functional_block;
  logic       block;
  logic       burst_active;
  logic [1:0] burst_copy;
  logic       burst_kernel;
  logic [9:0] burst_address;
  logic       issue_burst;
  logic       issue_access;
  logic       refuse_access;
  logic       start_burst;

  assign block         = mbist_active || functional_block;
  assign issue_burst   = burst_active;
  assign issue_access  = !burst_active && access_pending && !block;
  assign refuse_access = !burst_active && access_pending && block;
  assign start_burst   = !burst_active && !access_pending && pick_found && !block;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_pending <= 1'b0;
    end else if (access_request) begin
      access_pending <= 1'b1;
    end else if (issue_access || refuse_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_write_held      <= access_write;
      access_kernel_held     <= access_kernel;
      access_element_held    <= access_element;
      access_write_data_held <= access_write_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_seen  <= 4'b0000;
      copy_second   <= 4'b0000;
      copy_served   <= 4'b0000;
      last_copy     <= 2'd3;
      burst_active  <= 1'b0;
      burst_copy    <= 2'd0;
      burst_kernel  <= 1'b0;
      burst_address <= 10'd0;
    end else begin
      request_seen <= kernel_request;
      for (int copy = 0; copy < 4; copy++) begin
        if (!request_seen[copy]) begin
          copy_served[copy] <= 1'b0;
        end
      end

      if (start_burst) begin
        burst_active  <= 1'b1;
        burst_copy    <= pick;
        burst_kernel  <= copy_second[pick];
        burst_address <= 10'd0;
        last_copy     <= pick;
      end

      if (issue_burst) begin
        burst_address <= burst_address + 10'd1;
        if (burst_address == 10'd1023) begin
          burst_active <= 1'b0;
          copy_second[burst_copy] <= !burst_kernel;
          if (burst_kernel) begin
            copy_served[burst_copy] <= 1'b1;
          end
        end
      end
    end
  end

  // SRAM port registers
  logic [1:0]  port_enable;
  logic        port_write;
  logic [9:0]  port_address;
  logic [31:0] port_write_data;
  logic        port_burst;
  logic        port_access;
  logic        port_kernel;
  logic [1:0]  port_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_burst  <= 1'b0;
      port_access <= 1'b0;
    end else begin
      port_burst  <= issue_burst;
      port_access <= issue_access;
    end
  end

  // The SRAMs' enable and write pins come from registers without a reset,
  // so that they change only at a clock edge and the kernels survive a core
  // reset at any moment. A reset clears the burst and the pending access at
  // once, and these registers follow at the next edge. An access already at
  // the pins then completes whole, so a cut write leaves the old or the new
  // word.
  always_ff @(posedge clk) begin
    port_write <= issue_access && access_write_held;
    if (issue_burst) begin
      port_enable <= burst_kernel ? 2'b10 : 2'b01;
    end else if (issue_access) begin
      port_enable <= access_kernel_held ? 2'b10 : 2'b01;
    end else begin
      port_enable <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_burst || issue_access) begin
      port_address <= issue_burst ? burst_address : access_element_held;
      port_kernel  <= issue_burst ? burst_kernel : access_kernel_held;
      port_copy    <= burst_copy;
    end
    if (issue_access) begin
      port_write_data <= access_write_data_held;
    end
  end

  // SRAMs
  logic [1:0]  memory_enable;
  logic [31:0] sram_read_data0;
  logic [31:0] sram_read_data1;
  logic        sram_bist_enable;
  logic        sram_bist_memory_enable;
  logic        sram_bist_write_enable;
  logic        sram_bist_read_enable;
  logic [9:0]  sram_bist_address;
  logic [31:0] sram_bist_write_data;

  // Scan mode keeps both SRAMs disabled, so that capture never depends on
  // their contents.
  assign memory_enable = scan_mode ? 2'b00 : port_enable;

  eaves_sram_1024x32 u_kernel0 (
    .clk                (clk),
    .memory_enable      (memory_enable[0]),
    .write_enable       (port_write),
    .read_enable        (!port_write),
    .address            (port_address),
    .write_data         (port_write_data),
    .bit_mask           ({32{1'b1}}),
    .read_data          (sram_read_data0),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable),
    .bist_write_enable  (sram_bist_write_enable),
    .bist_read_enable   (sram_bist_read_enable),
    .bist_address       (sram_bist_address),
    .bist_write_data    (sram_bist_write_data)
  );

  eaves_sram_1024x32 u_kernel1 (
    .clk                (clk),
    .memory_enable      (memory_enable[1]),
    .write_enable       (port_write),
    .read_enable        (!port_write),
    .address            (port_address),
    .write_data         (port_write_data),
    .bit_mask           ({32{1'b1}}),
    .read_data          (sram_read_data1),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable),
    .bist_write_enable  (sram_bist_write_enable),
    .bist_read_enable   (sram_bist_read_enable),
    .bist_address       (sram_bist_address),
    .bist_write_data    (sram_bist_write_data)
  );

  // read registers at the SRAM pins
  logic [1:0]  pending_read;
  logic        pending_burst;
  logic        pending_access;
  logic        pending_kernel;
  logic [1:0]  pending_copy;
  logic        pending_write;
  logic        bist_read_pending;
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic        read_burst;
  logic        read_access;
  logic        read_kernel;
  logic [1:0]  read_copy;
  logic        read_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_read   <= 2'b00;
      pending_burst  <= 1'b0;
      pending_access <= 1'b0;
      read_burst     <= 1'b0;
      read_access    <= 1'b0;
    end else begin
      pending_read   <= port_write ? 2'b00 : port_enable;
      pending_burst  <= port_burst;
      pending_access <= port_access;
      read_burst     <= pending_burst;
      read_access    <= pending_access;
    end
  end

  always_ff @(posedge clk) begin
    pending_kernel <= port_kernel;
    pending_copy   <= port_copy;
    pending_write  <= port_write;
    read_kernel    <= pending_kernel;
    read_copy      <= pending_copy;
    read_write     <= pending_write;
  end

  // In scan mode each read register takes the SRAM write data in place of
  // A_DOUT, as in the copies.
  always_ff @(posedge clk) begin
    if (scan_mode) begin
      read_data0 <= port_write_data;
      read_data1 <= port_write_data;
    end else begin
      if (pending_read[0] || bist_read_pending) begin
        read_data0 <= sram_read_data0;
      end
      if (pending_read[1] || bist_read_pending) begin
        read_data1 <= sram_read_data1;
      end
    end
  end

  eaves_kernel_bist u_bist_slice (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_mode               (scan_mode),
    .bist_enable             (bist_enable),
    .bist_read               (bist_read),
    .bist_write              (bist_write),
    .bist_address            (bist_address),
    .bist_data               (bist_data),
    .read_data0              (read_data0),
    .read_data1              (read_data1),
    .sram_bist_enable        (sram_bist_enable),
    .sram_bist_memory_enable (sram_bist_memory_enable),
    .sram_bist_write_enable  (sram_bist_write_enable),
    .sram_bist_read_enable   (sram_bist_read_enable),
    .sram_bist_address       (sram_bist_address),
    .sram_bist_write_data    (sram_bist_write_data),
    .read_pending            (bist_read_pending),
    .functional_block        (functional_block),
    .bist_fail               (bist_fail)
  );

  // kernel bus and access response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kernel_valid <= 4'b0000;
      access_done  <= 1'b0;
      access_error <= 1'b0;
    end else begin
      kernel_valid <= read_burst ? (4'b0001 << read_copy) : 4'b0000;
      access_done  <= read_access || refuse_access;
      access_error <= refuse_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_burst) begin
      kernel_data <= read_kernel ? read_data1 : read_data0;
    end
    if (read_access || refuse_access) begin
      if (read_access && !read_write) begin
        access_read_data <= read_kernel ? read_data1 : read_data0;
      end else begin
        access_read_data <= 32'd0;
      end
    end
  end

  // Checks start after a reset held for three edges. A simulation may start
  // in any state, and the reset synchronizer alone can give a shorter one.
`ifndef SYNTHESIS
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) !reset_n || !checks_armed || $onehot0(kernel_valid));
  assert property (@(posedge clk) !reset_n || !checks_armed || !(port_burst && port_access));

  // The datasheet forbids an access in the cycle before and the cycle after
  // A_BIST_EN changes, and no timing mode can see that rule.
  for (genvar kernel = 0; kernel < 2; kernel++) begin : g_check
    assert property (@(posedge clk) !checks_armed || sram_bist_enable == $past(sram_bist_enable)
                     || !(memory_enable[kernel] || sram_bist_memory_enable
                          || $past(memory_enable[kernel] || sram_bist_memory_enable)));
  end
`endif

endmodule
