// March C- controller for all 18 SRAMs, broadcast on the BIST port.
// A start toggle from the TAP begins a run only while the engine is quiet.
// The controller raises bist_enable, waits two cycles, issues one operation a
// cycle through the six March elements, waits for the last read's fail bits
// and two more cycles, drops bist_enable and then reports done together with
// the fail flags that the slices kept.
module eaves_mbist_controller (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        start_blocked,
  input  logic        mbist_start_toggle,
  input  logic        engine_quiet,
  input  logic [17:0] bist_fail_in,

  output logic        mbist_active,
  output logic        mbist_done,
  output logic [17:0] mbist_fail,

  output logic        bist_enable,
  output logic        bist_read,
  output logic        bist_write,
  output logic [9:0]  bist_address,
  output logic        bist_data
);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_LEAD,
    RUN_MARCH,
    RUN_DRAIN,
    RUN_TAIL
  } run_state_t;

  // Wait counts are one less than the number of cycles spent in each state.
  // The drain covers six cycles of fail-bit latency from the far copies,
  // behind the strip stage, and two cycles before bist_enable falls. The
  // tail keeps mbist_active high while the broadcast pipeline carries the
  // falling bist_enable to every SRAM, and the fail bits are taken at its
  // end, which leaves margin for a longer return path.
  localparam logic [2:0] LEAD_CYCLES  = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;
  localparam logic [2:0] TAIL_CYCLES  = 3'd7;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // start request from the TAP
  logic start_sync;
  logic start_delayed;
  logic start_seen;
  logic start_request;

  eaves_synchronizer u_start_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (mbist_start_toggle),
    .data_out (start_sync)
  );

  // The toggle takes one register more than a reset notice, so a test
  // reset that moves it is always seen blocked. While blocked, the seen
  // value is held at zero, where both ends of the toggle start after a reset.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_delayed <= 1'b0;
      start_seen    <= 1'b0;
    end else begin
      start_delayed <= start_sync;
      start_seen    <= start_blocked ? 1'b0 : start_delayed;
    end
  end

  assign start_request = (start_delayed ^ start_seen) && !start_blocked;

  // run sequencing
  run_state_t run_state;
  logic [2:0] wait_count;
  logic       wait_over;
  logic [2:0] element;
  logic [9:0] element_address;
  logic       second_operation;
  logic       element_down;
  logic       element_single;
  logic       operation_read;
  logic       operation_data;
  logic       address_done;
  logic       element_done;

  assign wait_over = (wait_count == 3'd0);

  // Elements 0 and 5 have one operation per address, the others a read and
  // then a write of the opposite background.
  assign element_down     = (element == 3'd3) || (element == 3'd4);
  assign element_single   = (element == 3'd0) || (element == LAST_ELEMENT);
  assign operation_read   = (element != 3'd0) && !second_operation;
  assign operation_data   = ((element == 3'd2) || (element == 3'd4)) ^ second_operation;
  assign address_done     = element_single || second_operation;
  assign element_done     = address_done && (element_address == 10'h3FF);

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run_state        <= RUN_IDLE;
      wait_count       <= 3'd0;
      element          <= 3'd0;
      element_address  <= 10'd0;
      second_operation <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (start_request && engine_quiet) begin
            run_state  <= RUN_LEAD;
            wait_count <= LEAD_CYCLES;
          end
          element          <= 3'd0;
          element_address  <= 10'd0;
          second_operation <= 1'b0;
        end

        RUN_LEAD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_over) begin
            run_state <= RUN_MARCH;
          end
        end

        RUN_MARCH: begin
          second_operation <= !address_done;
          if (address_done) begin
            element_address <= element_address + 10'd1;
          end
          if (element_done) begin
            element <= element + 3'd1;
          end
          if (element_done && element == LAST_ELEMENT) begin
            run_state  <= RUN_DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end

        RUN_DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_over) begin
            run_state  <= RUN_TAIL;
            wait_count <= TAIL_CYCLES;
          end
        end

        RUN_TAIL: begin
          wait_count <= wait_count - 3'd1;
          if (wait_over) begin
            run_state <= RUN_IDLE;
          end
        end

        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // status registers
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mbist_active <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
    end else begin
      if (run_state == RUN_IDLE && start_request && engine_quiet) begin
        mbist_active <= 1'b1;
        mbist_done   <= 1'b0;
        mbist_fail   <= '0;
      end
      if (run_state == RUN_TAIL && wait_over) begin
        mbist_fail   <= bist_fail_in;
        mbist_active <= 1'b0;
        mbist_done   <= 1'b1;
      end
    end
  end

  // broadcast registers
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_enable <= 1'b0;
      bist_read   <= 1'b0;
      bist_write  <= 1'b0;
    end else begin
      bist_enable <= (run_state == RUN_LEAD) || (run_state == RUN_MARCH) || (run_state == RUN_DRAIN);
      bist_read   <= (run_state == RUN_MARCH) && operation_read;
      bist_write  <= (run_state == RUN_MARCH) && !operation_read;
    end
  end

  // Down elements walk the same counter with its bits inverted.
  always_ff @(posedge clk_core) begin
    bist_address <= element_down ? ~element_address : element_address;
    bist_data    <= operation_data;
  end

endmodule
