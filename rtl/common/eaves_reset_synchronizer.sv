// Asynchronous assertion, synchronous release
module eaves_reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode takes the reset straight from the port, so that shifting
  // through the synchronizer never resets the logic behind it.
  assign reset_out_n = scan_mode ? reset_in_n : stage2;

endmodule
