// Pipelined 16 x 16 signed multiplier, radix-4 Booth.
// Edge 3 registers the eight Booth partial products reduced to a sum and a
// carry vector, edge 4 registers their sum. Each partial product keeps its
// inverted sign bit and a constant row takes out the sign extensions, so all
// rows are added as unsigned numbers modulo 2^32, which is exact for a
// product of two 16-bit numbers.
module eaves_recon_multiplier (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // -sum of 2^(16+2j) for j = 0..7, modulo 2^32
  localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB0000;

  logic [31:0] row [9];
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  logic [31:0] sum_vector;
  logic [31:0] carry_vector;

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    compress = {carry << 1, sum};
  endfunction

  // Partial products
  always_comb begin
    logic [16:0] extended;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] partial;
    logic [7:0]  negatives;
    extended = {multiplier, 1'b0};
    for (int group = 0; group < 8; group++) begin
      digit     = extended[2*group +: 3];
      one       = digit[1] ^ digit[0];
      two       = (digit == 3'b100) || (digit == 3'b011);
      negative  = digit[2];
      magnitude = one ? {multiplicand[15], multiplicand} : two ? {multiplicand, 1'b0} : 17'd0;
      partial   = negative ? ~magnitude : magnitude;
      negatives[group] = negative;
      row[group] = 32'({~partial[16], partial[15:0]}) << (2 * group);
    end
    // the +1 of a negated row sits below the next row
    for (int group = 1; group < 8; group++) begin
      row[group][2*group-2] = negatives[group-1];
    end
    row[8]     = SIGN_CORRECTION;
    row[8][14] = negatives[7];
  end

  // Carry-save reduction, 9 rows to 2
  always_comb begin
    for (int triple = 0; triple < 3; triple++) begin
      {level1[2*triple+1], level1[2*triple]} = compress(row[3*triple], row[3*triple+1], row[3*triple+2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
  end

  always_ff @(posedge clk) begin
    {carry_vector, sum_vector} <= compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    product <= sum_vector + carry_vector;
  end

endmodule
