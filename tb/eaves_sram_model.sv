// Bench model of the IHP 1024x32 single-port SRAM with bit mask and BIST port
`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  logic [31:0] memory [1024];

  // Port select
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // Stuck-at fault
  //   +sram_fault=u_recon1.u_bank2   every dot-separated piece must occur in the instance path
  //   +sram_fault_address=N +sram_fault_bit=N +sram_fault_value=0|1
  //   +sram_fault_run=N              planted as the Nth BIST run of this instance starts
  // Only a run that follows 1,000 cycles with A_BIST_EN low is counted, which
  // leaves out whatever a random start state does before the bench's reset.
  // A flattened netlist spells the path differently, so the pieces are matched
  // one by one rather than as a whole path.
  string       instance_path = $sformatf("%m");
  logic        fault_here = 1'b0;
  logic        fault_planted = 1'b0;
  int          fault_address = 0;
  int          fault_bit = 0;
  int          fault_value = 1;
  int          fault_run = 1;
  int          bist_runs = 0;
  logic        bist_enable_before = 1'b0;
  int          bist_quiet_cycles = 0;

  function automatic logic contains(string text, string piece);
    if (piece.len() == 0)
      return 1'b0;
    for (int i = 0; i + piece.len() <= text.len(); i++)
      if (text.substr(i, i + piece.len() - 1) == piece)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string pieces;
    int    start;
    if ($value$plusargs("sram_fault=%s", pieces)) begin
      fault_here = 1'b1;
      start = 0;
      for (int i = 0; i <= pieces.len(); i++) begin
        if (i == pieces.len() || pieces[i] == ".") begin
          if (!contains(instance_path, pieces.substr(start, i - 1)))
            fault_here = 1'b0;
          start = i + 1;
        end
      end
    end
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_value=%d", fault_value));
    void'($value$plusargs("sram_fault_run=%d", fault_run));
    if (fault_here)
      $display("%s: bit %0d of word %0d stuck at %0d from BIST run %0d", instance_path, fault_bit, fault_address,
               fault_value, fault_run);
  end

  function automatic logic [31:0] stored(input logic [9:0] word_address, input logic [31:0] word);
    stored = word;
    if (fault_planted && int'(word_address) == fault_address)
      stored[fault_bit] = fault_value[0];
  endfunction

  // Array and output; A_DOUT keeps its value except after a read or a write-through
  always @(posedge clock) begin
    logic [31:0] next_word;
    if (A_BIST_EN && !bist_enable_before && bist_quiet_cycles >= 1000) begin
      bist_runs = bist_runs + 1;
      if (fault_here && bist_runs == fault_run) begin
        fault_planted = 1'b1;
        memory[fault_address] <= stored(10'(fault_address), memory[fault_address]);
      end
    end
    bist_enable_before = A_BIST_EN;
    bist_quiet_cycles = A_BIST_EN ? 0 : bist_quiet_cycles + 1;

    if (enable && write) begin
      next_word = stored(address, (memory[address] & ~mask) | (data & mask));
      memory[address] <= next_word;
      if (read)
        A_DOUT <= next_word;
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

endmodule
