// Height stream sink and checker
`timescale 1ns / 1ps

module eaves_height_sink
  import eaves_dhr_tb_pkg::*;
(
  input  logic        clk,
  input  int unsigned cycle,
  input  logic        core_reset_n,
  input  logic        height_valid,
  input  logic        height_last,
  input  logic [31:0] height_data,
  output logic        height_ready
);

  typedef struct {
    logic [31:0] data;
    logic        check;
    int          serial;
    int          beat;
  } beat_t;

  beat_t       expected[$];
  int          mode = READY_ALWAYS;
  int          ready_percent = 60;
  int          stall_per_million = 400;
  int          stall_max = 3000;
  int          errors = 0;
  int          beats = 0;
  int          tiles_done = 0;
  int          tiles_flushed = 0;
  int unsigned tile_done_cycle[int];
  logic        armed = 1'b0;
  logic        waiting = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  int          stall_left = 0;

  initial height_ready = 1'b1;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns cycle %0d heights: %s", $realtime, cycle, message);
  endfunction

  function automatic void expect_beat(logic [31:0] data, logic check, int serial, int beat);
    beat_t entry;
    entry.data = data;
    entry.check = check;
    entry.serial = serial;
    entry.beat = beat;
    expected.push_back(entry);
  endfunction

  // Tiles in flight are lost in a core reset
  function automatic void flush();
    bit serials[int];
    foreach (expected[i])
      serials[expected[i].serial] = 1'b1;
    tiles_flushed += serials.num();
    expected.delete();
    waiting = 1'b0;
  endfunction

  always @(posedge clk) begin
    beat_t entry;

    if (armed) begin
      if (waiting && core_reset_n) begin
        if (!height_valid)
          report("height_valid fell before the beat was taken");
        else if (height_data != held_data || height_last != held_last)
          report($sformatf("beat changed while waiting: %08h last %b became %08h last %b",
                           held_data, held_last, height_data, height_last));
      end

      if (height_valid && height_ready) begin
        beats++;
        if (expected.size() == 0) begin
          report($sformatf("beat %08h with no tile outstanding", height_data));
        end else begin
          entry = expected.pop_front();
          if (entry.check && height_data != entry.data)
            report($sformatf("tile %0d beat %0d: expected %08h, seen %08h",
                             entry.serial, entry.beat, entry.data, height_data));
          if (height_last != (entry.beat == 511))
            report($sformatf("tile %0d beat %0d: height_last %b", entry.serial, entry.beat, height_last));
          if (entry.beat == 511) begin
            tiles_done++;
            tile_done_cycle[entry.serial] = cycle;
          end
        end
      end

      waiting = height_valid && !height_ready && core_reset_n;
      held_data = height_data;
      held_last = height_last;
    end

    // Next ready
    case (mode)
      READY_ALWAYS:
        height_ready <= 1'b1;
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          height_ready <= 1'b0;
        end else if ($urandom_range(999_999) < stall_per_million) begin
          stall_left = $urandom_range(stall_max, 1);
          height_ready <= 1'b0;
        end else begin
          height_ready <= $urandom_range(99) < ready_percent;
        end
      end
      READY_STALLED:
        height_ready <= 1'b0;
      default:
        height_ready <= 1'($urandom);
    endcase
  end

endmodule
