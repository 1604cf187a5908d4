// Scan flush and capture of one eaves_recon copy in Icarus. Capture runs of
// several copies take the same chain inputs and different random port
// inputs, as the copies at the top do, and must unload the same bits.
`timescale 1ns / 1ps

module eaves_scan_flush_tb;

  // shift clock, 25 MHz
  logic clk_core = 1'b0;
  always #20 clk_core = !clk_core;

  logic       scan_enable = 1'b1;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  // port inputs, random every cycle
  logic        tile_valid;
  logic        tile_first;
  logic [15:0] tile_data;
  logic        kernel_valid;
  logic [31:0] kernel_data;
  logic        phase_ready;
  logic [5:0]  carrier0_row;
  logic [4:0]  carrier0_column;
  logic [5:0]  carrier1_row;
  logic [4:0]  carrier1_column;
  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [9:0]  bist_address;
  logic        bist_data;
  logic        tile_ready;
  logic        kernel_request;
  logic        phase_valid;
  logic [31:0] phase_data;
  logic [3:0]  bist_fail;

  // separate streams, so that runs with one scan seed load the same chains
  integer port_state = 1;
  integer scan_state = 1;

  task automatic randomize_ports();
    {tile_valid, tile_first, tile_data} = $random(port_state);
    kernel_valid = $random(port_state);
    kernel_data = $random(port_state);
    {phase_ready, carrier0_row, carrier0_column, carrier1_row, carrier1_column} = $random(port_state);
    {bist_enable, bist_read, bist_write, bist_address, bist_data} = $random(port_state);
  endtask

  eaves_recon dut (
    .clk_core               (clk_core),
    .rst_core_n             (1'b1),
    .tile_valid             (tile_valid),
    .tile_first             (tile_first),
    .tile_data              (tile_data),
    .tile_ready             (tile_ready),
    .kernel_request         (kernel_request),
    .kernel_valid           (kernel_valid),
    .kernel_data            (kernel_data),
    .phase_valid            (phase_valid),
    .phase_ready            (phase_ready),
    .phase_data             (phase_data),
    .config_carrier0_row    (carrier0_row),
    .config_carrier0_column (carrier0_column),
    .config_carrier1_row    (carrier1_row),
    .config_carrier1_column (carrier1_column),
    .bist_enable            (bist_enable),
    .bist_read              (bist_read),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_data              (bist_data),
    .bist_fail              (bist_fail),
    .scan_mode              (1'b1),
    .scan_enable            (scan_enable),
    .scan_capture_ports     (1'b0),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // planted faults, written by scripts/scan_flush.py
  `include "scan_flush_fault.svh"

  // options
  string phase = "flush";
  int    longest = 0;
  int    patterns = 2;

  // Flush stream: 0011 repeated, a run of ones and a run of zeros, each as
  // long as the longest chain, then 0011 again. Chain 1 takes the
  // complement, so that a short between the chains shows.
  function automatic logic flush_bit(int chain, int cycle);
    int span;
    logic value;
    span = longest + 8;
    if (cycle < span) value = (cycle % 4) >= 2;
    else if (cycle < 2 * span) value = 1'b1;
    else if (cycle < 3 * span) value = 1'b0;
    else value = (cycle % 4) >= 2;
    return chain == 1 ? !value : value;
  endfunction

  // Inputs change at the falling edge. Outputs are read at the rising edge,
  // before the flops' delayed Q and half a cycle after the lockup latches.
  initial begin
    if (!$value$plusargs("phase=%s", phase)) phase = "flush";
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 2;
    if (!$value$plusargs("port_seed=%d", port_state)) port_state = 1;
    if (!$value$plusargs("scan_seed=%d", scan_state)) scan_state = 1;
    if (!$value$plusargs("longest=%d", longest) || longest <= 0) begin
      $display("SCANFLUSH FAIL no +longest given");
      $finish;
    end
    randomize_ports();
    @(negedge clk_core);

    if (phase == "flush") begin
      for (int cycle = 0; cycle < 4 * (longest + 8); cycle++) begin
        scan_in = {flush_bit(1, cycle), flush_bit(0, cycle)};
        randomize_ports();
        @(posedge clk_core);
        $display("SCANFLUSH F %0d %b%b %b%b", cycle, scan_in[0], scan_in[1], scan_out[0], scan_out[1]);
        @(negedge clk_core);
      end
    end else begin
      // load, one capture, unload
      for (int pattern = 0; pattern < patterns; pattern++) begin
        for (int cycle = 0; cycle < longest + 2; cycle++) begin
          scan_in = $random(scan_state);
          randomize_ports();
          @(negedge clk_core);
        end
        scan_enable = 1'b0;
        randomize_ports();
        @(negedge clk_core);
        scan_enable = 1'b1;
        for (int cycle = 0; cycle < longest + 2; cycle++) begin
          scan_in = $random(scan_state);
          randomize_ports();
          @(posedge clk_core);
          $display("SCANFLUSH U %0d %0d %b%b", pattern, cycle, scan_out[0], scan_out[1]);
          @(negedge clk_core);
        end
      end
    end

    $display("SCANFLUSH DONE");
    $finish;
  end

endmodule
