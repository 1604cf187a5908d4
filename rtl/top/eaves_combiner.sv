// Height from the phase pairs of the copies, in tile order.
// Tile n is taken from copy n mod 4, 1,024 pairs each, with the ratio that
// was in force when the tile opened. A queue keeps one ratio for every tile
// between its opening and its last pair at the intake. Under height
// back-pressure a copy can hold more than two such tiles, since a stalled
// copy still reads its banks out into its output pipeline and then takes
// the next tile, so the queue reports when it is full and the distributor
// opens no tile until an entry is free. Five skid-buffered stages form the
// wrapped difference, two partial products with the ratio, their sum and the
// height.
module eaves_combiner (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             tile_start,
  input  logic [14:0]      ratio,
  input  logic [3:0]       phase_valid,
  output logic [3:0]       phase_ready,
  input  logic [3:0][31:0] phase_data,
  output logic             height_valid,
  input  logic             height_ready,
  output logic [15:0]      height_value,
  output logic             height_last,
  output logic             empty,
  output logic             queue_full
);

  // ratio queue
  // Eight entries. A tile takes its entry two cycles after it opens, and
  // the next opening comes at least 4,096 pixels later, so queue_full is
  // up to date whenever the distributor decides on an opening.
  logic             start_seen;
  logic [14:0]      ratio_seen;
  logic [7:0][14:0] ratio_entry;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       tile_count;
  logic             tile_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= tile_start;
    end
  end

  always_ff @(posedge clk) begin
    ratio_seen <= ratio;
    if (start_seen) begin
      ratio_entry[write_pointer] <= ratio_seen;
    end
  end

  logic [3:0] tile_count_next;

  always_comb begin
    tile_count_next = tile_count;
    if (start_seen && !tile_done) begin
      tile_count_next = tile_count + 4'd1;
    end else if (tile_done && !start_seen) begin
      tile_count_next = tile_count - 4'd1;
    end
  end

  // queue_full is registered from the next count, so it equals
  // tile_count == 8 in every cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      tile_count    <= 4'd0;
      queue_full    <= 1'b0;
      empty         <= 1'b1;
    end else begin
      if (start_seen) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (tile_done) begin
        read_pointer <= read_pointer + 3'd1;
      end
      tile_count <= tile_count_next;
      queue_full <= (tile_count_next == 4'd8);
      empty      <= (tile_count == 4'd0) && !start_seen && !tile_start;
    end
  end

  // pair intake
  logic [1:0]  copy_current;
  logic [9:0]  pair_count;
  logic        intake_valid;
  logic        intake_ready;
  logic        intake_last;
  logic        pair_taken;
  logic [47:0] intake_data;

  assign intake_valid = phase_valid[copy_current];
  assign intake_last  = (pair_count == 10'd1023);
  assign pair_taken   = intake_valid && intake_ready;
  assign tile_done    = pair_taken && intake_last;
  assign phase_ready  = intake_ready ? (4'b0001 << copy_current) : 4'b0000;
  assign intake_data  = {ratio_entry[read_pointer], intake_last, phase_data[copy_current]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_current <= 2'd0;
      pair_count   <= 10'd0;
    end else if (pair_taken) begin
      pair_count <= pair_count + 10'd1;
      if (intake_last) begin
        copy_current <= copy_current + 2'd1;
      end
    end
  end

  // pair register
  logic        pair_valid;
  logic        pair_ready;
  logic [47:0] pair_data;

  eaves_skid_buffer #(
    .WIDTH (48)
  ) u_pair_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (intake_valid),
    .in_ready  (intake_ready),
    .in_data   (intake_data),
    .out_valid (pair_valid),
    .out_ready (pair_ready),
    .out_data  (pair_data)
  );

  // wrapped difference
  logic [14:0] pair_ratio;
  logic        pair_last;
  logic [15:0] pair_phase0;
  logic [15:0] pair_phase1;
  logic [15:0] pair_difference;

  assign pair_ratio      = pair_data[47:33];
  assign pair_last       = pair_data[32];
  assign pair_phase1     = pair_data[31:16];
  assign pair_phase0     = pair_data[15:0];
  assign pair_difference = pair_phase0 - pair_phase1;

  logic        difference_valid;
  logic        difference_ready;
  logic [47:0] difference_data;

  eaves_skid_buffer #(
    .WIDTH (48)
  ) u_difference_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_data   ({pair_ratio, pair_last, pair_phase0, pair_difference}),
    .out_valid (difference_valid),
    .out_ready (difference_ready),
    .out_data  (difference_data)
  );

  // partial products with the ratio
  // The product is split at bit 8 of the ratio, so that each stage holds
  // half of the multiply. The combiner is larger than the band at the
  // notch's corner, and a 16 x 15 multiply in one cycle had no slack left
  // for the wire when the placer split it between the strip and the band.
  logic [14:0]        difference_ratio;
  logic               difference_last;
  logic signed [15:0] difference_phase0;
  logic signed [15:0] difference_value;
  logic signed [24:0] difference_low;
  logic signed [23:0] difference_high;

  assign difference_ratio  = difference_data[47:33];
  assign difference_last   = difference_data[32];
  assign difference_phase0 = difference_data[31:16];
  assign difference_value  = difference_data[15:0];
  assign difference_low    = difference_value * $signed({1'b0, difference_ratio[7:0]});
  assign difference_high   = difference_value * $signed({1'b0, difference_ratio[14:8]});

  logic        partial_valid;
  logic        partial_ready;
  logic [65:0] partial_data;

  eaves_skid_buffer #(
    .WIDTH (66)
  ) u_partial_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (difference_valid),
    .in_ready  (difference_ready),
    .in_data   ({difference_last, difference_phase0, difference_high, difference_low}),
    .out_valid (partial_valid),
    .out_ready (partial_ready),
    .out_data  (partial_data)
  );

  // product with the ratio
  logic               partial_last;
  logic signed [15:0] partial_phase0;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic signed [31:0] partial_product;

  assign partial_last    = partial_data[65];
  assign partial_phase0  = partial_data[64:49];
  assign partial_high    = partial_data[48:25];
  assign partial_low     = partial_data[24:0];
  assign partial_product = (32'(partial_high) <<< 8) + 32'(partial_low);

  logic        product_valid;
  logic        product_ready;
  logic [48:0] product_data;

  eaves_skid_buffer #(
    .WIDTH (49)
  ) u_product_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (partial_valid),
    .in_ready  (partial_ready),
    .in_data   ({partial_last, partial_phase0, partial_product}),
    .out_valid (product_valid),
    .out_ready (product_ready),
    .out_data  (product_data)
  );

  // fringe order and height
  logic               product_last;
  logic signed [15:0] product_phase0;
  logic signed [31:0] product_value;
  logic signed [33:0] order_sum;
  logic [3:0]         fringe_order;
  logic [15:0]        height;

  assign product_last   = product_data[48];
  assign product_phase0 = product_data[47:32];
  assign product_value  = product_data[31:0];
  assign order_sum      = 34'(product_value) - (34'(product_phase0) <<< 12) + 34'sd134217728;
  // Only the low four bits of the fringe order reach a 16-bit height.
  assign fringe_order   = order_sum[31:28];
  assign height         = {fringe_order, 12'd0} + {{4{product_phase0[15]}}, product_phase0[15:4]};

  eaves_skid_buffer #(
    .WIDTH (17)
  ) u_height_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (product_valid),
    .in_ready  (product_ready),
    .in_data   ({product_last, height}),
    .out_valid (height_valid),
    .out_ready (height_ready),
    .out_data  ({height_last, height_value})
  );

  // Checks start after a reset held for three edges. A simulation may start
  // in any state, and the reset synchronizer alone can give a shorter one.
`ifndef SYNTHESIS
  logic [2:0] reset_history = 3'b111;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_n};
    if (reset_history == 3'b000)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) !reset_n || !checks_armed || !start_seen || (tile_count != 4'd8) || tile_done);
  assert property (@(posedge clk) !reset_n || !checks_armed || !pair_taken || (tile_count != 4'd0));
`endif

endmodule
