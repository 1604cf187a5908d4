// Pipelined vectoring CORDIC: wrapped phase of one complex sample.
// The first stage folds the left half plane onto the right half, then each
// of the ITERATIONS stages rotates by one arctangent step towards y = 0 and
// sums the angle. The stages load on every edge of their clock, which the
// partition gates while the pipeline is stalled or empty.
module eaves_recon_cordic #(
  parameter int ITERATIONS = 12
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imaginary,
  output logic               out_valid,
  output logic [15:0]        out_phase,
  output logic               busy
);

  // floor(65536 * atan(2^-i) / (2*pi) + 0.5)
  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  logic               valid [ITERATIONS+1];
  logic signed [17:0] x [ITERATIONS+1];
  logic signed [17:0] y [ITERATIONS+1];
  logic [15:0]        z [ITERATIONS+1];

  logic signed [17:0] real_wide;
  logic signed [17:0] imaginary_wide;

  assign real_wide      = 18'(in_real);
  assign imaginary_wide = 18'(in_imaginary);

  // quadrant fold
  always_ff @(posedge clk) begin
    if (in_real < 0 && in_imaginary >= 0) begin
      x[0] <= imaginary_wide;
      y[0] <= -real_wide;
      z[0] <= 16'h4000;
    end else if (in_real < 0) begin
      x[0] <= -imaginary_wide;
      y[0] <= real_wide;
      z[0] <= 16'hC000;
    end else begin
      x[0] <= real_wide;
      y[0] <= imaginary_wide;
      z[0] <= 16'h0000;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  // rotations
  for (genvar step = 0; step < ITERATIONS; step++) begin : g_step
    always_ff @(posedge clk) begin
      if (y[step] >= 0) begin
        x[step+1] <= x[step] + (y[step] >>> step);
        y[step+1] <= y[step] - (x[step] >>> step);
        z[step+1] <= z[step] + angle(step);
      end else begin
        x[step+1] <= x[step] - (y[step] >>> step);
        y[step+1] <= y[step] + (x[step] >>> step);
        z[step+1] <= z[step] - angle(step);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid[step+1] <= 1'b0;
      end else begin
        valid[step+1] <= valid[step];
      end
    end
  end

  assign out_valid = valid[ITERATIONS];
  assign out_phase = z[ITERATIONS];

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage <= ITERATIONS; stage++) begin
      busy = busy || valid[stage];
    end
  end

endmodule
