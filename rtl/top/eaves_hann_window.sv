// Hann window on the pixel stream, five register stages from pixel to copy.
// The row weight multiplies first and is rounded to 16 bits, then the column
// weight multiplies and the product is rounded to 15 bits. With the window off
// the pixel is only shifted up by three bits. The last stage is the register
// that drives the tile stream of every copy, with a valid and first per copy.
module eaves_hann_window (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [1:0]  in_copy,
  input  logic [11:0] in_pixel,
  input  logic [5:0]  in_row,
  input  logic [5:0]  in_column,
  input  logic        in_enable,
  output logic [3:0]  out_valid,
  output logic [3:0]  out_first,
  output logic [15:0] out_sample,
  output logic        busy
);

  // weight lookup
  logic [15:0] row_weight_lookup;
  logic [15:0] column_weight_lookup;

  eaves_hann_table u_row_table (
    .index  (in_row),
    .weight (row_weight_lookup)
  );

  eaves_hann_table u_column_table (
    .index  (in_column),
    .weight (column_weight_lookup)
  );

  logic        lookup_valid;
  logic        lookup_first;
  logic [1:0]  lookup_copy;
  logic [11:0] lookup_pixel;
  logic        lookup_enable;
  logic [15:0] lookup_row_weight;
  logic [15:0] lookup_column_weight;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      lookup_first         <= in_first;
      lookup_copy          <= in_copy;
      lookup_pixel         <= in_pixel;
      lookup_enable        <= in_enable;
      lookup_row_weight    <= row_weight_lookup;
      lookup_column_weight <= column_weight_lookup;
    end
  end

  // row product
  logic        row_valid;
  logic        row_first;
  logic [1:0]  row_copy;
  logic [11:0] row_pixel;
  logic        row_enable;
  logic [15:0] row_column_weight;
  logic [27:0] row_product;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      row_first         <= lookup_first;
      row_copy          <= lookup_copy;
      row_pixel         <= lookup_pixel;
      row_enable        <= lookup_enable;
      row_column_weight <= lookup_column_weight;
      row_product       <= lookup_pixel * lookup_row_weight;
    end
  end

  // row rounding
  logic        scaled_valid;
  logic        scaled_first;
  logic [1:0]  scaled_copy;
  logic [11:0] scaled_pixel;
  logic        scaled_enable;
  logic [15:0] scaled_column_weight;
  logic [15:0] scaled_row;
  logic [27:0] row_rounded;

  assign row_rounded = row_product + 28'd2048;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      scaled_first         <= row_first;
      scaled_copy          <= row_copy;
      scaled_pixel         <= row_pixel;
      scaled_enable        <= row_enable;
      scaled_column_weight <= row_column_weight;
      scaled_row           <= row_rounded[27:12];
    end
  end

  // column product
  logic        column_valid;
  logic        column_first;
  logic [1:0]  column_copy;
  logic [11:0] column_pixel;
  logic        column_enable;
  logic [31:0] column_product;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      column_first   <= scaled_first;
      column_copy    <= scaled_copy;
      column_pixel   <= scaled_pixel;
      column_enable  <= scaled_enable;
      column_product <= scaled_row * scaled_column_weight;
    end
  end

  // column rounding into the tile stream register
  logic [32:0] column_rounded;
  logic [15:0] sample;
  logic [3:0]  copy_select;

  assign column_rounded = {1'b0, column_product} + 33'd65536;
  assign sample         = column_enable ? {1'b0, column_rounded[31:17]} : {1'b0, column_pixel, 3'b000};
  assign copy_select    = 4'b0001 << column_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 4'b0000;
      out_first <= 4'b0000;
    end else begin
      out_valid <= column_valid ? copy_select : 4'b0000;
      out_first <= (column_valid && column_first) ? copy_select : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      out_sample <= sample;
    end
  end

  assign busy = lookup_valid || row_valid || scaled_valid || column_valid || (out_valid != 4'b0000);

endmodule
