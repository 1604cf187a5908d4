// Bank word indices of the operation issued at a given step, pass and count.
// A butterfly pass counts c from 0 to 1023 and inserts a 0 at the stride bit
// s of c to get the index i0 of the upper operand. Bit 0 of c is then swapped
// into bit s+1, and bit s+1 absorbs the parity of the other bits of its own
// parity class, so that this parity follows c[0]. The pair (i0, i0 + 2^s)
// always spans the bank parity of bit s, so its bank pair alternates with the
// complement pair from one cycle to the next.
module eaves_recon_address (
  input  logic        step_column,
  input  logic        step_inverse,
  input  logic        step_row_split,
  input  logic        step_dc_split,
  input  logic        step_readout,
  input  logic [3:0]  pass,
  input  logic [10:0] count,
  output logic [11:0] read_word0,
  output logic [11:0] read_word1,
  output logic [11:0] write_word0,
  output logic [11:0] write_word1,
  output logic [4:0]  twiddle,
  output logic        special
);

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse6[bit_index] = value[5-bit_index];
    end
  endfunction

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reverse5[bit_index] = value[4-bit_index];
    end
  endfunction

  // Butterfly passes

  logic [3:0]  stride;
  logic [2:0]  level;
  logic [10:0] inserted;
  logic [10:0] swapped;
  logic [10:0] upper;
  logic [10:0] parity_mask;
  logic [11:0] pass_word0;
  logic [11:0] pass_word1;
  logic [4:0]  pass_twiddle;

  always_comb begin
    if (step_inverse && pass >= 4'd5) begin
      level  = 3'(pass - 4'd5);
      stride = 4'd14 - pass;
    end else if (step_inverse) begin
      level  = pass[2:0];
      stride = 4'd4 - pass;
    end else begin
      level  = pass[2:0];
      stride = 4'd5 - pass;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (bit_index < int'(stride)) begin
        inserted[bit_index] = count[bit_index];
      end else if (bit_index == int'(stride)) begin
        inserted[bit_index] = 1'b0;
      end else begin
        inserted[bit_index] = count[bit_index-1];
      end
    end

    swapped = inserted;
    if (stride != 4'd0) begin
      for (int bit_index = 1; bit_index < 11; bit_index++) begin
        if (bit_index == int'(stride) + 1) begin
          swapped[bit_index] = inserted[0];
          swapped[0]         = inserted[bit_index];
        end
      end
    end

    // bit s+1 has the other parity class than the stride bit
    parity_mask = stride[0] ? 11'h555 : 11'h2AA;
    upper = swapped;
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (bit_index == int'(stride) + 1) begin
        upper[bit_index] = swapped[bit_index] ^ (^(swapped & parity_mask & ~(11'd1 << bit_index)));
      end
    end

    // k = brev_p(g) * 2^(5-p), from the index bits above the stride
    pass_twiddle = 5'd0;
    for (int step = 0; step < 5; step++) begin
      for (int bit_index = 1; bit_index < 11; bit_index++) begin
        if (step < int'(level) && bit_index == int'(stride) + 1 + step) begin
          pass_twiddle[4-step] = upper[bit_index];
        end
      end
    end
  end

  assign pass_word0 = {step_inverse, upper};
  assign pass_word1 = pass_word0 | (12'd1 << stride);

  // Row split: packed row k (bits 10:6 of the count), bins u and 64-u, out to
  // rows 2k and 2k+1 of column u in the upper half
  logic [4:0]  split_row;
  logic [4:0]  split_bin;
  logic [5:0]  split_mirror;
  logic [11:0] split_write;

  assign split_row    = count[10:6];
  assign split_bin    = count[5:1];
  assign split_mirror = split_bin == 5'd0 ? 6'd32 : 6'd0 - {1'b0, split_bin};
  assign split_write  = 12'hA00 ^ {1'b0, split_bin, split_row, 1'b0};

  // DC split: column 0, row bins v and 64-v
  logic [4:0] dc_bin;
  logic [5:0] dc_mirror;

  assign dc_bin    = count[5:1];
  assign dc_mirror = dc_bin == 5'd0 ? 6'd32 : 6'd0 - {1'b0, dc_bin};

  // Readout: field raster order, both fields in one cycle
  logic [11:0] readout_word;

  assign readout_word = {2'b10, reverse5(count[9:5]), reverse5(count[4:0])};

  always_comb begin
    read_word0  = pass_word0;
    read_word1  = pass_word1;
    write_word0 = pass_word0;
    write_word1 = pass_word1;
    twiddle     = pass_twiddle;
    special     = 1'b0;

    if (step_column) begin
      // the last column pass writes the spectrum back to the lower half
      read_word0 = pass_word0 ^ 12'hA00;
      read_word1 = pass_word1 ^ 12'hA00;
      if (pass != 4'd5) begin
        write_word0 = pass_word0 ^ 12'hA00;
        write_word1 = pass_word1 ^ 12'hA00;
      end
    end

    if (step_row_split) begin
      read_word0  = count[0] ? {1'b0, split_row, reverse6(split_mirror)} : {1'b0, split_row, reverse6({1'b0, split_bin})};
      read_word1  = read_word0;
      write_word0 = split_write;
      write_word1 = split_write | 12'd1;
      special     = split_bin == 5'd0;
    end

    if (step_dc_split) begin
      read_word0  = count[0] ? {6'd0, reverse6(dc_mirror)} : {6'd0, reverse6({1'b0, dc_bin})};
      read_word1  = read_word0;
      write_word0 = {6'd0, reverse6({1'b0, dc_bin})};
      write_word1 = {6'd0, reverse6(dc_mirror)};
      special     = dc_bin == 5'd0;
    end

    if (step_readout) begin
      read_word0 = readout_word;
      read_word1 = readout_word | 12'h400;
    end
  end

endmodule
