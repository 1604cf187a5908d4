// Memory BIST slice: drives the BIST pins of the four banks and checks what they read
module eaves_recon_bist_slice (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [9:0]  bist_address,
  input  logic        bist_data,
  input  logic [31:0] read_data [4],
  output logic        bank_memory_enable,
  output logic        bank_write_enable,
  output logic        bank_read_enable,
  output logic [9:0]  bank_address,
  output logic [31:0] bank_write_data,
  output logic [3:0]  fail
);

  logic bist_enable_previous;
  logic read_at_bank;
  logic expected_at_bank;
  logic read_in_register;
  logic expected_in_register;

  assign bank_memory_enable = bist_read || bist_write;
  assign bank_write_enable  = bist_write;
  assign bank_read_enable   = bist_read;
  assign bank_address       = bist_address;
  assign bank_write_data    = {32{bist_data}};

  // expected value follows the read to the registers at the bank pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable_previous <= 1'b0;
      read_at_bank         <= 1'b0;
      read_in_register     <= 1'b0;
    end else begin
      bist_enable_previous <= bist_enable;
      read_at_bank         <= bist_enable && bist_read;
      read_in_register     <= read_at_bank;
    end
  end

  always_ff @(posedge clk) begin
    expected_at_bank     <= bist_data;
    expected_in_register <= expected_at_bank;
  end

  // sticky fail flags, cleared as a run starts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 4'b0000;
    end else if (bist_enable && !bist_enable_previous) begin
      fail <= 4'b0000;
    end else if (read_in_register) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_data[bank] != {32{expected_in_register}}) begin
          fail[bank] <= 1'b1;
        end
      end
    end
  end

endmodule
