// Reset notice from one clock domain to another, held until the other side has cleared.
// A reset of the source domain sets the notice, which the target domain sees
// through a two-stage synchronizer and uses as a synchronous clear of its own
// half of a handshake. The target acknowledges once the clear has acted, and
// the notice stays up until the acknowledge has come back. The source then
// waits on until the acknowledge has fallen again, so a stopped target clock
// only delays the end of the notice.
module eaves_reset_notice (
  input  logic source_clk,
  input  logic source_reset_n,
  output logic source_waiting,
  input  logic target_clk,
  input  logic target_reset_n,
  output logic target_clear
);

  logic notice;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_seen;

  // source side
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      notice <= 1'b1;
    end else if (acknowledge_seen) begin
      notice <= 1'b0;
    end
  end

  eaves_synchronizer u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // The acknowledge passes three registers, as the handshake's toggles do,
  // and the notice drops one edge later, so whatever the target cleared as
  // it acknowledged has already come through to the source.
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // The source also waits for the acknowledge to fall. An acknowledge left
  // high by an earlier notice, with the target clock stopped since, ends a
  // new notice at once, and the target then never clears for it. Toggles
  // that stay still until the fall leave nothing in the target's
  // synchronizers for such a stale acknowledge to let through.
  assign source_waiting = notice || acknowledge_seen;

  // target side
  eaves_synchronizer u_notice_sync (
    .clk      (target_clk),
    .reset_n  (target_reset_n),
    .data_in  (notice),
    .data_out (target_clear)
  );

  always_ff @(posedge target_clk or negedge target_reset_n) begin
    if (!target_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= target_clear;
    end
  end

endmodule
