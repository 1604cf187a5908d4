// Tile load: one masked bank write per sample, tile_ready and the tile's carriers.
// A tile starts with tile_first while the lower half is free. Sample n of the
// tile (row r = n[11:6], column c = n[5:0]) is written to word 64*(r/2) + c,
// even rows into the real half and odd rows into the imaginary half.
module eaves_recon_load (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tile_valid,
  input  logic        tile_first,
  input  logic [15:0] tile_data,
  input  logic [5:0]  carrier0_row_in,
  input  logic [4:0]  carrier0_column_in,
  input  logic [5:0]  carrier1_row_in,
  input  logic [4:0]  carrier1_column_in,
  input  logic        crop_done,
  input  logic        tile_taken,
  output logic        tile_ready,
  output logic        tile_loaded,
  output logic [1:0]  load_flags,
  output logic [5:0]  carrier0_row,
  output logic [4:0]  carrier0_column,
  output logic [5:0]  carrier1_row,
  output logic [4:0]  carrier1_column,
  output logic        write_valid,
  output logic [10:0] write_word,
  output logic        write_odd_row,
  output logic [15:0] write_data
);

  logic        lower_busy;
  logic        loading;
  logic [11:0] sample_count;
  logic        start;
  logic        take;
  logic [11:0] sample_index;
  logic        lower_busy_next;

  assign start        = tile_valid && tile_first && !lower_busy;
  assign take         = start || (tile_valid && loading);
  assign sample_index = start ? 12'd0 : sample_count;

  assign lower_busy_next = start || (lower_busy && !crop_done);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lower_busy   <= 1'b0;
      tile_ready   <= 1'b0;
      loading      <= 1'b0;
      tile_loaded  <= 1'b0;
      sample_count <= 12'd0;
      write_valid  <= 1'b0;
      load_flags   <= 2'b00;
    end else begin
      lower_busy  <= lower_busy_next;
      tile_ready  <= !lower_busy_next;
      write_valid <= take;
      if (take) begin
        sample_count <= sample_index + 12'd1;
        loading      <= sample_index != 12'd4095;
      end
      if (take && sample_index == 12'd4095) begin
        tile_loaded <= 1'b1;
      end else if (tile_taken) begin
        tile_loaded <= 1'b0;
      end
      if (start) begin
        load_flags <= {tile_data[15] ^ tile_data[14], tile_data[15] ^ tile_data[13]};
      end else if (take) begin
        load_flags <= load_flags | {tile_data[15] ^ tile_data[14], tile_data[15] ^ tile_data[13]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_word    <= {sample_index[11:7], sample_index[5:0]};
      write_odd_row <= sample_index[6];
      write_data    <= tile_data;
    end
    if (start) begin
      carrier0_row    <= carrier0_row_in;
      carrier0_column <= carrier0_column_in;
      carrier1_row    <= carrier1_row_in;
      carrier1_column <= carrier1_column_in;
    end
  end

endmodule
