// Two heights a beat, the earlier in bits 15:0, with the output registers at the pins
module eaves_height_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_height,
  input  logic        in_last,
  output logic        height_valid,
  input  logic        height_ready,
  output logic [31:0] height_data,
  output logic        height_last
);

  // earlier height of the beat
  logic        lower_valid;
  logic [15:0] lower_height;
  logic        beat_valid;
  logic        beat_ready;

  assign beat_valid = in_valid && lower_valid;
  assign in_ready   = !lower_valid || beat_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lower_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      lower_valid <= !lower_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !lower_valid) begin
      lower_height <= in_height;
    end
  end

  // output registers
  eaves_skid_buffer #(
    .WIDTH (33)
  ) u_output_stage (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({in_last, in_height, lower_height}),
    .out_valid (height_valid),
    .out_ready (height_ready),
    .out_data  ({height_last, height_data})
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

  assert property (@(posedge clk) !reset_n || !checks_armed || !(in_valid && in_last) || lower_valid);
`endif

endmodule
