// Mid-strip register stage between the top and one far copy
module eaves_strip_stage (
  input  logic        clk,
  input  logic        reset_n,

  // towards the copy
  input  logic        tile_valid_in,
  input  logic        tile_first_in,
  input  logic [15:0] tile_data_in,
  output logic        tile_valid_out,
  output logic        tile_first_out,
  output logic [15:0] tile_data_out,
  input  logic        kernel_valid_in,
  input  logic [31:0] kernel_data_in,
  output logic        kernel_valid_out,
  output logic [31:0] kernel_data_out,
  input  logic [5:0]  carrier0_row_in,
  input  logic [4:0]  carrier0_column_in,
  input  logic [5:0]  carrier1_row_in,
  input  logic [4:0]  carrier1_column_in,
  output logic [5:0]  carrier0_row_out,
  output logic [4:0]  carrier0_column_out,
  output logic [5:0]  carrier1_row_out,
  output logic [4:0]  carrier1_column_out,
  input  logic        bist_enable_in,
  input  logic        bist_read_in,
  input  logic        bist_write_in,
  input  logic [9:0]  bist_address_in,
  input  logic        bist_data_in,
  output logic        bist_enable_out,
  output logic        bist_read_out,
  output logic        bist_write_out,
  output logic [9:0]  bist_address_out,
  output logic        bist_data_out,

  // from the copy
  input  logic        tile_ready_in,
  output logic        tile_ready_out,
  input  logic        kernel_request_in,
  output logic        kernel_request_out,
  input  logic [3:0]  bist_fail_in,
  output logic [3:0]  bist_fail_out,
  input  logic        phase_valid_in,
  output logic        phase_ready_out,
  input  logic [31:0] phase_data_in,
  output logic        phase_valid_out,
  input  logic        phase_ready_in,
  output logic [31:0] phase_data_out
);

  // control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_valid_out     <= 1'b0;
      tile_first_out     <= 1'b0;
      kernel_valid_out   <= 1'b0;
      bist_enable_out    <= 1'b0;
      bist_read_out      <= 1'b0;
      bist_write_out     <= 1'b0;
      tile_ready_out     <= 1'b0;
      kernel_request_out <= 1'b0;
      bist_fail_out      <= 4'b0000;
    end else begin
      tile_valid_out     <= tile_valid_in;
      tile_first_out     <= tile_first_in;
      kernel_valid_out   <= kernel_valid_in;
      bist_enable_out    <= bist_enable_in;
      bist_read_out      <= bist_read_in;
      bist_write_out     <= bist_write_in;
      tile_ready_out     <= tile_ready_in;
      kernel_request_out <= kernel_request_in;
      bist_fail_out      <= bist_fail_in;
    end
  end

  // buses
  always_ff @(posedge clk) begin
    if (tile_valid_in) begin
      tile_data_out <= tile_data_in;
    end
    if (kernel_valid_in) begin
      kernel_data_out <= kernel_data_in;
    end
    carrier0_row_out    <= carrier0_row_in;
    carrier0_column_out <= carrier0_column_in;
    carrier1_row_out    <= carrier1_row_in;
    carrier1_column_out <= carrier1_column_in;
    bist_address_out    <= bist_address_in;
    bist_data_out       <= bist_data_in;
  end

  // phase stream
  eaves_skid_buffer #(
    .WIDTH (32)
  ) u_phase_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (phase_valid_in),
    .in_ready  (phase_ready_out),
    .in_data   (phase_data_in),
    .out_valid (phase_valid_out),
    .out_ready (phase_ready_in),
    .out_data  (phase_data_out)
  );

endmodule
