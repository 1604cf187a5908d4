// AHB register file in the core domain, behind the bridge's request handshake.
// Each request is decoded while the bridge holds its address and data, and is
// answered one cycle later, or once the kernel store has finished a kernel
// access. Setup registers and kernel words change only while the engine is
// held and idle and no BIST run is active, and every refused write leaves
// them as they were.
module eaves_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_done,
  output logic        register_error,
  output logic [31:0] register_read_data,
  output logic        hold,
  output logic        window_enable,
  output logic [14:0] ratio,
  output logic [5:0]  carrier0_row,
  output logic [4:0]  carrier0_column,
  output logic [5:0]  carrier1_row,
  output logic [4:0]  carrier1_column,
  input  logic        idle,
  input  logic        empty,
  input  logic        mbist_active,
  output logic        engine_quiet,
  output logic        kernel_access_request,
  output logic        kernel_access_write,
  output logic        kernel_access_kernel,
  output logic [9:0]  kernel_access_element,
  output logic [31:0] kernel_access_write_data,
  input  logic        kernel_access_done,
  input  logic        kernel_access_error,
  input  logic [31:0] kernel_access_read_data
);

  localparam logic [15:0] CONTROL_ADDRESS  = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0004;
  localparam logic [15:0] SETUP_ADDRESS    = 16'h0008;
  localparam logic [15:0] RATIO_ADDRESS    = 16'h000C;
  localparam logic [15:0] CARRIER0_ADDRESS = 16'h0010;
  localparam logic [15:0] CARRIER1_ADDRESS = 16'h0014;

  // decode
  logic control_hit;
  logic status_hit;
  logic setup_hit;
  logic ratio_hit;
  logic carrier0_hit;
  logic carrier1_hit;
  logic kernel_hit;
  logic setup_allowed;
  logic column_legal;
  logic setup_write_legal;

  assign control_hit  = (register_address == CONTROL_ADDRESS);
  assign status_hit   = (register_address == STATUS_ADDRESS);
  assign setup_hit    = (register_address == SETUP_ADDRESS);
  assign ratio_hit    = (register_address == RATIO_ADDRESS);
  assign carrier0_hit = (register_address == CARRIER0_ADDRESS);
  assign carrier1_hit = (register_address == CARRIER1_ADDRESS);
  assign kernel_hit   = ((register_address[15:12] == 4'h1) || (register_address[15:12] == 4'h2)) && (register_address[1:0] == 2'b00);

  assign setup_allowed     = hold && idle && !mbist_active;
  assign column_legal      = (register_write_data[12:8] <= 5'd16);
  assign setup_write_legal = setup_allowed && ((setup_hit || ratio_hit) || ((carrier0_hit || carrier1_hit) && column_legal));

  // request outcome
  logic kernel_waiting;
  logic kernel_start;
  logic local_done;
  logic local_error;

  assign kernel_start = register_request && kernel_hit && setup_allowed;

  always_comb begin
    local_done  = register_request && !kernel_start;
    local_error = 1'b1;
    if (control_hit) begin
      local_error = 1'b0;
    end else if (status_hit) begin
      local_error = register_write;
    end else if (setup_hit || ratio_hit || carrier0_hit || carrier1_hit) begin
      local_error = register_write && !setup_write_legal;
    end
  end

  // read multiplexer
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = 32'd0;
    if (control_hit) begin
      local_read_data[0] = hold;
    end else if (status_hit) begin
      local_read_data[2:0] = {mbist_active, empty, idle};
    end else if (setup_hit) begin
      local_read_data[0] = window_enable;
    end else if (ratio_hit) begin
      local_read_data[14:0] = ratio;
    end else if (carrier0_hit) begin
      local_read_data[12:8] = carrier0_column;
      local_read_data[5:0]  = carrier0_row;
    end else if (carrier1_hit) begin
      local_read_data[12:8] = carrier1_column;
      local_read_data[5:0]  = carrier1_row;
    end
  end

  // registers
  logic local_write;

  assign local_write = register_request && register_write && !kernel_hit && !local_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold            <= 1'b1;
      window_enable   <= 1'b1;
      ratio           <= 15'd0;
      carrier0_row    <= 6'd0;
      carrier0_column <= 5'd0;
      carrier1_row    <= 6'd0;
      carrier1_column <= 5'd0;
    end else if (local_write) begin
      if (control_hit) begin
        hold <= register_write_data[0];
      end
      if (setup_hit) begin
        window_enable <= register_write_data[0];
      end
      if (ratio_hit) begin
        ratio <= register_write_data[14:0];
      end
      if (carrier0_hit) begin
        carrier0_row    <= register_write_data[5:0];
        carrier0_column <= register_write_data[12:8];
      end
      if (carrier1_hit) begin
        carrier1_row    <= register_write_data[5:0];
        carrier1_column <= register_write_data[12:8];
      end
    end
  end

  // kernel access
  assign kernel_access_write      = register_write;
  assign kernel_access_kernel     = register_address[13];
  assign kernel_access_element    = register_address[11:2];
  assign kernel_access_write_data = register_write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      kernel_access_request <= 1'b0;
      kernel_waiting        <= 1'b0;
    end else begin
      kernel_access_request <= kernel_start;
      if (kernel_start) begin
        kernel_waiting <= 1'b1;
      end else if (kernel_access_done) begin
        kernel_waiting <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_done      <= 1'b0;
      register_error     <= 1'b0;
      register_read_data <= 32'd0;
    end else begin
      register_done <= local_done || (kernel_waiting && kernel_access_done);
      if (local_done) begin
        register_error     <= local_error;
        register_read_data <= (register_write || local_error) ? 32'd0 : local_read_data;
      end else if (kernel_waiting && kernel_access_done) begin
        register_error     <= kernel_access_error;
        register_read_data <= (register_write || kernel_access_error) ? 32'd0 : kernel_access_read_data;
      end
    end
  end

  // quiet engine for a BIST start
  // Formed from the registers of this cycle, so that a run never starts in
  // the cycle after a write has cleared hold, while the distributor already
  // sees hold low and the run not yet active.
  assign engine_quiet = hold && idle && empty && !kernel_waiting && !kernel_start;

endmodule
