// Write queue of one bank, for split and crop writes that meet a read of that
// bank. Up to two new writes arrive together (both words of a DC split pair can
// lie in one bank). In every cycle without a read of the bank the oldest
// waiting write goes first, then new write 0, then new write 1.
module eaves_recon_write_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bank_read,
  input  logic [1:0]  new_valid,
  input  logic [9:0]  new_address [2],
  input  logic [31:0] new_data [2],
  input  logic [3:0]  wait_limit,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic        empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [9:0]             entry_address [DEPTH];
  logic [31:0]            entry_data [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop;
  logic                   bypass;
  logic                   bypass_new;
  logic [1:0]             push;

  assign empty = count == '0;

  assign pop           = !bank_read && !empty;
  assign bypass        = !bank_read && empty && new_valid != 2'b00;
  assign bypass_new    = !new_valid[0];
  assign write_valid   = pop || bypass;
  assign write_address = empty ? new_address[bypass_new] : entry_address[0];
  assign write_data    = empty ? new_data[bypass_new] : entry_data[0];

  // new writes that stay behind
  always_comb begin
    push = new_valid;
    if (bypass) begin
      push[bypass_new] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push[0]) + COUNT_WIDTH'(push[1]) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop && slot + 1 < DEPTH) begin
        entry_address[slot] <= entry_address[slot+1];
        entry_data[slot]    <= entry_data[slot+1];
      end
      if (push[0] && slot == int'(count) - int'(pop)) begin
        entry_address[slot] <= new_address[0];
        entry_data[slot]    <= new_data[0];
      end
      if (push[1] && slot == int'(count) - int'(pop) + int'(push[0])) begin
        entry_address[slot] <= new_address[1];
        entry_data[slot]    <= new_data[1];
      end
    end
  end

  // Cycles that each entry has waited, for the checks only

  logic [3:0] entry_wait [DEPTH];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop && slot + 1 < DEPTH) begin
        entry_wait[slot] <= entry_wait[slot+1] + 4'd1;
      end else begin
        entry_wait[slot] <= entry_wait[slot] + 4'd1;
      end
      if (push[0] && slot == int'(count) - int'(pop)) begin
        entry_wait[slot] <= 4'd1;
      end
      if (push[1] && slot == int'(count) - int'(pop) + int'(push[0])) begin
        entry_wait[slot] <= 4'd1;
      end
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

  // the enumeration over every carrier bounds the queue at DEPTH entries
  property no_overflow;
    @(posedge clk) disable iff (!reset_n || !checks_armed)
      int'(count) + int'(push[0]) + int'(push[1]) - int'(pop) <= DEPTH;
  endproperty

  // a queued write reaches the bank within wait_limit cycles of its slot
  property bounded_wait;
    @(posedge clk) disable iff (!reset_n || !checks_armed)
      !empty |-> entry_wait[0] <= wait_limit;
  endproperty

  assert property (no_overflow);
  assert property (bounded_wait);
`endif

endmodule
