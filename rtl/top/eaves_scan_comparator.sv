// Majority compare of the four copies' scan chains during shift.
// The copies' chain outputs are registered every cycle, and the selected
// copy's bits are registered once more to drive the top's first two scan
// outputs. A copy whose bit on either chain differs from the majority of the
// other three sets its sticky flag.
// Every flop here must stay off the scan chains, because the sample registers
// are the last stage of the copies' chains and the flags must hold through shift.
module eaves_scan_comparator (
  input  logic       clk_core,
  input  logic       core_reset_n,
  input  logic       scan_enable,
  input  logic [7:0] copy_scan_out,
  input  logic [1:0] scan_copy_select,
  input  logic       scan_compare_enable,
  input  logic       scan_clear_toggle,
  input  logic       clear_blocked,
  output logic [1:0] scan_out_selected,
  output logic [3:0] scan_mismatch
);

  // chain outputs, copy k's chain c at bit 2k+c
  logic [7:0] scan_sample;
  logic       scan_sample_compare;

  always_ff @(posedge clk_core) begin
    scan_sample <= copy_scan_out;
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      scan_sample_compare <= 1'b0;
    end else begin
      scan_sample_compare <= scan_enable && scan_compare_enable;
    end
  end

  // The copy select comes from TCK, so the selected bits are registered
  // again here, to keep that crossing inside the core domain and off the
  // scan_out port budget.
  always_ff @(posedge clk_core) begin
    case (scan_copy_select)
      2'd0:    scan_out_selected <= scan_sample[1:0];
      2'd1:    scan_out_selected <= scan_sample[3:2];
      2'd2:    scan_out_selected <= scan_sample[5:4];
      default: scan_out_selected <= scan_sample[7:6];
    endcase
  end

  // majority of the other three copies
  logic [3:0] copy_differs;

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      copy_differs[copy] = 1'b0;
      for (int chain = 0; chain < 2; chain++) begin
        logic own_bit;
        logic first_bit;
        logic second_bit;
        logic third_bit;
        own_bit    = scan_sample[2 * copy + chain];
        first_bit  = scan_sample[2 * ((copy + 1) % 4) + chain];
        second_bit = scan_sample[2 * ((copy + 2) % 4) + chain];
        third_bit  = scan_sample[2 * ((copy + 3) % 4) + chain];
        if (own_bit != ((first_bit & second_bit) | (first_bit & third_bit) | (second_bit & third_bit))) begin
          copy_differs[copy] = 1'b1;
        end
      end
    end
  end

  // clear request from the TAP
  logic clear_sync;
  logic clear_delayed;
  logic clear_seen;
  logic clear_request;

  eaves_synchronizer u_clear_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (scan_clear_toggle),
    .data_out (clear_sync)
  );

  // As for the MBIST start, the toggle takes one register more than a reset
  // notice and is followed from zero while blocked.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_delayed <= 1'b0;
      clear_seen    <= 1'b0;
    end else begin
      clear_delayed <= clear_sync;
      clear_seen    <= clear_blocked ? 1'b0 : clear_delayed;
    end
  end

  assign clear_request = (clear_delayed ^ clear_seen) && !clear_blocked;

  // sticky flags
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      scan_mismatch <= 4'd0;
    end else if (clear_request) begin
      scan_mismatch <= 4'd0;
    end else if (scan_sample_compare) begin
      scan_mismatch <= scan_mismatch | copy_differs;
    end
  end

endmodule
