// Pixel intake, tile raster and dispatch of tile n to copy n mod 4.
// The pixel pins are registered every cycle, and a taken pixel is placed in
// the tile raster in the next cycle, then windowed on its way to the copy.
// pixel_ready is decided at each pixel_phase edge from the raster state after
// the pixel in the input register and from the pixel offered at that edge, so
// a tile that has started never stalls and the next one only starts on a copy
// that has shown tile_ready again, while the combiner's ratio queue has room.
module eaves_distributor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pixel_phase,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [11:0] pixel_data,
  output logic        pixel_ready,
  input  logic        hold,
  input  logic        mbist_active,
  input  logic        queue_full,
  input  logic        window_enable,
  input  logic [3:0]  tile_ready,
  output logic [3:0]  tile_valid,
  output logic [3:0]  tile_first,
  output logic [15:0] tile_data,
  output logic        tile_start,
  output logic        idle
);

  // Cycles from a tile's opening until the copy's tile_ready counts again.
  // The first sample leaves the window five cycles after the opening, and a
  // far copy's tile_ready comes back through the strip, so 31 is well past
  // the eight cycles after the first sample that the copy needs to drop it.
  localparam logic [4:0] GUARD_CYCLES = 5'd31;

  // pin registers
  logic        input_phase;
  logic        input_valid;
  logic        input_first;
  logic        input_ready;
  logic [11:0] input_data;
  logic        input_taken;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_phase <= 1'b0;
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_phase <= pixel_phase;
      input_valid <= pixel_valid;
      input_first <= pixel_first;
      input_ready <= pixel_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= pixel_data;
  end

  assign input_taken = input_phase && input_valid && input_ready;

  // tile raster
  logic        tile_open;
  logic [11:0] position;
  logic [1:0]  copy_current;
  logic [1:0]  copy_next;
  logic        tile_window_enable;
  logic        opening;
  logic        continuing;
  logic        closing;
  logic        tile_open_after;
  logic [11:0] position_after;
  logic [1:0]  copy_next_after;

  assign opening    = input_taken && !tile_open && input_first;
  assign continuing = input_taken && tile_open;
  assign closing    = continuing && (position == 12'd4095);

  assign tile_open_after = opening || (tile_open && !closing);
  assign copy_next_after = opening ? copy_next + 2'd1 : copy_next;

  always_comb begin
    position_after = position;
    if (opening) begin
      position_after = 12'd1;
    end else if (continuing) begin
      position_after = position + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_open          <= 1'b0;
      position           <= 12'd0;
      copy_current       <= 2'd0;
      copy_next          <= 2'd0;
      tile_window_enable <= 1'b0;
      tile_start         <= 1'b0;
    end else begin
      tile_open  <= tile_open_after;
      position   <= position_after;
      copy_next  <= copy_next_after;
      tile_start <= opening;
      if (opening) begin
        copy_current       <= copy_next;
        tile_window_enable <= window_enable;
      end
    end
  end

  // accepted pixel
  logic        accepted_valid;
  logic        accepted_first;
  logic [1:0]  accepted_copy;
  logic [11:0] accepted_pixel;
  logic [5:0]  accepted_row;
  logic [5:0]  accepted_column;
  logic        accepted_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= opening || continuing;
    end
  end

  always_ff @(posedge clk) begin
    if (opening || continuing) begin
      accepted_first  <= opening;
      accepted_copy   <= opening ? copy_next : copy_current;
      accepted_pixel  <= input_data;
      accepted_row    <= opening ? 6'd0 : position[11:6];
      accepted_column <= opening ? 6'd0 : position[5:0];
      accepted_enable <= opening ? window_enable : tile_window_enable;
    end
  end

  logic window_busy;

  eaves_hann_window u_hann_window (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (accepted_valid),
    .in_first   (accepted_first),
    .in_copy    (accepted_copy),
    .in_pixel   (accepted_pixel),
    .in_row     (accepted_row),
    .in_column  (accepted_column),
    .in_enable  (accepted_enable),
    .out_valid  (tile_valid),
    .out_first  (tile_first),
    .out_sample (tile_data),
    .busy       (window_busy)
  );

  // copy availability
  logic [3:0]      tile_ready_seen;
  logic [3:0][4:0] guard_count;
  logic [3:0]      copy_free;
  logic [3:0]      copy_busy;
  logic [3:0]      copy_opening;

  assign copy_opening = opening ? (4'b0001 << copy_next) : 4'b0000;

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      copy_free[copy] = (guard_count[copy] == 5'd0) && tile_ready_seen[copy];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tile_ready_seen <= 4'b0000;
      guard_count     <= '0;
      copy_busy       <= 4'b0000;
    end else begin
      tile_ready_seen <= tile_ready;
      for (int copy = 0; copy < 4; copy++) begin
        if (copy_opening[copy]) begin
          guard_count[copy] <= GUARD_CYCLES;
          copy_busy[copy]   <= 1'b1;
        end else begin
          if (guard_count[copy] != 5'd0) begin
            guard_count[copy] <= guard_count[copy] - 5'd1;
          end
          if (copy_free[copy]) begin
            copy_busy[copy] <= 1'b0;
          end
        end
      end
    end
  end

  // pixel_ready
  // The pixel offered at this edge is looked at directly, because the pixel
  // that closes a tile must be followed by a low pixel_ready when the next
  // copy is not free, and the one that opens a tile by a high one.
  logic stop;
  logic dispatch_allowed;
  logic last_after;
  logic offered_last;
  logic offered_opening;
  logic ready_next;

  assign stop             = hold || mbist_active;
  assign dispatch_allowed = !stop && !queue_full && copy_free[copy_next_after];
  assign last_after       = tile_open_after && (position_after == 12'd4095);
  assign offered_last     = last_after && pixel_valid && pixel_ready;
  assign offered_opening  = !tile_open_after && pixel_valid && pixel_first && pixel_ready;
  assign ready_next       = dispatch_allowed || (tile_open_after && !offered_last) || offered_opening;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pixel_ready <= 1'b0;
    end else if (pixel_phase) begin
      pixel_ready <= ready_next;
    end
  end

  // idle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= stop && !pixel_ready && !input_taken && !tile_open && !accepted_valid && !window_busy && (copy_busy == 4'b0000);
    end
  end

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

  assert property (@(posedge clk) !reset_n || !checks_armed || (pixel_ready == $past(pixel_ready)) || $past(pixel_phase));
  assert property (@(posedge clk) !reset_n || !checks_armed || !opening || copy_free[copy_next]);
`endif

endmodule
