// BIST slice of the two kernel SRAMs, fail bits 16 and 17 of MBIST_STATUS
module eaves_kernel_bist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic        bist_data,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        sram_bist_enable,
  output logic        sram_bist_memory_enable,
  output logic        sram_bist_write_enable,
  output logic        sram_bist_read_enable,
  output logic [9:0]  sram_bist_address,
  output logic [31:0] sram_bist_write_data,
  output logic        read_pending,
  output logic        functional_block,
  output logic [1:0]  bist_fail
);

  // operation registers at the SRAM pins
  logic enable_delayed;
  logic operation_read;
  logic operation_write;
  logic operation_data;

  // The BIST enable and operation pins have no reset of their own, so that
  // they change only at a clock edge. A core reset clears the controller's
  // broadcast registers, and these follow at the next edge.
  always_ff @(posedge clk) begin
    operation_read  <= bist_read;
    operation_write <= bist_write;
  end

  // A_BIST_EN has no reset of its own either. It stays high while an
  // operation is at the pins, so when a core reset stops a run the
  // operations fall at the next edge and A_BIST_EN one edge later, and the
  // SRAMs still see a quiet cycle on either side of the change.
  always_ff @(posedge clk) begin
    sram_bist_enable  <= bist_enable || operation_read || operation_write;
    enable_delayed    <= sram_bist_enable;
    sram_bist_address <= bist_address;
    operation_data    <= bist_data;
  end

  assign sram_bist_memory_enable = (operation_read || operation_write) && !scan_mode;
  assign sram_bist_write_enable  = operation_write;
  assign sram_bist_read_enable   = operation_read;
  assign sram_bist_write_data    = {32{operation_data}};

  // Functional accesses stay off from the controller's enable change until
  // one cycle after A_BIST_EN has followed it, so that no SRAM is accessed
  // in the cycle before or after its A_BIST_EN changes.
  assign functional_block = bist_enable || sram_bist_enable || enable_delayed;

  // compare
  logic expected_pending;
  logic compare_now;
  logic expected_now;
  logic fail_clear;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      compare_now  <= 1'b0;
    end else begin
      read_pending <= operation_read;
      compare_now  <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    expected_pending <= operation_data;
    expected_now     <= expected_pending;
  end

  assign fail_clear = sram_bist_enable && !enable_delayed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 2'b00;
    end else if (fail_clear) begin
      bist_fail <= 2'b00;
    end else if (compare_now) begin
      if (read_data0 != {32{expected_now}}) begin
        bist_fail[0] <= 1'b1;
      end
      if (read_data1 != {32{expected_now}}) begin
        bist_fail[1] <= 1'b1;
      end
    end
  end

endmodule
