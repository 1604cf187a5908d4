// Pixel stream source with the sensor's pixel_phase and several pacings
`timescale 1ns / 1ps

module eaves_pixel_source
  import eaves_dhr_tb_pkg::*;
(
  input  logic        clk,
  input  int unsigned cycle,
  output logic        pixel_phase,
  output logic        pixel_valid,
  output logic        pixel_first,
  output logic [11:0] pixel_data,
  input  logic        pixel_ready,
  output logic        tile_started,
  output int          tile_started_serial
);

  typedef struct {
    logic        first;
    logic [11:0] data;
    int          serial;
    int          position;
    logic        starts;
    logic        ends;
  } pixel_t;

  pixel_t      queue[$];
  int          pace = PACE_PHASE;
  int          line_blank = 4;
  int          frame_blank = 200;
  int unsigned taken = 0;
  int          taken_serial = -1;
  int          taken_position = -1;
  int unsigned first_take_cycle[int];
  int unsigned last_take_cycle[int];
  realtime     first_take_time[int];
  int          blank_left = 0;
  int          row_pixels = 0;

  initial begin
    pixel_phase = 1'b0;
    pixel_valid = 1'b0;
    pixel_first = 1'b0;
    pixel_data = '0;
    tile_started = 1'b0;
    tile_started_serial = -1;
  end

  // The queue is kept through a core reset, so a tile cut by the reset goes
  // on from its next pixel once pixel_ready rises again.
  function automatic void push(logic first, logic [11:0] data, int serial, logic starts, logic ends,
                               int position = -1);
    pixel_t pixel;
    pixel.first = first;
    pixel.data = data;
    pixel.serial = serial;
    pixel.position = position;
    pixel.starts = starts;
    pixel.ends = ends;
    queue.push_back(pixel);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  always @(posedge clk) begin
    logic phase_now;
    logic take;
    pixel_t pixel;

    phase_now = pixel_phase;
    take = pixel_phase && pixel_valid && pixel_ready;
    tile_started <= 1'b0;
    pixel_phase <= !phase_now;

    // Taken pixel
    if (take && pace != PACE_SCRAMBLE && queue.size() > 0) begin
      pixel = queue.pop_front();
      taken++;
      taken_serial = pixel.serial;
      taken_position = pixel.position;
      if (pixel.starts) begin
        first_take_cycle[pixel.serial] = cycle;
        first_take_time[pixel.serial] = $realtime;
        tile_started <= 1'b1;
        tile_started_serial <= pixel.serial;
      end
      if (pixel.ends)
        last_take_cycle[pixel.serial] = cycle;
      if (pace == PACE_SENSOR && pixel.serial >= 0) begin
        row_pixels++;
        if (pixel.ends) begin
          blank_left = frame_blank;
          row_pixels = 0;
        end else if (row_pixels == 64) begin
          blank_left = line_blank;
          row_pixels = 0;
        end
      end
    end

    // Next offer
    case (pace)
      PACE_PHASE: begin
        if (!phase_now && queue.size() > 0) begin
          pixel_valid <= 1'b1;
          pixel_first <= queue[0].first;
          pixel_data <= queue[0].data;
        end else begin
          pixel_valid <= 1'b0;
          pixel_first <= 1'($urandom);
          pixel_data <= 12'($urandom);
        end
      end
      PACE_HOLD, PACE_SENSOR: begin
        // A 50 MHz source changes only on its own clock edges, which are the
        // core edges that sample pixel_phase high.
        if (phase_now) begin
          if (blank_left > 0) begin
            blank_left--;
            pixel_valid <= 1'b0;
            pixel_first <= 1'b0;
            pixel_data <= 12'($urandom);
          end else if (queue.size() > 0) begin
            pixel_valid <= 1'b1;
            pixel_first <= queue[0].first;
            pixel_data <= queue[0].data;
          end else begin
            pixel_valid <= 1'b0;
            pixel_first <= 1'b0;
          end
        end
      end
      default: begin
        pixel_valid <= 1'($urandom);
        pixel_first <= 1'($urandom);
        pixel_data <= 12'($urandom);
      end
    endcase
  end

endmodule
