// Registered valid/ready stage with a skid register
module eaves_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load_output;

  // in_ready comes straight from a register, so a beat that was already on
  // its way when the output stalled is parked in the skid register
  assign in_ready    = !skid_valid;
  assign load_output = out_ready || !out_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!load_output && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
