// Butterfly datapath, pipeline edges 2 to 6: operands and twiddle, the four
// real products over two edges, the complex sums, then the butterfly sums with
// the block-floating-point shift into the write register. The same stages do
// the crop's kernel multiply (a = 0, w = kernel word, saturated y0) and the
// two splits, whose second operand skips the multiply and enters the complex
// sums as b * 2^14 one cycle after the first operand reached edge 2.
// Every register loads on every edge of the pipeline clock, which the
// partition stops while a load write freezes the pipeline.
module eaves_recon_butterfly (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        mode_crop,
  input  logic        mode_inverse,
  input  logic        mode_row_split,
  input  logic        mode_dc_split,
  input  logic [1:0]  pass_shift,
  input  logic        operand_valid,
  input  logic        operand_second,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [4:0]  operand_twiddle,
  input  logic [31:0] operand_kernel,
  input  logic [11:0] operand_word0,
  input  logic [11:0] operand_word1,
  input  logic        operand_special,
  input  logic        operand_mirror,
  output logic [1:0]  write_flags,
  output logic        write_valid0,
  output logic        write_valid1,
  output logic [11:0] write_word0,
  output logic [11:0] write_word1,
  output logic [31:0] write_data0,
  output logic [31:0] write_data1,
  output logic        pipeline_empty
);

  logic mode_serial;

  assign mode_serial = mode_row_split || mode_dc_split;

  // Edge 2: operands and twiddle

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  eaves_recon_twiddle u_twiddle (
    .index  (operand_twiddle),
    .cosine (cosine),
    .sine   (sine)
  );

  logic               valid2;
  logic [31:0]        a2;
  logic signed [15:0] b2_real;
  logic signed [15:0] b2_imaginary;
  logic signed [15:0] w2_real;
  logic signed [15:0] w2_imaginary;
  logic [11:0]        word2 [2];
  logic               special2;

  // Forward passes use w = C - jS. A mirrored crop sample is conj(G), and
  // negating its imaginary part is safe because no spectrum part exceeds
  // 19,778 in magnitude.
  always_ff @(posedge clk) begin
    a2           <= mode_crop ? 32'd0 : operand_a;
    b2_real      <= operand_b[31:16];
    b2_imaginary <= mode_crop && operand_mirror ? -operand_b[15:0] : operand_b[15:0];
    w2_real      <= mode_crop ? operand_kernel[31:16] : cosine;
    w2_imaginary <= mode_crop ? operand_kernel[15:0] : mode_inverse ? sine : -sine;
    word2[0]     <= operand_word0;
    word2[1]     <= operand_word1;
    special2     <= operand_special;
  end

  // Edges 3 and 4: the four real products, P1 = b.re*w.re, P2 = b.im*w.im,
  // P3 = b.re*w.im and P4 = b.im*w.re

  logic               valid3;
  logic               valid4;
  logic [31:0]        a3;
  logic [31:0]        a4;
  logic [11:0]        word3 [2];
  logic [11:0]        word4 [2];
  logic               special3;
  logic               special4;
  logic signed [15:0] factor_b [4];
  logic signed [15:0] factor_w [4];
  logic signed [31:0] product4 [4];

  assign factor_b[0] = b2_real;
  assign factor_w[0] = w2_real;
  assign factor_b[1] = b2_imaginary;
  assign factor_w[1] = w2_imaginary;
  assign factor_b[2] = b2_real;
  assign factor_w[2] = w2_imaginary;
  assign factor_b[3] = b2_imaginary;
  assign factor_w[3] = w2_real;

  for (genvar product = 0; product < 4; product++) begin : g_product
    eaves_recon_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (factor_b[product]),
      .multiplier   (factor_w[product]),
      .product      (product4[product])
    );
  end

  always_ff @(posedge clk) begin
    a3       <= a2;
    a4       <= a3;
    word3    <= word2;
    word4    <= word3;
    special3 <= special2;
    special4 <= special3;
  end

  // Edge 5: complex sums, t = b * w, or the second split operand

  logic               valid5;
  logic [31:0]        a5;
  logic signed [32:0] t5_real;
  logic signed [32:0] t5_imaginary;
  logic [11:0]        word5 [2];
  logic               special5;

  always_ff @(posedge clk) begin
    if (mode_serial) begin
      a5           <= a2;
      t5_real      <= 33'($signed(operand_b[31:16])) * 33'sd16384;
      t5_imaginary <= 33'($signed(operand_b[15:0])) * 33'sd16384;
      word5[0]     <= operand_word0;
      word5[1]     <= operand_word1;
      special5     <= operand_special;
    end else begin
      a5           <= a4;
      t5_real      <= 33'(product4[0]) - 33'(product4[1]);
      t5_imaginary <= 33'(product4[2]) + 33'(product4[3]);
      word5        <= word4;
      special5     <= special4;
    end
  end

  // Edge 6: butterfly sums, rounding and shift into the write register

  logic [1:0]         shift;
  logic signed [34:0] rounding;
  logic signed [34:0] a_real;
  logic signed [34:0] a_imaginary;
  logic signed [34:0] t_real;
  logic signed [34:0] t_imaginary;
  logic signed [34:0] sum0_real;
  logic signed [34:0] sum0_imaginary;
  logic signed [34:0] sum1_real;
  logic signed [34:0] sum1_imaginary;
  logic [15:0]        y0_real;
  logic [15:0]        y0_imaginary;
  logic [15:0]        y1_real;
  logic [15:0]        y1_imaginary;
  logic [15:0]        crop_real;
  logic [15:0]        crop_imaginary;
  logic [31:0]        data0;
  logic [31:0]        data1;

  assign shift    = mode_crop ? 2'd0 : mode_serial ? 2'd1 : pass_shift;
  assign rounding = 35'sd8192 <<< shift;

  assign a_real      = 35'($signed(a5[31:16])) * 35'sd16384;
  assign a_imaginary = 35'($signed(a5[15:0])) * 35'sd16384;
  assign t_real      = 35'(t5_real);
  assign t_imaginary = 35'(t5_imaginary);

  // the row split takes b - a for the odd row's imaginary part, the DC split
  // for the mirrored bin's imaginary part
  assign sum0_real      = a_real + t_real + rounding;
  assign sum0_imaginary = mode_dc_split ? t_imaginary - a_imaginary + rounding : a_imaginary + t_imaginary + rounding;
  assign sum1_real      = mode_row_split ? t_real - a_real + rounding : a_real - t_real + rounding;
  assign sum1_imaginary = a_imaginary - t_imaginary + rounding;

  function automatic logic [15:0] scaled(input logic [17:0] sum, input logic [1:0] amount);
    case (amount)
      2'd0:    scaled = sum[15:0];
      2'd1:    scaled = sum[16:1];
      default: scaled = sum[17:2];
    endcase
  endfunction

  function automatic logic [15:0] saturated(input logic [20:0] sum);
    if (sum[20:15] == 6'b000000 || sum[20:15] == 6'b111111) begin
      saturated = sum[15:0];
    end else if (sum[20]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  endfunction

  assign y0_real        = scaled(sum0_real[31:14], shift);
  assign y0_imaginary   = scaled(sum0_imaginary[31:14], shift);
  assign y1_real        = scaled(sum1_real[31:14], shift);
  assign y1_imaginary   = scaled(sum1_imaginary[31:14], shift);
  assign crop_real      = saturated(sum0_real[34:14]);
  assign crop_imaginary = saturated(sum0_imaginary[34:14]);

  always_comb begin
    if (mode_crop) begin
      data0 = {crop_real, crop_imaginary};
      data1 = {y1_real, y1_imaginary};
    end else if (mode_row_split && special5) begin
      // bin 0 holds DC and Nyquist of each row
      data0 = {a5[31:16], t5_real[29:14]};
      data1 = {a5[15:0], t5_imaginary[29:14]};
    end else if (mode_row_split) begin
      data0 = {y0_real, y1_imaginary};
      data1 = {y0_imaginary, y1_real};
    end else if (mode_dc_split && special5) begin
      data0 = {a5[31:16], 16'd0};
      data1 = {t5_real[29:14], 16'd0};
    end else if (mode_dc_split) begin
      data0 = {y0_real, y1_imaginary};
      data1 = {y0_real, y0_imaginary};
    end else begin
      data0 = {y0_real, y0_imaginary};
      data1 = {y1_real, y1_imaginary};
    end
  end

  always_ff @(posedge clk) begin
    write_word0 <= word5[0];
    write_word1 <= word5[1];
    write_data0 <= data0;
    write_data1 <= data1;
  end

  // Block-floating-point flags of the words in the write register

  function automatic logic [1:0] part_flags(input logic [2:0] top_bits);
    part_flags = {top_bits[2] ^ top_bits[1], top_bits[2] ^ top_bits[0]};
  endfunction

  assign write_flags = part_flags(write_data0[31:29]) | part_flags(write_data0[15:13])
                     | (write_valid1 ? part_flags(write_data1[31:29]) | part_flags(write_data1[15:13]) : 2'b00);

  // Valid bits

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid2       <= 1'b0;
      valid3       <= 1'b0;
      valid4       <= 1'b0;
      valid5       <= 1'b0;
      write_valid0 <= 1'b0;
      write_valid1 <= 1'b0;
    end else begin
      valid2       <= operand_valid;
      valid3       <= valid2;
      valid4       <= valid3;
      valid5       <= mode_serial ? operand_second : valid4;
      write_valid0 <= valid5;
      write_valid1 <= valid5 && !mode_crop;
    end
  end

  assign pipeline_empty = !(valid2 || valid3 || valid4 || valid5);

endmodule
